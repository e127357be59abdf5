VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO echo_canceller
  FOREIGN echo_canceller 0 0 ;
  CLASS BLOCK ;
  SIZE 2469.6 BY 1651.86 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1234.94 0 1235.14 0.8 ;
    END
  END clk
  PIN out_channel[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 744.98 2469.6 745.18 ;
    END
  END out_channel[0]
  PIN out_channel[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 750.86 2469.6 751.06 ;
    END
  END out_channel[1]
  PIN out_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 756.74 2469.6 756.94 ;
    END
  END out_i[0]
  PIN out_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 815.54 2469.6 815.74 ;
    END
  END out_i[10]
  PIN out_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 821.42 2469.6 821.62 ;
    END
  END out_i[11]
  PIN out_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 827.3 2469.6 827.5 ;
    END
  END out_i[12]
  PIN out_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 833.18 2469.6 833.38 ;
    END
  END out_i[13]
  PIN out_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 839.06 2469.6 839.26 ;
    END
  END out_i[14]
  PIN out_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 844.94 2469.6 845.14 ;
    END
  END out_i[15]
  PIN out_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 762.62 2469.6 762.82 ;
    END
  END out_i[1]
  PIN out_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 768.5 2469.6 768.7 ;
    END
  END out_i[2]
  PIN out_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 774.38 2469.6 774.58 ;
    END
  END out_i[3]
  PIN out_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 780.26 2469.6 780.46 ;
    END
  END out_i[4]
  PIN out_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 786.14 2469.6 786.34 ;
    END
  END out_i[5]
  PIN out_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 792.02 2469.6 792.22 ;
    END
  END out_i[6]
  PIN out_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 797.9 2469.6 798.1 ;
    END
  END out_i[7]
  PIN out_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 803.78 2469.6 803.98 ;
    END
  END out_i[8]
  PIN out_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 809.66 2469.6 809.86 ;
    END
  END out_i[9]
  PIN out_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 850.82 2469.6 851.02 ;
    END
  END out_q[0]
  PIN out_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 909.62 2469.6 909.82 ;
    END
  END out_q[10]
  PIN out_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 915.5 2469.6 915.7 ;
    END
  END out_q[11]
  PIN out_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 921.38 2469.6 921.58 ;
    END
  END out_q[12]
  PIN out_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 927.26 2469.6 927.46 ;
    END
  END out_q[13]
  PIN out_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 933.14 2469.6 933.34 ;
    END
  END out_q[14]
  PIN out_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 939.02 2469.6 939.22 ;
    END
  END out_q[15]
  PIN out_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 856.7 2469.6 856.9 ;
    END
  END out_q[1]
  PIN out_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 862.58 2469.6 862.78 ;
    END
  END out_q[2]
  PIN out_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 868.46 2469.6 868.66 ;
    END
  END out_q[3]
  PIN out_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 874.34 2469.6 874.54 ;
    END
  END out_q[4]
  PIN out_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 880.22 2469.6 880.42 ;
    END
  END out_q[5]
  PIN out_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 886.1 2469.6 886.3 ;
    END
  END out_q[6]
  PIN out_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 891.98 2469.6 892.18 ;
    END
  END out_q[7]
  PIN out_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 897.86 2469.6 898.06 ;
    END
  END out_q[8]
  PIN out_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 903.74 2469.6 903.94 ;
    END
  END out_q[9]
  PIN out_tag
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 739.1 2469.6 739.3 ;
    END
  END out_tag
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2468.8 733.22 2469.6 733.42 ;
    END
  END out_valid
  PIN ref_channel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1148.54 1651.06 1148.74 1651.86 ;
    END
  END ref_channel[0]
  PIN ref_channel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1158.14 1651.06 1158.34 1651.86 ;
    END
  END ref_channel[1]
  PIN ref_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1167.74 1651.06 1167.94 1651.86 ;
    END
  END ref_i[0]
  PIN ref_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1177.34 1651.06 1177.54 1651.86 ;
    END
  END ref_i[1]
  PIN ref_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1186.94 1651.06 1187.14 1651.86 ;
    END
  END ref_i[2]
  PIN ref_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1196.54 1651.06 1196.74 1651.86 ;
    END
  END ref_i[3]
  PIN ref_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1206.14 1651.06 1206.34 1651.86 ;
    END
  END ref_i[4]
  PIN ref_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1215.74 1651.06 1215.94 1651.86 ;
    END
  END ref_i[5]
  PIN ref_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1225.34 1651.06 1225.54 1651.86 ;
    END
  END ref_i[6]
  PIN ref_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1234.94 1651.06 1235.14 1651.86 ;
    END
  END ref_i[7]
  PIN ref_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1244.54 1651.06 1244.74 1651.86 ;
    END
  END ref_i[8]
  PIN ref_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1254.14 1651.06 1254.34 1651.86 ;
    END
  END ref_i[9]
  PIN ref_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1263.74 1651.06 1263.94 1651.86 ;
    END
  END ref_q[0]
  PIN ref_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1273.34 1651.06 1273.54 1651.86 ;
    END
  END ref_q[1]
  PIN ref_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1282.94 1651.06 1283.14 1651.86 ;
    END
  END ref_q[2]
  PIN ref_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1292.54 1651.06 1292.74 1651.86 ;
    END
  END ref_q[3]
  PIN ref_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1302.14 1651.06 1302.34 1651.86 ;
    END
  END ref_q[4]
  PIN ref_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1311.74 1651.06 1311.94 1651.86 ;
    END
  END ref_q[5]
  PIN ref_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1321.34 1651.06 1321.54 1651.86 ;
    END
  END ref_q[6]
  PIN ref_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1330.94 1651.06 1331.14 1651.86 ;
    END
  END ref_q[7]
  PIN ref_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1340.54 1651.06 1340.74 1651.86 ;
    END
  END ref_q[8]
  PIN ref_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1350.14 1651.06 1350.34 1651.86 ;
    END
  END ref_q[9]
  PIN ref_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1129.34 1651.06 1129.54 1651.86 ;
    END
  END ref_ready
  PIN ref_type
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1138.94 1651.06 1139.14 1651.86 ;
    END
  END ref_type
  PIN ref_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1119.74 1651.06 1119.94 1651.86 ;
    END
  END ref_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1206.14 0 1206.34 0.8 ;
    END
  END rst_n
  PIN rx_channel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 742.04 0.8 742.24 ;
    END
  END rx_channel[0]
  PIN rx_channel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 748.76 0.8 748.96 ;
    END
  END rx_channel[1]
  PIN rx_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 755.48 0.8 755.68 ;
    END
  END rx_i[0]
  PIN rx_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 822.68 0.8 822.88 ;
    END
  END rx_i[10]
  PIN rx_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 829.4 0.8 829.6 ;
    END
  END rx_i[11]
  PIN rx_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 836.12 0.8 836.32 ;
    END
  END rx_i[12]
  PIN rx_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 842.84 0.8 843.04 ;
    END
  END rx_i[13]
  PIN rx_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 762.2 0.8 762.4 ;
    END
  END rx_i[1]
  PIN rx_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 768.92 0.8 769.12 ;
    END
  END rx_i[2]
  PIN rx_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 775.64 0.8 775.84 ;
    END
  END rx_i[3]
  PIN rx_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 782.36 0.8 782.56 ;
    END
  END rx_i[4]
  PIN rx_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 789.08 0.8 789.28 ;
    END
  END rx_i[5]
  PIN rx_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 795.8 0.8 796 ;
    END
  END rx_i[6]
  PIN rx_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 802.52 0.8 802.72 ;
    END
  END rx_i[7]
  PIN rx_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 809.24 0.8 809.44 ;
    END
  END rx_i[8]
  PIN rx_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 815.96 0.8 816.16 ;
    END
  END rx_i[9]
  PIN rx_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 849.56 0.8 849.76 ;
    END
  END rx_q[0]
  PIN rx_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 916.76 0.8 916.96 ;
    END
  END rx_q[10]
  PIN rx_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 923.48 0.8 923.68 ;
    END
  END rx_q[11]
  PIN rx_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 930.2 0.8 930.4 ;
    END
  END rx_q[12]
  PIN rx_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 936.92 0.8 937.12 ;
    END
  END rx_q[13]
  PIN rx_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 856.28 0.8 856.48 ;
    END
  END rx_q[1]
  PIN rx_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 863 0.8 863.2 ;
    END
  END rx_q[2]
  PIN rx_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 869.72 0.8 869.92 ;
    END
  END rx_q[3]
  PIN rx_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 876.44 0.8 876.64 ;
    END
  END rx_q[4]
  PIN rx_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 883.16 0.8 883.36 ;
    END
  END rx_q[5]
  PIN rx_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 889.88 0.8 890.08 ;
    END
  END rx_q[6]
  PIN rx_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 896.6 0.8 896.8 ;
    END
  END rx_q[7]
  PIN rx_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 903.32 0.8 903.52 ;
    END
  END rx_q[8]
  PIN rx_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 910.04 0.8 910.24 ;
    END
  END rx_q[9]
  PIN rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 735.32 0.8 735.52 ;
    END
  END rx_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1225.34 0 1225.54 0.8 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  153.98 0 154.18 0.8 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  462.14 0 462.34 0.8 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  770.3 0 770.5 0.8 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1078.46 0 1078.66 0.8 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1386.14 0 1386.34 0.8 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1694.3 0 1694.5 0.8 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2002.46 0 2002.66 0.8 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2310.62 0 2310.82 0.8 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1306.94 0 1307.14 0.8 ;
    END
  END scan_in[8]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  158.78 0 158.98 0.8 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  466.94 0 467.14 0.8 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  775.1 0 775.3 0.8 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1083.26 0 1083.46 0.8 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1390.94 0 1391.14 0.8 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1699.1 0 1699.3 0.8 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2007.26 0 2007.46 0.8 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2315.42 0 2315.62 0.8 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1316.54 0 1316.74 0.8 ;
    END
  END scan_out[8]
  PIN tck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1249.34 0 1249.54 0.8 ;
    END
  END tck
  PIN tdi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1278.14 0 1278.34 0.8 ;
    END
  END tdi
  PIN tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1287.74 0 1287.94 0.8 ;
    END
  END tdo
  PIN tdo_en
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1297.34 0 1297.54 0.8 ;
    END
  END tdo_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1215.74 0 1215.94 0.8 ;
    END
  END test_mode
  PIN tms
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1268.54 0 1268.74 0.8 ;
    END
  END tms
  PIN trst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1258.94 0 1259.14 0.8 ;
    END
  END trst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  120.48 0 126.48 1651.86 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  614.4 0 620.4 1651.86 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1108.32 0 1114.32 1651.86 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1602.24 0 1608.24 1651.86 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2096.16 0 2102.16 1651.86 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  367.44 0 373.44 1651.86 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  861.36 0 867.36 1651.86 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1355.28 0 1361.28 1651.86 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1849.2 0 1855.2 1651.86 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2343.12 0 2349.12 1651.86 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2469.6 1651.86 ;
    LAYER Metal2 ;
     RECT  0 0 2469.6 1651.86 ;
    LAYER Metal3 ;
     RECT  0 0 2469.6 1651.86 ;
    LAYER Metal4 ;
     RECT  0 0 2469.6 1651.86 ;
    LAYER Metal5 ;
     RECT  0 0 2469.6 1651.86 ;
    LAYER TopMetal1 ;
     RECT  0 0 2469.6 1651.86 ;
  END
END echo_canceller
END LIBRARY
