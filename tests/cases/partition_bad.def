# ============================================================================
# partition_bad.def : dense partition with mostly SLVT cells
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN partition_bad ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 12000 12000 ) ;

ROW ROW_0 asap7sc7p5t 1000 1000 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 1540 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1000 1810 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1000 2080 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1000 2350 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1000 2620 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1000 2890 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1000 3160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1000 3430 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1000 3700 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1000 3970 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1000 4240 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1000 4510 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1000 4780 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1000 5050 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1000 5320 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1000 5590 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1000 5860 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1000 6130 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1000 6400 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1000 6670 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1000 6940 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1000 7210 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1000 7480 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1000 7750 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1000 8020 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1000 8290 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1000 8560 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1000 8830 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1000 9100 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1000 9370 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1000 9640 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1000 9910 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1000 10180 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1000 10450 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1000 10720 N DO 185 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
- dense dense_block + PLACED ( 2000 2000 ) N ;
- buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
- buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 1324 1000 ) N ;
- buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 1648 1000 ) N ;
- buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 1972 1000 ) N ;
END COMPONENTS

END DESIGN
