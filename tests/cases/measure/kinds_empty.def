VERSION 5.8 ;
DESIGN tpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;
COMPONENTS 2 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1026 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2700 1080 ) N ;
END COMPONENTS
END DESIGN
