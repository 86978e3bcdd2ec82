VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO cre_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60.000 BY 50.000 ;
  PIN issue_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.988 49.916 30.012 50.000 ;
    END
  END issue_valid
END cre_lane
MACRO cre_link
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 300.000 BY 40.000 ;
  PIN issue_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.988 0.000 30.012 0.084 ;
    END
  END issue_valid[0]
END cre_link
END LIBRARY
