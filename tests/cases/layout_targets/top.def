VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pingo_dil ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
COMPONENTS 60 ;
    - u_lane0 lane_partition + FIXED ( 2500 2000 ) N ;
    - u_lane1 lane_partition + FIXED ( 17500 2000 ) N ;
    - u_lane2 lane_partition + FIXED ( 32500 2000 ) N ;
    - u_lane3 lane_partition + FIXED ( 47500 2000 ) N ;
    - u_lane4 lane_partition + FIXED ( 62500 2000 ) N ;
    - u_lane5 lane_partition + FIXED ( 77500 2000 ) N ;
    - u_lane6 lane_partition + FIXED ( 92500 2000 ) N ;
    - u_lane7 lane_partition + FIXED ( 107500 2000 ) N ;
    - column\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 2500 32000 ) W ;
    - column\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 47500 32000 ) W ;
    - u_crossbar_0 BUFx2_ASAP7_75t_R + PLACED ( 0 24000 ) N ;
    - u_crossbar_1 BUFx2_ASAP7_75t_R + PLACED ( 2000 24000 ) N ;
    - u_crossbar_2 BUFx2_ASAP7_75t_R + PLACED ( 4000 24000 ) N ;
    - u_crossbar_3 BUFx2_ASAP7_75t_R + PLACED ( 6000 24000 ) N ;
    - u_crossbar_4 BUFx2_ASAP7_75t_R + PLACED ( 8000 24000 ) N ;
    - u_crossbar_5 BUFx2_ASAP7_75t_R + PLACED ( 10000 24000 ) N ;
    - u_crossbar_6 BUFx2_ASAP7_75t_R + PLACED ( 12000 24000 ) N ;
    - u_crossbar_7 BUFx2_ASAP7_75t_R + PLACED ( 14000 24000 ) N ;
    - u_crossbar_8 BUFx2_ASAP7_75t_R + PLACED ( 16000 24000 ) N ;
    - u_crossbar_9 BUFx2_ASAP7_75t_R + PLACED ( 18000 24000 ) N ;
    - u_crossbar_10 BUFx2_ASAP7_75t_R + PLACED ( 20000 24000 ) N ;
    - u_crossbar_11 BUFx2_ASAP7_75t_R + PLACED ( 22000 24000 ) N ;
    - u_crossbar_12 BUFx2_ASAP7_75t_R + PLACED ( 24000 24000 ) N ;
    - u_crossbar_13 BUFx2_ASAP7_75t_R + PLACED ( 26000 24000 ) N ;
    - u_crossbar_14 BUFx2_ASAP7_75t_R + PLACED ( 28000 24000 ) N ;
    - u_crossbar_15 BUFx2_ASAP7_75t_R + PLACED ( 30000 24000 ) N ;
    - u_crossbar_16 BUFx2_ASAP7_75t_R + PLACED ( 32000 24000 ) N ;
    - u_crossbar_17 BUFx2_ASAP7_75t_R + PLACED ( 34000 24000 ) N ;
    - u_crossbar_18 BUFx2_ASAP7_75t_R + PLACED ( 36000 24000 ) N ;
    - u_crossbar_19 BUFx2_ASAP7_75t_R + PLACED ( 38000 24000 ) N ;
    - u_crossbar_20 BUFx2_ASAP7_75t_R + PLACED ( 40000 24000 ) N ;
    - u_crossbar_21 BUFx2_ASAP7_75t_R + PLACED ( 42000 24000 ) N ;
    - u_crossbar_22 BUFx2_ASAP7_75t_R + PLACED ( 44000 24000 ) N ;
    - u_crossbar_23 BUFx2_ASAP7_75t_R + PLACED ( 46000 24000 ) N ;
    - u_crossbar_24 BUFx2_ASAP7_75t_R + PLACED ( 48000 24000 ) N ;
    - u_crossbar_25 BUFx2_ASAP7_75t_R + PLACED ( 50000 24000 ) N ;
    - u_crossbar_26 BUFx2_ASAP7_75t_R + PLACED ( 52000 24000 ) N ;
    - u_crossbar_27 BUFx2_ASAP7_75t_R + PLACED ( 54000 24000 ) N ;
    - u_crossbar_28 BUFx2_ASAP7_75t_R + PLACED ( 56000 24000 ) N ;
    - u_crossbar_29 BUFx2_ASAP7_75t_R + PLACED ( 58000 24000 ) N ;
    - u_crossbar_30 BUFx2_ASAP7_75t_R + PLACED ( 60000 24000 ) N ;
    - u_crossbar_31 BUFx2_ASAP7_75t_R + PLACED ( 62000 24000 ) N ;
    - u_crossbar_32 BUFx2_ASAP7_75t_R + PLACED ( 64000 24000 ) N ;
    - u_crossbar_33 BUFx2_ASAP7_75t_R + PLACED ( 66000 24000 ) N ;
    - u_crossbar_34 BUFx2_ASAP7_75t_R + PLACED ( 68000 24000 ) N ;
    - u_crossbar_35 BUFx2_ASAP7_75t_R + PLACED ( 70000 24000 ) N ;
    - u_crossbar_36 BUFx2_ASAP7_75t_R + PLACED ( 72000 24000 ) N ;
    - u_crossbar_37 BUFx2_ASAP7_75t_R + PLACED ( 74000 24000 ) N ;
    - u_crossbar_38 BUFx2_ASAP7_75t_R + PLACED ( 76000 24000 ) N ;
    - u_crossbar_39 BUFx2_ASAP7_75t_R + PLACED ( 78000 24000 ) N ;
    - u_port_0 BUFx2_ASAP7_75t_SL + PLACED ( 80000 24000 ) N ;
    - u_port_1 BUFx2_ASAP7_75t_SL + PLACED ( 82000 24000 ) N ;
    - u_port_2 BUFx2_ASAP7_75t_SL + PLACED ( 84000 24000 ) N ;
    - u_port_3 BUFx2_ASAP7_75t_SL + PLACED ( 86000 24000 ) N ;
    - u_port_4 BUFx2_ASAP7_75t_SL + PLACED ( 88000 24000 ) N ;
    - hold201 BUFx2_ASAP7_75t_R + PLACED ( 90000 24000 ) N ;
    - hold202 BUFx2_ASAP7_75t_R + PLACED ( 92000 24000 ) N ;
    - delay7 HB1xp67_ASAP7_75t_R + PLACED ( 94000 24000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 96000 24000 ) N ;
    - FILLER_0_3 DECAPx4_ASAP7_75t_R + PLACED ( 98000 24000 ) N ;
END COMPONENTS
END DESIGN
