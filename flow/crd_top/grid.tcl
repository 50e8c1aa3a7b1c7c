add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and M5 straps, fed from M8; M6 and M7 stay free for signals
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3

# M8 and M9 straps, each rail every 50 um, VDD and VSS 25 um apart: the M9 straps carry the bumps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50 -offset 11.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 24.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# the stack from M5 to M8 passes V6, whose default arrays break the deck's spacing
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
# default V8 arrays under the wide straps break the wire rules in the GDS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks: supply pins on M4, reached by the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}

# slices: supply pins are their M6 straps, joined by via stacks from the M9 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells crd_slice -halo {2 2 2 2}
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch {0.34 0.08}
