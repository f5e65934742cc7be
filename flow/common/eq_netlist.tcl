# Netlist of a stage without its scan outputs, for the equivalence check
source $::env(FLOW_DIR)/common/setup.tcl

load_stage $::env(EQ_STAGE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQ_NETLIST)
