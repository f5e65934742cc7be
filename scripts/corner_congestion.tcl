# The global router run again on a routed top, with the flow's layers and
# adjustment, for its congestion figures (the tightest cell is printed in
# the log): DB_FILE=... router scripts/corner_congestion.tcl
# The database is only read, and its detailed wires are dropped in memory
# so that every net is routed globally again.
read_db $::env(DB_FILE)
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0
global_route -verbose
