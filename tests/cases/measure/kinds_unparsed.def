VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;
COMPONENTS 8 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_array.data_q$_DFF_P_ SDFHx1_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - u_apb.ready_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - _000001_ ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1026 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2700 1080 ) N ;
END COMPONENTS
END DESIGN
