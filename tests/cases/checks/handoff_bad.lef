# Deliberately bad: a top abstract that names another macro and has no size.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO psu_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 67.98 0.072 68.1 ;
    END
  END clk
END psu_top

END LIBRARY
