run,level,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,router_violations,drc_markers_judged,cell_area_um2,cells,record
tile-01,tile,uncommitted,placed,-63.6,-123.3,16.1,,,,2379.8,16388,tile_01_first_synthesis.rst
tile-02,tile,b9541a6,routed,2.9,0.0,10.6,0,0,,2788.0,19624,tile_02_five_pes.rst
tile-03,tile,5d8f693,signoff,2.9,0.0,10.6,0,0,0,2788.0,19624,tile_03_signoff.rst
tile-04,tile,b2f759c,signoff,2.9,0.0,10.6,0,0,0,2788.0,19624,tile_03_signoff.rst
flat-01,cluster,31a933c,flat,-216.2,,-19.8,,,,,,flat_01_strap_gating.rst
cluster-01,cluster,d302890,placed,33.2,0.0,34.7,,,,1660.3,10523,cluster_01_first_pass.rst
cluster-02,cluster,d302890,routed,-47.8,-174.5,-3.8,,0,,1904.3,,cluster_01_first_pass.rst
cluster-03,cluster,9c5b455,routed,96.9,0.0,5.2,6,0,0,1974.9,14232,cluster_02_closure.rst
cluster-04,cluster,9c5b455,signoff,96.9,0.0,5.2,6,0,,1974.9,14232,cluster_03_bumps.rst
cluster-05,cluster,d9cc114,signoff,96.9,0.0,5.2,6,0,0,1974.9,14232,cluster_03_bumps.rst
tile-05,tile,uncommitted,routed,-11.9,-82.8,,,0,,2803.3,19982,tile_04_strap_gates.rst
tile-06,tile,uncommitted,signoff,0.7,,10.8,,0,,,,tile_04_strap_gates.rst
tile-07,tile,uncommitted,routed,-17.5,-401.2,,,0,,2760.9,19523,tile_04_strap_gates.rst
tile-08,tile,uncommitted,routed,-3.2,,10.6,5,0,,,,tile_04_strap_gates.rst
tile-09,tile,d0b56c4,signoff,2.6,0.0,10.7,5,0,0,2780.1,19694,tile_04_strap_gates.rst
flat-02,cluster,46e53c4,flat,20.9,0.0,8.1,,,,,,flat_02_strap_gates.rst
cluster-06,cluster,46e53c4,signoff,131.5,0.0,6.9,3,0,0,1945.9,13806,cluster_04_strap_gates.rst
eco1-01,cluster,c340306,signoff,131.4,0.0,6.8,,0,0,1946.1,13808,eco_01_half_word_held.rst
tile-lp-01,tile,uncommitted,signoff,5.3,0.0,10.4,,0,0,2639.0,18199,tile_05_power_recovery.rst
tile-lp-02,tile,uncommitted,signoff,5.3,0.0,9.9,,0,0,2643.2,18227,tile_05_power_recovery.rst
tile-lp-03,tile,uncommitted,routed,3.1,,8.7,,0,,,,tile_05_power_recovery.rst
tile-lp-04,tile,0892cce,signoff,4.6,0.0,7.6,,0,0,2655.5,18504,tile_05_power_recovery.rst
tile-c-01,tile,8b2dc6c,signoff,1.4,0.0,7.3,41,0,0,2628.3,18266,tile_06_compact.rst
cluster-c-01,cluster,8b2dc6c,signoff,133.1,0.0,9.2,0,0,0,2019.5,14628,cluster_06_compact.rst
tile-s-01,tile,82c04f4,signoff,5.6,0.0,7.6,20,0,0,2663.9,18674,tile_07_spares.rst
cluster-s-01,cluster,ef6df81,signoff,88.9,0.0,10.9,2,0,0,1962.3,14066,cluster_07_spares.rst
cluster-r-01,cluster,d99412f,signoff,126.5,0.0,9.5,2,0,0,1980.6,14040,cluster_08_repair.rst
