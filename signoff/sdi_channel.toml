include = "signoff/sdi_channel.limits.toml"
design = "designs/sdi_channel.json"
patience = 4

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
