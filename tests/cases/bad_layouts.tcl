# Bad layouts for the own checks

# Write each hand-made bad input into the folder given, so that the
# layout and supply checks can be seen to fail on it.
set folder [lindex $argv 0]
file mkdir $folder

# Slice: a turned macro, pins on the wrong edges and layer, no scan
set channel [open [file join $folder layout_bad.def] w]
puts -nonewline $channel {VERSION 5.8 ;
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
}
close $channel
puts "bad_layouts: [file join $folder layout_bad.def]"

# Top: slice 5 on VDD, an east clamp cell on VDD_SW, bumps on the wrong layer and column
set channel [open [file join $folder supplies_bad.def] w]
puts -nonewline $channel {VERSION 5.8 ;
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
}
close $channel
puts "bad_layouts: [file join $folder supplies_bad.def]"
