VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 34000 ) ;
TRACKS Y 125 DO 136 STEP 250 LAYER M6 ;
TRACKS Y 100 DO 170 STEP 200 LAYER M4 ;
TRACKS Y 50 DO 340 STEP 100 LAYER M2 ;
COMPONENTS 6 ;
    - g_tile\[0\].u_tile upb_tile + FIXED ( 0 0 ) N ;
    - g_tile\[1\].u_tile upb_tile + FIXED ( 16000 0 ) N ;
    - g_tile\[2\].u_tile upb_tile + FIXED ( 0 24000 ) FS ;
    - g_tile\[3\].u_tile upb_tile + FIXED ( 16000 24000 ) FS ;
    - u_ram mini_ram + FIXED ( 12000 15000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 12000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 12050 ) ( 30000 12050 )
      NEW M6 600 + SHAPE STRIPE ( 0 21125 ) ( 30000 21125 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 600 + SHAPE STRIPE ( 25000 10000 ) ( 25000 24000 ) ;
END SPECIALNETS
NETS 4 ;
    - low ( u_buffer Y ) ( PIN a ) + USE SIGNAL
      + ROUTED M2 ( 11000 12450 ) ( 15000 * )
      NEW M6 ( 12000 22625 ) ( 14000 * ) ;
    - wide ( PIN b ) ( PIN c ) + USE SIGNAL
      + ROUTED M4 ( 1000 13100 ) ( 29000 * ) ;
    - over ( PIN d ) ( PIN e ) + USE SIGNAL
      + ROUTED M6 ( 2000 17125 ) ( 28000 * )
      NEW M6 ( 12500 20125 ) ( 14000 * ) ;
    - short ( PIN f ) ( PIN g ) + USE SIGNAL
      + ROUTED M2 ( 13500 20050 ) ( 14500 * ) ;
END NETS
END DESIGN
