VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_array.g_col\[0\].u_column.act_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_array.g_col\[0\].u_column.act_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - slvt_0 BUFx12f_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
    - slvt_1 BUFx12f_ASAP7_75t_SL + PLACED ( 1080 1890 ) FS ;
    - lvt_0 INVx1_ASAP7_75t_L + PLACED ( 2376 1620 ) N ;
    - lvt_1 BUFx16f_ASAP7_75t_L + PLACED ( 2376 1890 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 2592 1620 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
