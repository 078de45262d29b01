VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32400 5400 ) ;
COMPONENTS 27 ;
    - spare_t00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - spare_t00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 1242 1080 ) N ;
    - spare_t00_buf BUFx2_ASAP7_75t_R + FIXED ( 1404 1080 ) N ;
    - spare_t00_nand2_0 NAND2xp5_ASAP7_75t_R + FIXED ( 1674 1080 ) N ;
    - spare_t00_nand2_1 NAND2xp5_ASAP7_75t_R + FIXED ( 1890 1080 ) N ;
    - spare_t00_nor2_0 NOR2xp33_ASAP7_75t_R + FIXED ( 2106 1080 ) N ;
    - spare_t00_nor2_1 NOR2xp33_ASAP7_75t_R + FIXED ( 2322 1080 ) N ;
    - spare_t00_aoi22 AOI22xp5_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - spare_t00_oai22 OAI22xp5_ASAP7_75t_R + FIXED ( 1404 1350 ) FS ;
    - spare_t00_xor2 XOR2xp5_ASAP7_75t_R + FIXED ( 1728 1350 ) FS ;
    - spare_t00_dff SDFHx1_ASAP7_75t_R + FIXED ( 2214 1350 ) FS ;
    - spare_t00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 3564 1350 ) FS ;
    - spare_t00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 3726 1350 ) FS ;
    - spare_t01_inv_0 INVx1_ASAP7_75t_R + FIXED ( 21060 1080 ) N ;
    - spare_t01_inv_1 INVx1_ASAP7_75t_R + FIXED ( 21222 1080 ) N ;
    - spare_t01_buf BUFx2_ASAP7_75t_R + FIXED ( 21384 1080 ) N ;
    - spare_t01_nand2_0 NAND2xp5_ASAP7_75t_R + FIXED ( 21654 1080 ) N ;
    - spare_t01_nand2_1 NAND2xp5_ASAP7_75t_R + FIXED ( 21870 1080 ) N ;
    - spare_t01_nor2_0 NOR2xp33_ASAP7_75t_R + FIXED ( 22086 1080 ) N ;
    - spare_t01_nor2_1 NOR2xp33_ASAP7_75t_R + FIXED ( 22302 1080 ) N ;
    - spare_t01_aoi22 AOI22xp5_ASAP7_75t_R + FIXED ( 21060 1350 ) FS ;
    - spare_t01_oai22 OAI22xp5_ASAP7_75t_R + FIXED ( 21384 1350 ) FS ;
    - spare_t01_dff SDFHx1_ASAP7_75t_R + FIXED ( 22194 1350 ) FS ;
    - spare_t01_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 23544 1350 ) FS ;
    - spare_t01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 23706 1350 ) FS ;
    - u_near NAND2xp5_ASAP7_75t_R + PLACED ( 5022 1080 ) N ;
    - u_beside_partial NAND2xp5_ASAP7_75t_R + PLACED ( 25002 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 4 ;
    - spare_t00_high ( spare_t00_tiehi H ) ( spare_t00_nand2_0 A ) ( spare_t00_nand2_0 B ) ( spare_t00_nand2_1 A ) ( spare_t00_nand2_1 B ) ( spare_t00_oai22 A1 ) ( spare_t00_oai22 A2 ) ( spare_t00_oai22 B1 ) ( spare_t00_oai22 B2 ) ;
    - spare_t00_low ( spare_t00_tielo L ) ( spare_t00_inv_0 A ) ( spare_t00_inv_1 A ) ( spare_t00_buf A ) ( spare_t00_nor2_0 A ) ( spare_t00_nor2_0 B ) ( spare_t00_nor2_1 A ) ( spare_t00_nor2_1 B ) ( spare_t00_aoi22 A1 ) ( spare_t00_aoi22 A2 ) ( spare_t00_aoi22 B1 ) ( spare_t00_aoi22 B2 ) ( spare_t00_xor2 A ) ( spare_t00_xor2 B ) ( spare_t00_dff CLK ) ( spare_t00_dff D ) ( spare_t00_dff SE ) ( spare_t00_dff SI ) ;
    - spare_t01_high ( spare_t01_tiehi H ) ( spare_t01_nand2_0 A ) ( spare_t01_nand2_0 B ) ( spare_t01_nand2_1 A ) ( spare_t01_nand2_1 B ) ( spare_t01_oai22 A1 ) ( spare_t01_oai22 A2 ) ( spare_t01_oai22 B1 ) ( spare_t01_oai22 B2 ) ;
    - spare_t01_low ( spare_t01_tielo L ) ( spare_t01_inv_0 A ) ( spare_t01_inv_1 A ) ( spare_t01_buf A ) ( spare_t01_nor2_0 A ) ( spare_t01_nor2_0 B ) ( spare_t01_nor2_1 A ) ( spare_t01_nor2_1 B ) ( spare_t01_aoi22 A1 ) ( spare_t01_aoi22 A2 ) ( spare_t01_aoi22 B1 ) ( spare_t01_aoi22 B2 ) ( spare_t01_dff CLK ) ( spare_t01_dff D ) ( spare_t01_dff SE ) ( spare_t01_dff SI ) ;
END NETS
END DESIGN
