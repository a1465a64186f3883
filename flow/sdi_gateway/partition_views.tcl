# Provisional abstract of the partition from its global placement: one
# mode's timing view for the corner in CORNER and, with the func view at the
# slow corner, the LEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corner $::env(CORNER)
set suffix [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ {typ_1p20V_25C typ_1p20V_25C}
} $corner]

define_corners $corner
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
read_liberty $::env(SRAM_LIBS)/${sram}_[lindex $suffix 1].lib
read_db $::env(DB)
read_sdc $::env(SDC)

# WIRES
# Placed wires are estimated, and the clocks stay ideal, since no tree has
# been built yet.
source $::env(PROJECT_DIR)/flow/lib/parasitics.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(VIEW) -cell_name sdi_channel $::env(OUT)/$::env(VIEW).lib
if {$::env(VIEW) eq "sdi_channel_slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/sdi_channel.lef
}
