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
    ANTENNAPARTIALMETALAREA 0.139900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 39.204900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 19.455000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.805500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 176.598000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 87.907500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.450800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 14.093673 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 63.658327 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1847.42 0 1847.62 0.72 ;
    END
  END clk
  PIN hdr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.381000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.894500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 4.903157 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 21.850704 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  2898.96 776.48 2899.68 776.68 ;
    END
  END hdr_valid
  PIN m_axi_rdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 4.145900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.634000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 19.012500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.033000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 9.966118 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 43.525642 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2282.3 2237.04 2282.5 2237.76 ;
    END
  END m_axi_rdata[0]
  PIN pred_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 4.234900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.648900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 4.790000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 19.233000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.096000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 21.735000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  2898.96 1165.4 2899.68 1165.6 ;
    END
  END pred_data[0]
END vp8_inter
END LIBRARY
