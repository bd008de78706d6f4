VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_skew_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 129600 37800 ) ;
ROW ROW_0 asap7sc7p5t 0 32400 N DO 2400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 32670 FS DO 2400 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - phy d2d_phy + FIXED ( 0 0 ) N ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 60048 32400 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 60480 32400 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 62100 32670 ) FS ;
    - chain_0 BUFx2_ASAP7_75t_R + PLACED ( 63720 32400 ) N ;
    - chain_1 BUFx2_ASAP7_75t_R + PLACED ( 63720 32670 ) FS ;
    - chain_2 BUFx2_ASAP7_75t_R + PLACED ( 63990 32400 ) N ;
    - chain_3 BUFx2_ASAP7_75t_R + PLACED ( 63990 32670 ) FS ;
    - chain_4 BUFx2_ASAP7_75t_R + PLACED ( 64260 32400 ) N ;
    - chain_5 BUFx2_ASAP7_75t_R + PLACED ( 64260 32670 ) FS ;
    - chain_6 BUFx2_ASAP7_75t_R + PLACED ( 64530 32400 ) N ;
    - chain_7 BUFx2_ASAP7_75t_R + PLACED ( 64530 32670 ) FS ;
    - chain_8 BUFx2_ASAP7_75t_R + PLACED ( 64800 32400 ) N ;
    - chain_9 BUFx2_ASAP7_75t_R + PLACED ( 64800 32670 ) FS ;
    - chain_10 BUFx2_ASAP7_75t_R + PLACED ( 65070 32400 ) N ;
    - chain_11 BUFx2_ASAP7_75t_R + PLACED ( 65070 32670 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 36 32508 ) E ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK ;
    - clk_root ( root Y ) ( flop_0 CLK ) ( phy clk ) ( chain_0 A ) + USE CLOCK ;
    - clk_chain_0 ( chain_0 Y ) ( chain_1 A ) + USE CLOCK ;
    - clk_chain_1 ( chain_1 Y ) ( chain_2 A ) + USE CLOCK ;
    - clk_chain_2 ( chain_2 Y ) ( chain_3 A ) + USE CLOCK ;
    - clk_chain_3 ( chain_3 Y ) ( chain_4 A ) + USE CLOCK ;
    - clk_chain_4 ( chain_4 Y ) ( chain_5 A ) + USE CLOCK ;
    - clk_chain_5 ( chain_5 Y ) ( chain_6 A ) + USE CLOCK ;
    - clk_chain_6 ( chain_6 Y ) ( chain_7 A ) + USE CLOCK ;
    - clk_chain_7 ( chain_7 Y ) ( chain_8 A ) + USE CLOCK ;
    - clk_chain_8 ( chain_8 Y ) ( chain_9 A ) + USE CLOCK ;
    - clk_chain_9 ( chain_9 Y ) ( chain_10 A ) + USE CLOCK ;
    - clk_chain_10 ( chain_10 Y ) ( chain_11 A ) + USE CLOCK ;
    - clk_late ( chain_11 Y ) ( flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
