VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO AND2_T
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2.0 BY 1.0 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.2 0.4 0.3 0.6 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.5 0.4 0.6 0.6 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.8 0.4 0.9 0.6 ;
    END
  END Y
END AND2_T
MACRO BUF_T
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.2 BY 1.0 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.2 0.4 0.3 0.6 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.5 0.4 0.6 0.6 ;
    END
  END Y
END BUF_T
MACRO DFF_T
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 3.0 BY 1.0 ;
  SITE core ;
  PIN D
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.2 0.4 0.3 0.6 ;
    END
  END D
  PIN CLK
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.5 0.4 0.6 0.6 ;
    END
  END CLK
  PIN Q
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.8 0.4 0.9 0.6 ;
    END
  END Q
END DFF_T
MACRO DECAP_T
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2.0 BY 1.0 ;
  SITE core ;
END DECAP_T
MACRO SRAM_T
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6.0 BY 4.0 ;
  PIN CE
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.2 0.4 0.3 0.6 ;
    END
  END CE
  PIN DO
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.5 0.4 0.6 0.6 ;
    END
  END DO
END SRAM_T
END LIBRARY
