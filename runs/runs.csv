run,level,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,router_violations,cell_area_um2,cells,record
tile-01,tile,b9541a6~,placed,-63.6,-123.3,16.1,,,2379.8,16388,tile_01_first_synthesis.rst
tile-02,tile,b9541a6,routed,2.9,0.0,10.6,0,0,2788.0,19624,tile_02_five_pes.rst
tile-03,tile,5d8f693,signoff,2.9,0.0,10.6,0,0,2788.0,19624,tile_03_signoff.rst
cluster-01,cluster,d302890,placed,33.2,0.0,34.7,,,1660.3,10523,cluster_01_first_pass.rst
cluster-02,cluster,d302890,routed,-48.0,,-4.0,0,0,,,cluster_01_first_pass.rst
