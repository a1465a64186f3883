source $::env(PROJECT_DIR)/flow/lib/scan.tcl

set block [ord::get_db_block]

# ORFS sources this file inside a procedure, so the values that the procedures
# below share are global.
set ::dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# SCAN FLOPS
# Swapped before the power grid exists, since scan_replace crashes on this kit
# once the grid is built.
scan_replace_registers

# PARTITIONS
# The four copies are found by their master, a block, and ordered by the
# channel number in their instance name.
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_channel([0-3])$} [$inst getName] -> channel]} {
    error "block [$inst getName] is not a channel partition"
  }
  dict set partitions $channel $inst
}
if {[dict size $partitions] != 4} { error "expected four partitions, found [dict size $partitions]" }
set master [[dict get $partitions 0] getMaster]
set partition_width [um [$master getWidth]]
set partition_height [um [$master getHeight]]

# PASS-THROUGH STAGES AND PORT REGISTERS
# Cells of the kept units carry the unit's path in their name, with its
# brackets escaped.
set stages {}
set ports {}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell_area [expr {$cell_area + [inst_area $inst]}]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_fs_pass\.u_fs_stage_(west|east)/} $name -> side]} {
    dict lappend stages $side $inst
  } elseif {[regexp {^u_port([0-3])/} $name -> channel] && [[$inst getMaster] getName] eq $::scan_flop} {
    dict lappend ports $channel $inst
  }
}
foreach side {west east} {
  if {[llength [dict get $stages $side]] != 136} { error "fs_pass stage $side has [llength [dict get $stages $side]] cells, not 136" }
}

# DIE SIZE
# Four partitions and three channels across, on the routing grid so that the
# partitions' pins stay on our tracks. The strip above them holds the top's
# cells at the placed utilization that leaves room for the tree, repair and
# hold padding. The strip's wires fit its height by the order of the units
# along it (strip_plan.tcl), not by extra rows.
set margin_x 4.8
set margin_y 3.78
set ::row_height 3.78
set x_pitch 0.48
set channel $::env(CHANNEL_WIDTH)
set step [expr {floor(($partition_width + $channel) / $x_pitch) * $x_pitch}]
set core_width [expr {3 * $step + $partition_width}]
set die_width [expr {ceil(($core_width + 2 * $margin_x) / $x_pitch) * $x_pitch}]

set ::placed_utilization [expr {$::env(UTILIZATION_TARGET) / 100.0 / $::env(UTILIZATION_GROWTH)}]
set port_band [expr {4 * $::row_height}]
set partition_y [expr {$margin_y + $port_band}]
set strip_bottom [expr {ceil(($partition_y + $partition_height) / $::row_height - 1e-6) * $::row_height}]
set strip_rows [expr {int(ceil($cell_area / $::placed_utilization / $core_width / $::row_height))}]
# The strip also needs the horizontal tracks for the nets that cross it
# (config.mk, FLOORPLAN): it takes at least STRIP_MIN_ROWS.
if {[info exists ::env(STRIP_MIN_ROWS)] && $strip_rows < $::env(STRIP_MIN_ROWS)} {
  puts [format "floorplan: the cells need %d rows, the crossing nets %d" $strip_rows $::env(STRIP_MIN_ROWS)]
  set strip_rows $::env(STRIP_MIN_ROWS)
}
set strip_height [expr {$strip_rows * $::row_height}]
set die_height [expr {$strip_bottom + $strip_height + $margin_y}]
puts [format "floorplan: %.0f um2 of cells, partition %.2f x %.2f um, strip %.2f um (%d rows), die %.2f x %.2f um" \
  $cell_area $partition_width $partition_height $strip_height $strip_rows $die_width $die_height]

# The locked limits carry the outline as a goal on die_area_um2. A die over
# it is reported here; sign-off's goals check judges it, and signoff/pending
# lists it while it is missed.
set limits [open $::env(PROJECT_DIR)/signoff/sdi_gateway.limits.toml]
set outline [regexp -inline {figure = "die_area_um2"\s*\nmax = ([0-9.e+]+)} [read $limits]]
close $limits
if {$outline eq ""} { error "no die_area_um2 goal in the locked limits" }
if {$die_width * $die_height > [lindex $outline 1]} {
  puts [format "floorplan: die %.0f um2 is over the outline of %.0f um2 (goal missed)" \
    [expr {$die_width * $die_height}] [lindex $outline 1]]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# PARTITION ROW
# Two rows above the south edge of the core, which hold the buffers of the
# SDI ports right below the partitions' pins. Channels are at most the plan's
# width.
set partition_x {}
for {set i 0} {$i < 4} {incr i} {
  set inst [dict get $partitions $i]
  set x [expr {$margin_x + $i * $step}]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $partition_y]
  $inst setPlacementStatus FIRM
  lappend partition_x $x
  puts [format "floorplan: %s at (%.2f, %.2f)" [$inst getName] $x $partition_y]
}
puts [format "floorplan: channels %.2f um" [expr {$step - $partition_width}]]

