# Four rows two thirds full of flip-flops
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_crowded ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 5400 3240 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 60 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
- flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
- flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
- flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1890 ) FS ;
END COMPONENTS

END DESIGN
