read_db $::env(DB)
set block [ord::get_db_block]
set out_dir $::env(OUT)
set design [$block getName]

# NETLIST
write_verilog $out_dir/netlist.v

# PARTITION CHAINS
# At the top a chain can pass through a partition. Its length there is taken
# from the partition's own trace, a line "chain J flops F latches L inverted P"
# per chain.
set partition_length [dict create]
set partition_inverted [dict create]
if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
  set file [open $::env(PARTITION_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) flops (\d+) latches \d+ inverted (\d)} $line -> j flops inverted]} {
      dict set partition_length $j $flops
      dict set partition_inverted $j $inverted
    }
  }
  close $file
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master]
}

# Scan loads of a net, through buffers and inverters. Each is a list of kind,
# object and inversion: a flop's SCD, a latch's D, a partition's scan_in pin or
# a scan output port.
proc scan_loads {net inverted} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdfrbpq_* $master] && $pin eq "SCD"} {
      lappend loads [list flop $inst $inverted]
    } elseif {[string match sg13g2_dllrq_* $master] && $pin eq "D"} {
      lappend loads [list latch $inst $inverted]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin]} {
      lappend loads [list partition $iterm $inverted]
    } elseif {[is_buffer $master] && $pin eq "A"} {
      set next $inverted
      if {[string match sg13g2_inv_* $master]} { set next [expr {!$inverted}] }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] $next]
        }
      }
    }
  }
  return $loads
}

# The clock net of a pin above its tree: buffers are passed, and the first
# other driver or a port ends the walk. After the tree a latch and the flop
# ahead of it sit on different leaves of one clock.
proc clock_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return [$net getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# TRACE
# A lockup latch must open while the clock of the flop ahead of it is low. It
# then passes that flop's bit half a cycle after the edge and holds it across
# the next one, so it adds no whole cycle and a chain's length in shift cycles
# is its flop count.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { error "scan: $design has no scan_in port" }

set report [open $out_dir/chains.txt w]
set faults 0
set lengths {}
set inversions {}
for {set i 0} {$i < $chain_count} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set inverted 0
  set flops 0
  set latches 0
  set through {}
  set previous ""
  set fault ""
  set end ""
  while {$fault eq "" && $end eq ""} {
    if {$net eq "NULL"} { set fault "unconnected after [expr {$flops + $latches}] cells"; break }
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      set fault "net [$net getName] has [llength $loads] scan loads after $flops flops"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    switch $kind {
      flop {
        incr flops
        set previous $object
        set net [[$object findITerm Q] getNet]
      }
      latch {
        incr latches
        if {$previous eq "" || [clock_net $object GATE_N] ne [clock_net $previous CLK]} {
          set fault "latch [$object getName] does not open on the clock of the flop ahead"
        }
        set net [[$object findITerm Q] getNet]
      }
      partition {
        regexp {^scan_in\[(\d+)\]$} [[$object getMTerm] getName] -> j
        if {![dict exists $partition_length $j]} { set fault "no length for partition chain $j"; break }
        set inst [$object getInst]
        incr flops [dict get $partition_length $j]
        set inverted [expr {$inverted ^ [dict get $partition_inverted $j]}]
        lappend through "[$inst getName]/scan_in\[$j\]"
        set previous ""
        set net [[$inst findITerm "scan_out\[$j\]"] getNet]
      }
      port {
        set end [$object getName]
        if {$end ne "scan_out\[$i\]"} { set fault "ends on $end" }
      }
    }
    if {$flops > 1000000} { set fault "loop" }
  }
  if {$fault ne ""} {
    incr faults
    puts $report "chain $i fault $fault"
    puts "scan: chain $i: $fault"
    lappend lengths 0
  } else {
    puts $report "chain $i flops $flops latches $latches inverted $inverted through [expr {$through eq {} ? "-" : [join $through ,]}]"
    lappend lengths $flops
  }
  lappend inversions $inverted
}
close $report

# TESTBENCH INCLUDE
# Every input idles at 0 apart from the scan controls and the resets, which are
# held inactive. The scan clock goes on scan_clk where the level has one, else
# on core_clk.
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  set width [expr {$index + 1}]
  if {[dict exists $ports $name]} { set width [expr {max($width, [lindex [dict get $ports $name] 1])}] }
  dict set ports $name [list [$bterm getIoType] $width]
}
set scan_clock [expr {[dict exists $ports scan_clk] ? "scan_clk" : "core_clk"}]

set include [open $out_dir/scan_params.vh w]
puts $include "localparam CHAINS = $chain_count;"
puts $include "localparam MAX_LENGTH = [tcl::mathfunc::max {*}$lengths];"
puts $include "initial begin"
for {set i 0} {$i < $chain_count} {incr i} {
  puts $include "  expected\[$i\] = [lindex $lengths $i];"
  puts $include "  inverted\[$i\] = [lindex $inversions $i];"
}
puts $include "end"
close $include

set include [open $out_dir/scan_dut.vh w]
puts $include "$design dut ("
set connections {}
dict for {name info} $ports {
  lassign $info direction width
  if {$direction eq "OUTPUT"} {
    set value [expr {$name eq "scan_out" ? "scan_out" : ""}]
  } elseif {$name eq $scan_clock} {
    set value scan_clock
  } elseif {$name eq "scan_in"} {
    set value scan_in
  } elseif {$name in {scan_en test_mode} || [string match rst_*_n $name]} {
    set value "{[expr {max($width, 1)}]{1'b1}}"
  } else {
    set value "{[expr {max($width, 1)}]{1'b0}}"
  }
  lappend connections "  .$name\($value\)"
}
puts $include [join $connections ",\n"]
puts $include ");"
close $include

puts "scan: $design, $chain_count chains, scan clock on $scan_clock, $faults faults in the trace"