# PORT REGISTERS
# Every register of u_portN drives or captures one pin of partition N. The
# registers stand in the bottom rows of the strip in the order of their pins
# along the partition's north edge, in columns two register widths apart, so
# the buffers of its nets find room beside it. Each register takes the column
# nearest its pin that still has room, and the columns take as many rows as
# keep every register within PORT_REGISTER_REACH of its pin. Spread evenly
# over the partition's width, the registers stood up to 600 um from their
# pins, which sit east of the SRAM column, and those wires took about 130 of
# the strip's horizontal tracks over each partition.
# The row that touches the partition is cut with the partition's rows, so the
# registers start one row higher.
set flop_width [um [[[lindex [dict get $stages west] 0] getMaster] getWidth]]
set flop_step [expr {ceil(2 * $flop_width / $x_pitch) * $x_pitch}]
for {set i 0} {$i < 4} {incr i} {
  set partition [dict get $partitions $i]
  set keyed {}
  foreach inst [dict get $ports $i] {
    set pin_x ""
    foreach pin {D Q} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $partition} {
          set box [$other getBBox]
          set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    if {$pin_x eq ""} { error "[$inst getName] reaches no pin of [$partition getName]" }
    lappend keyed [list $pin_x $inst]
  }
  set sorted [lsort -integer -index 0 $keyed]
  set count [llength $sorted]
  set columns [expr {int(floor($partition_width / $flop_step))}]
  set left [lindex $partition_x $i]
  for {set rows [expr {int(ceil(double($count) / $columns))}]} {1} {incr rows} {
    set filled [lrepeat $columns 0]
    set moved 0.0
    set spots {}
    foreach item $sorted {
      lassign $item pin_x inst
      set wanted [expr {min($columns - 1, max(0, int(round(([um $pin_x] - $left - $flop_width / 2) / $flop_step))))}]
      for {set step 0} {$step < 2 * $columns} {incr step} {
        set column [expr {$wanted + ($step % 2 ? -1 : 1) * (($step + 1) / 2)}]
        if {$column >= 0 && $column < $columns && [lindex $filled $column] < $rows} break
      }
      set row [lindex $filled $column]
      lset filled $column [expr {$row + 1}]
      set x [expr {$left + $column * $flop_step}]
      set moved [expr {max($moved, abs($x + $flop_width / 2 - [um $pin_x]))}]
      lappend spots [list $inst $x [expr {$strip_bottom + ($row + 1) * $::row_height}]]
    }
    if {$moved <= $::env(PORT_REGISTER_REACH)} break
  }
  foreach spot $spots {
    lassign $spot inst x y
    $inst setOrient [expr {(round(($y - $margin_y) / $::row_height) % 2) ? "MX" : "R0"}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
  puts [format "floorplan: u_port%d, %d registers in %d rows, at most %.1f um from their pins" $i $count $rows $moved]
}

# PASS-THROUGH GROUPS
# Each stage is a fixed array at a third and two thirds of the width, in the
# north band of the strip. Bit i stands in the same row of both arrays, so the
# 136 wires between them run straight along the band, on tracks that no other
# cell needs (the band takes no cell in global placement, strip_plan.tcl).
# A register is followed by a gap of half its width for the clock and repair
# buffers.
set fs_rows $::env(FS_BAND_ROWS)
set strip_top [expr {$die_height - $margin_y}]
set fs_step [expr {ceil(1.5 * $flop_width / $x_pitch) * $x_pitch}]
foreach {side fraction} {west 1 east 2} {
  set named {}
  foreach inst [dict get $stages $side] { lappend named [list [$inst getName] $inst] }
  set columns [expr {int(ceil(double([llength $named]) / $fs_rows))}]
  set left [expr {round(($fraction * $die_width / 3.0 - $columns * $fs_step / 2) / $x_pitch) * $x_pitch}]
  set index 0
  foreach item [lsort -dictionary -index 0 $named] {
    set inst [lindex $item 1]
    set x [expr {$left + ($index / $fs_rows) * $fs_step}]
    set y [expr {$strip_top - ($index % $fs_rows + 1) * $::row_height}]
    $inst setOrient [expr {(round(($y - $margin_y) / $::row_height) % 2) ? "MX" : "R0"}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts [format "floorplan: fs_pass %s stage at x %.2f to %.2f, %d rows from the north edge" $side $left \
    [expr {$left + $columns * $fs_step}] $fs_rows]
}
