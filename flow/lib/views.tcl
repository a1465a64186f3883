# One mode's timing view of a hardened block at one corner and, with LEF set,
# its abstract. Each view runs in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set suffix [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ {typ_1p20V_25C typ_1p20V_25C}
} $corner]

define_corners $corner
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach macro $::env(MACROS) {
  read_liberty $::env(MACRO_LIBS)/${macro}_[lindex $suffix 1].lib
}
read_db $::env(DB)
source $::env(PROJECT_DIR)/flow/lib/parasitics.tcl

# CONSTRAINTS AND WIRES
# A routed block is timed on its extracted wires with its tree propagated, and
# the port budgets then count from the tree's mean arrival. Extraction takes
# the kit's rules, the technology LEF's via resistance and sign-off's corner
# scaling of capacitance. The SPEF is read again after the SDC, because a load
# set after it is timed wrongly until then. The first mode's session at a
# corner writes the SPEF, and the next one reads it. A placed block has
# estimated wires and ideal clocks.
if {$::env(ROUTED)} {
  set spef $::env(OUT)/$::env(DESIGN)_$corner.spef
  if {![file exists $spef]} {
    set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $spef
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $spef
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# VIEWS
# The model must not include the source latency of the block's clocks.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW) -cell_name $::env(DESIGN) $::env(OUT)/$::env(VIEW).lib
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  write_verilog $::env(OUT)/$::env(DESIGN).v
}
