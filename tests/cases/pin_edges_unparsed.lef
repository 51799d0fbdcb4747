# Test case for scripts/pin_edges.py, written by hand, bad: east_pin has a POLYGON line, which the script does not read; a 10 x 8 um block with one pin on
# each edge and a two-bit bus on the west edge
VERSION 5.8 ;
MACRO case_block
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.0 0.084 2.024 ;
    END
  END in[0]
  PIN in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.096 0.084 2.12 ;
    END
  END in[1]
  PIN north_pin
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.0 7.916 4.024 8 ;
    END
  END north_pin
  PIN east_pin
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 3.0 10 3.024 ;
        POLYGON 9.9 3 10 3 10 3.1 ;
    END
  END east_pin
  PIN south_pin
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.0 0 6.024 0.084 ;
    END
  END south_pin
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0 0 10 1 ;
    END
  END VDD
END case_block
END LIBRARY
