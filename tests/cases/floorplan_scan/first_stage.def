VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2268 4590 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 42 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_chain_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_chain_1 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_chain_2 SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_sync_3.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - u_chain_4 SDFHx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - u_chain_5 SDFHx1_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
    - u_chain_6 SDFHx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - u_chain_7 SDFHx1_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
    - u_chain_8 SDFHx1_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - u_chain_9 SDFHx1_ASAP7_75t_R + PLACED ( 0 2430 ) FS ;
    - u_chain_10 SDFHx1_ASAP7_75t_R + PLACED ( 0 2700 ) N ;
    - u_chain_11 SDFHx1_ASAP7_75t_R + PLACED ( 0 2970 ) FS ;
    - u_chain_12 SDFHx1_ASAP7_75t_R + PLACED ( 0 3240 ) N ;
    - u_chain_13 SDFHx1_ASAP7_75t_R + PLACED ( 0 3510 ) FS ;
    - u_chain_14 SDFHx1_ASAP7_75t_R + PLACED ( 0 3780 ) N ;
    - u_chain_15 SDFHx1_ASAP7_75t_R + PLACED ( 0 4050 ) FS ;
    - u_sync.first_stage DFFHQNx1_ASAP7_75t_R + PLACED ( 0 4320 ) N ;
END COMPONENTS
PINS 36 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 54 4590 ) S ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 108 4590 ) S ;
    - lane_valid + NET lane_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 162 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 216 4590 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 270 4590 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 324 4590 ) S ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 378 4590 ) S ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 432 4590 ) S ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 486 4590 ) S ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 540 4590 ) S ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 594 4590 ) S ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 648 4590 ) S ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 702 4590 ) S ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 756 4590 ) S ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 810 4590 ) S ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 864 4590 ) S ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 918 4590 ) S ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 972 4590 ) S ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1026 4590 ) S ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1080 4590 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1134 4590 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1188 4590 ) S ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1242 4590 ) S ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1296 4590 ) S ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1350 4590 ) S ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1404 4590 ) S ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1458 4590 ) S ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1512 4590 ) S ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1566 4590 ) S ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1620 4590 ) S ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1674 4590 ) S ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1728 4590 ) S ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1782 4590 ) S ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1836 4590 ) S ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1890 4590 ) S ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 1944 4590 ) S ;
END PINS
NETS 36 ;
    - core_clk ( PIN core_clk ) ( u_chain_0 CLK ) ( u_chain_1 CLK ) ( u_chain_2 CLK ) ( u_sync_3.first_stage CLK ) ( u_chain_4 CLK ) ( u_chain_5 CLK ) ( u_chain_6 CLK ) ( u_chain_7 CLK ) ( u_chain_8 CLK ) ( u_chain_9 CLK ) ( u_chain_10 CLK ) ( u_chain_11 CLK ) ( u_chain_12 CLK ) ( u_chain_13 CLK ) ( u_chain_14 CLK ) ( u_chain_15 CLK ) ( u_sync.first_stage CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_chain_0 SE ) ( u_chain_1 SE ) ( u_chain_2 SE ) ( u_sync_3.first_stage SE ) ( u_chain_4 SE ) ( u_chain_5 SE ) ( u_chain_6 SE ) ( u_chain_7 SE ) ( u_chain_8 SE ) ( u_chain_9 SE ) ( u_chain_10 SE ) ( u_chain_11 SE ) ( u_chain_12 SE ) ( u_chain_13 SE ) ( u_chain_14 SE ) ( u_chain_15 SE ) + USE SIGNAL ;
    - lane_valid ( PIN lane_valid ) ( u_sync.first_stage D ) + USE SIGNAL ;
    - lane_clk ( PIN lane_clk ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( u_chain_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( u_chain_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( u_chain_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_sync_3.first_stage SI ) + USE SIGNAL ;
    - scan_out[3] ( u_sync_3.first_stage QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( u_chain_4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( u_chain_5 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain_6 SI ) + USE SIGNAL ;
    - scan_out[6] ( u_chain_6 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( u_chain_7 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_chain_8 SI ) + USE SIGNAL ;
    - scan_out[8] ( u_chain_8 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_chain_9 SI ) + USE SIGNAL ;
    - scan_out[9] ( u_chain_9 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_chain_10 SI ) + USE SIGNAL ;
    - scan_out[10] ( u_chain_10 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_chain_11 SI ) + USE SIGNAL ;
    - scan_out[11] ( u_chain_11 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_chain_12 SI ) + USE SIGNAL ;
    - scan_out[12] ( u_chain_12 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_chain_13 SI ) + USE SIGNAL ;
    - scan_out[13] ( u_chain_13 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_chain_14 SI ) + USE SIGNAL ;
    - scan_out[14] ( u_chain_14 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_chain_15 SI ) + USE SIGNAL ;
    - scan_out[15] ( u_chain_15 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
