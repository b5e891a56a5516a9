VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arb_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 121824 105840 ) ;
TRACKS X 12 DO 2538 STEP 48 LAYER M5 ;
TRACKS X 9 DO 3384 STEP 36 LAYER M3 ;
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 60924 105792 ) N ;
    - xb_valid + NET xb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -48 ) ( 9 48 )
        + PLACED ( 40329 105792 ) N ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 121782 52908 ) N ;
END PINS
END DESIGN
