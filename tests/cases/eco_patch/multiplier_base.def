VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 395 ;
    - b_and0_0 AND2x2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - b_and0_1 AND2x2_ASAP7_75t_R + PLACED ( 2500 1080 ) N ;
    - b_and0_2 AND2x2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - b_and0_3 AND2x2_ASAP7_75t_R + PLACED ( 5500 1080 ) N ;
    - b_and0_4 AND2x2_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - b_and0_5 AND2x2_ASAP7_75t_R + PLACED ( 8500 1080 ) N ;
    - b_and0_6 AND2x2_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - b_and0_7 AND2x2_ASAP7_75t_R + PLACED ( 11500 1080 ) N ;
    - b_and0_8 AND2x2_ASAP7_75t_R + PLACED ( 13000 1080 ) N ;
    - b_and0_9 AND2x2_ASAP7_75t_R + PLACED ( 14500 1080 ) N ;
    - b_and1_0 AND2x2_ASAP7_75t_R + PLACED ( 16000 1080 ) N ;
    - b_and1_1 AND2x2_ASAP7_75t_R + PLACED ( 17500 1080 ) N ;
    - b_and1_2 AND2x2_ASAP7_75t_R + PLACED ( 19000 1080 ) N ;
    - b_and1_3 AND2x2_ASAP7_75t_R + PLACED ( 20500 1080 ) N ;
    - b_and1_4 AND2x2_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
    - b_and1_5 AND2x2_ASAP7_75t_R + PLACED ( 23500 1080 ) N ;
    - b_and1_6 AND2x2_ASAP7_75t_R + PLACED ( 25000 1080 ) N ;
    - b_and1_7 AND2x2_ASAP7_75t_R + PLACED ( 26500 1080 ) N ;
    - b_and1_8 AND2x2_ASAP7_75t_R + PLACED ( 28000 1080 ) N ;
    - b_and1_9 AND2x2_ASAP7_75t_R + PLACED ( 29500 1080 ) N ;
    - b_and2_0 AND2x2_ASAP7_75t_R + PLACED ( 1000 3240 ) N ;
    - b_and2_1 AND2x2_ASAP7_75t_R + PLACED ( 2500 3240 ) N ;
    - b_and2_2 AND2x2_ASAP7_75t_R + PLACED ( 4000 3240 ) N ;
    - b_and2_3 AND2x2_ASAP7_75t_R + PLACED ( 5500 3240 ) N ;
    - b_and2_4 AND2x2_ASAP7_75t_R + PLACED ( 7000 3240 ) N ;
    - b_and2_5 AND2x2_ASAP7_75t_R + PLACED ( 8500 3240 ) N ;
    - b_and2_6 AND2x2_ASAP7_75t_R + PLACED ( 10000 3240 ) N ;
    - b_and2_7 AND2x2_ASAP7_75t_R + PLACED ( 11500 3240 ) N ;
    - b_and2_8 AND2x2_ASAP7_75t_R + PLACED ( 13000 3240 ) N ;
    - b_and2_9 AND2x2_ASAP7_75t_R + PLACED ( 14500 3240 ) N ;
    - b_and3_0 AND2x2_ASAP7_75t_R + PLACED ( 16000 3240 ) N ;
    - b_and3_1 AND2x2_ASAP7_75t_R + PLACED ( 17500 3240 ) N ;
    - b_and3_2 AND2x2_ASAP7_75t_R + PLACED ( 19000 3240 ) N ;
    - b_and3_3 AND2x2_ASAP7_75t_R + PLACED ( 20500 3240 ) N ;
    - b_and3_4 AND2x2_ASAP7_75t_R + PLACED ( 22000 3240 ) N ;
    - b_and3_5 AND2x2_ASAP7_75t_R + PLACED ( 23500 3240 ) N ;
    - b_and3_6 AND2x2_ASAP7_75t_R + PLACED ( 25000 3240 ) N ;
    - b_and3_7 AND2x2_ASAP7_75t_R + PLACED ( 26500 3240 ) N ;
    - b_and3_8 AND2x2_ASAP7_75t_R + PLACED ( 28000 3240 ) N ;
    - b_and3_9 AND2x2_ASAP7_75t_R + PLACED ( 29500 3240 ) N ;
    - b_and4_0 AND2x2_ASAP7_75t_R + PLACED ( 1000 5400 ) N ;
    - b_and4_1 AND2x2_ASAP7_75t_R + PLACED ( 2500 5400 ) N ;
    - b_and4_2 AND2x2_ASAP7_75t_R + PLACED ( 4000 5400 ) N ;
    - b_and4_3 AND2x2_ASAP7_75t_R + PLACED ( 5500 5400 ) N ;
    - b_and4_4 AND2x2_ASAP7_75t_R + PLACED ( 7000 5400 ) N ;
    - b_and4_5 AND2x2_ASAP7_75t_R + PLACED ( 8500 5400 ) N ;
    - b_and4_6 AND2x2_ASAP7_75t_R + PLACED ( 10000 5400 ) N ;
    - b_and4_7 AND2x2_ASAP7_75t_R + PLACED ( 11500 5400 ) N ;
    - b_and4_8 AND2x2_ASAP7_75t_R + PLACED ( 13000 5400 ) N ;
    - b_and4_9 AND2x2_ASAP7_75t_R + PLACED ( 14500 5400 ) N ;
    - b_and5_0 AND2x2_ASAP7_75t_R + PLACED ( 16000 5400 ) N ;
    - b_and5_1 AND2x2_ASAP7_75t_R + PLACED ( 17500 5400 ) N ;
    - b_and5_2 AND2x2_ASAP7_75t_R + PLACED ( 19000 5400 ) N ;
    - b_and5_3 AND2x2_ASAP7_75t_R + PLACED ( 20500 5400 ) N ;
    - b_and5_4 AND2x2_ASAP7_75t_R + PLACED ( 22000 5400 ) N ;
    - b_and5_5 AND2x2_ASAP7_75t_R + PLACED ( 23500 5400 ) N ;
    - b_and5_6 AND2x2_ASAP7_75t_R + PLACED ( 25000 5400 ) N ;
    - b_and5_7 AND2x2_ASAP7_75t_R + PLACED ( 26500 5400 ) N ;
    - b_and5_8 AND2x2_ASAP7_75t_R + PLACED ( 28000 5400 ) N ;
    - b_and5_9 AND2x2_ASAP7_75t_R + PLACED ( 29500 5400 ) N ;
    - b_and6_0 AND2x2_ASAP7_75t_R + PLACED ( 1000 7560 ) N ;
    - b_and6_1 AND2x2_ASAP7_75t_R + PLACED ( 2500 7560 ) N ;
    - b_and6_2 AND2x2_ASAP7_75t_R + PLACED ( 4000 7560 ) N ;
    - b_and6_3 AND2x2_ASAP7_75t_R + PLACED ( 5500 7560 ) N ;
    - b_and6_4 AND2x2_ASAP7_75t_R + PLACED ( 7000 7560 ) N ;
    - b_and6_5 AND2x2_ASAP7_75t_R + PLACED ( 8500 7560 ) N ;
    - b_and6_6 AND2x2_ASAP7_75t_R + PLACED ( 10000 7560 ) N ;
    - b_and6_7 AND2x2_ASAP7_75t_R + PLACED ( 11500 7560 ) N ;
    - b_and6_8 AND2x2_ASAP7_75t_R + PLACED ( 13000 7560 ) N ;
    - b_and6_9 AND2x2_ASAP7_75t_R + PLACED ( 14500 7560 ) N ;
    - b_and7_0 AND2x2_ASAP7_75t_R + PLACED ( 16000 7560 ) N ;
    - b_and7_1 AND2x2_ASAP7_75t_R + PLACED ( 17500 7560 ) N ;
    - b_and7_2 AND2x2_ASAP7_75t_R + PLACED ( 19000 7560 ) N ;
    - b_and7_3 AND2x2_ASAP7_75t_R + PLACED ( 20500 7560 ) N ;
    - b_and7_4 AND2x2_ASAP7_75t_R + PLACED ( 22000 7560 ) N ;
    - b_and7_5 AND2x2_ASAP7_75t_R + PLACED ( 23500 7560 ) N ;
    - b_and7_6 AND2x2_ASAP7_75t_R + PLACED ( 25000 7560 ) N ;
    - b_and7_7 AND2x2_ASAP7_75t_R + PLACED ( 26500 7560 ) N ;
    - b_and7_8 AND2x2_ASAP7_75t_R + PLACED ( 28000 7560 ) N ;
    - b_and7_9 AND2x2_ASAP7_75t_R + PLACED ( 29500 7560 ) N ;
    - b_and8_0 AND2x2_ASAP7_75t_R + PLACED ( 1000 9720 ) N ;
    - b_and8_1 AND2x2_ASAP7_75t_R + PLACED ( 2500 9720 ) N ;
    - b_and8_2 AND2x2_ASAP7_75t_R + PLACED ( 4000 9720 ) N ;
    - b_and8_3 AND2x2_ASAP7_75t_R + PLACED ( 5500 9720 ) N ;
    - b_and8_4 AND2x2_ASAP7_75t_R + PLACED ( 7000 9720 ) N ;
    - b_and8_5 AND2x2_ASAP7_75t_R + PLACED ( 8500 9720 ) N ;
    - b_and8_6 AND2x2_ASAP7_75t_R + PLACED ( 10000 9720 ) N ;
    - b_and8_7 AND2x2_ASAP7_75t_R + PLACED ( 11500 9720 ) N ;
    - b_and8_8 AND2x2_ASAP7_75t_R + PLACED ( 13000 9720 ) N ;
    - b_and8_9 AND2x2_ASAP7_75t_R + PLACED ( 14500 9720 ) N ;
    - b_and9_0 AND2x2_ASAP7_75t_R + PLACED ( 16000 9720 ) N ;
    - b_and9_1 AND2x2_ASAP7_75t_R + PLACED ( 17500 9720 ) N ;
    - b_and9_2 AND2x2_ASAP7_75t_R + PLACED ( 19000 9720 ) N ;
    - b_and9_3 AND2x2_ASAP7_75t_R + PLACED ( 20500 9720 ) N ;
    - b_and9_4 AND2x2_ASAP7_75t_R + PLACED ( 22000 9720 ) N ;
    - b_and9_5 AND2x2_ASAP7_75t_R + PLACED ( 23500 9720 ) N ;
    - b_and9_6 AND2x2_ASAP7_75t_R + PLACED ( 25000 9720 ) N ;
    - b_and9_7 AND2x2_ASAP7_75t_R + PLACED ( 26500 9720 ) N ;
    - b_and9_8 AND2x2_ASAP7_75t_R + PLACED ( 28000 9720 ) N ;
    - b_and9_9 AND2x2_ASAP7_75t_R + PLACED ( 29500 9720 ) N ;
    - b_hx1_0 XOR2x2_ASAP7_75t_R + PLACED ( 1000 11880 ) N ;
    - b_ha1_0 AND2x2_ASAP7_75t_R + PLACED ( 2500 11880 ) N ;
    - b_fx1_1 XOR2x2_ASAP7_75t_R + PLACED ( 4000 11880 ) N ;
    - b_fs1_1 XOR2x2_ASAP7_75t_R + PLACED ( 5500 11880 ) N ;
    - b_fm1_1 MAJx2_ASAP7_75t_R + PLACED ( 7000 11880 ) N ;
    - b_fx1_2 XOR2x2_ASAP7_75t_R + PLACED ( 8500 11880 ) N ;
    - b_fs1_2 XOR2x2_ASAP7_75t_R + PLACED ( 10000 11880 ) N ;
    - b_fm1_2 MAJx2_ASAP7_75t_R + PLACED ( 11500 11880 ) N ;
    - b_fx1_3 XOR2x2_ASAP7_75t_R + PLACED ( 13000 11880 ) N ;
    - b_fs1_3 XOR2x2_ASAP7_75t_R + PLACED ( 14500 11880 ) N ;
    - b_fm1_3 MAJx2_ASAP7_75t_R + PLACED ( 16000 11880 ) N ;
    - b_fx1_4 XOR2x2_ASAP7_75t_R + PLACED ( 17500 11880 ) N ;
    - b_fs1_4 XOR2x2_ASAP7_75t_R + PLACED ( 19000 11880 ) N ;
    - b_fm1_4 MAJx2_ASAP7_75t_R + PLACED ( 20500 11880 ) N ;
    - b_fx1_5 XOR2x2_ASAP7_75t_R + PLACED ( 22000 11880 ) N ;
    - b_fs1_5 XOR2x2_ASAP7_75t_R + PLACED ( 23500 11880 ) N ;
    - b_fm1_5 MAJx2_ASAP7_75t_R + PLACED ( 25000 11880 ) N ;
    - b_fx1_6 XOR2x2_ASAP7_75t_R + PLACED ( 26500 11880 ) N ;
    - b_fs1_6 XOR2x2_ASAP7_75t_R + PLACED ( 28000 11880 ) N ;
    - b_fm1_6 MAJx2_ASAP7_75t_R + PLACED ( 29500 11880 ) N ;
    - b_fx1_7 XOR2x2_ASAP7_75t_R + PLACED ( 1000 14040 ) N ;
    - b_fs1_7 XOR2x2_ASAP7_75t_R + PLACED ( 2500 14040 ) N ;
    - b_fm1_7 MAJx2_ASAP7_75t_R + PLACED ( 4000 14040 ) N ;
    - b_fx1_8 XOR2x2_ASAP7_75t_R + PLACED ( 5500 14040 ) N ;
    - b_fs1_8 XOR2x2_ASAP7_75t_R + PLACED ( 7000 14040 ) N ;
    - b_fm1_8 MAJx2_ASAP7_75t_R + PLACED ( 8500 14040 ) N ;
    - b_hx1_9 XOR2x2_ASAP7_75t_R + PLACED ( 10000 14040 ) N ;
    - b_ha1_9 AND2x2_ASAP7_75t_R + PLACED ( 11500 14040 ) N ;
    - b_hx2_0 XOR2x2_ASAP7_75t_R + PLACED ( 13000 14040 ) N ;
    - b_ha2_0 AND2x2_ASAP7_75t_R + PLACED ( 14500 14040 ) N ;
    - b_fx2_1 XOR2x2_ASAP7_75t_R + PLACED ( 16000 14040 ) N ;
    - b_fs2_1 XOR2x2_ASAP7_75t_R + PLACED ( 17500 14040 ) N ;
    - b_fm2_1 MAJx2_ASAP7_75t_R + PLACED ( 19000 14040 ) N ;
    - b_fx2_2 XOR2x2_ASAP7_75t_R + PLACED ( 20500 14040 ) N ;
    - b_fs2_2 XOR2x2_ASAP7_75t_R + PLACED ( 22000 14040 ) N ;
    - b_fm2_2 MAJx2_ASAP7_75t_R + PLACED ( 23500 14040 ) N ;
    - b_fx2_3 XOR2x2_ASAP7_75t_R + PLACED ( 25000 14040 ) N ;
    - b_fs2_3 XOR2x2_ASAP7_75t_R + PLACED ( 26500 14040 ) N ;
    - b_fm2_3 MAJx2_ASAP7_75t_R + PLACED ( 28000 14040 ) N ;
    - b_fx2_4 XOR2x2_ASAP7_75t_R + PLACED ( 29500 14040 ) N ;
    - b_fs2_4 XOR2x2_ASAP7_75t_R + PLACED ( 1000 16200 ) N ;
    - b_fm2_4 MAJx2_ASAP7_75t_R + PLACED ( 2500 16200 ) N ;
    - b_fx2_5 XOR2x2_ASAP7_75t_R + PLACED ( 4000 16200 ) N ;
    - b_fs2_5 XOR2x2_ASAP7_75t_R + PLACED ( 5500 16200 ) N ;
    - b_fm2_5 MAJx2_ASAP7_75t_R + PLACED ( 7000 16200 ) N ;
    - b_fx2_6 XOR2x2_ASAP7_75t_R + PLACED ( 8500 16200 ) N ;
    - b_fs2_6 XOR2x2_ASAP7_75t_R + PLACED ( 10000 16200 ) N ;
    - b_fm2_6 MAJx2_ASAP7_75t_R + PLACED ( 11500 16200 ) N ;
    - b_fx2_7 XOR2x2_ASAP7_75t_R + PLACED ( 13000 16200 ) N ;
    - b_fs2_7 XOR2x2_ASAP7_75t_R + PLACED ( 14500 16200 ) N ;
    - b_fm2_7 MAJx2_ASAP7_75t_R + PLACED ( 16000 16200 ) N ;
    - b_fx2_8 XOR2x2_ASAP7_75t_R + PLACED ( 17500 16200 ) N ;
    - b_fs2_8 XOR2x2_ASAP7_75t_R + PLACED ( 19000 16200 ) N ;
    - b_fm2_8 MAJx2_ASAP7_75t_R + PLACED ( 20500 16200 ) N ;
    - b_fx2_9 XOR2x2_ASAP7_75t_R + PLACED ( 22000 16200 ) N ;
    - b_fs2_9 XOR2x2_ASAP7_75t_R + PLACED ( 23500 16200 ) N ;
    - b_fm2_9 MAJx2_ASAP7_75t_R + PLACED ( 25000 16200 ) N ;
    - b_hx3_0 XOR2x2_ASAP7_75t_R + PLACED ( 26500 16200 ) N ;
    - b_ha3_0 AND2x2_ASAP7_75t_R + PLACED ( 28000 16200 ) N ;
    - b_fx3_1 XOR2x2_ASAP7_75t_R + PLACED ( 29500 16200 ) N ;
    - b_fs3_1 XOR2x2_ASAP7_75t_R + PLACED ( 1000 18360 ) N ;
    - b_fm3_1 MAJx2_ASAP7_75t_R + PLACED ( 2500 18360 ) N ;
    - b_fx3_2 XOR2x2_ASAP7_75t_R + PLACED ( 4000 18360 ) N ;
    - b_fs3_2 XOR2x2_ASAP7_75t_R + PLACED ( 5500 18360 ) N ;
    - b_fm3_2 MAJx2_ASAP7_75t_R + PLACED ( 7000 18360 ) N ;
    - b_fx3_3 XOR2x2_ASAP7_75t_R + PLACED ( 8500 18360 ) N ;
    - b_fs3_3 XOR2x2_ASAP7_75t_R + PLACED ( 10000 18360 ) N ;
    - b_fm3_3 MAJx2_ASAP7_75t_R + PLACED ( 11500 18360 ) N ;
    - b_fx3_4 XOR2x2_ASAP7_75t_R + PLACED ( 13000 18360 ) N ;
    - b_fs3_4 XOR2x2_ASAP7_75t_R + PLACED ( 14500 18360 ) N ;
    - b_fm3_4 MAJx2_ASAP7_75t_R + PLACED ( 16000 18360 ) N ;
    - b_fx3_5 XOR2x2_ASAP7_75t_R + PLACED ( 17500 18360 ) N ;
    - b_fs3_5 XOR2x2_ASAP7_75t_R + PLACED ( 19000 18360 ) N ;
    - b_fm3_5 MAJx2_ASAP7_75t_R + PLACED ( 20500 18360 ) N ;
    - b_fx3_6 XOR2x2_ASAP7_75t_R + PLACED ( 22000 18360 ) N ;
    - b_fs3_6 XOR2x2_ASAP7_75t_R + PLACED ( 23500 18360 ) N ;
    - b_fm3_6 MAJx2_ASAP7_75t_R + PLACED ( 25000 18360 ) N ;
    - b_fx3_7 XOR2x2_ASAP7_75t_R + PLACED ( 26500 18360 ) N ;
    - b_fs3_7 XOR2x2_ASAP7_75t_R + PLACED ( 28000 18360 ) N ;
    - b_fm3_7 MAJx2_ASAP7_75t_R + PLACED ( 29500 18360 ) N ;
    - b_fx3_8 XOR2x2_ASAP7_75t_R + PLACED ( 1000 20520 ) N ;
    - b_fs3_8 XOR2x2_ASAP7_75t_R + PLACED ( 2500 20520 ) N ;
    - b_fm3_8 MAJx2_ASAP7_75t_R + PLACED ( 4000 20520 ) N ;
    - b_fx3_9 XOR2x2_ASAP7_75t_R + PLACED ( 5500 20520 ) N ;
    - b_fs3_9 XOR2x2_ASAP7_75t_R + PLACED ( 7000 20520 ) N ;
    - b_fm3_9 MAJx2_ASAP7_75t_R + PLACED ( 8500 20520 ) N ;
    - b_hx4_0 XOR2x2_ASAP7_75t_R + PLACED ( 10000 20520 ) N ;
    - b_ha4_0 AND2x2_ASAP7_75t_R + PLACED ( 11500 20520 ) N ;
    - b_fx4_1 XOR2x2_ASAP7_75t_R + PLACED ( 13000 20520 ) N ;
    - b_fs4_1 XOR2x2_ASAP7_75t_R + PLACED ( 14500 20520 ) N ;
    - b_fm4_1 MAJx2_ASAP7_75t_R + PLACED ( 16000 20520 ) N ;
    - b_fx4_2 XOR2x2_ASAP7_75t_R + PLACED ( 17500 20520 ) N ;
    - b_fs4_2 XOR2x2_ASAP7_75t_R + PLACED ( 19000 20520 ) N ;
    - b_fm4_2 MAJx2_ASAP7_75t_R + PLACED ( 20500 20520 ) N ;
    - b_fx4_3 XOR2x2_ASAP7_75t_R + PLACED ( 22000 20520 ) N ;
    - b_fs4_3 XOR2x2_ASAP7_75t_R + PLACED ( 23500 20520 ) N ;
    - b_fm4_3 MAJx2_ASAP7_75t_R + PLACED ( 25000 20520 ) N ;
    - b_fx4_4 XOR2x2_ASAP7_75t_R + PLACED ( 26500 20520 ) N ;
    - b_fs4_4 XOR2x2_ASAP7_75t_R + PLACED ( 28000 20520 ) N ;
    - b_fm4_4 MAJx2_ASAP7_75t_R + PLACED ( 29500 20520 ) N ;
    - b_fx4_5 XOR2x2_ASAP7_75t_R + PLACED ( 1000 22680 ) N ;
    - b_fs4_5 XOR2x2_ASAP7_75t_R + PLACED ( 2500 22680 ) N ;
    - b_fm4_5 MAJx2_ASAP7_75t_R + PLACED ( 4000 22680 ) N ;
    - b_fx4_6 XOR2x2_ASAP7_75t_R + PLACED ( 5500 22680 ) N ;
    - b_fs4_6 XOR2x2_ASAP7_75t_R + PLACED ( 7000 22680 ) N ;
    - b_fm4_6 MAJx2_ASAP7_75t_R + PLACED ( 8500 22680 ) N ;
    - b_fx4_7 XOR2x2_ASAP7_75t_R + PLACED ( 10000 22680 ) N ;
    - b_fs4_7 XOR2x2_ASAP7_75t_R + PLACED ( 11500 22680 ) N ;
    - b_fm4_7 MAJx2_ASAP7_75t_R + PLACED ( 13000 22680 ) N ;
    - b_fx4_8 XOR2x2_ASAP7_75t_R + PLACED ( 14500 22680 ) N ;
    - b_fs4_8 XOR2x2_ASAP7_75t_R + PLACED ( 16000 22680 ) N ;
    - b_fm4_8 MAJx2_ASAP7_75t_R + PLACED ( 17500 22680 ) N ;
    - b_fx4_9 XOR2x2_ASAP7_75t_R + PLACED ( 19000 22680 ) N ;
    - b_fs4_9 XOR2x2_ASAP7_75t_R + PLACED ( 20500 22680 ) N ;
    - b_fm4_9 MAJx2_ASAP7_75t_R + PLACED ( 22000 22680 ) N ;
    - b_hx5_0 XOR2x2_ASAP7_75t_R + PLACED ( 23500 22680 ) N ;
    - b_ha5_0 AND2x2_ASAP7_75t_R + PLACED ( 25000 22680 ) N ;
    - b_fx5_1 XOR2x2_ASAP7_75t_R + PLACED ( 26500 22680 ) N ;
    - b_fs5_1 XOR2x2_ASAP7_75t_R + PLACED ( 28000 22680 ) N ;
    - b_fm5_1 MAJx2_ASAP7_75t_R + PLACED ( 29500 22680 ) N ;
    - b_fx5_2 XOR2x2_ASAP7_75t_R + PLACED ( 1000 24840 ) N ;
    - b_fs5_2 XOR2x2_ASAP7_75t_R + PLACED ( 2500 24840 ) N ;
    - b_fm5_2 MAJx2_ASAP7_75t_R + PLACED ( 4000 24840 ) N ;
    - b_fx5_3 XOR2x2_ASAP7_75t_R + PLACED ( 5500 24840 ) N ;
    - b_fs5_3 XOR2x2_ASAP7_75t_R + PLACED ( 7000 24840 ) N ;
    - b_fm5_3 MAJx2_ASAP7_75t_R + PLACED ( 8500 24840 ) N ;
    - b_fx5_4 XOR2x2_ASAP7_75t_R + PLACED ( 10000 24840 ) N ;
    - b_fs5_4 XOR2x2_ASAP7_75t_R + PLACED ( 11500 24840 ) N ;
    - b_fm5_4 MAJx2_ASAP7_75t_R + PLACED ( 13000 24840 ) N ;
    - b_fx5_5 XOR2x2_ASAP7_75t_R + PLACED ( 14500 24840 ) N ;
    - b_fs5_5 XOR2x2_ASAP7_75t_R + PLACED ( 16000 24840 ) N ;
    - b_fm5_5 MAJx2_ASAP7_75t_R + PLACED ( 17500 24840 ) N ;
    - b_fx5_6 XOR2x2_ASAP7_75t_R + PLACED ( 19000 24840 ) N ;
    - b_fs5_6 XOR2x2_ASAP7_75t_R + PLACED ( 20500 24840 ) N ;
    - b_fm5_6 MAJx2_ASAP7_75t_R + PLACED ( 22000 24840 ) N ;
    - b_fx5_7 XOR2x2_ASAP7_75t_R + PLACED ( 23500 24840 ) N ;
    - b_fs5_7 XOR2x2_ASAP7_75t_R + PLACED ( 25000 24840 ) N ;
    - b_fm5_7 MAJx2_ASAP7_75t_R + PLACED ( 26500 24840 ) N ;
    - b_fx5_8 XOR2x2_ASAP7_75t_R + PLACED ( 28000 24840 ) N ;
    - b_fs5_8 XOR2x2_ASAP7_75t_R + PLACED ( 29500 24840 ) N ;
    - b_fm5_8 MAJx2_ASAP7_75t_R + PLACED ( 1000 27000 ) N ;
    - b_fx5_9 XOR2x2_ASAP7_75t_R + PLACED ( 2500 27000 ) N ;
    - b_fs5_9 XOR2x2_ASAP7_75t_R + PLACED ( 4000 27000 ) N ;
    - b_fm5_9 MAJx2_ASAP7_75t_R + PLACED ( 5500 27000 ) N ;
    - b_hx6_0 XOR2x2_ASAP7_75t_R + PLACED ( 7000 27000 ) N ;
    - b_ha6_0 AND2x2_ASAP7_75t_R + PLACED ( 8500 27000 ) N ;
    - b_fx6_1 XOR2x2_ASAP7_75t_R + PLACED ( 10000 27000 ) N ;
    - b_fs6_1 XOR2x2_ASAP7_75t_R + PLACED ( 11500 27000 ) N ;
    - b_fm6_1 MAJx2_ASAP7_75t_R + PLACED ( 13000 27000 ) N ;
    - b_fx6_2 XOR2x2_ASAP7_75t_R + PLACED ( 14500 27000 ) N ;
    - b_fs6_2 XOR2x2_ASAP7_75t_R + PLACED ( 16000 27000 ) N ;
    - b_fm6_2 MAJx2_ASAP7_75t_R + PLACED ( 17500 27000 ) N ;
    - b_fx6_3 XOR2x2_ASAP7_75t_R + PLACED ( 19000 27000 ) N ;
    - b_fs6_3 XOR2x2_ASAP7_75t_R + PLACED ( 20500 27000 ) N ;
    - b_fm6_3 MAJx2_ASAP7_75t_R + PLACED ( 22000 27000 ) N ;
    - b_fx6_4 XOR2x2_ASAP7_75t_R + PLACED ( 23500 27000 ) N ;
    - b_fs6_4 XOR2x2_ASAP7_75t_R + PLACED ( 25000 27000 ) N ;
    - b_fm6_4 MAJx2_ASAP7_75t_R + PLACED ( 26500 27000 ) N ;
    - b_fx6_5 XOR2x2_ASAP7_75t_R + PLACED ( 28000 27000 ) N ;
    - b_fs6_5 XOR2x2_ASAP7_75t_R + PLACED ( 29500 27000 ) N ;
    - b_fm6_5 MAJx2_ASAP7_75t_R + PLACED ( 1000 29160 ) N ;
    - b_fx6_6 XOR2x2_ASAP7_75t_R + PLACED ( 2500 29160 ) N ;
    - b_fs6_6 XOR2x2_ASAP7_75t_R + PLACED ( 4000 29160 ) N ;
    - b_fm6_6 MAJx2_ASAP7_75t_R + PLACED ( 5500 29160 ) N ;
    - b_fx6_7 XOR2x2_ASAP7_75t_R + PLACED ( 7000 29160 ) N ;
    - b_fs6_7 XOR2x2_ASAP7_75t_R + PLACED ( 8500 29160 ) N ;
    - b_fm6_7 MAJx2_ASAP7_75t_R + PLACED ( 10000 29160 ) N ;
    - b_fx6_8 XOR2x2_ASAP7_75t_R + PLACED ( 11500 29160 ) N ;
    - b_fs6_8 XOR2x2_ASAP7_75t_R + PLACED ( 13000 29160 ) N ;
    - b_fm6_8 MAJx2_ASAP7_75t_R + PLACED ( 14500 29160 ) N ;
    - b_fx6_9 XOR2x2_ASAP7_75t_R + PLACED ( 16000 29160 ) N ;
    - b_fs6_9 XOR2x2_ASAP7_75t_R + PLACED ( 17500 29160 ) N ;
    - b_fm6_9 MAJx2_ASAP7_75t_R + PLACED ( 19000 29160 ) N ;
    - b_hx7_0 XOR2x2_ASAP7_75t_R + PLACED ( 20500 29160 ) N ;
    - b_ha7_0 AND2x2_ASAP7_75t_R + PLACED ( 22000 29160 ) N ;
    - b_fx7_1 XOR2x2_ASAP7_75t_R + PLACED ( 23500 29160 ) N ;
    - b_fs7_1 XOR2x2_ASAP7_75t_R + PLACED ( 25000 29160 ) N ;
    - b_fm7_1 MAJx2_ASAP7_75t_R + PLACED ( 26500 29160 ) N ;
    - b_fx7_2 XOR2x2_ASAP7_75t_R + PLACED ( 28000 29160 ) N ;
    - b_fs7_2 XOR2x2_ASAP7_75t_R + PLACED ( 29500 29160 ) N ;
    - b_fm7_2 MAJx2_ASAP7_75t_R + PLACED ( 1000 31320 ) N ;
    - b_fx7_3 XOR2x2_ASAP7_75t_R + PLACED ( 2500 31320 ) N ;
    - b_fs7_3 XOR2x2_ASAP7_75t_R + PLACED ( 4000 31320 ) N ;
    - b_fm7_3 MAJx2_ASAP7_75t_R + PLACED ( 5500 31320 ) N ;
    - b_fx7_4 XOR2x2_ASAP7_75t_R + PLACED ( 7000 31320 ) N ;
    - b_fs7_4 XOR2x2_ASAP7_75t_R + PLACED ( 8500 31320 ) N ;
    - b_fm7_4 MAJx2_ASAP7_75t_R + PLACED ( 10000 31320 ) N ;
    - b_fx7_5 XOR2x2_ASAP7_75t_R + PLACED ( 11500 31320 ) N ;
    - b_fs7_5 XOR2x2_ASAP7_75t_R + PLACED ( 13000 31320 ) N ;
    - b_fm7_5 MAJx2_ASAP7_75t_R + PLACED ( 14500 31320 ) N ;
    - b_fx7_6 XOR2x2_ASAP7_75t_R + PLACED ( 16000 31320 ) N ;
    - b_fs7_6 XOR2x2_ASAP7_75t_R + PLACED ( 17500 31320 ) N ;
    - b_fm7_6 MAJx2_ASAP7_75t_R + PLACED ( 19000 31320 ) N ;
    - b_fx7_7 XOR2x2_ASAP7_75t_R + PLACED ( 20500 31320 ) N ;
    - b_fs7_7 XOR2x2_ASAP7_75t_R + PLACED ( 22000 31320 ) N ;
    - b_fm7_7 MAJx2_ASAP7_75t_R + PLACED ( 23500 31320 ) N ;
    - b_fx7_8 XOR2x2_ASAP7_75t_R + PLACED ( 25000 31320 ) N ;
    - b_fs7_8 XOR2x2_ASAP7_75t_R + PLACED ( 26500 31320 ) N ;
    - b_fm7_8 MAJx2_ASAP7_75t_R + PLACED ( 28000 31320 ) N ;
    - b_fx7_9 XOR2x2_ASAP7_75t_R + PLACED ( 29500 31320 ) N ;
    - b_fs7_9 XOR2x2_ASAP7_75t_R + PLACED ( 1000 33480 ) N ;
    - b_fm7_9 MAJx2_ASAP7_75t_R + PLACED ( 2500 33480 ) N ;
    - b_hx8_0 XOR2x2_ASAP7_75t_R + PLACED ( 4000 33480 ) N ;
    - b_ha8_0 AND2x2_ASAP7_75t_R + PLACED ( 5500 33480 ) N ;
    - b_fx8_1 XOR2x2_ASAP7_75t_R + PLACED ( 7000 33480 ) N ;
    - b_fs8_1 XOR2x2_ASAP7_75t_R + PLACED ( 8500 33480 ) N ;
    - b_fm8_1 MAJx2_ASAP7_75t_R + PLACED ( 10000 33480 ) N ;
    - b_fx8_2 XOR2x2_ASAP7_75t_R + PLACED ( 11500 33480 ) N ;
    - b_fs8_2 XOR2x2_ASAP7_75t_R + PLACED ( 13000 33480 ) N ;
    - b_fm8_2 MAJx2_ASAP7_75t_R + PLACED ( 14500 33480 ) N ;
    - b_fx8_3 XOR2x2_ASAP7_75t_R + PLACED ( 16000 33480 ) N ;
    - b_fs8_3 XOR2x2_ASAP7_75t_R + PLACED ( 17500 33480 ) N ;
    - b_fm8_3 MAJx2_ASAP7_75t_R + PLACED ( 19000 33480 ) N ;
    - b_fx8_4 XOR2x2_ASAP7_75t_R + PLACED ( 20500 33480 ) N ;
    - b_fs8_4 XOR2x2_ASAP7_75t_R + PLACED ( 22000 33480 ) N ;
    - b_fm8_4 MAJx2_ASAP7_75t_R + PLACED ( 23500 33480 ) N ;
    - b_fx8_5 XOR2x2_ASAP7_75t_R + PLACED ( 25000 33480 ) N ;
    - b_fs8_5 XOR2x2_ASAP7_75t_R + PLACED ( 26500 33480 ) N ;
    - b_fm8_5 MAJx2_ASAP7_75t_R + PLACED ( 28000 33480 ) N ;
    - b_fx8_6 XOR2x2_ASAP7_75t_R + PLACED ( 29500 33480 ) N ;
    - b_fs8_6 XOR2x2_ASAP7_75t_R + PLACED ( 1000 35640 ) N ;
    - b_fm8_6 MAJx2_ASAP7_75t_R + PLACED ( 2500 35640 ) N ;
    - b_fx8_7 XOR2x2_ASAP7_75t_R + PLACED ( 4000 35640 ) N ;
    - b_fs8_7 XOR2x2_ASAP7_75t_R + PLACED ( 5500 35640 ) N ;
    - b_fm8_7 MAJx2_ASAP7_75t_R + PLACED ( 7000 35640 ) N ;
    - b_fx8_8 XOR2x2_ASAP7_75t_R + PLACED ( 8500 35640 ) N ;
    - b_fs8_8 XOR2x2_ASAP7_75t_R + PLACED ( 10000 35640 ) N ;
    - b_fm8_8 MAJx2_ASAP7_75t_R + PLACED ( 11500 35640 ) N ;
    - b_fx8_9 XOR2x2_ASAP7_75t_R + PLACED ( 13000 35640 ) N ;
    - b_fs8_9 XOR2x2_ASAP7_75t_R + PLACED ( 14500 35640 ) N ;
    - b_fm8_9 MAJx2_ASAP7_75t_R + PLACED ( 16000 35640 ) N ;
    - b_hx9_0 XOR2x2_ASAP7_75t_R + PLACED ( 17500 35640 ) N ;
    - b_ha9_0 AND2x2_ASAP7_75t_R + PLACED ( 19000 35640 ) N ;
    - b_fx9_1 XOR2x2_ASAP7_75t_R + PLACED ( 20500 35640 ) N ;
    - b_fs9_1 XOR2x2_ASAP7_75t_R + PLACED ( 22000 35640 ) N ;
    - b_fm9_1 MAJx2_ASAP7_75t_R + PLACED ( 23500 35640 ) N ;
    - b_fx9_2 XOR2x2_ASAP7_75t_R + PLACED ( 25000 35640 ) N ;
    - b_fs9_2 XOR2x2_ASAP7_75t_R + PLACED ( 26500 35640 ) N ;
    - b_fm9_2 MAJx2_ASAP7_75t_R + PLACED ( 28000 35640 ) N ;
    - b_fx9_3 XOR2x2_ASAP7_75t_R + PLACED ( 29500 35640 ) N ;
    - b_fs9_3 XOR2x2_ASAP7_75t_R + PLACED ( 1000 37800 ) N ;
    - b_fm9_3 MAJx2_ASAP7_75t_R + PLACED ( 2500 37800 ) N ;
    - b_fx9_4 XOR2x2_ASAP7_75t_R + PLACED ( 4000 37800 ) N ;
    - b_fs9_4 XOR2x2_ASAP7_75t_R + PLACED ( 5500 37800 ) N ;
    - b_fm9_4 MAJx2_ASAP7_75t_R + PLACED ( 7000 37800 ) N ;
    - b_fx9_5 XOR2x2_ASAP7_75t_R + PLACED ( 8500 37800 ) N ;
    - b_fs9_5 XOR2x2_ASAP7_75t_R + PLACED ( 10000 37800 ) N ;
    - b_fm9_5 MAJx2_ASAP7_75t_R + PLACED ( 11500 37800 ) N ;
    - b_fx9_6 XOR2x2_ASAP7_75t_R + PLACED ( 13000 37800 ) N ;
    - b_fs9_6 XOR2x2_ASAP7_75t_R + PLACED ( 14500 37800 ) N ;
    - b_fm9_6 MAJx2_ASAP7_75t_R + PLACED ( 16000 37800 ) N ;
    - b_fx9_7 XOR2x2_ASAP7_75t_R + PLACED ( 17500 37800 ) N ;
    - b_fs9_7 XOR2x2_ASAP7_75t_R + PLACED ( 19000 37800 ) N ;
    - b_fm9_7 MAJx2_ASAP7_75t_R + PLACED ( 20500 37800 ) N ;
    - b_fx9_8 XOR2x2_ASAP7_75t_R + PLACED ( 22000 37800 ) N ;
    - b_fs9_8 XOR2x2_ASAP7_75t_R + PLACED ( 23500 37800 ) N ;
    - b_fm9_8 MAJx2_ASAP7_75t_R + PLACED ( 25000 37800 ) N ;
    - b_fx9_9 XOR2x2_ASAP7_75t_R + PLACED ( 26500 37800 ) N ;
    - b_fs9_9 XOR2x2_ASAP7_75t_R + PLACED ( 28000 37800 ) N ;
    - b_fm9_9 MAJx2_ASAP7_75t_R + PLACED ( 29500 37800 ) N ;
    - rm$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 39960 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 2500 39960 ) N ;
    - spare_0_INVx2_0 INVx2_ASAP7_75t_L + PLACED ( 4000 39960 ) N ;
    - spare_0_INVx2_1 INVx2_ASAP7_75t_L + PLACED ( 5500 39960 ) N ;
    - spare_0_BUFx2_0 BUFx2_ASAP7_75t_L + PLACED ( 7000 39960 ) N ;
    - spare_0_BUFx2_1 BUFx2_ASAP7_75t_L + PLACED ( 8500 39960 ) N ;
    - spare_0_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 10000 39960 ) N ;
    - spare_0_NAND2x1_1 NAND2x1_ASAP7_75t_L + PLACED ( 11500 39960 ) N ;
    - spare_0_NOR2x1_0 NOR2x1_ASAP7_75t_L + PLACED ( 13000 39960 ) N ;
    - spare_0_NOR2x1_1 NOR2x1_ASAP7_75t_L + PLACED ( 14500 39960 ) N ;
    - spare_0_AND2x2_0 AND2x2_ASAP7_75t_L + PLACED ( 16000 39960 ) N ;
    - spare_0_AND2x2_1 AND2x2_ASAP7_75t_L + PLACED ( 17500 39960 ) N ;
    - spare_0_OR2x2_0 OR2x2_ASAP7_75t_L + PLACED ( 19000 39960 ) N ;
    - spare_0_OR2x2_1 OR2x2_ASAP7_75t_L + PLACED ( 20500 39960 ) N ;
    - spare_0_XOR2x1_0 XOR2x1_ASAP7_75t_L + PLACED ( 22000 39960 ) N ;
    - spare_0_XOR2x1_1 XOR2x1_ASAP7_75t_L + PLACED ( 23500 39960 ) N ;
    - spare_0_XNOR2x1_0 XNOR2x1_ASAP7_75t_L + PLACED ( 25000 39960 ) N ;
    - spare_0_XNOR2x1_1 XNOR2x1_ASAP7_75t_L + PLACED ( 26500 39960 ) N ;
    - spare_0_AO22x1_0 AO22x1_ASAP7_75t_L + PLACED ( 28000 39960 ) N ;
    - spare_0_AO22x1_1 AO22x1_ASAP7_75t_L + PLACED ( 29500 39960 ) N ;
    - spare_0_AOI22x1_0 AOI22x1_ASAP7_75t_L + PLACED ( 1000 42120 ) N ;
    - spare_0_AOI22x1_1 AOI22x1_ASAP7_75t_L + PLACED ( 2500 42120 ) N ;
    - spare_0_OAI22x1_0 OAI22x1_ASAP7_75t_L + PLACED ( 4000 42120 ) N ;
    - spare_0_OAI22x1_1 OAI22x1_ASAP7_75t_L + PLACED ( 5500 42120 ) N ;
    - spare_0_HB1xp67_0 HB1xp67_ASAP7_75t_L + PLACED ( 7000 42120 ) N ;
    - spare_0_HB1xp67_1 HB1xp67_ASAP7_75t_L + PLACED ( 8500 42120 ) N ;
    - spare_0_HB2xp67_0 HB2xp67_ASAP7_75t_L + PLACED ( 10000 42120 ) N ;
    - spare_0_HB2xp67_1 HB2xp67_ASAP7_75t_L + PLACED ( 11500 42120 ) N ;
    - spare_0_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 13000 42120 ) N ;
    - spare_0_TIEHIx1_1 TIEHIx1_ASAP7_75t_L + PLACED ( 14500 42120 ) N ;
    - spare_0_TIELOx1_0 TIELOx1_ASAP7_75t_L + PLACED ( 16000 42120 ) N ;
    - spare_0_TIELOx1_1 TIELOx1_ASAP7_75t_L + PLACED ( 17500 42120 ) N ;
    - spare_revision_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 19000 42120 ) N ;
    - spare_revision_TIELOx1_0 TIELOx1_ASAP7_75t_L + PLACED ( 20500 42120 ) N ;
    - out INVx1_ASAP7_75t_R + PLACED ( 22000 42120 ) N ;
END COMPONENTS
END DESIGN
