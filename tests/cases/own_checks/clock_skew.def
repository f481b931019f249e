# far_reg hangs on a long resistive branch of the clock net, so it is clocked about 130 ps after the other sinks
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skew_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 16200 ) ;

ROW row_0 asap7sc7p5t 0 0 N DO 300 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
- u_ram fakeram_32x46 + PLACED ( 20000 2000 ) N ;
- clk_root BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- addr_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
- read_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
- far_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
END COMPONENTS

PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- addr + NET addr + DIRECTION INPUT + USE SIGNAL ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 7 ;
- clk ( PIN clk ) ( clk_root A ) ;
- clk_root_out ( clk_root Y ) ( addr_reg CLK ) ( read_reg CLK ) ( u_ram clk ) ( far_reg CLK ) ;
- addr ( PIN addr ) ( addr_reg D ) ;
- addr_q ( addr_reg QN ) ( u_ram addr_in[0] ) ;
- ram_out ( u_ram rd_out[0] ) ( read_reg D ) ;
- read_q ( read_reg QN ) ( far_reg D ) ;
- q ( far_reg QN ) ( PIN q ) ;
END NETS

END DESIGN
