# four SLVT cells among ten, with a tap that is not counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN parapet_rxa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1350 ) N ;
    - fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1620 ) FS ;
    - fast_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1890 ) N ;
    - fast_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 2160 ) FS ;
    - slow_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - slow_1 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 2700 ) FS ;
    - slow_2 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 2970 ) N ;
    - slow_3 NAND2xp5_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
    - low_0 INVx1_ASAP7_75t_L + PLACED ( 1620 1350 ) N ;
    - low_1 INVx1_ASAP7_75t_L + PLACED ( 1620 1620 ) FS ;
END COMPONENTS
END DESIGN
