# REPAIR MARGINS AT GLOBAL ROUTE
# The long nets from the jitter buffer's fence to its bank input and read data
# registers beside the SRAMs came out of detailed routing heavier than their
# global routes: in run19, bank_wdata[0][18] read 218 fF extracted against
# 135 fF estimated from placement, and 24 pins broke the slow corner's slew
# limit by up to 13% (2.832 ns against 2.507) and 3 the 300 fF limit, though
# the repair after global routing held 10% in hand. The repair after global
# routing holds 35% of slew and 30% of capacitance in hand; placement keeps
# 10%, since 20% there crowded the north channel's mouth (run16).
set ::env(SLEW_MARGIN) 35
set ::env(CAP_MARGIN) 30

# CLOCK LAYERS
# Clock nets stay on Metal4 and Metal5, whose resistance is a quarter of the
# lower layers', as the tree was built for.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# LAYER ADJUSTMENTS
# The floorplan's adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left
# about 1,400 gcells of overflow at the channel mouths and where the east strip
# meets the north band. Routing gets more of the lower layers' tracks and of
# Metal5, the only layer over the SRAMs.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# CHANNEL MOUTHS
# Every wire into an SRAM channel leaves it to the east on Metal3 or Metal5,
# so Metal3 keeps all its tracks over each channel between two SRAMs and
# 150 um beyond its mouth. A region adjustment on Metal5 multiplied the
# layer's capacity instead (GRT-0053 showed -666%), so Metal5 has none.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getBBox] }
}
set srams [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $srams]
foreach lower [lrange $srams 0 end-1] upper [lrange $srams 1 end] {
  if {[$upper yMin] - [$lower yMax] < [ord::microns_to_dbu 50]} continue
  set_global_routing_region_adjustment [list \
    [ord::dbu_to_microns [$lower xMin]] [ord::dbu_to_microns [$lower yMax]] \
    [expr {[ord::dbu_to_microns [$lower xMax]] + 150}] [ord::dbu_to_microns [$upper yMin]]] \
    -layer Metal3 -adjustment 0.0
}

# PORT DIODES
# The abstract that the top reads carries no antenna figures, so the top's
# router cannot see the gates behind the partition's inputs. Each input net
# gets a diode next to its pin here, ahead of global routing.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set inst [odb::dbInst_create $block $diode port_diode_$count]
  [$inst findITerm A] connect [$bterm getNet]
  $inst setLocation [$pin_box xMin] [$pin_box yMin]
  $inst setPlacementStatus PLACED
  incr count
}

# SRAM INPUT DIODES
# Each SRAM input's own wire inside the macro already takes a share of the
# metal ratio that the antenna rule allows its gate (the macro's LEF gives up
# to 70 of 200 on Metal2, A_ADDR[5]), and a strict count of the GDS, which
# takes in the macro's metal and gates, reads more than check_antennas. So
# every SRAM input that a cell of ours drives gets a diode right outside its
# pin, ahead of global routing, whatever the route. A pin held by a tie cell
# has no long wire and gets none.
set sram_count 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set edge [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    # Beside the pin, outside the macro edge nearest to it; the
    # legalizer moves it out of the macro's halo.
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}] \
      [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set y [expr {[$edge yMin] - $row}] }
      1 { set y [$edge yMax] }
      2 { set x [expr {[$edge xMin] - [$diode getWidth]}] }
      3 { set x [$edge xMax] }
    }
    set inst [odb::dbInst_create $block $diode sram_diode_$sram_count]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr sram_count
  }
}
if {$sram_count == 0} { error "route.tcl: no SRAM input got a diode" }
global_connect
detailed_placement
check_placement
puts "port diodes: $count, SRAM input diodes: $sram_count"
