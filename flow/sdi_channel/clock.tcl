source $::env(PROJECT_DIR)/flow/lib/clock_hang.tcl
set ::clock_unhooked {}

# SRAM CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, balanced
# against the registers only roughly. Each A_CLK is taken off core_clk here and
# hung after the tree is built on a register tree net that arrives ahead of
# its own input registers.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    clock_unhook [$inst getName] A_CLK
  }
}

# TEST CLOCK INPUTS OF THE WORD CLOCK ROOTS
# In shift the word clock trees hang below core_clk. Left on core_clk, each
# root mux becomes one more sink that the whole register tree is delayed to
# balance. They are hung after the tree at the depth that brings the word
# clock registers level with the core_clk registers.
foreach name {u_rx_clock_mux.u_cell u_tx_clock_mux.u_cell} {
  clock_unhook $name A1
}
