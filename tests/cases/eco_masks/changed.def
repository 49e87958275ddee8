VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 12960 8640 ) ;
COMPONENTS 4 ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 4320 4320 ) N ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 8640 4320 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -36 -36 ) ( 36 36 )
        + PLACED ( 0 2700 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -36 -36 ) ( 36 36 )
        + PLACED ( 12960 2700 ) N ;
END PINS
NETS 5 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 2700 ) ( 2400 * )
      NEW M1 ( 2400 2700 ) VIA12 ;
    - n1 ( u1 Y ) ( spare_c00_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 2600 2700 ) ( 4000 * )
      NEW M3 ( 4000 2700 ) ( * 4500 )
      NEW M2 ( 4000 4500 ) ( 8800 * )
      NEW M1 ( 2600 2700 ) VIA12
      NEW M2 ( 4000 2700 ) VIA23
      NEW M2 ( 4000 4500 ) VIA23
      NEW M1 ( 8800 4500 ) VIA12 ;
    - y ( u2 Y ) ( PIN y ) + USE SIGNAL
      + ROUTED M2 ( 6800 2700 ) ( 12960 * )
      NEW M1 ( 6800 2700 ) VIA12 ;
    - spare_c00_low ( spare_c00_tielo_0 L ) + USE SIGNAL ;
    - eco_net_0 ( spare_c00_inv_0 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M3 TAPER ( 9000 4500 ) ( * 3000 36 )
      NEW M2 ( 6600 3000 ) ( 9000 * ) VIA23
      NEW M1 ( 9000 4500 ) VIA12
      NEW M1 ( 6600 3000 ) VIA12 ;
END NETS
END DESIGN
