VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1 BY 1 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1 BY 1 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_R

MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 2 BY 1 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END NAND2x1_ASAP7_75t_R

MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 4 BY 1 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_ASAP7_75t_R

MACRO TIEHIx1_ASAP7_75t_R
  CLASS CORE TIEHIGH ;
  SIZE 1 BY 1 ;
  PIN H
    DIRECTION OUTPUT ;
  END H
END TIEHIx1_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 1 BY 1 ;
END TAPCELL_ASAP7_75t_R

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8 BY 30 ;
  PIN wclk
    DIRECTION INPUT ;
  END wclk
  PIN rclk
    DIRECTION INPUT ;
  END rclk
  PIN wen_in
    DIRECTION INPUT ;
  END wen_in
  PIN wdata_in[0]
    DIRECTION INPUT ;
  END wdata_in[0]
  PIN rdata_out[0]
    DIRECTION OUTPUT ;
  END rdata_out[0]
END fakeregfile_128x64

MACRO lane_partition
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN core_clk
    DIRECTION INPUT ;
  END core_clk
  PIN lane_data[0]
    DIRECTION INPUT ;
  END lane_data[0]
  PIN word_data[0]
    DIRECTION OUTPUT ;
  END word_data[0]
END lane_partition

END LIBRARY
