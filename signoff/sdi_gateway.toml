include = "signoff/sdi_gateway.limits.toml"
design = "designs/sdi_gateway.json"
patience = 4

[files]
synth = "build/sdi_gateway/synth/sdi_gateway.v"
odb = "build/sdi_gateway/final/sdi_gateway.odb"
gds = "build/sdi_gateway/final/sdi_gateway.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# CORNERS
# The partition has a timing view for each mode, and a macro's Liberty is
# chosen by corner. shift is therefore timed at corners of its own, the kit's
# three under other names, each with the partition's shift view. In shift the
# view clocks the SDI registers from core_clk, where the func view clocks them
# from the word clock pins.
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[[corner]]
name = "shift_slow"
role = "slow"
rc = "max"
lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "shift_typ"
role = "typical"
rc = "nom"
lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "shift_fast"
role = "fast"
rc = "min"
lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "sdi_channel"
lef = "build/sdi_channel/views/sdi_channel.lef"
gds = "build/sdi_channel/final/sdi_channel.gds"

[macro.lib]
slow_1p08V_125C = "build/sdi_channel/views/sdi_channel_slow.lib"
typ_1p20V_25C = "build/sdi_channel/views/sdi_channel_typ.lib"
fast_1p32V_m40C = "build/sdi_channel/views/sdi_channel_fast.lib"
shift_slow = "build/sdi_channel/views/sdi_channel_shift_slow.lib"
shift_typ = "build/sdi_channel/views/sdi_channel_shift_typ.lib"
shift_fast = "build/sdi_channel/views/sdi_channel_shift_fast.lib"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes from one clock tree to another (the ring node to the deskew FIFOs, the fs_pass stages); they hold the last bit for half a scan_clk cycle"

[[mode]]
name = "func"
sdc = ["constraints/sdi_gateway.func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/sdi_gateway.shift.sdc"]
corners = ["shift_slow", "shift_typ", "shift_fast"]

# PORT BUDGETS
# The locked budgets hold in func. The same figures hold in shift against
# scan_clk, and the scan ports take the budgets derived in the constraints
# notes. Every input is driven by a four-drive buffer and every output
# carries 10 fF, as the partition's ports do.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["sdi_rx*"]
modes = ["shift"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["sdi_tx*"]
modes = ["shift"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["pkt_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["freq*"]
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["fs_in", "fs_out"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fs_n", "rst_ring_n"]
reason = "each top reset is asserted asynchronously and released through the two-stage reset synchroniser of its clock"

[[crossing]]
scheme = "other"
from = ["rst_rx*_n", "rst_tx*_n", "u_core_reset_sync.reset_stage2"]
to = ["u_channel*.rst_rx_n", "u_channel*.rst_tx_n", "u_channel*.rst_core_n"]
reason = "resets handed to a partition pin; each partition releases them through its own reset synchronisers in every domain they reach, which the partition's sign-off judges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_core_reset_sync.reset_stage2", "rst_rx*_n"]
reason = "the ring node's request and acknowledge, the core reset's state into ring_clk and each RX link reset's level into core_clk, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.response_write"]
to = ["u_ring_node.access_index", "u_ring_node.access_target", "u_ring_node.access_wdata", "u_ring_node.access_write"]
reason = "request fields held by the ring side from the end of capture until the response has gone, sampled once on the rising edge of the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.rdata_held", "u_ring_node.access_refused_held"]
to = ["u_ring_node.response_data", "u_ring_node.response_status"]
reason = "read data and refusal held by the core side while acknowledge stands, taken on the ring side under the synchronised acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in*", "u_channel*.scan_out", "u_fs_pass.u_fs_stage_*"]
to = ["u_channel*.scan_in", "scan_out*"]
modes = ["func"]
reason = "scan chain ends at a partition or a scan_out pin; in func scan_en holds every scan mux on its functional input, and in shift both ends run on scan_clk. The last chain ends on whichever frame-store stage register its serpentine reaches last, which the placement decides (q[99] of the east stage in run27, q[135] in run43), so every register of the two stages is named"

# COVERAGE
[[coverage.exclude]]
module = "playout_unpacker"
text = ["bit_count <= fill_marker ? 7'd0"]
reason = "fill_marker is loaded only from an audible fill entry, which playout queues for a paced fill of an empty slot with the marker bit at 0, so it is 0 whenever a fill ends"

[[coverage.exclude]]
module = "ring_node"
text = ["response_status <= access_refused_held ? STATUS_RESET"]
reason = "access_refused is set only when a channel gives no reg_ack. A channel leaves core reset at most two core_clk cycles after the top, and a register request reaches its pins no sooner than three cycles after the top leaves reset, so every request that top_regs sends is acknowledged"

# DECKS
# The kit's main rules run on the whole top here; its extra rules (minimum
# metal areas and end-cap enclosures among them) do not. The partition's
# sign-off runs them on its whole GDS (3.0 mm2; its drc check ended 74
# minutes into run50's partition sign-off), signoff runs a die over 1 mm2
# partly in tiles, and its help gives over an hour for 3 x 3 mm, so on the
# top, which holds the partition four times in 14.3 mm2, they would take
# some hours. The
# project's own check extra_drc (make signoff) runs the kit's extra deck on
# the top with each partition cut down to its pins. signoff's release bar
# leaves the extra rules out of any block over 10,000 cells.
[decks]
extra_rules = false
