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
global_connect
detailed_placement
check_placement
puts "port diodes: $count"
