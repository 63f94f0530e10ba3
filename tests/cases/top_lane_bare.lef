# trig_lane view without obstructions, a bad input for the top's power grid check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO trig_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 168 BY 84 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 84.012 83.4 84.036 84 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.5 2 167.5 2.544 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.5 6.32 167.5 6.864 ;
    END
  END VSS
END trig_lane
END LIBRARY
