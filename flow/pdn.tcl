# power grid: M1 and M2 rails, M5 and M6 straps over cells and macro pins, M7 straps, M8 and M9 mesh fed at the M9 pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps carry the mesh down to M6. A via stack from M5 straight to M8 leaves M6 pads taller than M6 allows
# (M6.W.2) and M7 pads too narrow for the V7 cuts (V7.M7.EN.1).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 3.405
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock cut spacing breaks the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The current-block RAMs drew the worst static drop of release 1.3 at their M4 rails, which met only one or two
# core straps each. Straps five times as dense over them carry their current up to the M6 straps.
define_pdn_grid -name current_rams -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo 0
add_pdn_stripe -grid current_rams -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid current_rams -layers {M4 M5}
add_pdn_connect -grid current_rams -layers {M5 M6}

# every other macro has its supply rails on M4, reached from the M5 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $::env(MACRO_HALO)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
