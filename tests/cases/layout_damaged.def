# a component statement cut short
VERSION 5.8 ;
DESIGN parapet_rxa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - gate_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - gate_1 + PLACED ( 1620 1080 ) FS ;
END COMPONENTS
END DESIGN
