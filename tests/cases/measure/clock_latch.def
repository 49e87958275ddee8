VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_array.data_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_array.hold_q$_DLATCH_P_ DHLx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1620 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_array.data_q$_DFF_P_ CLK ) ( u_array.hold_q$_DLATCH_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
