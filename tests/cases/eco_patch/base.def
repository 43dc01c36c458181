VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 42 ;
    - g1 AND2x2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - r0$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2500 1080 ) N ;
    - g2 NAND2x1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - r1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5500 1080 ) N ;
    - u_rev.u_cell TIELOx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - g3 OR2x2_ASAP7_75t_R + PLACED ( 8500 1080 ) N ;
    - r2$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - g4 INVx1_ASAP7_75t_R + PLACED ( 11500 1080 ) N ;
    - g5 BUFx2_ASAP7_75t_R + PLACED ( 13000 1080 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 14500 1080 ) N ;
    - spare_0_INVx2_0 INVx2_ASAP7_75t_L + PLACED ( 16000 1080 ) N ;
    - spare_0_INVx2_1 INVx2_ASAP7_75t_L + PLACED ( 17500 1080 ) N ;
    - spare_0_BUFx2_0 BUFx2_ASAP7_75t_L + PLACED ( 19000 1080 ) N ;
    - spare_0_BUFx2_1 BUFx2_ASAP7_75t_L + PLACED ( 20500 1080 ) N ;
    - spare_0_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 22000 1080 ) N ;
    - spare_0_NAND2x1_1 NAND2x1_ASAP7_75t_L + PLACED ( 23500 1080 ) N ;
    - spare_0_NOR2x1_0 NOR2x1_ASAP7_75t_L + PLACED ( 25000 1080 ) N ;
    - spare_0_NOR2x1_1 NOR2x1_ASAP7_75t_L + PLACED ( 26500 1080 ) N ;
    - spare_0_AND2x2_0 AND2x2_ASAP7_75t_L + PLACED ( 28000 1080 ) N ;
    - spare_0_AND2x2_1 AND2x2_ASAP7_75t_L + PLACED ( 29500 1080 ) N ;
    - spare_0_OR2x2_0 OR2x2_ASAP7_75t_L + PLACED ( 1000 3240 ) N ;
    - spare_0_OR2x2_1 OR2x2_ASAP7_75t_L + PLACED ( 2500 3240 ) N ;
    - spare_0_XOR2x1_0 XOR2x1_ASAP7_75t_L + PLACED ( 4000 3240 ) N ;
    - spare_0_XOR2x1_1 XOR2x1_ASAP7_75t_L + PLACED ( 5500 3240 ) N ;
    - spare_0_XNOR2x1_0 XNOR2x1_ASAP7_75t_L + PLACED ( 7000 3240 ) N ;
    - spare_0_XNOR2x1_1 XNOR2x1_ASAP7_75t_L + PLACED ( 8500 3240 ) N ;
    - spare_0_AO22x1_0 AO22x1_ASAP7_75t_L + PLACED ( 10000 3240 ) N ;
    - spare_0_AO22x1_1 AO22x1_ASAP7_75t_L + PLACED ( 11500 3240 ) N ;
    - spare_0_AOI22x1_0 AOI22x1_ASAP7_75t_L + PLACED ( 13000 3240 ) N ;
    - spare_0_AOI22x1_1 AOI22x1_ASAP7_75t_L + PLACED ( 14500 3240 ) N ;
    - spare_0_OAI22x1_0 OAI22x1_ASAP7_75t_L + PLACED ( 16000 3240 ) N ;
    - spare_0_OAI22x1_1 OAI22x1_ASAP7_75t_L + PLACED ( 17500 3240 ) N ;
    - spare_0_HB1xp67_0 HB1xp67_ASAP7_75t_L + PLACED ( 19000 3240 ) N ;
    - spare_0_HB1xp67_1 HB1xp67_ASAP7_75t_L + PLACED ( 20500 3240 ) N ;
    - spare_0_HB2xp67_0 HB2xp67_ASAP7_75t_L + PLACED ( 22000 3240 ) N ;
    - spare_0_HB2xp67_1 HB2xp67_ASAP7_75t_L + PLACED ( 23500 3240 ) N ;
    - spare_0_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 25000 3240 ) N ;
    - spare_0_TIEHIx1_1 TIEHIx1_ASAP7_75t_L + PLACED ( 26500 3240 ) N ;
    - spare_0_TIELOx1_0 TIELOx1_ASAP7_75t_L + PLACED ( 28000 3240 ) N ;
    - spare_0_TIELOx1_1 TIELOx1_ASAP7_75t_L + PLACED ( 29500 3240 ) N ;
    - spare_revision_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 1000 5400 ) N ;
    - spare_revision_TIELOx1_0 TIELOx1_ASAP7_75t_L + PLACED ( 2500 5400 ) N ;
END COMPONENTS
END DESIGN
