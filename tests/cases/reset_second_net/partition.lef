VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mrc_chan
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150 BY 240 ;
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 149.28 150.0 150.0 150.2 ;
    END
  END rst_n
END mrc_chan

END LIBRARY
