VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 4320 ) ;
COMPONENTS 17 ;
    - _04_ AND2x2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - r0_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - r2_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - _05_ INVx1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - _06_ INVx1_ASAP7_75t_L + PLACED ( 4320 1620 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - spare_c00_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - spare_c00_inv_1 INVx1_ASAP7_75t_L + PLACED ( 3456 2160 ) N ;
    - spare_c00_inv_2 INVx1_ASAP7_75t_L + PLACED ( 3672 2160 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 3888 2430 ) FS ;
    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 4212 2430 ) FS ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 3564 2430 ) FS ;
    - spare_c00_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 3240 2700 ) N ;
    - spare_c00_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 3672 2700 ) N ;
END COMPONENTS
PINS 7 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 1080 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 1350 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 1620 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 2160 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 2700 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 6480 1350 ) N ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 6480 1620 ) N ;
END PINS
NETS 12 ;
    - a ( PIN a ) ( _04_ A ) + USE SIGNAL ;
    - b ( PIN b ) ( _04_ B ) + USE SIGNAL ;
    - c ( PIN c ) ( r2_q$_DFF_P_ D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( r0_q$_DFF_P_ SE ) ( r0_q$_DFF_P_ SI ) ( r2_q$_DFF_P_ SE ) + USE SIGNAL ;
    - y ( PIN y ) ( _05_ Y ) + USE SIGNAL ;
    - z ( PIN z ) ( _06_ Y ) + USE SIGNAL ;
    - _01_ ( _04_ Y ) ( r0_q$_DFF_P_ D ) + USE SIGNAL ;
    - _02_ ( r0_q$_DFF_P_ QN ) ( _05_ A ) ( r2_q$_DFF_P_ SI ) + USE SIGNAL ;
    - _03_ ( r2_q$_DFF_P_ QN ) ( _06_ A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( r0_q$_DFF_P_ CLK ) ( r2_q$_DFF_P_ CLK ) + USE CLOCK ;
    - spare_c00_low ( spare_c00_tielo_0 L ) ( spare_c00_flop_0 CLK ) ( spare_c00_flop_0 D ) ( spare_c00_flop_0 SE )
      ( spare_c00_flop_0 SI ) ( spare_c00_inv_0 A ) ( spare_c00_inv_1 A ) ( spare_c00_inv_2 A )
      ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A ) ( spare_c00_nand2_1 B )
      ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B ) ( spare_c00_aoi21_0 A1 )
      ( spare_c00_aoi21_0 A2 ) ( spare_c00_aoi21_0 B ) ( spare_c00_oai21_0 A1 ) ( spare_c00_oai21_0 A2 )
      ( spare_c00_oai21_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
