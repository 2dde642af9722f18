# Deliberately bad: fwd_out_rst is moved up one track against tile.lef.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO psu_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 36 BY 54 ;
  PIN fwd_in_rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 10 0.1 10.024 ;
    END
  END fwd_in_rst
  PIN fwd_out_rst
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 35.9 10.2 36 10.224 ;
    END
  END fwd_out_rst
END psu_tile

END LIBRARY
