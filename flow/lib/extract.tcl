# Extracted wires of a routed level at each corner in CORNERS, and its netlist.
# The kit's rules are nominal, and sign-off scales their capacitance by 1.12
# at slow and 0.88 at fast, as here. adjust_rc scales the extracted figures,
# not what an earlier call left, so each corner takes its own factor.
read_db $::env(DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

foreach corner $::env(CORNERS) {
  set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(OUT)/$::env(DESIGN)_$corner.spef
}
write_verilog $::env(OUT)/$::env(DESIGN).v
