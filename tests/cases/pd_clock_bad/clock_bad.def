# ==========================================================================
# clock_bad.def : two flops whose clocks arrive far apart
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - delay_0 BUFx2_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - delay_1 BUFx2_ASAP7_75t_L + PLACED ( 4104 1350 ) FS ;
    - delay_2 BUFx2_ASAP7_75t_L + PLACED ( 4968 1350 ) FS ;
    - delay_3 BUFx2_ASAP7_75t_L + PLACED ( 5832 1350 ) FS ;
    - delay_4 BUFx2_ASAP7_75t_L + PLACED ( 6696 1350 ) FS ;
    - delay_5 BUFx2_ASAP7_75t_L + PLACED ( 7560 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1296 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( delay_0 A ) + USE CLOCK ;
    - clock_0 ( delay_0 Y ) ( delay_1 A ) + USE CLOCK ;
    - clock_1 ( delay_1 Y ) ( delay_2 A ) + USE CLOCK ;
    - clock_2 ( delay_2 Y ) ( delay_3 A ) + USE CLOCK ;
    - clock_3 ( delay_3 Y ) ( delay_4 A ) + USE CLOCK ;
    - clock_4 ( delay_4 Y ) ( delay_5 A ) + USE CLOCK ;
    - clock_5 ( delay_5 Y ) ( flop_b CLK ) + USE CLOCK ;
    - data_a ( flop_a QN ) ( flop_b D ) + USE SIGNAL ;
    - data_b ( flop_b QN ) ( flop_a D ) + USE SIGNAL ;
END NETS
END DESIGN
