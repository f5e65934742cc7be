# Routed netlist for the equivalence check, without fill, taps or scan outputs
source $::env(FLOW_DIR)/common/setup.tcl

read_verilog $::env(EQ_SOURCE)
link_design $design

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# The fill cells alone are most of a routed top's instances.
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(EQ_NETLIST)
