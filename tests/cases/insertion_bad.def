VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shiojiri_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 282420 143370 ) ;
TRACKS X 116 DO 3529 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1791 STEP 80 LAYER Pad ;
TRACKS X 116 DO 3529 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1791 STEP 80 LAYER M9 ;
TRACKS X 116 DO 3529 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1791 STEP 80 LAYER M8 ;
TRACKS X 16 DO 4413 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2240 STEP 64 LAYER M7 ;
TRACKS X 60 DO 5883 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2240 STEP 64 LAYER M6 ;
TRACKS X 12 DO 5884 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2987 STEP 48 LAYER M5 ;
TRACKS X 45 DO 7844 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2987 STEP 48 LAYER M4 ;
TRACKS X 9 DO 7845 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 3983 STEP 36 LAYER M3 ;
TRACKS X 9 DO 7845 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7845 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7845 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7845 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7845 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7845 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7845 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 531 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 531 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 531 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 531 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 531 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 531 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 530 STEP 270 LAYER M2 ;
TRACKS X 9 DO 7845 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 3983 STEP 36 LAYER M1 ;
COMPONENTS 16 ;
    - u_chain_0 BUFx2_ASAP7_75t_R + PLACED ( 141210 2160 ) N ;
    - u_chain_1 BUFx2_ASAP7_75t_R + PLACED ( 141210 11880 ) N ;
    - u_chain_2 BUFx2_ASAP7_75t_R + PLACED ( 141210 21600 ) N ;
    - u_chain_3 BUFx2_ASAP7_75t_R + PLACED ( 141210 31320 ) N ;
    - u_chain_4 BUFx2_ASAP7_75t_R + PLACED ( 141210 41040 ) N ;
    - u_chain_5 BUFx2_ASAP7_75t_R + PLACED ( 141210 50760 ) N ;
    - u_chain_6 BUFx2_ASAP7_75t_R + PLACED ( 141210 60480 ) N ;
    - u_chain_7 BUFx2_ASAP7_75t_R + PLACED ( 141210 70200 ) N ;
    - u_chain_8 BUFx2_ASAP7_75t_R + PLACED ( 141210 79920 ) N ;
    - u_chain_9 BUFx2_ASAP7_75t_R + PLACED ( 141210 89640 ) N ;
    - u_chain_10 BUFx2_ASAP7_75t_R + PLACED ( 141210 99360 ) N ;
    - u_chain_11 BUFx2_ASAP7_75t_R + PLACED ( 141210 109080 ) N ;
    - u_chain_12 BUFx2_ASAP7_75t_R + PLACED ( 141210 118800 ) N ;
    - u_chain_13 BUFx2_ASAP7_75t_R + PLACED ( 141210 128520 ) N ;
    - u_late DFFHQNx1_ASAP7_75t_R + PLACED ( 141210 138240 ) N ;
    - u_early DFFHQNx1_ASAP7_75t_R + PLACED ( 142722 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -36 0 ) ( 36 144 ) + PLACED ( 141210 0 ) N ;
END PINS
NETS 15 ;
    - clk_core ( PIN clk_core ) ( u_chain_0 A ) ( u_early CLK ) + USE CLOCK ;
    - chain_1 ( u_chain_0 Y ) ( u_chain_1 A ) + USE CLOCK ;
    - chain_2 ( u_chain_1 Y ) ( u_chain_2 A ) + USE CLOCK ;
    - chain_3 ( u_chain_2 Y ) ( u_chain_3 A ) + USE CLOCK ;
    - chain_4 ( u_chain_3 Y ) ( u_chain_4 A ) + USE CLOCK ;
    - chain_5 ( u_chain_4 Y ) ( u_chain_5 A ) + USE CLOCK ;
    - chain_6 ( u_chain_5 Y ) ( u_chain_6 A ) + USE CLOCK ;
    - chain_7 ( u_chain_6 Y ) ( u_chain_7 A ) + USE CLOCK ;
    - chain_8 ( u_chain_7 Y ) ( u_chain_8 A ) + USE CLOCK ;
    - chain_9 ( u_chain_8 Y ) ( u_chain_9 A ) + USE CLOCK ;
    - chain_10 ( u_chain_9 Y ) ( u_chain_10 A ) + USE CLOCK ;
    - chain_11 ( u_chain_10 Y ) ( u_chain_11 A ) + USE CLOCK ;
    - chain_12 ( u_chain_11 Y ) ( u_chain_12 A ) + USE CLOCK ;
    - chain_13 ( u_chain_12 Y ) ( u_chain_13 A ) + USE CLOCK ;
    - chain_14 ( u_chain_13 Y ) ( u_late CLK ) + USE CLOCK ;
END NETS
END DESIGN
