include = "signoff/awka_dtf_b1.limits.toml"
design = "designs/awka_dtf_b1.json"

# The B1 variant whose results are judged (signoff run ... -D variant=NAME).
# make b1-synth writes the netlist of the patched RTL to the variant of the
# same name with _synth added, and make b1-eco keeps A0's final database in
# the B1 variant as a0_final.odb.
[vars]
variant = "base_eco_b0_b1"

[files]
synth = "build/flow/results/asap7/awka_dtf/${variant}_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/awka_dtf/$variant/6_final.odb"
gds = "build/flow/results/asap7/awka_dtf/$variant/6_final.gds"

# Metal-only change against A0
[frozen]
start = "build/flow/results/asap7/awka_dtf/$variant/a0_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["M1"]
# B0's nets, for the reasons given in B0's configuration and for release
# 1.2's A0, and B1's: the
# VIA12 that the ECO script places on each spare output that change 3 uses
# (the b1_ nets), and the tie nets of the spare islands, whose VIA12s stay
# on the pins that keep the tie or move with a pin that leaves it. Change 3
# takes a cell only where its island's tie net stays joined by its own wire,
# so no other held net is routed again (run r40). Each such VIA12's M1 lies
# inside the pin's own M1, so the mask keeps A0's M1: the ECO's M1 compare
# against A0 finds every box that came or went inside the cells' own M1,
# and the GDS XOR of A0 and B1 (make b1-xor-a0) is the mask-level check of
# every layer through M1. The islands that the change script picks follow
# the layout, so the tie nets are named by pattern.
except = ["b0_capture_select", "b0_flag_next", "b0_kept_lanes_0_1", "b0_kept_lanes_2_3",
          "b0_kept_refused_n", "b0_loss_or_flag", "net10675", "spare_*_tie_lo",
          "b1_address_3_2_n", "b1_address_5_4_n", "b1_address_7_6_n", "b1_address_5_2_clear",
          "b1_address_7_6_read", "b1_own_address_0", "b1_take_address_1", "b1_revision_upper_n",
          "b1_revision_lower_n", "b1_revision_read", "b1_read_value_0", "b1_read_value_4",
          "b1_read_value_5", "b1_read_value_7", "b1_status_error"]
reason = "VIA12 placed or moved inside a pin's own M1 at the spare islands of B0 and B1; the GDS XOR of A0 and B1 is clean through M1"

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
