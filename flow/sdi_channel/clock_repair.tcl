set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/lib/branch_pins.tcl

# DUMMY LOADS
# The tree builder evens out its leaves with dummy loads (clkload*), 676
# cells and 10,438 um2 in run22, which the partition's area goal has little
# room for. Those on the register tree (459 cells, 7,361 um2) are removed.
# The gated trees keep theirs: without them the window gate's registers,
# already the earliest sinks, came about 40 ps earlier at global route.
set dummies 0
set dummy_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} continue
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
  }
  if {$net eq "" || [branch_tree_name $net] ne "core_clk_regs"} continue
  set master [$inst getMaster]
  set dummy_area [expr {$dummy_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  odb::dbInst_destroy $inst
  incr dummies
}
puts [format "dummy loads: %d cells, %.0f um2 removed from the register tree" $dummies $dummy_area]
estimate_parasitics -placement

# LEAVES ACROSS AN SRAM
# Leaves that their branch buffer reaches only round an SRAM, or from more
# than 450 um, take a twin of that buffer on their own side
# (flow/lib/branch_pins.tcl). The SRAM clock pins are hung after this, on
# the tree as it stays.
set report [open $::env(REPORTS_DIR)/clock_leaves.rpt w]
branch_leaves_move core_clk 450.0 $report
close $report
estimate_parasitics -placement

# SRAM CLOCK PINS
# Each A_CLK joins the latest register tree net that still arrives ahead of
# every input register of its macro, which takes hold margin from the data
# pins at no cost to the read path. The search reaches further out until a
# net arrives within ::sram_clock_window (0.25 ns) of that. Searched only to
# the nearest reach that held any net, bank 1's pin went on the tree's root
# net, 0.78 ns ahead of its registers (run47), and the partition's sinks
# spread 1.40 ns. The new load delays its net a little, so the arrival is
# checked with the load in place, and the pin moves to an earlier net until
# it leads all its registers. No two macros share a net.
proc sram_input_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN)} [[$iterm getMTerm] getName]]} continue
    lappend registers [[clock_data_register $iterm] getName]/CLK
  }
  return $registers
}

proc sram_first_register {inst} {
  return [tcl::mathfunc::min {*}[lmap pin [sram_input_registers $inst] { clock_pin_arrival $pin core_clk }]]
}

set core_nets [clock_tree_nets core_clk]
set report [open $::env(REPORTS_DIR)/clock_hang.rpt w]

# TEST CLOCK INPUTS OF THE WORD CLOCK ROOTS
# A root mux's test input goes where the tree's arrival plus the word clock
# tree's own depth below the mux equals the mean core_clk register arrival.
proc mean_register_arrival {clock} {
  set times [lmap pin [all_registers -clock $clock -clock_pins] { clock_pin_arrival [get_full_name $pin] $clock }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set core_mean [mean_register_arrival core_clk]
foreach {name clock} {u_rx_clock_mux.u_cell rx_wclk u_tx_clock_mux.u_cell tx_wclk} {
  set depth [expr {[mean_register_arrival $clock] - [clock_pin_arrival $name/A0]}]
  set target [expr {$core_mean - $depth}]
  lassign [clock_hang $name A1 $core_nets $target near 0.1 8] net nearest arrival reach
  puts $report [format "%-32s %-5s on %-36s beside %-36s %.3f ns, target %.3f ns" $name A1 $net $nearest $arrival $target]
}


# Each macro starts at the smallest margin and takes a larger one while the
# loads hung after it still leave it behind one of its registers.
set srams {}
foreach entry $::clock_unhooked {
  lassign $entry inst_name pin_name
  if {$pin_name eq "A_CLK"} { dict set srams $inst_name 0 }
}
set margins {0.02 0.05 0.1 0.15 0.2 0.3}
set ::sram_clock_window 0.25
set pending [dict keys $srams]
while {[llength $pending]} {
  set used {}
  foreach inst_name [dict keys $srams] {
    set net [[[$block findInst $inst_name] findITerm A_CLK] getNet]
    if {$net ne "NULL"} { lappend used [$net getName] }
  }
  foreach inst_name $pending {
    set inst [$block findInst $inst_name]
    set margin [lindex $margins [dict get $srams $inst_name]]
    if {$margin eq ""} { error "$inst_name: no tree net leads its input registers" }
    set target [sram_first_register $inst]
    lassign [clock_hang $inst_name A_CLK $core_nets $target before $margin 8 $used $::sram_clock_window] net nearest arrival reach
    lappend used $net
    puts $report [format "%-32s %-5s on %-36s beside %-36s %.3f ns, input registers from %.3f ns" $inst_name A_CLK $net $nearest $arrival $target]
  }
  estimate_parasitics -placement
  set late {}
  foreach inst_name [dict keys $srams] {
    set inst [$block findInst $inst_name]
    if {[clock_pin_arrival $inst_name/A_CLK core_clk] > [sram_first_register $inst]} {
      [$inst findITerm A_CLK] disconnect
      dict incr srams $inst_name
      lappend late $inst_name
    }
  }
  set pending $late
}

# CHECK
# Every A_CLK must arrive no later than the clock of its input registers.
set early_registers {}
foreach entry $::clock_unhooked {
  lassign $entry inst_name pin_name
  if {$pin_name ne "A_CLK"} continue
  set late {}
  set clock [clock_pin_arrival $inst_name/A_CLK core_clk]
  foreach register [sram_input_registers [$block findInst $inst_name]] {
    if {[clock_pin_arrival $register core_clk] < $clock} { lappend late $register }
  }
  puts $report [format "%-32s A_CLK at %.3f ns, %d input registers earlier" $inst_name $clock [llength $late]]
  if {[llength $late]} { lappend early_registers {*}$late }
}
close $report
if {[llength $early_registers]} {
  error "[llength $early_registers] SRAM input registers are clocked ahead of their SRAM, first [lindex $early_registers 0]"
}

# REGISTERS ON BRANCH NETS
# Register clock pins that the tree builder left far out on branch nets join
# the nearest leaf with room (flow/lib/branch_pins.tcl).
set report [open $::env(REPORTS_DIR)/clock_branch_pins.rpt w]
branch_pins_move core_clk 150.0 $report
branch_unloaded_remove core_clk $report
close $report
estimate_parasitics -placement

# CLOCK BUFFER FANOUT
# Clock buffers over the fanout limit get a level of buffers of their own
# (flow/lib/clock_fanout.tcl); tx_wclk's root drove 16 in run16.
source $::env(PROJECT_DIR)/flow/lib/clock_fanout.tcl
set report [open $::env(REPORTS_DIR)/clock_fanout.rpt w]
clock_fanout_split 8 $report
close $report
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE-AWARE CONSTRAINTS
# Port budgets count from the mean arrival of core_clk at our registers, which
# exists only now that the tree is built. The SDC is read again for that.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# SETUP REPAIR
# Setup at both corners with propagated clocks, scan_en and test_mode free so
# that the shift paths between trees are repaired too. Hold is repaired in a
# stage of its own.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(PROJECT_DIR)/flow/lib/timing_summary.tcl
file delete $::env(REPORTS_DIR)/timing_summary.txt
timing_summary $::env(REPORTS_DIR)/timing_summary.txt cts
