# Hand-written bad input of the layout check: a turned macro, pins on the wrong edges and layer, no scan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mahseer_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - u_macro fakeram_256x64 + FIXED ( 2160 2160 ) E ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 99988 50000 ) N ;
    - upd_valid + NET upd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 40000 ) N ;
END PINS
NETS 2 ;
    - desc_valid ( PIN desc_valid ) ( u_flop D ) + USE SIGNAL ;
    - upd_valid ( PIN upd_valid ) + USE SIGNAL ;
END NETS
END DESIGN
