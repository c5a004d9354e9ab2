VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rap_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - filler0 FILLER_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - filler1 FILLERxp5_ASAP7_75t_R + PLACED ( 0 540 ) N ;
END COMPONENTS
END DESIGN
