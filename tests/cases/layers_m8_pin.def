# Block with a pin and an obstruction above M7
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layers_m8_pin ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 5400 3240 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;

PINS 2 ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -24 0 ) ( 24 200 ) + PLACED ( 1200 0 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M8 ( -40 0 ) ( 40 200 ) + PLACED ( 2400 0 ) N ;
END PINS

BLOCKAGES 1 ;
- LAYER M9 RECT ( 1080 1080 ) ( 4320 2160 ) ;
END BLOCKAGES

NETS 2 ;
- data_in ( PIN data_in ) ;
- data_out ( PIN data_out ) ;
END NETS

END DESIGN
