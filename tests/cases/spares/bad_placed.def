VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 2000 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1350 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - spare_c00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 1242 1080 ) N ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 9000 1350 ) FS ;
    - u_logic.a INVx1_ASAP7_75t_L + PLACED ( 50000 1080 ) N ;
    - u_logic.b INVx1_ASAP7_75t_L + PLACED ( 60000 1350 ) FS ;
END COMPONENTS
END DESIGN
