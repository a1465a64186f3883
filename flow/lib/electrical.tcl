# ELECTRICAL ECO ON EXTRACTED WIRES
# The repairs before detailed routing judge slew and capacitance on estimated
# wires, and the long strip nets come out heavier once routed. In run24 one
# pin broke the slow corner's slew limit at sign-off, u_port3/media_time[25]
# D at 2.515 ns against 2.507: a buf_4 (place18530) drives it and
# u_port2's over 2.5 mm, which the global routes had estimated at 0.51 pF and
# 0.99 ns of slew, and which extracted at 0.63 pF and 3.0 kohm, over twice the
# estimated resistance. This stage reads the routed database that the
# antenna rounds leave, extracts it as the views are extracted (the kit's
# rules, sign-off's capacitance scaling of the slow corner), and splits each
# net with a pin over the slew or capacitance limit less 15%. Only the new
# buffers move, and only the nets whose pins changed are routed again. The
# filler follows, and the result stands in for the flow's 5_route.odb.
#
# The partition runs the same stage on its detailed route (ELECTRICAL_INPUT):
# in run35 two bank register outputs of the jitter buffer came out at 338.5
# and 302 fF against the slow corner's 300 fF, past the 30% capacitance margin
# that its repair after global routing keeps.
#
# repair_design cannot serve here: read from a SPEF it judges new wires by
# wire load models, and in a trial on run24's layout it mended nothing on
# the one net over the limit. It also counts the antenna diodes as loads
# against the kit's fanout limit of 8, and buffered 54 nets that carry them.
# A net is split instead by a buffer halfway between its driver and its
# farthest pin over the limit, which takes every pin beyond that point,
# diodes included, so that each diode stays with the gate beside it.
#
# With ELECTRICAL_FINISH at 0 (the top) the stage repairs no antenna and
# places no filler: it writes 5_5_electrical.odb, and the antenna rounds that
# follow repair the nets that it routed again and write 5_route.odb.
#
# The stage runs in two sessions (ELECTRICAL_STEP). Extraction rewrites the
# wires' encoding, after which the detailed router stopped on wires that it
# could not read (DRT-1010, non-orthogonal wires at the pins of port nets
# that the trial had not touched). The first session extracts and writes the
# splits to 5_5_electrical.tcl; the second reads the routed database afresh,
# makes them and routes, and extracts only once its result is written.
set step $::env(ELECTRICAL_STEP)
set splits_file $::env(RESULTS_DIR)/5_5_electrical.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ELECTRICAL_INPUT) 5_1_grt.sdc
if {![grt::have_routes]} { error "the routed database holds no global routes" }
erase_non_stage_variables route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set slow [lindex [sta::scenes] 0]
if {![string match *slow* $slow]} { error "the first corner is $slow, not the slow one" }

proc extract_slow {} {
  global slow
  set spef $::env(RESULTS_DIR)/5_5_electrical.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef
  read_spef -corner $slow $spef
}

proc violators {tag} {
  set report $::env(REPORTS_DIR)/electrical_$tag.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set count [llength [regexp -all -inline {VIOLATED} [read $channel]]]
  close $channel
  puts "electrical $tag: $count pins over a slew or capacitance limit on extracted wires"
  return $count
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The pin lines of a check report, as {pin limit value violated}.
proc check_report {args} {
  set file $::env(REPORTS_DIR)/electrical_check.rpt
  report_check_types {*}$args > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set found {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(\((VIOLATED|MET)\))?\s*$} $line -> pin limit value slack flag verdict]} {
      lappend found [list $pin $limit $value [expr {$verdict eq "VIOLATED"}]]
    }
  }
  return $found
}

# The database's terminal of a pin named as the reports name it, or as the
# database names it (escaped).
proc db_iterm {name {escaped 0}} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  if {!$escaped} { set inst_name [string map {"[" "\\[" "]" "\\]"} $inst_name] }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "electrical: no instance $inst_name" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "electrical: no pin $name" }
  return $iterm
}

# Each net's pin that lies farthest from its driver among those over the
# slew limit less the margin, and each net whose driver is over its
# capacitance limit less the margin with its farthest load. The capacitance
# check lists the 5,000 pins of least slack to 0.1 fF, whatever their verdict,
# each with its own limit (0.3 to 4.8 pF on the cells, 0.06 pF on SRAM
# outputs), so the margin is taken from each pin's own limit. Sign-off found
# a bank register output at 300.1 fF against 300 in run57, which this stage's
# extraction had put just below the limit.

# The standard cells' slew limit at the slow corner. The worst pin's own
# limit can be a tighter one that the SDC sets on SRAM pins (0.38 ns).
proc cell_slew_limit {} {
  foreach file $::env(LIB_FILES) {
    if {![string match *sg13g2_stdcell_slow* [file tail $file]]} continue
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} { return $limit }
  }
  error "electrical: no default_max_transition in the slow standard-cell library"
}

