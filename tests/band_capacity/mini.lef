VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO upb_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 14.000 BY 10.000 ;
END upb_tile

MACRO mini_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.000 BY 4.000 ;
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 4.000 4.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 4.000 4.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 4.000 4.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 4.000 4.000 ;
  END
END mini_ram

END LIBRARY
