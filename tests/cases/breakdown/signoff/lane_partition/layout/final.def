VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 20000 ) ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - clkbuf_0_core_clk BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_correlator.window$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_correlator.flag$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1000 ) FS ;
    - _1_ NAND2x1_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - u_fifo.entry$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 2000 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 7000 2000 ) N ;
    - output4 BUFx2_ASAP7_75t_R + PLACED ( 8000 2000 ) N ;
END COMPONENTS
END DESIGN
