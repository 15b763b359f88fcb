VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 937 STEP 64 LAYER M6 ;
TRACKS X 12 DO 833 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1250 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1666 STEP 36 LAYER M2 ;
VIAS 1 ;
    - via6_7_288 + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 46 46 + ENCLOSURE 11 11 22 11 + ROWCOL 4 4 ;
END VIAS
COMPONENTS 2 ;
    - u_macro fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 20016 ) ( 40000 20016 )
      NEW M7 544 + SHAPE STRIPE ( 15024 0 ) ( 15024 60000 )
      NEW M6 0 + SHAPE STRIPE ( 15024 20016 ) via6_7_288 ;
END SPECIALNETS
NETS 4 ;
    - across ( u_buffer Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M6 ( 5000 12016 ) ( 30000 * ) ;
    - jog ( u_buffer A ) ( PIN in ) + USE SIGNAL
      + ROUTED M6 ( 5000 12080 ) ( 17968 * ) VIA67 ( * 14032 ) VIA67 ( 30000 * ) ;
    - stub ( PIN a ) ( PIN b ) + USE SIGNAL
      + ROUTED M6 ( 5000 12144 ) ( 15000 * )
      NEW M6 ( 15000 12144 ) RECT ( -16 -16 16 16 ) ;
    - down ( PIN c ) ( PIN d ) + USE CLOCK
      + ROUTED M7 ( 11984 5000 ) ( * 58000 ) ;
END NETS
END DESIGN
