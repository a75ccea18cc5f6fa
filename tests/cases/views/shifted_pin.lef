# ----------------------------------------------------------------------------
# shifted_pin.lef : abstract with dmp_valid moved to the east edge
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO uci_demux
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN uci_demux 0 0 ;
  SIZE 4.032 BY 6.000 ;
  SYMMETRY X Y ;
  PIN clk_dmp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.992 0.000 2.016 0.084 ;
    END
  END clk_dmp
  PIN dmp_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.468 0.084 3.492 ;
    END
  END dmp_ready
  PIN dmp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.948 2.988 4.032 3.012 ;
    END
  END dmp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.000 1.100 4.032 1.900 ;
      LAYER M9 ;
        RECT 0.600 0.000 1.400 6.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.000 4.100 4.032 4.900 ;
      LAYER M9 ;
        RECT 2.600 0.000 3.400 6.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 4.032 6.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 4.032 6.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 4.032 6.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 0.108 2.964 ;
      RECT 0.000 3.036 0.108 3.444 ;
      RECT 0.000 3.516 0.108 6.000 ;
      RECT 0.108 0.000 4.032 6.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 1.968 6.000 ;
      RECT 1.968 0.108 2.040 6.000 ;
      RECT 2.040 0.000 4.032 6.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 4.032 6.000 ;
    LAYER M7 ;
      RECT 0.960 0.973 0.992 2.016 ;
  END
END uci_demux

END LIBRARY
