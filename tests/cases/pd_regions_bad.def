# ==========================================================================
# pd_regions_bad.def : switched region far fuller than the always-on one
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 6000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 180 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - PD_SW ( 1080 1620 ) ( 10800 2160 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_crc68.flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1620 ) N ;
    - u_crc68.flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2268 1620 ) N ;
    - u_crc68.flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 3348 1890 ) FS ;
    - u_crc68.flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 4428 1890 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
