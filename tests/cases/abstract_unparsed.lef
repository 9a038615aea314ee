VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cluster_partition
  FOREIGN cluster_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 96.174 BY 96.12 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.0216 LAYER M4 ;
    PORT
      LAYER M4 ;
        RECT  0 48.144 0.084 48.168 ;
    END
  END clk
  OBS
    LAYER M4 ;
     RECT  0 0 96.174 96.12 ;
  END
END cluster_partition
END LIBRARY
