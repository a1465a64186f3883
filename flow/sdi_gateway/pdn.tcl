# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal2 both run horizontally, so upright TopMetal1
# straps over the strip join them. TopMetal2 carries the block's supply pins
# and runs over the whole die.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions bring their supply pins up on TopMetal1 straps, which the
# TopMetal2 straps above cross. Only the vias between them are added.
define_pdn_grid -name partition -macro -cells sdi_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# FIXED GROUPS
# The floorplan placed the registers of the pass-through stages and the
# ports. They are fixed only here, after the macro placer, which refuses
# fixed cells.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_fs_pass\.u_fs_stage_(west|east)|u_port[0-3])/} $name]} continue
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  $inst setPlacementStatus FIRM
  incr fixed
}
puts "pdn: $fixed registers of the pass-through stages and ports fixed"
if {$fixed != 272 + 4 * 381} { error "fixed $fixed registers, not the 1,796 of the stages and ports" }
