VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 25000 ) ;
ROW ROW_0 core 0 5000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_1 core 0 6000 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_2 core 0 7000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_3 core 0 8000 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_4 core 0 9000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_5 core 0 10000 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_6 core 0 11000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_7 core 0 12000 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_8 core 0 13000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_9 core 0 14000 FS DO 10 BY 1 STEP 1000 0 ;
COMPONENTS 38 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 5000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 6000 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 0 7000 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 0 8000 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 0 9000 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 0 10000 ) FS ;
    - TAP_6 TAPCELL_ASAP7_75t_R + PLACED ( 0 11000 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + PLACED ( 0 12000 ) FS ;
    - TAP_8 TAPCELL_ASAP7_75t_R + PLACED ( 0 13000 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + PLACED ( 0 14000 ) FS ;
    - u_core_0 BUFx2_ASAP7_75t_R + PLACED ( 1000 5000 ) N ;
    - u_core_1 BUFx2_ASAP7_75t_R + PLACED ( 3000 5000 ) N ;
    - u_core_2 BUFx2_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - u_core_3 BUFx2_ASAP7_75t_R + PLACED ( 7000 5000 ) N ;
    - u_core_4 BUFx2_ASAP7_75t_R + PLACED ( 1000 6000 ) FS ;
    - u_core_5 BUFx2_ASAP7_75t_R + PLACED ( 3000 6000 ) FS ;
    - u_core_6 BUFx2_ASAP7_75t_R + PLACED ( 5000 6000 ) FS ;
    - u_core_7 BUFx2_ASAP7_75t_R + PLACED ( 7000 6000 ) FS ;
    - u_core_8 BUFx2_ASAP7_75t_R + PLACED ( 1000 7000 ) N ;
    - u_core_9 BUFx2_ASAP7_75t_R + PLACED ( 3000 7000 ) N ;
    - u_core_10 BUFx2_ASAP7_75t_R + PLACED ( 5000 7000 ) N ;
    - u_core_11 BUFx2_ASAP7_75t_R + PLACED ( 7000 7000 ) N ;
    - u_core_12 BUFx2_ASAP7_75t_R + PLACED ( 1000 8000 ) FS ;
    - u_core_13 BUFx2_ASAP7_75t_R + PLACED ( 3000 8000 ) FS ;
    - u_fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 5000 8000 ) FS ;
    - u_fast_1 BUFx2_ASAP7_75t_SL + PLACED ( 7000 8000 ) FS ;
    - u_fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 1000 9000 ) N ;
    - u_fast_3 BUFx2_ASAP7_75t_SL + PLACED ( 3000 9000 ) N ;
    - u_fast_4 BUFx2_ASAP7_75t_SL + PLACED ( 5000 9000 ) N ;
    - u_fast_5 BUFx2_ASAP7_75t_SL + PLACED ( 7000 9000 ) N ;
    - u_fast_6 BUFx2_ASAP7_75t_SL + PLACED ( 1000 10000 ) FS ;
    - u_fast_7 BUFx2_ASAP7_75t_SL + PLACED ( 3000 10000 ) FS ;
    - u_fast_8 BUFx2_ASAP7_75t_SL + PLACED ( 5000 10000 ) FS ;
    - u_fast_9 BUFx2_ASAP7_75t_SL + PLACED ( 7000 10000 ) FS ;
    - u_sync/hold_n\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 11000 ) N ;
    - u_sync/hold_n\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 11000 ) N ;
    - tie_0 TIEHIx1_ASAP7_75t_R + PLACED ( 9000 11000 ) N ;
    - tie_1 TIEHIx1_ASAP7_75t_R + PLACED ( 1000 12000 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M1 ( -50 -50 ) ( 50 50 ) + PLACED ( 5000 20000 ) S ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) ( u_sync/hold_n\[0\] CLK ) ( u_sync/hold_n\[1\] CLK ) ;
END NETS
END DESIGN
