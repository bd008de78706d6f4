VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 270 270 ) FS ;
    - inverter_3 INVx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
END COMPONENTS
END DESIGN
