# Core PLL abstract: signal pins on M5 at the south edge, AVDD and VSS on M7
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO core_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN core_pll 0 0 ;
  SIZE 18.000 BY 22.000 ;
  SYMMETRY X Y ;
  PIN REFCLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 4.512 0.000 4.536 0.384 ;
    END
  END REFCLK
  PIN RST
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.528 0.000 6.552 0.384 ;
    END
  END RST
  PIN CFG[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.912 0.000 6.936 0.384 ;
    END
  END CFG[0]
  PIN CFG[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.296 0.000 7.320 0.384 ;
    END
  END CFG[1]
  PIN CFG[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.680 0.000 7.704 0.384 ;
    END
  END CFG[2]
  PIN CFG[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.064 0.000 8.088 0.384 ;
    END
  END CFG[3]
  PIN CFG[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.448 0.000 8.472 0.384 ;
    END
  END CFG[4]
  PIN CFG[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.832 0.000 8.856 0.384 ;
    END
  END CFG[5]
  PIN CFG[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.216 0.000 9.240 0.384 ;
    END
  END CFG[6]
  PIN CFG[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.600 0.000 9.624 0.384 ;
    END
  END CFG[7]
  PIN CFG[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.984 0.000 10.008 0.384 ;
    END
  END CFG[8]
  PIN CFG[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.368 0.000 10.392 0.384 ;
    END
  END CFG[9]
  PIN CFG[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.752 0.000 10.776 0.384 ;
    END
  END CFG[10]
  PIN CFG[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.136 0.000 11.160 0.384 ;
    END
  END CFG[11]
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.520 0.000 11.544 0.384 ;
    END
  END LOCK
  PIN CLKOUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 13.536 0.000 13.560 0.384 ;
    END
  END CLKOUT
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.536 1.000 2.080 21.000 ;
        RECT 5.632 1.000 6.176 21.000 ;
        RECT 9.728 1.000 10.272 21.000 ;
        RECT 13.824 1.000 14.368 21.000 ;
    END
  END AVDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 3.584 1.000 4.128 21.000 ;
        RECT 7.680 1.000 8.224 21.000 ;
        RECT 11.776 1.000 12.320 21.000 ;
        RECT 15.872 1.000 16.416 21.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 18.000 22.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 18.000 22.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 18.000 22.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 18.000 22.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 18.000 22.000 ;
    LAYER M5 ;
      RECT 0.000 0.528 18.000 22.000 ;
      RECT 0.000 0.000 4.392 0.528 ;
      RECT 4.656 0.000 6.408 0.528 ;
      RECT 6.672 0.000 6.792 0.528 ;
      RECT 7.056 0.000 7.176 0.528 ;
      RECT 7.440 0.000 7.560 0.528 ;
      RECT 7.824 0.000 7.944 0.528 ;
      RECT 8.208 0.000 8.328 0.528 ;
      RECT 8.592 0.000 8.712 0.528 ;
      RECT 8.976 0.000 9.096 0.528 ;
      RECT 9.360 0.000 9.480 0.528 ;
      RECT 9.744 0.000 9.864 0.528 ;
      RECT 10.128 0.000 10.248 0.528 ;
      RECT 10.512 0.000 10.632 0.528 ;
      RECT 10.896 0.000 11.016 0.528 ;
      RECT 11.280 0.000 11.400 0.528 ;
      RECT 11.664 0.000 13.416 0.528 ;
      RECT 13.680 0.000 18.000 0.528 ;
    LAYER M7 ;
      RECT 0.000 0.000 18.000 0.900 ;
      RECT 0.000 21.100 18.000 22.000 ;
      RECT 0.000 0.900 1.436 21.100 ;
      RECT 2.180 0.900 3.484 21.100 ;
      RECT 4.228 0.900 5.532 21.100 ;
      RECT 6.276 0.900 7.580 21.100 ;
      RECT 8.324 0.900 9.628 21.100 ;
      RECT 10.372 0.900 11.676 21.100 ;
      RECT 12.420 0.900 13.724 21.100 ;
      RECT 14.468 0.900 15.772 21.100 ;
      RECT 16.516 0.900 18.000 21.100 ;
  END
END core_pll

END LIBRARY
