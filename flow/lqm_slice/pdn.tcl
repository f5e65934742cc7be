# lqm_slice power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
source $::env(FLOW_DIR)/common/setup.tcl

load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The register files draw about 2.6 W/mm2 and take their supply on M4 bars
# across their full width. The M5 pitch of 2.16 um puts three or four pairs
# of straps over each 8.36 um macro, so every bar gets vias on both nets.
define_pdn_grid -name core -voltage_domains CORE -pins M6
# The rails are doubled on M2, since a rail of M1 alone dropped 5.5 mV over
# the 1.8 um from a strap to a clock buffer at a row end.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

save_stage 3_pdn
