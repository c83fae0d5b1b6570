#!/usr/bin/env python3
# Layer-by-layer XOR of two awka_dtf GDS files (run with $PYTHON_EXE)
import argparse
import os
import sys
import time

import klayout.db as kdb

# ASAP7 layers above M1, from the platform's KLayout layer properties. These
# are the only layers that a metal-only revision may change.
UPPER_LAYERS = {
    20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
    50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7",
    80: "M8", 85: "V8", 90: "M9", 95: "V9",
}

# Layers through M1: wells, fins, gates, diffusion, implants, the local
# interconnect, V0 and M1, in every datatype (drawing 0, label 2, net 3,
# blockage 4, pin 251). The threshold and SRAM implants count because a cell
# swap between flavours changes them. Outline layers count too, so that the
# die cannot move.
BASE_LAYERS = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "gate", 8: "dummy", 10: "GCut",
    11: "active", 12: "nselect", 13: "pselect", 16: "LIG", 17: "LISD",
    18: "V0", 19: "M1", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC",
    100: "BOUNDARY", 101: "TEXT", 110: "SRAMVT", 235: "die area",
}

# Difference places listed for each base layer
LISTED_PLACES = 50


def layer_class(layer, may_differ=None):
    if layer in UPPER_LAYERS:
        name = UPPER_LAYERS[layer]
        if may_differ is not None and name not in may_differ:
            return "fixed", name
        return "upper", name
    if layer in BASE_LAYERS:
        return "base", BASE_LAYERS[layer]
    # A layer that the table does not name is held to the base rule, since
    # nothing says that a metal-only change may touch it.
    return "base", "unlisted"


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"XOR ERROR: {path} does not exist")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"XOR ERROR: {path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def layers_of(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


def shapes_of(layout, top, index):
    if index is None:
        return kdb.Region()
    # Texts would turn the input into a text collection, which has no XOR.
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.SPolygons | kdb.Shapes.SBoxes | kdb.Shapes.SPaths
    return shapes


def xor_layer(input_a, input_b, dbu, tile_um, threads):
    processor = kdb.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.input("a", input_a)
    processor.input("b", input_b)
    difference = kdb.Region()
    processor.output("difference", difference)
    # Clip to the tile so that a shape across a tile border is counted once.
    processor.queue("_output(difference, _tile & (a ^ b))")
    processor.execute("xor")
    return difference.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a_gds")
    parser.add_argument("b_gds")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile-um", type=float, default=20.0)
    # Upper layers that may differ, for example the routing layers and vias
    # of an ECO between two revisions; any other upper layer that differs
    # fails as a base layer does
    parser.add_argument("--may-differ", help="comma-separated upper layer names, for example M2,V1,M3")
    args = parser.parse_args()
    may_differ = None
    if args.may_differ is not None:
        may_differ = set(name for name in args.may_differ.split(",") if name)
        unknown = may_differ - set(UPPER_LAYERS.values())
        if unknown:
            raise SystemExit(f"XOR ERROR: --may-differ names no upper layer: {', '.join(sorted(unknown))}")

    start = time.time()
    layout_a, top_a = read(args.a_gds)
    layout_b, top_b = read(args.b_gds)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise SystemExit(f"XOR ERROR: database units differ ({layout_a.dbu} and {layout_b.dbu} um)")
    if top_a.name != top_b.name:
        raise SystemExit(f"XOR ERROR: top cells differ ({top_a.name} and {top_b.name})")

    layers_a = layers_of(layout_a)
    layers_b = layers_of(layout_b)
    dbu = layout_a.dbu

    # XOR of every layer in either file
    rows = []
    places = {}
    for key in sorted(set(layers_a) | set(layers_b)):
        kind, name = layer_class(key[0], may_differ)
        input_a = shapes_of(layout_a, top_a, layers_a.get(key))
        input_b = shapes_of(layout_b, top_b, layers_b.get(key))
        difference = xor_layer(input_a, input_b, dbu, args.tile_um, args.threads)
        count = difference.count()
        area = difference.area() * dbu * dbu
        rows.append((kind, key, name, count, area))
        if kind in ("base", "fixed") and count:
            boxes = sorted((polygon.bbox() for polygon in difference.each()), key=lambda box: (box.left, box.bottom))
            places[key] = [box.to_dtype(dbu) for box in boxes[:LISTED_PLACES]]
        print(f"{kind:5} {key[0]}/{key[1]:<4} {name:10} {count:8d} shapes {area:12.4f} um2", flush=True)

    base_failures = [row for row in rows if row[0] in ("base", "fixed") and row[3]]
    unlisted = [row for row in rows if row[2] == "unlisted"]
    verdict = "FAIL" if base_failures else "PASS"

    # Layers that differ, by name with their shape counts, each layer's
    # datatypes together
    differing = {}
    for kind, key, name, count, area in rows:
        if count:
            label = name if name != "unlisted" else f"{key[0]}/{key[1]}"
            differing[label] = differing.get(label, 0) + count
    listing = ", ".join(f"{label} {count}" for label, count in differing.items()) or "none"
    if may_differ is None:
        summary = f"{len(base_failures)} base layers differ"
    else:
        summary = f"{len(base_failures)} layers differ that may not"

    # Report
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("GDS XOR of awka_dtf\n\n")
        report.write(f"A: {os.path.abspath(args.a_gds)}\n")
        report.write(f"B: {os.path.abspath(args.b_gds)}\n")
        report.write(f"top cell {top_a.name}, {dbu} um per database unit, {args.tile_um:g} um tiles, "
                     f"{args.threads} threads, {time.time() - start:.0f} s\n\n")
        if may_differ is None:
            report.write("Base layers (through M1) must not differ. Upper layers (V1 and M2 up) are listed for the "
                         "record. Shapes are counted after merging, and text labels are not compared.\n\n")
        else:
            report.write("Base layers (through M1) must not differ, and of the upper layers only "
                         + ", ".join(name for name in UPPER_LAYERS.values() if name in may_differ)
                         + " may (class upper); the others are class fixed. Shapes are counted after merging, "
                         "and text labels are not compared.\n\n")
        report.write(f"{'class':6}{'layer':10}{'name':12}{'differing shapes':>18}{'area um2':>14}\n")
        for kind, key, name, count, area in rows:
            report.write(f"{kind:6}{f'{key[0]}/{key[1]}':10}{name:12}{count:18d}{area:14.4f}\n")
        if unlisted:
            report.write("\nLayers that the table does not name, held to the base rule: "
                         + ", ".join(f"{key[0]}/{key[1]}" for _, key, _, _, _ in unlisted) + "\n")
        for key, boxes in places.items():
            report.write(f"\nDifferences on {key[0]}/{key[1]} (first {LISTED_PLACES}, in um)\n")
            for box in boxes:
                report.write(f"  diff {key[0]}/{key[1]} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n")
        report.write(f"\nLayers that differ, with shapes: {listing}\n")
        report.write(f"\nXOR {verdict}: {summary}\n")

    print(f"report: {args.report}")
    print(f"XOR LAYERS: {listing}")
    for kind, key, name, count, area in base_failures:
        print(f"XOR FAIL on {key[0]}/{key[1]} ({name}): {count} shapes, {area:.4f} um2")
    print(f"XOR {verdict}: {summary}, {time.time() - start:.0f} s")
    return 1 if base_failures else 0


if __name__ == "__main__":
    sys.exit(main())
