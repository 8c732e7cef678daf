VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vp8_inter
  FOREIGN vp8_inter 0 0 ;
  CLASS BLOCK ;
  SIZE 2899.68 BY 2237.76 ;
  PIN apb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2093.18 0 2093.38 0.72 ;
    END
  END apb_clk
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 37.859900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 18.127000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 170.545500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 81.931500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.450800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 13.178316 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 59.539220 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1847.42 0 1847.62 0.72 ;
    END
  END clk
  PIN hdr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.951900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 11.005900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 13.459500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 49.882500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 60.021063 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 271.501832 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  2898.96 773.12 2899.68 773.32 ;
    END
  END hdr_valid
  PIN m_axi_rdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.483900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 10.295900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.480900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 133.223000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 7.213500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 46.507500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.340000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 600.043500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.483600 LAYER Metal5 ;
    ANTENNAMAXAREACAR 303.023470 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1365.878826 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.447891 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  2285.18 2237.04 2285.38 2237.76 ;
    END
  END m_axi_rdata[0]
  PIN pred_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.669000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.190500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  2898.96 1167.92 2899.68 1168.12 ;
    END
  END pred_data[0]
  OBS
    LAYER Metal1 ;
     RECT  0 0 2899.68 2237.76 ;
    LAYER Metal2 ;
     RECT  0 0 2899.68 2237.76 ;
    LAYER Metal3 ;
     RECT  0 0 2899.68 2237.76 ;
    LAYER Metal4 ;
     RECT  0 0 2899.68 2237.76 ;
    LAYER Metal5 ;
     RECT  0 0 2899.68 2237.76 ;
    LAYER TopMetal1 ;
     RECT  0 0 2899.68 2237.76 ;
    LAYER TopMetal2 ;
     RECT  0 0 2899.68 2237.76 ;
  END
END vp8_inter
END LIBRARY
