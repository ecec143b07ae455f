VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pingo_dil ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 30000 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_lane0 lane_partition + FIXED ( 1000 0 ) N ;
    - column\[0\].u_bank.u_low.u_macro fakeregfile_128x64 + FIXED ( 20000 0 ) N ;
    - clkbuf_0_core_clk BUFx2_ASAP7_75t_R + PLACED ( 40000 0 ) N ;
    - input5 BUFx2_ASAP7_75t_R + PLACED ( 41000 0 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 42000 0 ) N ;
    - column\[0\].u_bank.u_low.u_macro_8 TIEHIx1_ASAP7_75t_R + PLACED ( 43000 0 ) N ;
    - column\[0\].u_bank.read_word\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 44000 0 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_R + PLACED ( 48000 0 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 49000 0 ) N ;
    - decoder\[0\].u_port.low_data\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 0 ) N ;
    - output6 BUFx2_ASAP7_75t_R + PLACED ( 54000 0 ) N ;
END COMPONENTS
END DESIGN
