# Awka-DTF crossings between clk_core and clk_ring, register by register

# Crossings between clk_core and clk_ring
# The clocks are asynchronous. Each crossing is bounded below one core cycle,
# so that the held data of a handshake has settled before the synchronised
# request or acknowledge that qualifies it can be seen.
set crossing_bound 800

set ring_to_core_syncs [get_cells {u_regs.u_apply_req_sync.stage1_q* u_regs.u_snapshot_req_sync.stage1_q*}]
# Ring to core synchronisers: apply and snapshot requests.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_to_core_syncs
# Same paths, hold side of the bound above.
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core_syncs

set core_to_ring_syncs [get_cells {u_regs.u_core_alive_sync.stage1_q* u_regs.u_apply_ack_sync.stage1_q* u_regs.u_snapshot_ack_sync.stage1_q*}]
# Core to ring synchronisers: core alive flag, apply and snapshot acknowledges.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_ring_syncs
# Same paths, hold side of the bound above.
set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring_syncs

set staged_set [get_cells {u_regs.staged_* u_regs.g_range*_q*}]
# Staged range and control set, held by the ring while the apply request is
# high and loaded by the core after its synchroniser.
set_max_delay $crossing_bound -ignore_clock_latency -from $staged_set -to [get_clocks clk_core]
# Same paths, hold side of the bound above.
set_false_path -hold -from $staged_set -to [get_clocks clk_core]

set snapshot_set [get_cells u_regs.snapshot_q*]
# Status snapshot, held by the core while the acknowledge is high and read by
# the ring node after its synchroniser.
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot_set -to [get_clocks clk_ring]
# Same paths, hold side of the bound above.
set_false_path -hold -from $snapshot_set -to [get_clocks clk_ring]
