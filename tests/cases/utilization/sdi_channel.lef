VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sdi_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120 BY 200 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal4 ;
        RECT 59.8 199 60.2 200 ;
    END
  END core_clk
END sdi_channel

END LIBRARY
