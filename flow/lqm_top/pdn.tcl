# lqm_top power grid: M1 and M2 rails, M5/M6 straps for the top's cells, M7 over
# everything, and a wide M8/M9 mesh for the bumps
source $::env(FLOW_DIR)/common/setup.tcl

load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The notch's obstructions keep every strap out of it. M8 and M9 straps
# are 1.9 um wide, under the deck's 2 um, and 1.1 um apart, just over the
# 1.0 um that wide metal needs. Each rail then repeats every 6 um, so that
# a 16 um bump pad covers two or three of its straps, and the M7 straps
# carry a slice's 66 mA no further than 3 um to an M8 strap. With 1.6 um
# pairs 25 um apart, the bump map read 8.6% of drop. With 1.9 um straps
# every 8 um and the old bump map, VDD read 2.67% and VSS 3.25%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
# The rails are doubled on M2 as in the slice. With M1 rails alone, the
# router put signal V1 cuts 27 nm from the corners of the rail vias under
# each M5 strap, against the deck's 30 nm (V1.S.3), since no M2 rail kept
# its wires off the row edge.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
# The offset of 7.4 um puts an M7 pair on the notch's west edge, where the
# notch cuts it off above the elbow. Every bus to the vertical leg turns
# north there, and a pair just inside the corridor overflowed the global
# route.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 7.4
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array stands 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each slice takes its supply from M7 straps of its own over its M6 pins,
# which replace the core's M7 there. The halo keeps the top's M5 and M6
# straps 0.6 um off the slices, since a strap that ends at a slice's edge,
# or runs along its pin edge, leaves the router no room.
# The drop analysis draws a slice's current from the middle of each M6
# pin, so the offset puts a pair on the slice's centre line (27.05 um in),
# with two more pairs on either side at the core's pitch. The core's pairs
# fell up to 5 um off that line, and centring them took 3.4 mV off each
# rail.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells lqm_slice -halo {0.6 0.6 0.6 0.6}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 5.04
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# Where a core M7 strap starts inside an M6 strap (above u_slice3), the
# generator adds two 48 nm via slivers beside the full array, and the
# router reports their cuts as V6 spacing faults. The full array makes
# the joint, so the slivers go.
set block [ord::get_db_block]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via6_7_*_48_* [[$box getBlockVia] getName]]} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

save_stage 3_pdn
