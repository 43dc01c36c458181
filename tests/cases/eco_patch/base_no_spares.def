VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 12 ;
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
    - spare_revision_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 16000 1080 ) N ;
    - spare_revision_TIELOx1_0 TIELOx1_ASAP7_75t_L + PLACED ( 17500 1080 ) N ;
END COMPONENTS
END DESIGN
