#!/usr/bin/env python3
# Wires that stand closer to a net of the clock spacing rule than the rule allows (run with openroad -python)
import argparse
import math
import os
import sys
from collections import defaultdict

import odb

CELL = 2000


def fail(message):
    print(f"clock_rule_spacing: FAIL {message}")
    sys.stdout.flush()
    os._exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        fail(f"cannot read {path}")
    return db, db.getChip().getBlock()


def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            boxes.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return boxes


def wire_boxes(net):
    """Metal boxes of a net's routed and special wires, as (layer, xl, yl, xh, yh)"""
    boxes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    outline = via.getBBox()
                    boxes += via_boxes(via, shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin())
                else:
                    boxes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax()))
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                boxes += via_boxes(sbox.getTechVia() or sbox.getBlockVia(), *sbox.getViaXY())
            else:
                boxes.append((sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    return boxes


def gap(a, b):
    """Edge gaps in x and y, and the region between two boxes"""
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    x0, x1 = sorted((max(a[0], b[0]), min(a[2], b[2])))
    y0, y1 = sorted((max(a[1], b[1]), min(a[3], b[3])))
    return dx, dy, (x0, y0, x1, y1)


def scan(path, layers):
    db, block = load(path)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    # Nets of the rule and their spacing per layer
    minimum = {layer.getName(): layer.getSpacing() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    ruled = {}
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None:
            continue
        spacing = {}
        for layer in tech.getLayers():
            if layer.getType() != "ROUTING":
                continue
            layer_rule = rule.getLayerRule(layer)
            if layers and layer.getName() not in layers:
                continue
            if layer_rule is not None and layer_rule.getSpacing() > minimum[layer.getName()]:
                spacing[layer.getName()] = layer_rule.getSpacing()
        ruled[net.getName()] = (rule.getName(), spacing)
    if not ruled:
        fail(f"no net carries a non-default rule in {path}")
    if not any(spacing for _, spacing in ruled.values()):
        fail(f"no rule in {path} asks for more than the minimum spacing on {' '.join(layers) or 'any routing layer'}")

    # Rule wires in a grid of CELL database units per layer
    grid = defaultdict(list)
    rule_boxes = []
    rule_signature = {}
    widest = defaultdict(int)
    for name, (_, spacing) in ruled.items():
        boxes = wire_boxes(block.findNet(name))
        rule_signature[name] = hash(tuple(sorted(boxes)))
        for layer, *box in boxes:
            if layer not in spacing:
                continue
            widest[layer] = max(widest[layer], spacing[layer])
            index = len(rule_boxes)
            rule_boxes.append((name, layer, tuple(box), spacing[layer]))
            for ix in range(box[0] // CELL, box[2] // CELL + 1):
                for iy in range(box[1] // CELL, box[3] // CELL + 1):
                    grid[layer, ix, iy].append(index)
    if not rule_boxes:
        fail(f"the {len(ruled)} nets of the rule in {path} have no wires on a layer of the rule")

    # Every other net's wires against them
    places = []
    closer = 0
    signature = {}
    shapes = 0
    for net in block.getNets():
        name = net.getName()
        if name in ruled:
            continue
        boxes = wire_boxes(net)
        shapes += len(boxes)
        signature[name] = hash(tuple(sorted(boxes)))
        for layer, *box in boxes:
            reach = widest.get(layer)
            if reach is None:
                continue
            seen = set()
            for ix in range((box[0] - reach) // CELL, (box[2] + reach) // CELL + 1):
                for iy in range((box[1] - reach) // CELL, (box[3] + reach) // CELL + 1):
                    seen.update(grid.get((layer, ix, iy), ()))
            for index in seen:
                rule_net, _, rule_box, spacing = rule_boxes[index]
                dx, dy, region = gap(box, rule_box)
                distance = dx * dx + dy * dy
                if distance < minimum[layer] ** 2:
                    closer += 1
                elif distance < spacing ** 2:
                    places.append({
                        "layer": layer, "distance": distance, "net": name, "rule_net": rule_net,
                        "supply": net.getSigType() in ("POWER", "GROUND"),
                        "geometry": "parallel" if dx == 0 or dy == 0 else "corner",
                        "box": tuple(box), "rule_box": rule_box, "region": region,
                        "spacing": spacing, "minimum": minimum[layer]})

    result = {"path": path, "dbu": dbu, "rule_nets": len(ruled), "shapes": shapes, "places": places,
              "closer": closer, "signature": signature, "rule_signature": rule_signature,
              "rules": sorted({rule for rule, _ in ruled.values()}),
              "spacing": {layer: (minimum[layer], max(s[layer] for _, s in ruled.values() if layer in s))
                          for layer in widest}}
    odb.dbDatabase.destroy(db)
    return result


def covered(region, boxes):
    """True when the union of boxes covers region"""
    x0, y0, x1, y1 = region
    if x0 == x1 or y0 == y1:
        return any(b[0] <= x0 and b[1] <= y0 and b[2] >= x1 and b[3] >= y1 for b in boxes)
    xs = sorted({x0, x1} | {min(max(b[i], x0), x1) for b in boxes for i in (0, 2)})
    ys = sorted({y0, y1} | {min(max(b[i], y0), y1) for b in boxes for i in (1, 3)})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if xa == xb or ya == yb:
                continue
            if not any(b[0] <= xa and b[2] >= xb and b[1] <= ya and b[3] >= yb for b in boxes):
                return False
    return True


def new_places(base, check):
    # A place is old where the base has places on the same layer at the
    # same distance whose regions cover its own. Wires that were laid again
    # in the same tracks, but split at other points, so count as old.
    index = defaultdict(list)
    for place in base["places"]:
        x0, y0, x1, y1 = place["region"]
        for ix in range(x0 // CELL, x1 // CELL + 1):
            for iy in range(y0 // CELL, y1 // CELL + 1):
                index[place["layer"], place["distance"], ix, iy].append(place["region"])
    found = []
    for place in check["places"]:
        x0, y0, x1, y1 = place["region"]
        boxes = set()
        for ix in range(x0 // CELL, x1 // CELL + 1):
            for iy in range(y0 // CELL, y1 // CELL + 1):
                boxes.update(index.get((place["layer"], place["distance"], ix, iy), ()))
        if not covered(place["region"], boxes):
            found.append(place)
    return found


def spots(places):
    """Places of one net against one rule net on one layer whose regions touch, merged"""
    groups = defaultdict(list)
    for place in places:
        groups[place["layer"], place["net"], place["rule_net"]].append(place)
    merged = []
    for group in groups.values():
        group.sort(key=lambda place: place["region"])
        clusters = []
        for place in group:
            spot = dict(place, markers=1)
            while True:
                x0, y0, x1, y1 = spot["region"]
                joined = [c for c in clusters if x0 <= c["region"][2] and c["region"][0] <= x1
                          and y0 <= c["region"][3] and c["region"][1] <= y1]
                if not joined:
                    break
                for cluster in joined:
                    clusters.remove(cluster)
                    a, b = spot["region"], cluster["region"]
                    closest = min((spot, cluster), key=lambda item: item["distance"])
                    spot = dict(closest, markers=spot["markers"] + cluster["markers"],
                                region=(min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])))
            clusters.append(spot)
        merged += clusters
    return merged


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def describe(place, dbu, changed):
    x0, y0, x1, y1 = place["region"]
    state = "routed again" if place["net"] in changed else "as in the base"
    return (f"{place['layer']} {math.sqrt(place['distance']) / dbu:.3f} um "
            f"(rule {microns(place['spacing'], dbu)}, minimum {microns(place['minimum'], dbu)}) "
            f"{place['geometry']} at ({microns(x0, dbu)}, {microns(y0, dbu)})-({microns(x1, dbu)}, {microns(y1, dbu)}) "
            f"{place['net']} ({state}) against {place['rule_net']}, {place.get('markers', 1)} markers, "
            f"wire {boxed(place['box'], dbu)}, rule wire {boxed(place['rule_box'], dbu)}")


def boxed(box, dbu):
    return "(" + " ".join(microns(value, dbu) for value in box) + ")"


def summary(result):
    merged = spots(result["places"])
    counts = defaultdict(int)
    for place in merged:
        counts[place["layer"]] += 1
    supply = sum(place["supply"] for place in merged)
    layers = ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts)) or "none"
    print(f"{result['path']}: {result['rule_nets']} nets of rule {' '.join(result['rules'])}, "
          f"{result['shapes']} other wire boxes, {len(merged)} places under the rule's spacing "
          f"from {len(result['places'])} markers ({supply} places on supply nets; by layer: {layers}), "
          f"{result['closer']} markers under the minimum spacing, which are left to DRC")


def main():
    parser = argparse.ArgumentParser(description="Wires of other nets under the spacing of the clock rule's nets, "
                                     "new against a base database")
    parser.add_argument("--base", required=True, help="database before the route")
    parser.add_argument("--report", help="file for every new place")
    parser.add_argument("--every", help="file for every place of the routed database, new or not")
    parser.add_argument("--show", type=int, default=20, help="new places printed, closest first")
    parser.add_argument("--layers", default="", help="routing layers to check, comma separated (all of the rule's)")
    parser.add_argument("database", help="routed database")
    args = parser.parse_args()

    for path in (args.base, args.database):
        if not os.path.isfile(path):
            fail(f"no database {path}")
    layers = [layer for layer in args.layers.split(",") if layer]
    base = scan(args.base, layers)
    check = scan(args.database, layers)
    dbu = check["dbu"]
    for layer, (minimum, spacing) in sorted(check["spacing"].items()):
        print(f"{layer}: rule spacing {microns(spacing, dbu)} um, minimum {microns(minimum, dbu)} um "
              f"({spacing} and {minimum} at {dbu} units per micron)")
    summary(base)
    summary(check)

    lost = sorted(set(base["rule_signature"]) - set(check["rule_signature"]))
    gained = sorted(set(check["rule_signature"]) - set(base["rule_signature"]))
    if lost or gained:
        fail(f"the rule's nets differ: {len(lost)} only in the base ({' '.join(lost[:5])}), "
             f"{len(gained)} only in {args.database} ({' '.join(gained[:5])})")
    moved = [name for name, value in check["rule_signature"].items() if base["rule_signature"][name] != value]
    changed = {name for name, value in check["signature"].items() if base["signature"].get(name) != value}
    print(f"{len(changed)} other nets and {len(moved)} nets of the rule differ in their wires from the base")

    # Overlapping segments of one wire give a marker each, so markers that
    # touch are reported as one place at their closest distance
    markers = new_places(base, check)
    found = sorted(spots(markers), key=lambda place: (place["distance"], place["layer"], place["net"]))
    if args.report:
        with open(args.report, "w") as file:
            for place in found:
                file.write(describe(place, dbu, changed) + "\n")
    if args.every:
        with open(args.every, "w") as file:
            for place in sorted(spots(check["places"]), key=lambda place: (place["distance"], place["layer"])):
                file.write(describe(place, dbu, changed) + "\n")
    pairs = {(place["net"], place["rule_net"]) for place in found}
    nets = {place["net"] for place in found}
    routed = {place["net"] for place in found if place["net"] in changed}
    by_layer = defaultdict(int)
    for place in found:
        by_layer[place["layer"]] += 1
    print(f"{len(found)} new places from {len(markers)} markers "
          f"({', '.join(f'{k} {v}' for k, v in sorted(by_layer.items())) or 'none'}), "
          f"{len(pairs)} net pairs, {len(nets)} nets, {len(routed)} of them routed again")
    for place in found[:args.show]:
        print("  " + describe(place, dbu, changed))
    if found:
        fail(f"{len(found)} places closer to the nets of the clock spacing rule than the rule allows, "
             f"not in {args.base}")
    print("clock_rule_spacing: PASS")
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    main()
