# Bad layout for the routing rule check: two nets whose M3 wires overlap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
TRACKS X 9 DO 555 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 555 STEP 36 LAYER M1 ;
TRACKS X 9 DO 555 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 74 STEP 270 LAYER M2 ;
TRACKS X 9 DO 555 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 555 STEP 36 LAYER M3 ;
TRACKS X 9 DO 555 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 416 STEP 48 LAYER M4 ;
TRACKS X 12 DO 416 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 416 STEP 48 LAYER M5 ;
TRACKS X 12 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
NETS 2 ;
    - first
      + ROUTED M3 ( 5013 2009 ) ( 5013 8009 ) ;
    - second
      + ROUTED M3 ( 5013 5009 ) ( 5013 11009 ) ;
END NETS
END DESIGN
