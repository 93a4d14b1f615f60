VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO TESTCELL
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2.000 BY 3.780 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0.870 0.000 1.130 1.000 ;
    END
  END VDD
END TESTCELL

MACRO TESTPAD
  CLASS PAD ;
  ORIGIN 0 0 ;
  SIZE 2.000 BY 3.780 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0.870 0.000 1.130 1.000 ;
    END
  END VDD
END TESTPAD

END LIBRARY
