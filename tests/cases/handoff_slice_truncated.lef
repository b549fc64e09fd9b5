VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bgs_slice
  FOREIGN bgs_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 142.02 BY 95.04 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.088 0 71.112 0.48 ;
    END
  END clk
  PIN fill_address[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.4 0 32.424 0.48 ;
    END
  END fill_address[0]
  PIN fill_address[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.592 0 32.616 0.48 ;
    END
  END fill_address[1]
  PIN fill_address[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.784 0 32.808 0.48 ;
    END
  END fill_address[2]
END bgs_slice
END LIBRARY
