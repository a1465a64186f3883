set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(DB)
set block [ord::get_db_block]

# NETLIST
# Masters with no signal pin (fill) are left out, as in the sign-off netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# PARASITICS
# Estimated from the placement, for a look before both levels are extracted.
# The database is flat, so a slash in the SPEF is part of a name. The divider
# is changed to a bar, as in the sign-off parasitics, or the timer would look
# for a module there.
source $::env(PROJECT_DIR)/flow/lib/parasitics.tcl
estimate_parasitics -placement -spef_file $::env(SPEF).raw
set in [open $::env(SPEF).raw]
set text [read $in]
close $in
if {![regsub {\n\*DIVIDER /\n} $text "\n*DIVIDER |\n" text]} { error "no divider line in $::env(SPEF).raw" }
set out [open $::env(SPEF) w]
puts -nonewline $out $text
close $out
file delete $::env(SPEF).raw
puts "flat inputs: [$block getName], [llength [$block getInsts]] instances, $::env(NETLIST), $::env(SPEF)"
