# ----------------------------------------------------------------------------
# block.def : small routed layout of the abstract case
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uci_demux ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4032 6000 ) ;
TRACKS X 16 DO 21 STEP 192 LAYER M7 ;
TRACKS X 80 DO 21 STEP 192 LAYER M7 ;
TRACKS Y 16 DO 93 STEP 64 LAYER M7 ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -400 -3000 ) ( 400 3000 )
        + FIXED ( 1000 3000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -400 -3000 ) ( 400 3000 )
        + FIXED ( 3000 3000 ) N ;
    - clk_dmp + NET clk_dmp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2004 42 ) N ;
    - dmp_ready + NET dmp_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3480 ) N ;
    - dmp_valid + NET dmp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 800 + SHAPE STRIPE ( 1000 0 ) ( 1000 6000 )
      NEW M8 800 + SHAPE STRIPE ( 0 1500 ) ( 4032 1500 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 800 + SHAPE STRIPE ( 3000 0 ) ( 3000 6000 )
      NEW M8 800 + SHAPE STRIPE ( 0 4500 ) ( 4032 4500 ) ;
END SPECIALNETS
NETS 1 ;
    - dmp_valid ( PIN dmp_valid ) + USE SIGNAL
      + ROUTED M7 ( 976 1000 ) ( * 2000 )
      NEW M6 ( 976 1000 ) VIA67 ;
END NETS
END DESIGN
