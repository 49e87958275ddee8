VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - a0 SDFHx1_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - link_inv INVx1_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - a1 SDFHx1_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
    - b0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - b1 SDFHx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - out_buf BUFx2_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( a0 CLK ) ( a1 CLK ) ( b0 CLK ) ( b1 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( a0 SI ) + USE SIGNAL ;
    - a0_qn ( a0 QN ) ( link_inv A ) + USE SIGNAL ;
    - a1_si ( link_inv Y ) ( b0 QN ) ( a1 SI ) + USE SIGNAL ;
    - a1_qn ( a1 QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( b0 SI ) + USE SIGNAL ;
    - b1_si ( b1 SI ) + USE SIGNAL ;
    - b1_qn ( b1 QN ) ( out_buf A ) + USE SIGNAL ;
    - scan_out[1] ( out_buf Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
