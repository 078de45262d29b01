# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band cells
# Rails and the M5 and M6 straps are the tile's own pattern; they stop at the tiles, which own M1 to M6.
define_pdn_grid -name cluster -voltage_domains CORE
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}

# straps over the tiles
# M7 straps run upright over the whole cluster, VDD and VSS 5.4 um apart, and cross every M6 supply pin of the
# tiles and every M6 strap of the bands.
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# V6 cuts stand 45 nm apart in the kit's rules, which pdngen's default arrays break.
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078

# mesh under the bumps
# M8 across and M9 upright carry the supply from the bumps (50 um apart, VDD and VSS alternating) to the M7 straps.
# At a 10.8 um pitch every bump lies over at least one M9 strap of its own net.
add_pdn_stripe -grid cluster -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid cluster -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid cluster -layers {M7 M8}
# The default V8 arrays fail sign-off's check of the wires in the GDS.
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# tiles
# Each tile's M6 straps are its supply pins; the cluster's M7 straps land on them where they cross.
define_pdn_grid -name tiles -macro -cells cgra_tile -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
