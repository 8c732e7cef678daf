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
      LAYER Metal2 ;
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
  OBS
    LAYER Metal1 ;
     RECT  0 0 2899.68 745.08 ;
     RECT  0 1045.38 2899.68 2237.76 ;
     RECT  0 745.08 1589.76 1045.38 ;
     RECT  1890.24 745.08 2899.68 1045.38 ;
    LAYER Metal2 ;
     RECT  0 0 2899.68 745.08 ;
     RECT  0 1045.38 2899.68 2237.76 ;
     RECT  0 745.08 1589.76 1045.38 ;
     RECT  1890.24 745.08 2899.68 1045.38 ;
    LAYER Metal3 ;
     RECT  0 0 2899.68 745.08 ;
     RECT  0 1045.38 2899.68 2237.76 ;
     RECT  0 745.08 1589.76 1045.38 ;
     RECT  1890.24 745.08 2899.68 1045.38 ;
    LAYER Metal4 ;
     RECT  0 0 2899.68 745.08 ;
     RECT  0 1045.38 2899.68 2237.76 ;
     RECT  0 745.08 1589.76 1045.38 ;
     RECT  1890.24 745.08 2899.68 1045.38 ;
    LAYER Metal5 ;
     RECT  0 0 2899.68 0.92 ;
     RECT  0 2.44 2899.68 4.7 ;
     RECT  0 6.22 2899.68 8.48 ;
     RECT  0 10 2899.68 12.26 ;
     RECT  0 13.78 2899.68 16.04 ;
     RECT  0 17.56 2899.68 19.82 ;
     RECT  0 21.34 2899.68 23.6 ;
     RECT  0 25.12 2899.68 27.38 ;
     RECT  0 28.9 2899.68 31.16 ;
     RECT  0 32.68 2899.68 34.94 ;
     RECT  0 36.46 2899.68 38.72 ;
     RECT  0 40.24 2899.68 42.5 ;
     RECT  0 44.02 2899.68 46.28 ;
     RECT  0 47.8 2899.68 50.06 ;
     RECT  0 51.58 2899.68 53.84 ;
     RECT  0 55.36 2899.68 57.62 ;
     RECT  0 59.14 2899.68 61.4 ;
     RECT  0 62.92 2899.68 65.18 ;
     RECT  0 66.7 2899.68 68.96 ;
     RECT  0 70.48 2899.68 72.74 ;
     RECT  0 74.26 2899.68 76.52 ;
     RECT  0 78.04 2899.68 80.3 ;
     RECT  0 81.82 2899.68 84.08 ;
     RECT  0 85.6 2899.68 87.86 ;
     RECT  0 89.38 2899.68 91.64 ;
     RECT  0 93.16 2899.68 95.42 ;
     RECT  0 96.94 2899.68 99.2 ;
     RECT  0 100.72 2899.68 102.98 ;
     RECT  0 104.5 2899.68 106.76 ;
     RECT  0 108.28 2899.68 110.54 ;
     RECT  0 112.06 2899.68 114.32 ;
     RECT  0 115.84 2899.68 118.1 ;
     RECT  0 119.62 2899.68 121.88 ;
     RECT  0 123.4 2899.68 125.66 ;
     RECT  0 127.18 2899.68 129.44 ;
     RECT  0 130.96 2899.68 133.22 ;
     RECT  0 134.74 2899.68 137 ;
     RECT  0 138.52 2899.68 140.78 ;
     RECT  0 142.3 2899.68 144.56 ;
     RECT  0 146.08 2899.68 148.34 ;
     RECT  0 149.86 2899.68 152.12 ;
     RECT  0 153.64 2899.68 155.9 ;
     RECT  0 157.42 2899.68 159.68 ;
     RECT  0 161.2 2899.68 163.46 ;
     RECT  0 164.98 2899.68 167.24 ;
     RECT  0 168.76 2899.68 171.02 ;
     RECT  0 172.54 2899.68 174.8 ;
     RECT  0 176.32 2899.68 178.58 ;
     RECT  0 180.1 2899.68 182.36 ;
     RECT  0 183.88 2899.68 186.14 ;
     RECT  0 187.66 2899.68 189.92 ;
     RECT  0 191.44 2899.68 193.7 ;
     RECT  0 195.22 2899.68 197.48 ;
     RECT  0 199 2899.68 201.26 ;
     RECT  0 202.78 2899.68 205.04 ;
     RECT  0 206.56 2899.68 208.82 ;
     RECT  0 210.34 2899.68 212.6 ;
     RECT  0 214.12 2899.68 216.38 ;
     RECT  0 217.9 2899.68 220.16 ;
     RECT  0 221.68 2899.68 223.94 ;
     RECT  0 225.46 2899.68 227.72 ;
     RECT  0 229.24 2899.68 231.5 ;
     RECT  0 233.02 2899.68 235.28 ;
     RECT  0 236.8 2899.68 239.06 ;
     RECT  0 240.58 2899.68 242.84 ;
     RECT  0 244.36 2899.68 246.62 ;
     RECT  0 248.14 2899.68 250.4 ;
     RECT  0 251.92 2899.68 254.18 ;
     RECT  0 255.7 2899.68 257.96 ;
     RECT  0 259.48 2899.68 261.74 ;
     RECT  0 263.26 2899.68 265.52 ;
     RECT  0 267.04 2899.68 269.3 ;
     RECT  0 270.82 2899.68 273.08 ;
     RECT  0 274.6 2899.68 276.86 ;
     RECT  0 278.38 2899.68 280.64 ;
     RECT  0 282.16 2899.68 284.42 ;
     RECT  0 285.94 2899.68 288.2 ;
     RECT  0 289.72 2899.68 291.98 ;
     RECT  0 293.5 2899.68 295.76 ;
     RECT  0 297.28 2899.68 299.54 ;
     RECT  0 301.06 2899.68 303.32 ;
     RECT  0 304.84 2899.68 307.1 ;
     RECT  0 308.62 2899.68 310.88 ;
     RECT  0 312.4 2899.68 314.66 ;
     RECT  0 316.18 2899.68 318.44 ;
     RECT  0 319.96 2899.68 322.22 ;
     RECT  0 323.74 2899.68 326 ;
     RECT  0 327.52 2899.68 329.78 ;
     RECT  0 331.3 2899.68 333.56 ;
     RECT  0 335.08 2899.68 337.34 ;
     RECT  0 338.86 2899.68 341.12 ;
     RECT  0 342.64 2899.68 344.9 ;
     RECT  0 346.42 2899.68 348.68 ;
     RECT  0 350.2 2899.68 352.46 ;
     RECT  0 353.98 2899.68 356.24 ;
     RECT  0 357.76 2899.68 360.02 ;
     RECT  0 361.54 2899.68 363.8 ;
     RECT  0 365.32 2899.68 367.58 ;
     RECT  0 369.1 2899.68 371.36 ;
     RECT  0 372.88 2899.68 375.14 ;
     RECT  0 376.66 2899.68 378.92 ;
     RECT  0 380.44 2899.68 382.7 ;
     RECT  0 384.22 2899.68 386.48 ;
     RECT  0 388 2899.68 390.26 ;
     RECT  0 391.78 2899.68 394.04 ;
     RECT  0 395.56 2899.68 397.82 ;
     RECT  0 399.34 2899.68 401.6 ;
     RECT  0 403.12 2899.68 405.38 ;
     RECT  0 406.9 2899.68 409.16 ;
     RECT  0 410.68 2899.68 412.94 ;
     RECT  0 414.46 2899.68 416.72 ;
     RECT  0 418.24 2899.68 420.5 ;
     RECT  0 422.02 2899.68 424.28 ;
     RECT  0 425.8 2899.68 428.06 ;
     RECT  0 429.58 2899.68 431.84 ;
     RECT  0 433.36 2899.68 435.62 ;
     RECT  0 437.14 2899.68 439.4 ;
     RECT  0 440.92 2899.68 443.18 ;
     RECT  0 444.7 2899.68 446.96 ;
     RECT  0 448.48 2899.68 450.74 ;
     RECT  0 452.26 2899.68 454.52 ;
     RECT  0 456.04 2899.68 458.3 ;
     RECT  0 459.82 2899.68 462.08 ;
     RECT  0 463.6 2899.68 465.86 ;
     RECT  0 467.38 2899.68 469.64 ;
     RECT  0 471.16 2899.68 473.42 ;
     RECT  0 474.94 2899.68 477.2 ;
     RECT  0 478.72 2899.68 480.98 ;
     RECT  0 482.5 2899.68 484.76 ;
     RECT  0 486.28 2899.68 488.54 ;
     RECT  0 490.06 2899.68 492.32 ;
     RECT  0 493.84 2899.68 496.1 ;
     RECT  0 497.62 2899.68 499.88 ;
     RECT  0 501.4 2899.68 503.66 ;
     RECT  0 505.18 2899.68 507.44 ;
     RECT  0 508.96 2899.68 511.22 ;
     RECT  0 512.74 2899.68 515 ;
     RECT  0 516.52 2899.68 518.78 ;
     RECT  0 520.3 2899.68 522.56 ;
     RECT  0 524.08 2899.68 526.34 ;
     RECT  0 527.86 2899.68 530.12 ;
     RECT  0 531.64 2899.68 533.9 ;
     RECT  0 535.42 2899.68 537.68 ;
     RECT  0 539.2 2899.68 541.46 ;
     RECT  0 542.98 2899.68 545.24 ;
     RECT  0 546.76 2899.68 549.02 ;
     RECT  0 550.54 2899.68 552.8 ;
     RECT  0 554.32 2899.68 556.58 ;
     RECT  0 558.1 2899.68 560.36 ;
     RECT  0 561.88 2899.68 564.14 ;
     RECT  0 565.66 2899.68 567.92 ;
     RECT  0 569.44 2899.68 571.7 ;
     RECT  0 573.22 2899.68 575.48 ;
     RECT  0 577 2899.68 579.26 ;
     RECT  0 580.78 2899.68 583.04 ;
     RECT  0 584.56 2899.68 586.82 ;
     RECT  0 588.34 2899.68 590.6 ;
     RECT  0 592.12 2899.68 594.38 ;
     RECT  0 595.9 2899.68 598.16 ;
     RECT  0 599.68 2899.68 601.94 ;
     RECT  0 603.46 2899.68 605.72 ;
     RECT  0 607.24 2899.68 609.5 ;
     RECT  0 611.02 2899.68 613.28 ;
     RECT  0 614.8 2899.68 617.06 ;
     RECT  0 618.58 2899.68 620.84 ;
     RECT  0 622.36 2899.68 624.62 ;
     RECT  0 626.14 2899.68 628.4 ;
     RECT  0 629.92 2899.68 632.18 ;
     RECT  0 633.7 2899.68 635.96 ;
     RECT  0 637.48 2899.68 639.74 ;
     RECT  0 641.26 2899.68 643.52 ;
     RECT  0 645.04 2899.68 647.3 ;
     RECT  0 648.82 2899.68 651.08 ;
     RECT  0 652.6 2899.68 654.86 ;
     RECT  0 656.38 2899.68 658.64 ;
     RECT  0 660.16 2899.68 662.42 ;
     RECT  0 663.94 2899.68 666.2 ;
     RECT  0 667.72 2899.68 669.98 ;
     RECT  0 671.5 2899.68 673.76 ;
     RECT  0 675.28 2899.68 677.54 ;
     RECT  0 679.06 2899.68 681.32 ;
     RECT  0 682.84 2899.68 685.1 ;
     RECT  0 686.62 2899.68 688.88 ;
     RECT  0 690.4 2899.68 692.66 ;
     RECT  0 694.18 2899.68 696.44 ;
     RECT  0 697.96 2899.68 700.22 ;
     RECT  0 701.74 2899.68 704 ;
     RECT  0 705.52 2899.68 707.78 ;
     RECT  0 709.3 2899.68 711.56 ;
     RECT  0 713.08 2899.68 715.34 ;
     RECT  0 716.86 2899.68 719.12 ;
     RECT  0 720.64 2899.68 722.9 ;
     RECT  0 724.42 2899.68 726.68 ;
     RECT  0 728.2 2899.68 730.46 ;
     RECT  0 731.98 2899.68 734.24 ;
     RECT  0 735.76 2899.68 738.02 ;
     RECT  0 739.54 2899.68 741.8 ;
     RECT  0 743.32 2899.68 745.08 ;
     RECT  0 1045.72 2899.68 1047.98 ;
     RECT  0 1049.5 2899.68 1051.76 ;
     RECT  0 1053.28 2899.68 1055.54 ;
     RECT  0 1057.06 2899.68 1059.32 ;
     RECT  0 1060.84 2899.68 1063.1 ;
     RECT  0 1064.62 2899.68 1066.88 ;
     RECT  0 1068.4 2899.68 1070.66 ;
     RECT  0 1072.18 2899.68 1074.44 ;
     RECT  0 1075.96 2899.68 1078.22 ;
     RECT  0 1079.74 2899.68 1082 ;
     RECT  0 1083.52 2899.68 1085.78 ;
     RECT  0 1087.3 2899.68 1089.56 ;
     RECT  0 1091.08 2899.68 1093.34 ;
     RECT  0 1094.86 2899.68 1097.12 ;
     RECT  0 1098.64 2899.68 1100.9 ;
     RECT  0 1102.42 2899.68 1104.68 ;
     RECT  0 1106.2 2899.68 1108.46 ;
     RECT  0 1109.98 2899.68 1112.24 ;
     RECT  0 1113.76 2899.68 1116.02 ;
     RECT  0 1117.54 2899.68 1119.8 ;
     RECT  0 1121.32 2899.68 1123.58 ;
     RECT  0 1125.1 2899.68 1127.36 ;
     RECT  0 1128.88 2899.68 1131.14 ;
     RECT  0 1132.66 2899.68 1134.92 ;
     RECT  0 1136.44 2899.68 1138.7 ;
     RECT  0 1140.22 2899.68 1142.48 ;
     RECT  0 1144 2899.68 1146.26 ;
     RECT  0 1147.78 2899.68 1150.04 ;
     RECT  0 1151.56 2899.68 1153.82 ;
     RECT  0 1155.34 2899.68 1157.6 ;
     RECT  0 1159.12 2899.68 1161.38 ;
     RECT  0 1162.9 2899.68 1165.16 ;
     RECT  0 1166.68 2899.68 1168.94 ;
     RECT  0 1170.46 2899.68 1172.72 ;
     RECT  0 1174.24 2899.68 1176.5 ;
     RECT  0 1178.02 2899.68 1180.28 ;
     RECT  0 1181.8 2899.68 1184.06 ;
     RECT  0 1185.58 2899.68 1187.84 ;
     RECT  0 1189.36 2899.68 1191.62 ;
     RECT  0 1193.14 2899.68 1195.4 ;
     RECT  0 1196.92 2899.68 1199.18 ;
     RECT  0 1200.7 2899.68 1202.96 ;
     RECT  0 1204.48 2899.68 1206.74 ;
     RECT  0 1208.26 2899.68 1210.52 ;
     RECT  0 1212.04 2899.68 1214.3 ;
     RECT  0 1215.82 2899.68 1218.08 ;
     RECT  0 1219.6 2899.68 1221.86 ;
     RECT  0 1223.38 2899.68 1225.64 ;
     RECT  0 1227.16 2899.68 1229.42 ;
     RECT  0 1230.94 2899.68 1233.2 ;
     RECT  0 1234.72 2899.68 1236.98 ;
     RECT  0 1238.5 2899.68 1240.76 ;
     RECT  0 1242.28 2899.68 1244.54 ;
     RECT  0 1246.06 2899.68 1248.32 ;
     RECT  0 1249.84 2899.68 1252.1 ;
     RECT  0 1253.62 2899.68 1255.88 ;
     RECT  0 1257.4 2899.68 1259.66 ;
     RECT  0 1261.18 2899.68 1263.44 ;
     RECT  0 1264.96 2899.68 1267.22 ;
     RECT  0 1268.74 2899.68 1271 ;
     RECT  0 1272.52 2899.68 1274.78 ;
     RECT  0 1276.3 2899.68 1278.56 ;
     RECT  0 1280.08 2899.68 1282.34 ;
     RECT  0 1283.86 2899.68 1286.12 ;
     RECT  0 1287.64 2899.68 1289.9 ;
     RECT  0 1291.42 2899.68 1293.68 ;
     RECT  0 1295.2 2899.68 1297.46 ;
     RECT  0 1298.98 2899.68 1301.24 ;
     RECT  0 1302.76 2899.68 1305.02 ;
     RECT  0 1306.54 2899.68 1308.8 ;
     RECT  0 1310.32 2899.68 1312.58 ;
     RECT  0 1314.1 2899.68 1316.36 ;
     RECT  0 1317.88 2899.68 1320.14 ;
     RECT  0 1321.66 2899.68 1323.92 ;
     RECT  0 1325.44 2899.68 1327.7 ;
     RECT  0 1329.22 2899.68 1331.48 ;
     RECT  0 1333 2899.68 1335.26 ;
     RECT  0 1336.78 2899.68 1339.04 ;
     RECT  0 1340.56 2899.68 1342.82 ;
     RECT  0 1344.34 2899.68 1346.6 ;
     RECT  0 1348.12 2899.68 1350.38 ;
     RECT  0 1351.9 2899.68 1354.16 ;
     RECT  0 1355.68 2899.68 1357.94 ;
     RECT  0 1359.46 2899.68 1361.72 ;
     RECT  0 1363.24 2899.68 1365.5 ;
     RECT  0 1367.02 2899.68 1369.28 ;
     RECT  0 1370.8 2899.68 1373.06 ;
     RECT  0 1374.58 2899.68 1376.84 ;
     RECT  0 1378.36 2899.68 1380.62 ;
     RECT  0 1382.14 2899.68 1384.4 ;
     RECT  0 1385.92 2899.68 1388.18 ;
     RECT  0 1389.7 2899.68 1391.96 ;
     RECT  0 1393.48 2899.68 1395.74 ;
     RECT  0 1397.26 2899.68 1399.52 ;
     RECT  0 1401.04 2899.68 1403.3 ;
     RECT  0 1404.82 2899.68 1407.08 ;
     RECT  0 1408.6 2899.68 1410.86 ;
     RECT  0 1412.38 2899.68 1414.64 ;
     RECT  0 1416.16 2899.68 1418.42 ;
     RECT  0 1419.94 2899.68 1422.2 ;
     RECT  0 1423.72 2899.68 1425.98 ;
     RECT  0 1427.5 2899.68 1429.76 ;
     RECT  0 1431.28 2899.68 1433.54 ;
     RECT  0 1435.06 2899.68 1437.32 ;
     RECT  0 1438.84 2899.68 1441.1 ;
     RECT  0 1442.62 2899.68 1444.88 ;
     RECT  0 1446.4 2899.68 1448.66 ;
     RECT  0 1450.18 2899.68 1452.44 ;
     RECT  0 1453.96 2899.68 1456.22 ;
     RECT  0 1457.74 2899.68 1460 ;
     RECT  0 1461.52 2899.68 1463.78 ;
     RECT  0 1465.3 2899.68 1467.56 ;
     RECT  0 1469.08 2899.68 1471.34 ;
     RECT  0 1472.86 2899.68 1475.12 ;
     RECT  0 1476.64 2899.68 1478.9 ;
     RECT  0 1480.42 2899.68 1482.68 ;
     RECT  0 1484.2 2899.68 1486.46 ;
     RECT  0 1487.98 2899.68 1490.24 ;
     RECT  0 1491.76 2899.68 1494.02 ;
     RECT  0 1495.54 2899.68 1497.8 ;
     RECT  0 1499.32 2899.68 1501.58 ;
     RECT  0 1503.1 2899.68 1505.36 ;
     RECT  0 1506.88 2899.68 1509.14 ;
     RECT  0 1510.66 2899.68 1512.92 ;
     RECT  0 1514.44 2899.68 1516.7 ;
     RECT  0 1518.22 2899.68 1520.48 ;
     RECT  0 1522 2899.68 1524.26 ;
     RECT  0 1525.78 2899.68 1528.04 ;
     RECT  0 1529.56 2899.68 1531.82 ;
     RECT  0 1533.34 2899.68 1535.6 ;
     RECT  0 1537.12 2899.68 1539.38 ;
     RECT  0 1540.9 2899.68 1543.16 ;
     RECT  0 1544.68 2899.68 1546.94 ;
     RECT  0 1548.46 2899.68 1550.72 ;
     RECT  0 1552.24 2899.68 1554.5 ;
     RECT  0 1556.02 2899.68 1558.28 ;
     RECT  0 1559.8 2899.68 1562.06 ;
     RECT  0 1563.58 2899.68 1565.84 ;
     RECT  0 1567.36 2899.68 1569.62 ;
     RECT  0 1571.14 2899.68 1573.4 ;
     RECT  0 1574.92 2899.68 1577.18 ;
     RECT  0 1578.7 2899.68 1580.96 ;
     RECT  0 1582.48 2899.68 1584.74 ;
     RECT  0 1586.26 2899.68 1588.52 ;
     RECT  0 1590.04 2899.68 1592.3 ;
     RECT  0 1593.82 2899.68 1596.08 ;
     RECT  0 1597.6 2899.68 1599.86 ;
     RECT  0 1601.38 2899.68 1603.64 ;
     RECT  0 1605.16 2899.68 1607.42 ;
     RECT  0 1608.94 2899.68 1611.2 ;
     RECT  0 1612.72 2899.68 1614.98 ;
     RECT  0 1616.5 2899.68 1618.76 ;
     RECT  0 1620.28 2899.68 1622.54 ;
     RECT  0 1624.06 2899.68 1626.32 ;
     RECT  0 1627.84 2899.68 1630.1 ;
     RECT  0 1631.62 2899.68 1633.88 ;
     RECT  0 1635.4 2899.68 1637.66 ;
     RECT  0 1639.18 2899.68 1641.44 ;
     RECT  0 1642.96 2899.68 1645.22 ;
     RECT  0 1646.74 2899.68 1649 ;
     RECT  0 1650.52 2899.68 1652.78 ;
     RECT  0 1654.3 2899.68 1656.56 ;
     RECT  0 1658.08 2899.68 1660.34 ;
     RECT  0 1661.86 2899.68 1664.12 ;
     RECT  0 1665.64 2899.68 1667.9 ;
     RECT  0 1669.42 2899.68 1671.68 ;
     RECT  0 1673.2 2899.68 1675.46 ;
     RECT  0 1676.98 2899.68 1679.24 ;
     RECT  0 1680.76 2899.68 1683.02 ;
     RECT  0 1684.54 2899.68 1686.8 ;
     RECT  0 1688.32 2899.68 1690.58 ;
     RECT  0 1692.1 2899.68 1694.36 ;
     RECT  0 1695.88 2899.68 1698.14 ;
     RECT  0 1699.66 2899.68 1701.92 ;
     RECT  0 1703.44 2899.68 1705.7 ;
     RECT  0 1707.22 2899.68 1709.48 ;
     RECT  0 1711 2899.68 1713.26 ;
     RECT  0 1714.78 2899.68 1717.04 ;
     RECT  0 1718.56 2899.68 1720.82 ;
     RECT  0 1722.34 2899.68 1724.6 ;
     RECT  0 1726.12 2899.68 1728.38 ;
     RECT  0 1729.9 2899.68 1732.16 ;
     RECT  0 1733.68 2899.68 1735.94 ;
     RECT  0 1737.46 2899.68 1739.72 ;
     RECT  0 1741.24 2899.68 1743.5 ;
     RECT  0 1745.02 2899.68 1747.28 ;
     RECT  0 1748.8 2899.68 1751.06 ;
     RECT  0 1752.58 2899.68 1754.84 ;
     RECT  0 1756.36 2899.68 1758.62 ;
     RECT  0 1760.14 2899.68 1762.4 ;
     RECT  0 1763.92 2899.68 1766.18 ;
     RECT  0 1767.7 2899.68 1769.96 ;
     RECT  0 1771.48 2899.68 1773.74 ;
     RECT  0 1775.26 2899.68 1777.52 ;
     RECT  0 1779.04 2899.68 1781.3 ;
     RECT  0 1782.82 2899.68 1785.08 ;
     RECT  0 1786.6 2899.68 1788.86 ;
     RECT  0 1790.38 2899.68 1792.64 ;
     RECT  0 1794.16 2899.68 1796.42 ;
     RECT  0 1797.94 2899.68 1800.2 ;
     RECT  0 1801.72 2899.68 1803.98 ;
     RECT  0 1805.5 2899.68 1807.76 ;
     RECT  0 1809.28 2899.68 1811.54 ;
     RECT  0 1813.06 2899.68 1815.32 ;
     RECT  0 1816.84 2899.68 1819.1 ;
     RECT  0 1820.62 2899.68 1822.88 ;
     RECT  0 1824.4 2899.68 1826.66 ;
     RECT  0 1828.18 2899.68 1830.44 ;
     RECT  0 1831.96 2899.68 1834.22 ;
     RECT  0 1835.74 2899.68 1838 ;
     RECT  0 1839.52 2899.68 1841.78 ;
     RECT  0 1843.3 2899.68 1845.56 ;
     RECT  0 1847.08 2899.68 1849.34 ;
     RECT  0 1850.86 2899.68 1853.12 ;
     RECT  0 1854.64 2899.68 1856.9 ;
     RECT  0 1858.42 2899.68 1860.68 ;
     RECT  0 1862.2 2899.68 1864.46 ;
     RECT  0 1865.98 2899.68 1868.24 ;
     RECT  0 1869.76 2899.68 1872.02 ;
     RECT  0 1873.54 2899.68 1875.8 ;
     RECT  0 1877.32 2899.68 1879.58 ;
     RECT  0 1881.1 2899.68 1883.36 ;
     RECT  0 1884.88 2899.68 1887.14 ;
     RECT  0 1888.66 2899.68 1890.92 ;
     RECT  0 1892.44 2899.68 1894.7 ;
     RECT  0 1896.22 2899.68 1898.48 ;
     RECT  0 1900 2899.68 1902.26 ;
     RECT  0 1903.78 2899.68 1906.04 ;
     RECT  0 1907.56 2899.68 1909.82 ;
     RECT  0 1911.34 2899.68 1913.6 ;
     RECT  0 1915.12 2899.68 1917.38 ;
     RECT  0 1918.9 2899.68 1921.16 ;
     RECT  0 1922.68 2899.68 1924.94 ;
     RECT  0 1926.46 2899.68 1928.72 ;
     RECT  0 1930.24 2899.68 1932.5 ;
     RECT  0 1934.02 2899.68 1936.28 ;
     RECT  0 1937.8 2899.68 1940.06 ;
     RECT  0 1941.58 2899.68 1943.84 ;
     RECT  0 1945.36 2899.68 1947.62 ;
     RECT  0 1949.14 2899.68 1951.4 ;
     RECT  0 1952.92 2899.68 1955.18 ;
     RECT  0 1956.7 2899.68 1958.96 ;
     RECT  0 1960.48 2899.68 1962.74 ;
     RECT  0 1964.26 2899.68 1966.52 ;
     RECT  0 1968.04 2899.68 1970.3 ;
     RECT  0 1971.82 2899.68 1974.08 ;
     RECT  0 1975.6 2899.68 1977.86 ;
     RECT  0 1979.38 2899.68 1981.64 ;
     RECT  0 1983.16 2899.68 1985.42 ;
     RECT  0 1986.94 2899.68 1989.2 ;
     RECT  0 1990.72 2899.68 1992.98 ;
     RECT  0 1994.5 2899.68 1996.76 ;
     RECT  0 1998.28 2899.68 2000.54 ;
     RECT  0 2002.06 2899.68 2004.32 ;
     RECT  0 2005.84 2899.68 2008.1 ;
     RECT  0 2009.62 2899.68 2011.88 ;
     RECT  0 2013.4 2899.68 2015.66 ;
     RECT  0 2017.18 2899.68 2019.44 ;
     RECT  0 2020.96 2899.68 2023.22 ;
     RECT  0 2024.74 2899.68 2027 ;
     RECT  0 2028.52 2899.68 2030.78 ;
     RECT  0 2032.3 2899.68 2034.56 ;
     RECT  0 2036.08 2899.68 2038.34 ;
     RECT  0 2039.86 2899.68 2042.12 ;
     RECT  0 2043.64 2899.68 2045.9 ;
     RECT  0 2047.42 2899.68 2049.68 ;
     RECT  0 2051.2 2899.68 2053.46 ;
     RECT  0 2054.98 2899.68 2057.24 ;
     RECT  0 2058.76 2899.68 2061.02 ;
     RECT  0 2062.54 2899.68 2064.8 ;
     RECT  0 2066.32 2899.68 2068.58 ;
     RECT  0 2070.1 2899.68 2072.36 ;
     RECT  0 2073.88 2899.68 2076.14 ;
     RECT  0 2077.66 2899.68 2079.92 ;
     RECT  0 2081.44 2899.68 2083.7 ;
     RECT  0 2085.22 2899.68 2087.48 ;
     RECT  0 2089 2899.68 2091.26 ;
     RECT  0 2092.78 2899.68 2095.04 ;
     RECT  0 2096.56 2899.68 2098.82 ;
     RECT  0 2100.34 2899.68 2102.6 ;
     RECT  0 2104.12 2899.68 2106.38 ;
     RECT  0 2107.9 2899.68 2110.16 ;
     RECT  0 2111.68 2899.68 2113.94 ;
     RECT  0 2115.46 2899.68 2117.72 ;
     RECT  0 2119.24 2899.68 2121.5 ;
     RECT  0 2123.02 2899.68 2125.28 ;
     RECT  0 2126.8 2899.68 2129.06 ;
     RECT  0 2130.58 2899.68 2132.84 ;
     RECT  0 2134.36 2899.68 2136.62 ;
     RECT  0 2138.14 2899.68 2140.4 ;
     RECT  0 2141.92 2899.68 2144.18 ;
     RECT  0 2145.7 2899.68 2147.96 ;
     RECT  0 2149.48 2899.68 2151.74 ;
     RECT  0 2153.26 2899.68 2155.52 ;
     RECT  0 2157.04 2899.68 2159.3 ;
     RECT  0 2160.82 2899.68 2163.08 ;
     RECT  0 2164.6 2899.68 2166.86 ;
     RECT  0 2168.38 2899.68 2170.64 ;
     RECT  0 2172.16 2899.68 2174.42 ;
     RECT  0 2175.94 2899.68 2178.2 ;
     RECT  0 2179.72 2899.68 2181.98 ;
     RECT  0 2183.5 2899.68 2185.76 ;
     RECT  0 2187.28 2899.68 2189.54 ;
     RECT  0 2191.06 2899.68 2193.32 ;
     RECT  0 2194.84 2899.68 2197.1 ;
     RECT  0 2198.62 2899.68 2200.88 ;
     RECT  0 2202.4 2899.68 2204.66 ;
     RECT  0 2206.18 2899.68 2208.44 ;
     RECT  0 2209.96 2899.68 2212.22 ;
     RECT  0 2213.74 2899.68 2216 ;
     RECT  0 2217.52 2899.68 2219.78 ;
     RECT  0 2221.3 2899.68 2223.56 ;
     RECT  0 2225.08 2899.68 2227.34 ;
     RECT  0 2228.86 2899.68 2231.12 ;
     RECT  0 2232.64 2899.68 2234.9 ;
     RECT  0 2236.42 2899.68 2237.76 ;
     RECT  0 745.08 1589.76 745.58 ;
     RECT  0 747.1 1589.76 749.36 ;
     RECT  0 750.88 1589.76 753.14 ;
     RECT  0 754.66 1589.76 756.92 ;
     RECT  0 758.44 1589.76 760.7 ;
     RECT  0 762.22 1589.76 764.48 ;
     RECT  0 766 1589.76 768.26 ;
     RECT  0 769.78 1589.76 772.04 ;
     RECT  0 773.56 1589.76 775.82 ;
     RECT  0 777.34 1589.76 779.6 ;
     RECT  0 781.12 1589.76 783.38 ;
     RECT  0 784.9 1589.76 787.16 ;
     RECT  0 788.68 1589.76 790.94 ;
     RECT  0 792.46 1589.76 794.72 ;
     RECT  0 796.24 1589.76 798.5 ;
     RECT  0 800.02 1589.76 802.28 ;
     RECT  0 803.8 1589.76 806.06 ;
     RECT  0 807.58 1589.76 809.84 ;
     RECT  0 811.36 1589.76 813.62 ;
     RECT  0 815.14 1589.76 817.4 ;
     RECT  0 818.92 1589.76 821.18 ;
     RECT  0 822.7 1589.76 824.96 ;
     RECT  0 826.48 1589.76 828.74 ;
     RECT  0 830.26 1589.76 832.52 ;
     RECT  0 834.04 1589.76 836.3 ;
     RECT  0 837.82 1589.76 840.08 ;
     RECT  0 841.6 1589.76 843.86 ;
     RECT  0 845.38 1589.76 847.64 ;
     RECT  0 849.16 1589.76 851.42 ;
     RECT  0 852.94 1589.76 855.2 ;
     RECT  0 856.72 1589.76 858.98 ;
     RECT  0 860.5 1589.76 862.76 ;
     RECT  0 864.28 1589.76 866.54 ;
     RECT  0 868.06 1589.76 870.32 ;
     RECT  0 871.84 1589.76 874.1 ;
     RECT  0 875.62 1589.76 877.88 ;
     RECT  0 879.4 1589.76 881.66 ;
     RECT  0 883.18 1589.76 885.44 ;
     RECT  0 886.96 1589.76 889.22 ;
     RECT  0 890.74 1589.76 893 ;
     RECT  0 894.52 1589.76 896.78 ;
     RECT  0 898.3 1589.76 900.56 ;
     RECT  0 902.08 1589.76 904.34 ;
     RECT  0 905.86 1589.76 908.12 ;
     RECT  0 909.64 1589.76 911.9 ;
     RECT  0 913.42 1589.76 915.68 ;
     RECT  0 917.2 1589.76 919.46 ;
     RECT  0 920.98 1589.76 923.24 ;
     RECT  0 924.76 1589.76 927.02 ;
     RECT  0 928.54 1589.76 930.8 ;
     RECT  0 932.32 1589.76 934.58 ;
     RECT  0 936.1 1589.76 938.36 ;
     RECT  0 939.88 1589.76 942.14 ;
     RECT  0 943.66 1589.76 945.92 ;
     RECT  0 947.44 1589.76 949.7 ;
     RECT  0 951.22 1589.76 953.48 ;
     RECT  0 955 1589.76 957.26 ;
     RECT  0 958.78 1589.76 961.04 ;
     RECT  0 962.56 1589.76 964.82 ;
     RECT  0 966.34 1589.76 968.6 ;
     RECT  0 970.12 1589.76 972.38 ;
     RECT  0 973.9 1589.76 976.16 ;
     RECT  0 977.68 1589.76 979.94 ;
     RECT  0 981.46 1589.76 983.72 ;
     RECT  0 985.24 1589.76 987.5 ;
     RECT  0 989.02 1589.76 991.28 ;
     RECT  0 992.8 1589.76 995.06 ;
     RECT  0 996.58 1589.76 998.84 ;
     RECT  0 1000.36 1589.76 1002.62 ;
     RECT  0 1004.14 1589.76 1006.4 ;
     RECT  0 1007.92 1589.76 1010.18 ;
     RECT  0 1011.7 1589.76 1013.96 ;
     RECT  0 1015.48 1589.76 1017.74 ;
     RECT  0 1019.26 1589.76 1021.52 ;
     RECT  0 1023.04 1589.76 1025.3 ;
     RECT  0 1026.82 1589.76 1029.08 ;
     RECT  0 1030.6 1589.76 1032.86 ;
     RECT  0 1034.38 1589.76 1036.64 ;
     RECT  0 1038.16 1589.76 1040.42 ;
     RECT  0 1041.94 1589.76 1044.2 ;
     RECT  1890.24 745.08 2899.68 745.58 ;
     RECT  1890.24 747.1 2899.68 749.36 ;
     RECT  1890.24 750.88 2899.68 753.14 ;
     RECT  1890.24 754.66 2899.68 756.92 ;
     RECT  1890.24 758.44 2899.68 760.7 ;
     RECT  1890.24 762.22 2899.68 764.48 ;
     RECT  1890.24 766 2899.68 768.26 ;
     RECT  1890.24 769.78 2899.68 772.04 ;
     RECT  1890.24 773.56 2899.68 775.82 ;
     RECT  1890.24 777.34 2899.68 779.6 ;
     RECT  1890.24 781.12 2899.68 783.38 ;
     RECT  1890.24 784.9 2899.68 787.16 ;
     RECT  1890.24 788.68 2899.68 790.94 ;
     RECT  1890.24 792.46 2899.68 794.72 ;
     RECT  1890.24 796.24 2899.68 798.5 ;
     RECT  1890.24 800.02 2899.68 802.28 ;
     RECT  1890.24 803.8 2899.68 806.06 ;
     RECT  1890.24 807.58 2899.68 809.84 ;
     RECT  1890.24 811.36 2899.68 813.62 ;
     RECT  1890.24 815.14 2899.68 817.4 ;
     RECT  1890.24 818.92 2899.68 821.18 ;
     RECT  1890.24 822.7 2899.68 824.96 ;
     RECT  1890.24 826.48 2899.68 828.74 ;
     RECT  1890.24 830.26 2899.68 832.52 ;
     RECT  1890.24 834.04 2899.68 836.3 ;
     RECT  1890.24 837.82 2899.68 840.08 ;
     RECT  1890.24 841.6 2899.68 843.86 ;
     RECT  1890.24 845.38 2899.68 847.64 ;
     RECT  1890.24 849.16 2899.68 851.42 ;
     RECT  1890.24 852.94 2899.68 855.2 ;
     RECT  1890.24 856.72 2899.68 858.98 ;
     RECT  1890.24 860.5 2899.68 862.76 ;
     RECT  1890.24 864.28 2899.68 866.54 ;
     RECT  1890.24 868.06 2899.68 870.32 ;
     RECT  1890.24 871.84 2899.68 874.1 ;
     RECT  1890.24 875.62 2899.68 877.88 ;
     RECT  1890.24 879.4 2899.68 881.66 ;
     RECT  1890.24 883.18 2899.68 885.44 ;
     RECT  1890.24 886.96 2899.68 889.22 ;
     RECT  1890.24 890.74 2899.68 893 ;
     RECT  1890.24 894.52 2899.68 896.78 ;
     RECT  1890.24 898.3 2899.68 900.56 ;
     RECT  1890.24 902.08 2899.68 904.34 ;
     RECT  1890.24 905.86 2899.68 908.12 ;
     RECT  1890.24 909.64 2899.68 911.9 ;
     RECT  1890.24 913.42 2899.68 915.68 ;
     RECT  1890.24 917.2 2899.68 919.46 ;
     RECT  1890.24 920.98 2899.68 923.24 ;
     RECT  1890.24 924.76 2899.68 927.02 ;
     RECT  1890.24 928.54 2899.68 930.8 ;
     RECT  1890.24 932.32 2899.68 934.58 ;
     RECT  1890.24 936.1 2899.68 938.36 ;
     RECT  1890.24 939.88 2899.68 942.14 ;
     RECT  1890.24 943.66 2899.68 945.92 ;
     RECT  1890.24 947.44 2899.68 949.7 ;
     RECT  1890.24 951.22 2899.68 953.48 ;
     RECT  1890.24 955 2899.68 957.26 ;
     RECT  1890.24 958.78 2899.68 961.04 ;
     RECT  1890.24 962.56 2899.68 964.82 ;
     RECT  1890.24 966.34 2899.68 968.6 ;
     RECT  1890.24 970.12 2899.68 972.38 ;
     RECT  1890.24 973.9 2899.68 976.16 ;
     RECT  1890.24 977.68 2899.68 979.94 ;
     RECT  1890.24 981.46 2899.68 983.72 ;
     RECT  1890.24 985.24 2899.68 987.5 ;
     RECT  1890.24 989.02 2899.68 991.28 ;
     RECT  1890.24 992.8 2899.68 995.06 ;
     RECT  1890.24 996.58 2899.68 998.84 ;
     RECT  1890.24 1000.36 2899.68 1002.62 ;
     RECT  1890.24 1004.14 2899.68 1006.4 ;
     RECT  1890.24 1007.92 2899.68 1010.18 ;
     RECT  1890.24 1011.7 2899.68 1013.96 ;
     RECT  1890.24 1015.48 2899.68 1017.74 ;
     RECT  1890.24 1019.26 2899.68 1021.52 ;
     RECT  1890.24 1023.04 2899.68 1025.3 ;
     RECT  1890.24 1026.82 2899.68 1029.08 ;
     RECT  1890.24 1030.6 2899.68 1032.86 ;
     RECT  1890.24 1034.38 2899.68 1036.64 ;
     RECT  1890.24 1038.16 2899.68 1040.42 ;
     RECT  1890.24 1041.94 2899.68 1044.2 ;
    LAYER TopMetal1 ;
     RECT  0 0 2899.68 745.08 ;
     RECT  0 1045.38 2899.68 2237.76 ;
     RECT  0 745.08 1589.76 1045.38 ;
     RECT  1890.24 745.08 2899.68 1045.38 ;
  END
END vp8_inter
END LIBRARY
