# Power grid with dense M7 straps
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_dense_m7 ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 40000 20000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 18630 FS DO 700 BY 1 STEP 54 0 ;

TRACKS Y 12 DO 416 STEP 48 LAYER M4 ;
TRACKS X 12 DO 833 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;

# M7 straps 2 um apart take about a third of the M7 tracks
SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED M7 544 + SHAPE STRIPE ( 2000 1080 ) ( 2000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 6000 1080 ) ( 6000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 10000 1080 ) ( 10000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 14000 1080 ) ( 14000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 18000 1080 ) ( 18000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 22000 1080 ) ( 22000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 26000 1080 ) ( 26000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 30000 1080 ) ( 30000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 34000 1080 ) ( 34000 18900 )
    NEW M5 96 + SHAPE STRIPE ( 6000 1080 ) ( 6000 18900 )
    NEW M5 96 + SHAPE STRIPE ( 22000 1080 ) ( 22000 18900 )
    NEW M6 288 + SHAPE STRIPE ( 1080 4000 ) ( 38880 4000 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED M7 544 + SHAPE STRIPE ( 4000 1080 ) ( 4000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 8000 1080 ) ( 8000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 12000 1080 ) ( 12000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 16000 1080 ) ( 16000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 20000 1080 ) ( 20000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 24000 1080 ) ( 24000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 28000 1080 ) ( 28000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 32000 1080 ) ( 32000 18900 )
    NEW M7 544 + SHAPE STRIPE ( 36000 1080 ) ( 36000 18900 )
    NEW M5 96 + SHAPE STRIPE ( 12000 1080 ) ( 12000 18900 )
    NEW M5 96 + SHAPE STRIPE ( 28000 1080 ) ( 28000 18900 )
    NEW M6 288 + SHAPE STRIPE ( 1080 8000 ) ( 38880 8000 )
  + USE GROUND ;
END SPECIALNETS

END DESIGN
