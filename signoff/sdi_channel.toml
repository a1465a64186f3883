include = "signoff/sdi_channel.limits.toml"
design = "designs/sdi_channel.json"
# The rtl check's comparison with its first reading of the RTL took 98 s
# alone and 26 minutes inside run22's sign-off, and was given up after 89
# minutes beside the top's build in run26, where the check then failed on a
# second reading whose registers do not match the netlist. At twice run26's
# limits it passed in run35's sign-offs beside other work (807 s, and inside
# a whole sign-off of 85 minutes beside the top's build), and failed the
# same way once more beside the top's build, a CI run and the sign-off's own
# jobs: its first readings at 06:01, its second at 07:23 (run35, third
# sign-off). Four times run26's limits leave that reading twice the time.
patience = 16

[files]
synth = "build/sdi_channel/synth/sdi_channel.v"
odb = "build/sdi_channel/final/sdi_channel.odb"
gds = "build/sdi_channel/final/sdi_channel.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sdi_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdi_channel.shift.sdc"]

# PORT BUDGETS
# The partition's budgets are the project's own, derived in the constraints
# notes: half the core_clk period on each side of a registered port, and the
# block's own SDI budgets on the south pins.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["sdi_rx*"]
modes = ["func"]
input_ns = [0.0, 5.4]
against = "pin"

[[timing.port]]
name = ["sdi_tx*"]
modes = ["func"]
output_ns = [0.0, 5.4]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["*/u_macro/A_DOUT*"]
reason = "the kit's Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, a figure in farads that no net meets; the SDC holds these pins to 0.064 pF, the end of the pin's own delay tables"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_in is declared in the RTL but drives nothing there"

# COVERAGE
[[coverage.exclude]]
module = "playout_unpacker"
text = ["bit_count <= fill_marker ? 7'd0"]
reason = "fill_marker is loaded only from an audible fill entry, which playout queues for a paced fill of an empty slot with the marker bit at 0, so it is 0 whenever a fill ends"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; they hold the last bit for half a scan_clk cycle"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_played_counter.played_binary[31]", "u_played_counter.played_gray", "u_played_counter.underflow_binary[3]", "u_played_counter.underflow_gray", "u_playout_fifo.read_binary[4]", "u_playout_fifo.read_gray", "u_playout_fifo.write_binary[4]", "u_playout_fifo.write_gray", "u_sdi_rx_front.read_binary[4]", "u_sdi_rx_front.read_gray", "u_sdi_rx_front.write_binary[4]", "u_sdi_rx_front.write_gray"]
reason = "Gray-coded pointers and counts, two-stage synchronisers; the top bit of each Gray code equals the binary count's top bit, which synthesis keeps under the binary name"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n"]
to = ["u_sdi_rx_front.u_read_reset_sync.reset_stage1", "u_sdi_rx_front.u_read_reset_sync.reset_stage2", "u_sdi_rx_front.u_write_reset_sync.reset_stage1", "u_sdi_rx_front.u_write_reset_sync.reset_stage2"]
reason = "the RX link reset is asserted asynchronously and released through a two-stage synchroniser in each domain of the RX front end"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tx_n", "u_playout_fifo.read_side_up", "u_playout_fifo.write_side_up", "u_sdi_rx_front.read_side_up"]
reason = "each FIFO between clocks is reset from both of its domains; a side's ready flag enters the other domain through a reset-cleared two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_playout_fifo.memory"]
to = ["u_sdi_tx_back.sdi_tx_data"]
reason = "playout FIFO words, read under the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_sdi_rx_front.g_memory[*].entry_word"]
to = ["u_sdi_rx_front.link_data"]
reason = "RX front-end FIFO words, read under the synchronised Gray write pointer"

[[crossing]]
scheme = "other"
from = ["u_sdi_rx_front.capture_data[*]"]
to = ["scan_out"]
modes = ["func"]
reason = "the last register of a scan chain drives its scan_out pin, which only the tester reads, in shift under scan_clk. Chains are stitched by place, so the register that ends chain 7 follows the layout, and the entry names the rx_wclk capture registers as a whole (run46: capture_data[1]; run49: capture_data[14]; run19 to run45: the RX write side's reset synchronizer output)"
