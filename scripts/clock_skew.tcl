source [file dirname [info script]]/flat_session.tcl

# The latest rising arrival of a clock at a pin in ns, or "" where it does
# not arrive. Data arrivals at a clock pin are left out.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

proc clock_level {name} {
  if {[regexp {^(u_channel[0-9]+)/} $name -> partition]} { return $partition }
  return top
}

set out [open $::env(RESULT) a]
proc clock_row {verdict clock scope times {insertion ""} {limits "-"}} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  if {$insertion eq ""} { set insertion $high }
  puts $::out [format "%-5s %-9s %-10s %6d %7.3f %7.3f %7.3f %7.3f %-9s %s" $::corner $clock $scope [llength $times] \
    $low $high [expr {$high - $low}] $insertion $limits $verdict]
  if {$verdict eq "MISS"} { incr ::misses }
}
set misses 0
sta::worst_slack_cmd max

# SINKS
# Flops and lockup latches that the clock reaches, and on core_clk every SRAM
# clock pin, which must be reached. all_registers also lists the word clock
# registers under core_clk, since it passes the root muxes whatever their
# select, and the clock then has no arrival there.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
if {![llength $srams]} { flat_stop "no SRAM found" }
set clocks [lsort [lmap one [all_clocks] { get_name $one }]]
if {"core_clk" ni $clocks} { flat_stop "no clock core_clk in mode $mode" }
foreach clock $clocks {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![regexp {^sg13g2_(sdf|df|dll)} [get_property [$pin instance] ref_name]]} continue
    set time [clock_arrival $pin $clock]
    if {$time ne ""} { dict lappend times [clock_level [get_full_name $pin]] $time }
  }
  if {$clock eq "core_clk"} {
    set missing {}
    foreach sram $srams {
      foreach pin [get_pins -of_objects $sram] {
        if {[get_property $pin lib_pin_name] ne "A_CLK"} continue
        set time [clock_arrival $pin $clock]
        if {$time eq ""} {
          lappend missing [get_full_name $pin]
        } else {
          dict lappend times [clock_level [get_full_name $pin]] $time
        }
      }
    }
    if {[llength $missing]} {
      puts $out [format "%-5s %-9s %d SRAM clock pins that core_clk does not reach (%s) MISS" $corner $clock [llength $missing] [lindex $missing 0]]
      incr misses
    }
  }
  if {![dict size $times]} { flat_stop "$clock reaches no register" }

  # ALL LEVELS
  # Insertion counts from the block pin, skew over every sink of both levels.
  lassign [expr {$clock eq "core_clk" ? "$::env(CORE_SKEW_NS) $::env(CORE_INSERTION_NS)" : "$::env(SKEW_NS) $::env(INSERTION_NS)"}] skew_limit insertion_limit
  set all [concat {*}[dict values $times]]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set ok [expr {$high - $low <= $skew_limit && $high <= $insertion_limit}]
  clock_row [expr {$ok ? "ok" : "MISS"}] $clock "all levels" $all $high "$skew_limit/$insertion_limit"
  if {[dict exists $times top] && [dict size $times] > 1} { clock_row info $clock top [dict get $times top] }

  # INSIDE EACH PARTITION
  # Insertion from the partition's own clock pin, taken at the cells that the
  # pin's net reaches inside the partition.
  foreach partition $partitions {
    if {![dict exists $times $partition]} {
      if {$clock eq "core_clk"} { flat_stop "core_clk reaches no sink in $partition" }
      continue
    }
    set inside [dict get $times $partition]
    if {$clock ne "core_clk"} {
      if {[dict size $times] > 1} { clock_row info $clock $partition $inside }
      continue
    }
    set entry ""
    foreach pin [get_pins -of_objects [get_nets $partition/core_clk]] {
      set time [clock_arrival $pin $clock]
      if {$time ne "" && ($entry eq "" || $time < $entry)} { set entry $time }
    }
    if {$entry eq ""} { flat_stop "$clock has no arrival at the clock pin of $partition" }
    set insertion [expr {[tcl::mathfunc::max {*}$inside] - $entry}]
    set limit $::env(PARTITION_INSERTION_NS)
    clock_row [expr {$insertion <= $limit ? "ok" : "MISS"}] $clock $partition $inside $insertion "-/$limit"
  }
}
close $out
puts "clock skew: $corner, $misses misses"
