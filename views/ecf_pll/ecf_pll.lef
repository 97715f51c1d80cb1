VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ecf_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN ecf_pll 0 0 ;
  SIZE 160 BY 160 ;
  PIN REF_CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 22.43 159 22.69 160 ;
    END
  END REF_CLK
  PIN RESET
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 36.83 159 37.09 160 ;
    END
  END RESET
  PIN REF_DIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 41.63 159 41.89 160 ;
    END
  END REF_DIV[4]
  PIN REF_DIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 46.43 159 46.69 160 ;
    END
  END REF_DIV[3]
  PIN REF_DIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 51.23 159 51.49 160 ;
    END
  END REF_DIV[2]
  PIN REF_DIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 56.03 159 56.29 160 ;
    END
  END REF_DIV[1]
  PIN REF_DIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 60.83 159 61.09 160 ;
    END
  END REF_DIV[0]
  PIN FB_DIV[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 65.63 159 65.89 160 ;
    END
  END FB_DIV[7]
  PIN FB_DIV[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 70.43 159 70.69 160 ;
    END
  END FB_DIV[6]
  PIN FB_DIV[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 75.23 159 75.49 160 ;
    END
  END FB_DIV[5]
  PIN FB_DIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 80.03 159 80.29 160 ;
    END
  END FB_DIV[4]
  PIN FB_DIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 84.83 159 85.09 160 ;
    END
  END FB_DIV[3]
  PIN FB_DIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 89.63 159 89.89 160 ;
    END
  END FB_DIV[2]
  PIN FB_DIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 94.43 159 94.69 160 ;
    END
  END FB_DIV[1]
  PIN FB_DIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 99.23 159 99.49 160 ;
    END
  END FB_DIV[0]
  PIN POST_DIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 104.03 159 104.29 160 ;
    END
  END POST_DIV[3]
  PIN POST_DIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 108.83 159 109.09 160 ;
    END
  END POST_DIV[2]
  PIN POST_DIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 113.63 159 113.89 160 ;
    END
  END POST_DIV[1]
  PIN POST_DIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 118.43 159 118.69 160 ;
    END
  END POST_DIV[0]
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 123.23 159 123.49 160 ;
    END
  END LOCK
  PIN CLK_OUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    ANTENNADIFFAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 137.63 159 137.89 160 ;
    END
  END CLK_OUT
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 20 4 40 156 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 120 4 140 156 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 160 160 ;
    LAYER Metal2 ;
      RECT 0 0 160 158.4 ;
      RECT 0 158.4 21.83 160 ;
      RECT 23.29 158.4 36.23 160 ;
      RECT 37.69 158.4 41.03 160 ;
      RECT 42.49 158.4 45.83 160 ;
      RECT 47.29 158.4 50.63 160 ;
      RECT 52.09 158.4 55.43 160 ;
      RECT 56.89 158.4 60.23 160 ;
      RECT 61.69 158.4 65.03 160 ;
      RECT 66.49 158.4 69.83 160 ;
      RECT 71.29 158.4 74.63 160 ;
      RECT 76.09 158.4 79.43 160 ;
      RECT 80.89 158.4 84.23 160 ;
      RECT 85.69 158.4 89.03 160 ;
      RECT 90.49 158.4 93.83 160 ;
      RECT 95.29 158.4 98.63 160 ;
      RECT 100.09 158.4 103.43 160 ;
      RECT 104.89 158.4 108.23 160 ;
      RECT 109.69 158.4 113.03 160 ;
      RECT 114.49 158.4 117.83 160 ;
      RECT 119.29 158.4 122.63 160 ;
      RECT 124.09 158.4 137.03 160 ;
      RECT 138.49 158.4 160 160 ;
    LAYER Metal3 ;
      RECT 0 0 160 158.4 ;
      RECT 0 158.4 21.83 160 ;
      RECT 23.29 158.4 36.23 160 ;
      RECT 37.69 158.4 41.03 160 ;
      RECT 42.49 158.4 45.83 160 ;
      RECT 47.29 158.4 50.63 160 ;
      RECT 52.09 158.4 55.43 160 ;
      RECT 56.89 158.4 60.23 160 ;
      RECT 61.69 158.4 65.03 160 ;
      RECT 66.49 158.4 69.83 160 ;
      RECT 71.29 158.4 74.63 160 ;
      RECT 76.09 158.4 79.43 160 ;
      RECT 80.89 158.4 84.23 160 ;
      RECT 85.69 158.4 89.03 160 ;
      RECT 90.49 158.4 93.83 160 ;
      RECT 95.29 158.4 98.63 160 ;
      RECT 100.09 158.4 103.43 160 ;
      RECT 104.89 158.4 108.23 160 ;
      RECT 109.69 158.4 113.03 160 ;
      RECT 114.49 158.4 117.83 160 ;
      RECT 119.29 158.4 122.63 160 ;
      RECT 124.09 158.4 137.03 160 ;
      RECT 138.49 158.4 160 160 ;
    LAYER Metal4 ;
      RECT 0 0 160 160 ;
    LAYER Metal5 ;
      RECT 0 0 160 160 ;
    LAYER TopMetal1 ;
      RECT 0 0 160 160 ;
  END
END ecf_pll

END LIBRARY
