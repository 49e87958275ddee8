VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 423360 86400 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 N DO 7800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 130000 1350 FS DO 4000 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_line_banks.g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 7128 1080 ) FN ;
    - u_line_banks.g_bank\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 30888 1080 ) N ;
    - u_line_banks.g_bank\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 47628 1080 ) N ;
    - u_line_banks.g_bank\[4\].u_sram.u_macro fakeram_256x128 + FIXED ( 71388 1080 ) N ;
    - u_line_banks.g_bank\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 88128 1080 ) FN ;
    - u_line_banks.g_bank\[5\].u_sram.u_macro fakeram_256x128 + FIXED ( 111888 1080 ) N ;
    - u_drain.g_dsram\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 382000 1080 ) N ;
    - u_drain.g_dsram\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 402000 1080 ) N ;
    - u_array.flop_a SDFHx1_ASAP7_75t_L + PLACED ( 200000 1350 ) FS ;
    - u_apb.flop_b SDFHx1_ASAP7_75t_L + PLACED ( 210000 1350 ) FS ;
    - u_gather.flop_c SDFHx1_ASAP7_75t_L + PLACED ( 23900 1080 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 220000 1350 ) FS ;
    - u_norm.flop_d SDFHx1_ASAP7_75t_L + PLACED ( 230000 1350 ) FS ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 211692 42 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 200012 42 ) N ;
    - pix_tvalid + NET pix_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 180012 42 ) N ;
    - prm_tvalid + NET prm_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -80 ) ( 40 80 )
        + FIXED ( 240012 80 ) N ;
    - tok_tdata[0] + NET tok_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 423318 40012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 190012 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 190108 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60012 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 191012 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -43200 ) ( 800 43200 )
        + FIXED ( 20000 43200 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -43200 ) ( 60 43200 )
        + FIXED ( 22000 43200 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_array.flop_a CLK ) ( u_norm.flop_d CLK ) ( u_gather.flop_c CLK ) ( u_apb.flop_b CLK ) + USE SIGNAL ;
    - pix_tvalid ( PIN pix_tvalid ) ( u_array.flop_a D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_gather.flop_c SI ) + USE SIGNAL ;
    - chain_0_1 ( u_gather.flop_c QN ) ( u_array.flop_a SI ) + USE SIGNAL ;
    - chain_0_2 ( u_array.flop_a QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( scan_buffer A ) + USE SIGNAL ;
    - chain_8_1 ( scan_buffer Y ) ( u_apb.flop_b SI ) ( PIN scan_out[8] ) + USE SIGNAL
      + ROUTED M8 ( 210000 1500 ) ( 211000 * ) ;
END NETS
END DESIGN
