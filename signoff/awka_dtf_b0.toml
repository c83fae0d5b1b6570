include = "signoff/awka_dtf_b0.limits.toml"
design = "designs/awka_dtf_b0.json"

# The B0 variant whose results are judged (signoff run ... -D variant=NAME).
# make b0-synth writes the netlist of the patched RTL to the variant of the
# same name with _synth added, and make b0-eco keeps A0's final database in
# the B0 variant as a0_final.odb.
[vars]
variant = "base_eco_b0"

[files]
synth = "build/flow/results/asap7/awka_dtf/${variant}_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/awka_dtf/$variant/6_final.odb"
gds = "build/flow/results/asap7/awka_dtf/$variant/6_final.gds"

# Metal-only change against A0
[frozen]
start = "build/flow/results/asap7/awka_dtf/$variant/a0_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["M1"]
# The M1 changes of these nets are VIA12s whose M1 lies inside a pin's own
# M1, so the mask keeps A0's M1: one that the ECO script places on each
# spare output that B0 uses, and the VIA12s of pins that leave the island's
# tie net where the one they bring stands boxed in on its M2 track, moved
# within the same pin (b0_kept_refused_n). The rest follow the layout of
# the A0 that B0 is made on. On release 1.2's A0 (run r38) the router gives
# net10675, a held net in the way of the changed nets that is routed again,
# a new VIA12 inside a pin, and spare_18_tie_lo keeps its VIA12s (run r42).
# On release 1.1's A0 it was spare_18_tie_lo instead (run r30). The GDS XOR
# of A0 and B0 (make xor) is the mask-level check of every layer through M1.
except = ["b0_capture_select", "b0_flag_next", "b0_kept_lanes_0_1", "b0_kept_lanes_2_3",
          "b0_kept_refused_n", "b0_loss_or_flag", "net10675"]
reason = "VIA12 placed or moved inside a pin's own M1 at the spare island; the A0 to B0 GDS XOR is clean through M1"

[[macro]]
name = "fakeram_256x64"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/awka_dtf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/awka_dtf_shift.sdc"]

# Port budgets that the limits leave to the implementation
# Scan ports in func and every port in shift, with the functional budgets
# as the floor; drivers and loads for all ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Crossings
# The reset entry applies in func only. Sign-off does not search shift mode,
# in which the tester holds both resets inactive.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets at the port, each through a dtf_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.apply_req_q", "u_regs.snapshot_req_q"]
reason = "ring requests of the apply and snapshot handshakes, into u_apply_req_sync and u_snapshot_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.apply_ack_q", "u_regs.snapshot_ack_q"]
reason = "core acknowledges of the apply and snapshot handshakes, into u_apply_ack_sync and u_snapshot_ack_sync"

# Synthesis names the register core_ready_q after the output that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["u_txn_ctrl.core_ready"]
reason = "core availability into u_core_alive_sync in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.staged_*", "u_regs.g_range*"]
reason = "staged range and control set, held while the apply request is high and loaded after u_apply_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_q*"]
reason = "status snapshot, held while the acknowledge is high and read by the ring after u_snapshot_ack_sync"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after global placement; the RTL ties scan_out low"