proc pins_near_limit {margin} {
  if {[llength [check_report -max_slew]] == 0} { error "electrical: no slew check was reported" }
  set limit [cell_slew_limit]
  set_max_transition [expr {$limit * (1.0 - $margin)}] [current_design]
  set targets [dict create]
  foreach entry [check_report -max_slew -violators] {
    lassign $entry name
    set iterm [db_iterm $name]
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set key [$net getName]
    if {![dict exists $targets $key] || [distance [pin_xy $driver] [pin_xy $iterm]] >
        [distance [pin_xy $driver] [pin_xy [dict get $targets $key]]]} {
      dict set targets $key $iterm
    }
  }
  set_max_transition $limit [current_design]
  foreach entry [check_report -max_capacitance -max_count 5000 -digits 4] {
    lassign $entry name limit value
    if {$value <= $limit * (1.0 - $margin)} continue
    set iterm [db_iterm $name]
    set net [$iterm getNet]
    if {[dict exists $targets [$net getName]]} continue
    set far ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {$far eq "" || [distance [pin_xy $iterm] [pin_xy $load]] > [distance [pin_xy $iterm] [pin_xy $far]]} { set far $load }
    }
    if {$far ne ""} { dict set targets [$net getName] $far }
  }
  return [dict values $targets]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}


# FIND
# Each split as {pin loads x y}: the pin over the limit, the pins that the
# new buffer takes, and its place in um.
if {$step eq "find"} {
  extract_slow
  violators before
  set splits {}
  foreach iterm [pins_near_limit 0.15] {
    set net [$iterm getNet]
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[llength [$net getBTerms]]} {
      puts "electrical: $pin_name is on [$net getName], which has a port, and is left"
      continue
    }
    set from [pin_xy [net_driver $net]]
    set half [expr {[distance $from [pin_xy $iterm]] / 2.0}]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [distance $from [pin_xy $load]] >= $half} {
        lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
    lassign $from fx fy
    lassign [pin_xy $iterm] tx ty
    lappend splits [list $pin_name $loads [expr {($fx + $tx) / 2.0}] [expr {($fy + $ty) / 2.0}]]
  }
  set channel [open $splits_file w]
  puts $channel "# Written by flow/lib/electrical.tcl (find): nets to split, as {pin loads x y}."
  puts $channel [list set splits $splits]
  close $channel
  puts "electrical: [llength $splits] nets to split"
  exit 0
}

# SPLIT AND ROUTE
if {$step ne "split"} { error "ELECTRICAL_STEP is $step, not find or split" }
source $splits_file
remove_fillers
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

global_route -start_incremental
set index 0
set changed [dict create]
foreach split $splits {
  lassign $split pin_name loads x y
  set pins [lmap load $loads { get_pins $load }]
  set net [[db_iterm $pin_name 1] getNet]
  dict set changed [$net getName] $net
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name electrical_split_$index -net_name electrical_split_${index}_net]
  puts [format "electrical: %s on %s: %s at (%.1f, %.1f) takes %d pins" \
    $pin_name [$net getName] [get_full_name $buffer] $x $y [llength $loads]]
  incr index
}

# Only the new buffers are legalized, and their nets and the split nets lose
# their wires.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "electrical: [dict size $changed] nets routed again"
global_route -end_incremental -allow_congestion

if {[dict size $changed]} {
  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append arguments " -verbose 1"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_electrical_drc.rpt {*}$arguments
  if {![design_is_routed]} { error "the electrical ECO left unrouted nets" }

  # The rerouted nets can break the antenna rule again (one net on the
  # partition in run35), so they get up to two repair rounds here unless
  # antenna rounds follow.
  for {set round 1} {$::env(ELECTRICAL_FINISH) && $round <= 2} {incr round} {
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/electrical_antennas.log]
    puts "electrical: $violations antenna nets before repair round $round"
    if {$violations == 0} break
    repair_antennas -ratio_margin 30 -iterations 3
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_electrical_drc.rpt {*}$arguments
    if {![design_is_routed]} { error "the electrical ECO's antenna repair left unrouted nets" }
  }
}
puts "electrical: [check_antennas -report_file $::env(REPORTS_DIR)/electrical_antennas.log] antenna nets"

if {!$::env(ELECTRICAL_FINISH)} {
  orfs_write_db $::env(RESULTS_DIR)/5_5_electrical.odb
  puts "electrical: 5_5_electrical.odb written"
  exit 0
}
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "electrical: 5_route.odb written"

# The result, extracted after it is written.
extract_slow
violators after
