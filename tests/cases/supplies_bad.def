# Hand-written bad input of the supply check: slice 5 on VDD, an east clamp cell on VDD_SW, bumps on the wrong layer and column
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mahseer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 439776 734130 ) ;
COMPONENTS 10 ;
    - u_slice0 mahseer_slice + FIXED ( 8640 8640 ) N ;
    - u_slice1 mahseer_slice + FIXED ( 8640 190080 ) N ;
    - u_slice2 mahseer_slice + FIXED ( 8640 371520 ) N ;
    - u_slice3 mahseer_slice + FIXED ( 8640 552960 ) N ;
    - u_slice4 mahseer_slice + FIXED ( 250560 8640 ) FN ;
    - u_slice5 mahseer_slice + FIXED ( 250560 190080 ) FN ;
    - u_slice6 mahseer_slice + FIXED ( 250560 371520 ) FN ;
    - u_slice7 mahseer_slice + FIXED ( 250560 552960 ) FN ;
    - u_clamp5.u_rst_sync.u_bypass.u_select AO22x2_ASAP7_75t_L + PLACED ( 433080 212760 ) FN ;
    - u_clamp6.u_scan_select.u_select AO22x1_ASAP7_75t_R + PLACED ( 433080 400140 ) N ;
END COMPONENTS
PINS 2 ;
    - bump_VDD_0 + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -8000 ) ( 800 8000 )
        + FIXED ( 322600 225000 ) N ;
    - bump_VSS_0 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -800 -8000 ) ( 800 8000 )
        + FIXED ( 27400 25000 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD ( PIN bump_VDD_0 ) ( u_slice0 VDD ) ( u_slice1 VDD ) ( u_slice2 VDD ) ( u_slice3 VDD )
      ( u_slice5 VDD ) ( u_clamp6.u_scan_select.u_select VDD ) + USE POWER ;
    - VDD_SW ( u_slice4 VDD ) ( u_slice6 VDD ) ( u_slice7 VDD )
      ( u_clamp5.u_rst_sync.u_bypass.u_select VDD ) + USE POWER ;
    - VSS ( PIN bump_VSS_0 ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
