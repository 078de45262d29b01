# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# tile grid
# M1 and M2 follow the rails, M5 straps run upright and M6 straps run across; the M6 straps are the tile's supply
# pins, on which the cluster lands its M7 straps. M5 straps stand three times as dense as the platform's, because
# the rails between them carry the multipliers' current: at the platform's 5.4 um the rail drop over a packed
# multiplier reached 4%, at 1.8 um about 1% (static analysis at an input activity of 0.2).
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
