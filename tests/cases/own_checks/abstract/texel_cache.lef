# The abstract of a reduced texel_cache with the ports of interface.rst, written by hand in the form of write_abstract_lef, on the die of doc/specification.rst
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO texel_cache
  FOREIGN texel_cache 0 0 ;
  CLASS BLOCK ;
  SIZE 275.562 BY 174.96 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.76 0 137.784 0.192 ;
    END
  END clk
  PIN l2_req_id[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.512 174.768 10.536 174.96 ;
    END
  END l2_req_id[0]
  PIN l2_req_id[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.992 174.768 11.016 174.96 ;
    END
  END l2_req_id[1]
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.172 0.192 80.196 ;
    END
  END req_valid
  PIN tex_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  275.37 40.236 275.562 40.26 ;
    END
  END tex_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  269.188 2.151 269.732 172.809 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  263.788 2.151 264.332 172.809 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 275.562 174.96 ;
    LAYER M2 ;
     RECT  0 0 275.562 174.96 ;
    LAYER M3 ;
     RECT  0 0 275.562 174.96 ;
    LAYER M4 ;
     RECT  0 0 275.562 174.96 ;
    LAYER M5 ;
     RECT  0 0 275.562 174.96 ;
    LAYER M6 ;
     RECT  0 0 275.562 174.96 ;
    LAYER M7 ;
     RECT  0 0 275.562 174.96 ;
  END
END texel_cache

END LIBRARY
