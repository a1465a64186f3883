source $::env(PROJECT_DIR)/flow/lib/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# SCAN FLOPS
# Swapped before the power grid exists, since scan_replace crashes on this kit
# once the grid is built.
scan_replace_registers

# SRAM ROLES
# The bank and staging wrappers are named in the RTL. Each holds one macro.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {[regexp {(?:^|/)u_bank([0-3])/} $name -> bank]} {
    dict set srams bank$bank $inst
  } elseif {[regexp {(?:^|/)u_staging/} $name]} {
    dict set srams staging $inst
  } else {
    error "SRAM $name is neither a bank nor the staging memory"
  }
}
foreach role {bank0 bank1 bank2 bank3 staging} {
  if {![dict exists $srams $role]} { error "no SRAM instance for $role" }
}
if {[dict size $srams] != 5} { error "expected five SRAMs, found [dict size $srams]" }

set master [[dict get $srams staging] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# DIE SIZE
# The width is 1230 um: the 784 um SRAM column with its halo on the west and
# a 435 um strip east of it for the vertical traffic. The first synthesis
# holds 2.3 times the planned cells, and at the plan's 1030 um the die would
# be 1.4:1; at 1230 um four partitions and their channels keep it near 2:1.
# The height brings the placed cells to the utilization the flow settings ask
# for, over the core less the macros and their halos.
set halo 10.0
set channel 110.0

# Back-to-back SRAMs stand 2 um apart. The macro's own shapes reach within
# 0.03 um of its edges, so abutted copies would break metal spacing.
set back_to_back 2.0

set die_width 1230.0
set margin_x 4.8
set margin_y 3.78
set row_height 3.78

set cell_area 0.0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  set cell_area [expr {$cell_area + double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
}
set placed_utilization [expr {$::env(UTILIZATION_TARGET) / 100.0 / $::env(UTILIZATION_GROWTH)}]
set sram_area [expr {5 * $sram_width * $sram_height}]
set halo_area [expr {5 * $sram_width * $halo}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_needed [expr {$cell_area / $placed_utilization + $sram_area + $halo_area}]
set core_rows [expr {int(ceil($core_needed / $core_width / $row_height))}]

# The locked limits carry the partition's outline as a goal on die_area_um2.
# The height stops at the last row inside it. The cell area here counts one
# tie cell a tied pin, most of which placement merges (detail_place.tcl).
set limits [open $::env(PROJECT_DIR)/signoff/sdi_channel.limits.toml]
set outline [regexp -inline {figure = "die_area_um2"\s*\nmax = ([0-9.e+]+)} [read $limits]]
close $limits
if {$outline eq ""} { error "no die_area_um2 goal in the locked limits" }
set outline_rows [expr {int(floor(([lindex $outline 1] / $die_width - 2 * $margin_y) / $row_height))}]
if {$core_rows > $outline_rows} {
  puts [format "floorplan: %d rows for the placed utilization, %d inside the outline of %.0f um2; %d kept" \
    $core_rows $outline_rows [lindex $outline 1] $outline_rows]
  set core_rows $outline_rows
}
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

set column_height [expr {5 * $sram_height + 2 * $channel + 2 * $back_to_back + $halo}]
if {$core_height < $column_height + 100} {
  error "core height $core_height um leaves under 100 um beside the SRAM column"
}
puts [format "floorplan: %.0f um2 of cells, die %.2f x %.2f um" $cell_area $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# SRAM COLUMN
# One column against the west edge, pin edges facing logic. From south to
# north: the south band, bank 3 (MX) and bank 2 (R0) across the first
# channel, bank 1 (MX) and bank 0 (R0) across the second, the staging SRAM
# (MX) facing the north band. The south band holds the SDI front and back
# end, playout and the DPLL, and gets the height their cells need.
set south_units {u_sdi_rx_front u_sdi_tx_back u_playout* u_played_counter u_dpll}
set south_area 0.0
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  foreach pattern $south_units {
    if {[string match $pattern $unit]} {
      set m [$inst getMaster]
      set south_area [expr {$south_area + double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
      break
    }
  }
}
set south_band [expr {max(100.0, $south_area / $placed_utilization / $core_width)}]
set south_band [expr {ceil($south_band / $row_height) * $row_height}]

set x $margin_x
set y [expr {$margin_y + $south_band}]
set layout [list \
  bank3 MX 0.0 \
  bank2 R0 $channel \
  bank1 MX $back_to_back \
  bank0 R0 $channel \
  staging MX $back_to_back]
set keepouts {}
set previous_top $y
foreach {role orient gap} $layout {
  set inst [dict get $srams $role]
  set y [expr {$previous_top + $gap}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set top [expr {$y + $sram_height}]

  # Halo on the pin edge only: the bottom edge at R0, the top edge at MX.
  if {$orient eq "R0"} {
    lappend keepouts [list $x [expr {$y - $halo}] [expr {$x + $sram_width}] $y]
  } else {
    lappend keepouts [list $x $top [expr {$x + $sram_width}] [expr {$top + $halo}]]
  }
  if {$gap == $back_to_back} {
    lappend keepouts [list $x $previous_top [expr {$x + $sram_width}] $y]
  }
  puts [format "floorplan: %-7s %s at (%.2f, %.2f)" $role $orient $x $y]
  set previous_top $top
}

# Corner guards. Rows stop 2 um from an SRAM's sides (cut_rows), but a row
# that ends just below or above an SRAM runs on past its east corner. There a
# cell's NWell came within 1.8 um of the macro's NWell across the corner
# (NW.b1, PWell width between NWell regions of different nets, run48 at
# 789.32, 1225.91 um beside bank 0). Each SRAM keeps its east side clear for
# the rows' 2 um cut plus a margin, from one row below it to one row above.
set well_guard 2.4
foreach role {bank0 bank1 bank2 bank3 staging} {
  set box [[dict get $srams $role] getBBox]
  set east [expr {double([$box xMax]) / $dbu}]
  lappend keepouts [list $east [expr {double([$box yMin]) / $dbu - $row_height}] \
    [expr {$east + $well_guard}] [expr {double([$box yMax]) / $dbu + $row_height}]]
}

foreach box $keepouts {
  create_blockage -region $box
}

# PLACEMENT FENCES
# No vertical routing layer crosses an SRAM, and the two channels between
# facing SRAMs open only to the east. Placed freely, RX input and jitter
# buffer logic filled the channels and the south band, and their wires
# overflowed the channel mouths and crossed the SRAMs. Each channel therefore
# holds only its two SRAM wrappers, and the south band only the south units,
# so that the rest settles in the north band and the strip east of the column.
source $::env(PROJECT_DIR)/flow/lib/fence.tcl
foreach {name lower upper} {channel_south bank3 bank2 channel_north bank1 bank0} {
  set bottom [expr {double([[[dict get $srams $lower] getBBox] yMax]) / $dbu}]
  set top [expr {double([[[dict get $srams $upper] getBBox] yMin]) / $dbu}]
  set wrappers {}
  foreach role [list $lower $upper] {
    lappend wrappers [join [lrange [split [[dict get $srams $role] getName] /] 0 end-1] /]
  }
  set box [list $margin_x $bottom [expr {$x + $sram_width}] $top]
  set cells [fence_create $name [list $box] "^([join $wrappers |])/"]
  puts [format "floorplan: %s from %.2f to %.2f um, %d cells" $name $bottom $top $cells]
}

set south_top [expr {double([[[dict get $srams bank3] getBBox] yMin]) / $dbu}]
set south_box [list $margin_x $margin_y [expr {$die_width - $margin_x}] $south_top]
set cells [fence_create south_band [list $south_box] \
  {^(u_sdi_rx_front|u_sdi_tx_back|u_played_counter|u_dpll|u_rx_clock_mux|u_tx_clock_mux|u_tx_reset_sync)[./]}]
puts [format "floorplan: south band up to %.2f um, %d cells" $south_top $cells]

# The playout path and the jitter buffer's own logic read and write all four
# banks, so they stand east of the column between the two channel mouths.
# Anywhere west of it, their wires to the south band and the slot table would
# have to leave their own bounding box to pass the column.
set east_pattern {^(u_playout|u_playout_fifo|u_jitter_buffer)[./]}
set east_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_jitter_buffer/u_bank} $name] || ![regexp $east_pattern $name]} continue
  set m [$inst getMaster]
  set east_area [expr {$east_area + double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
}
set east_x [expr {$x + $sram_width + $halo}]
set east_width [expr {$die_width - $margin_x - $east_x}]
set east_top [expr {$south_top + ceil($east_area / $placed_utilization / $east_width / $row_height) * $row_height}]
set east_box [list $east_x $south_top [expr {$die_width - $margin_x}] $east_top]
set cells [fence_create east_strip [list $east_box] "(?!^u_jitter_buffer/u_bank)$east_pattern"]
puts [format "floorplan: east strip from %.2f to %.2f um, %d cells" $south_top $east_top $cells]
