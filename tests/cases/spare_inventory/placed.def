VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 27000 ) ;
COMPONENTS 39 ;
    - spare_w00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 1080 10800 ) N ;
    - spare_w00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 1242 10800 ) N ;
    - spare_w00_buf BUFx2_ASAP7_75t_R + FIXED ( 1404 10800 ) N ;
    - spare_w00_nand2_0 NAND2xp5_ASAP7_75t_R + FIXED ( 1674 10800 ) N ;
    - spare_w00_nand2_1 NAND2xp5_ASAP7_75t_R + FIXED ( 1890 10800 ) N ;
    - spare_w00_nor2_0 NOR2xp33_ASAP7_75t_R + FIXED ( 2106 10800 ) N ;
    - spare_w00_nor2_1 NOR2xp33_ASAP7_75t_R + FIXED ( 2322 10800 ) N ;
    - spare_w00_aoi22 AOI22xp5_ASAP7_75t_R + FIXED ( 1080 11070 ) FS ;
    - spare_w00_oai22 OAI22xp5_ASAP7_75t_R + FIXED ( 1404 11070 ) FS ;
    - spare_w00_xor2 XOR2xp5_ASAP7_75t_R + FIXED ( 1728 11070 ) FS ;
    - spare_w00_dff SDFHx1_ASAP7_75t_R + FIXED ( 2214 11070 ) FS ;
    - spare_w00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 3564 11070 ) FS ;
    - spare_w00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 3726 11070 ) FS ;
    - spare_r00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 10800 1080 ) N ;
    - spare_r00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 10962 1080 ) N ;
    - spare_r00_buf BUFx2_ASAP7_75t_R + FIXED ( 11124 1080 ) N ;
    - spare_r00_nand2_0 NAND2xp5_ASAP7_75t_R + FIXED ( 11394 1080 ) N ;
    - spare_r00_nand2_1 NAND2xp5_ASAP7_75t_R + FIXED ( 11610 1080 ) N ;
    - spare_r00_nor2_0 NOR2xp33_ASAP7_75t_R + FIXED ( 11826 1080 ) N ;
    - spare_r00_nor2_1 NOR2xp33_ASAP7_75t_R + FIXED ( 12042 1080 ) N ;
    - spare_r00_aoi22 AOI22xp5_ASAP7_75t_R + FIXED ( 10800 1350 ) FS ;
    - spare_r00_oai22 OAI22xp5_ASAP7_75t_R + FIXED ( 11124 1350 ) FS ;
    - spare_r00_xor2 XOR2xp5_ASAP7_75t_R + FIXED ( 11448 1350 ) FS ;
    - spare_r00_dff SDFHx1_ASAP7_75t_R + FIXED ( 11934 1350 ) FS ;
    - spare_r00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 13284 1350 ) FS ;
    - spare_r00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 13446 1350 ) FS ;
    - u_ring_controller.u_ring_core.u_revision_cells.u_bit_0_high TIEHIx1_ASAP7_75t_R + FIXED ( 10800 1620 ) N ;
    - u_ring_controller.u_ring_core.u_revision_cells.u_bit_0_low TIELOx1_ASAP7_75t_R + FIXED ( 10962 1620 ) N ;
    - u_ring_controller.u_ring_core.u_revision_cells.u_bit_1_high TIEHIx1_ASAP7_75t_R + FIXED ( 11124 1620 ) N ;
    - u_ring_controller.u_ring_core.u_revision_cells.u_bit_1_low TIELOx1_ASAP7_75t_R + FIXED ( 11286 1620 ) N ;
    - u_ring_controller.u_ring_core.u_revision_cells.u_bit_2_high TIEHIx1_ASAP7_75t_R + FIXED ( 11448 1620 ) N ;
    - u_ring_controller.u_ring_core.u_revision_cells.u_bit_2_low TIELOx1_ASAP7_75t_R + FIXED ( 11610 1620 ) N ;
    - u_ring_controller.u_ring_core.u_revision_cells.u_bit_3_high TIEHIx1_ASAP7_75t_R + FIXED ( 11772 1620 ) N ;
    - u_ring_controller.u_ring_core.u_revision_cells.u_bit_3_low TIELOx1_ASAP7_75t_R + FIXED ( 11934 1620 ) N ;
    - u_ring_controller.u_ring_core.read_select_0 AO22x1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - u_ring_controller.u_ring_core.read_select_1 AO22x1_ASAP7_75t_R + PLACED ( 11340 2160 ) N ;
    - u_ring_controller.u_ring_core.read_select_2 AO22x1_ASAP7_75t_R + PLACED ( 11880 2160 ) N ;
    - u_ring_controller.u_ring_core.read_select_3 AO22x1_ASAP7_75t_R + PLACED ( 12420 2160 ) N ;
    - u_ring_controller.u_ring_core.read_data_0 NAND2xp5_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 9 ;
    - spare_w00_high ( spare_w00_tiehi H ) ( spare_w00_nand2_0 A ) ( spare_w00_nand2_0 B ) ( spare_w00_nand2_1 A ) ( spare_w00_nand2_1 B ) ( spare_w00_oai22 A1 ) ( spare_w00_oai22 A2 ) ( spare_w00_oai22 B1 ) ( spare_w00_oai22 B2 ) ;
    - spare_w00_low ( spare_w00_tielo L ) ( spare_w00_inv_0 A ) ( spare_w00_inv_1 A ) ( spare_w00_buf A ) ( spare_w00_nor2_0 A ) ( spare_w00_nor2_0 B ) ( spare_w00_nor2_1 A ) ( spare_w00_nor2_1 B ) ( spare_w00_aoi22 A1 ) ( spare_w00_aoi22 A2 ) ( spare_w00_aoi22 B1 ) ( spare_w00_aoi22 B2 ) ( spare_w00_xor2 A ) ( spare_w00_xor2 B ) ( spare_w00_dff CLK ) ( spare_w00_dff D ) ( spare_w00_dff SE ) ( spare_w00_dff SI ) ;
    - spare_r00_high ( spare_r00_tiehi H ) ( spare_r00_nand2_0 A ) ( spare_r00_nand2_0 B ) ( spare_r00_nand2_1 A ) ( spare_r00_nand2_1 B ) ( spare_r00_oai22 A1 ) ( spare_r00_oai22 A2 ) ( spare_r00_oai22 B1 ) ( spare_r00_oai22 B2 ) ;
    - spare_r00_low ( spare_r00_tielo L ) ( spare_r00_inv_0 A ) ( spare_r00_inv_1 A ) ( spare_r00_buf A ) ( spare_r00_nor2_0 A ) ( spare_r00_nor2_0 B ) ( spare_r00_nor2_1 A ) ( spare_r00_nor2_1 B ) ( spare_r00_aoi22 A1 ) ( spare_r00_aoi22 A2 ) ( spare_r00_aoi22 B1 ) ( spare_r00_aoi22 B2 ) ( spare_r00_xor2 A ) ( spare_r00_xor2 B ) ( spare_r00_dff CLK ) ( spare_r00_dff D ) ( spare_r00_dff SE ) ( spare_r00_dff SI ) ;
    - u_ring_controller.u_ring_core.revision[0] ( u_ring_controller.u_ring_core.u_revision_cells.u_bit_0_high H ) ( u_ring_controller.u_ring_core.read_select_0 A1 ) ;
    - u_ring_controller.u_ring_core.revision[1] ( u_ring_controller.u_ring_core.u_revision_cells.u_bit_1_low L ) ( u_ring_controller.u_ring_core.read_select_1 A1 ) ;
    - u_ring_controller.u_ring_core.revision[2] ( u_ring_controller.u_ring_core.u_revision_cells.u_bit_2_low L ) ( u_ring_controller.u_ring_core.read_select_2 A1 ) ;
    - u_ring_controller.u_ring_core.revision[3] ( u_ring_controller.u_ring_core.u_revision_cells.u_bit_3_low L ) ( u_ring_controller.u_ring_core.read_select_3 A1 ) ;
    - u_ring_controller.u_ring_core.read_word_0 ( u_ring_controller.u_ring_core.read_select_0 Y ) ( u_ring_controller.u_ring_core.read_data_0 A ) ;
END NETS
END DESIGN
