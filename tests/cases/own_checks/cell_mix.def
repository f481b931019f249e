# the two hold buffers are 19% of the standard-cell area, and 4 of the 13 cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 270 ) ;

ROW row_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;

COMPONENTS 16 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
- select_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1188 0 ) N ;
- select_inv_1 INVx1_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
- select_inv_2 INVx1_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
- select_inv_3 INVx1_ASAP7_75t_R + PLACED ( 1674 0 ) N ;
- enable_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1836 0 ) N ;
- enable_nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2052 0 ) N ;
- drive_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 2268 0 ) N ;
- drive_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 2538 0 ) N ;
- drive_buf_2 BUFx2_ASAP7_75t_SL + PLACED ( 2808 0 ) N ;
- drive_buf_3 BUFx2_ASAP7_75t_SL + PLACED ( 3078 0 ) N ;
- hold1 HB4xp67_ASAP7_75t_R + PLACED ( 3348 0 ) N ;
- hold2 HB4xp67_ASAP7_75t_R + PLACED ( 3726 0 ) N ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 4104 0 ) N ;
- decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 4212 0 ) N ;
END COMPONENTS

END DESIGN
