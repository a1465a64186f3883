# Macro legality and the supply grid of a placed database.
read_db $::env(DB)
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# MACROS
# Fixed, inside the core, on the manufacturing grid and clear of each other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# The connection rules stored with the grid must reach every supply pin, and
# each supply net must pass the grid check.
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open] <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$open > 5} { fail "[expr {$open - 5}] more supply pins unconnected" }

# Global placement leaves the cells off their rows, so the grid check runs on
# the macros alone, in this session only: each SRAM supply pin must then reach
# the grid.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} { fail "grid $net: $message" }
}

puts "[llength $macros] macros, grid and supplies: [expr {$failures ? "$failures failures" : "clean"}]"
if {$failures} { exit 1 }
