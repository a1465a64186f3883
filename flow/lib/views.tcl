# One corner's timing view of a hardened block and, with LEF set, its
# abstract. Each corner runs in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set suffix [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ {typ_1p20V_25C typ_1p20V_25C}
} $corner]

read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach macro $::env(MACROS) {
  read_liberty $::env(MACRO_LIBS)/${macro}_[lindex $suffix 1].lib
}
read_db $::env(DB)

# CONSTRAINTS AND WIRES
# A routed block is timed on its extracted wires with its tree propagated, and
# the port budgets then count from the tree's mean arrival. The SPEF is read
# again after the SDC, because a load set after it is timed wrongly until
# then. A placed block has estimated wires and ideal clocks.
source $platform/setRC.tcl
if {$::env(ROUTED)} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# VIEWS
# The model must not include the source latency of the block's clocks.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(OUT)/$::env(DESIGN)_$corner.lib
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
