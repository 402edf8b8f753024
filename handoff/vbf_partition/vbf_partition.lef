VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vbf_partition
  FOREIGN vbf_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 1797.12 BY 986.58 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  759.26 0 759.46 0.72 ;
    END
  END clk_core
  PIN clk_ingest
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  757.82 0 758.02 0.72 ;
    END
  END clk_ingest
  PIN ctl_ray_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  875.9 0 876.1 0.72 ;
    END
  END ctl_ray_start
  PIN ctl_run
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  991.1 0 991.3 0.72 ;
    END
  END ctl_run
  PIN ctl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  883.1 0 883.3 0.72 ;
    END
  END ctl_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  750.62 0 750.82 0.72 ;
    END
  END rst_core_n
  PIN rst_ingest_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  726.14 0 726.34 0.72 ;
    END
  END rst_ingest_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  989.66 0 989.86 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  754.94 0 755.14 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  752.06 0 752.26 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  756.38 0 756.58 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  753.5 0 753.7 0.72 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1006.94 0 1007.14 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1011.26 0 1011.46 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1009.82 0 1010.02 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1008.38 0 1008.58 0.72 ;
    END
  END scan_out[3]
  PIN seed_channel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1012.7 0 1012.9 0.72 ;
    END
  END seed_channel[0]
  PIN seed_channel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1038.62 0 1038.82 0.72 ;
    END
  END seed_channel[1]
  PIN seed_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1019.9 0 1020.1 0.72 ;
    END
  END seed_data[0]
  PIN seed_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1053.02 0 1053.22 0.72 ;
    END
  END seed_data[10]
  PIN seed_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  992.54 0 992.74 0.72 ;
    END
  END seed_data[11]
  PIN seed_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1032.86 0 1033.06 0.72 ;
    END
  END seed_data[12]
  PIN seed_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1067.42 0 1067.62 0.72 ;
    END
  END seed_data[13]
  PIN seed_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1083.26 0 1083.46 0.72 ;
    END
  END seed_data[14]
  PIN seed_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1057.34 0 1057.54 0.72 ;
    END
  END seed_data[15]
  PIN seed_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  985.34 0 985.54 0.72 ;
    END
  END seed_data[16]
  PIN seed_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1076.06 0 1076.26 0.72 ;
    END
  END seed_data[17]
  PIN seed_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1061.66 0 1061.86 0.72 ;
    END
  END seed_data[18]
  PIN seed_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1048.7 0 1048.9 0.72 ;
    END
  END seed_data[19]
  PIN seed_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  933.5 0 933.7 0.72 ;
    END
  END seed_data[1]
  PIN seed_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1035.74 0 1035.94 0.72 ;
    END
  END seed_data[20]
  PIN seed_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  865.82 0 866.02 0.72 ;
    END
  END seed_data[21]
  PIN seed_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1060.22 0 1060.42 0.72 ;
    END
  END seed_data[22]
  PIN seed_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1089.02 0 1089.22 0.72 ;
    END
  END seed_data[23]
  PIN seed_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1034.3 0 1034.5 0.72 ;
    END
  END seed_data[24]
  PIN seed_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1087.58 0 1087.78 0.72 ;
    END
  END seed_data[25]
  PIN seed_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1090.46 0 1090.66 0.72 ;
    END
  END seed_data[26]
  PIN seed_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1041.5 0 1041.7 0.72 ;
    END
  END seed_data[27]
  PIN seed_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1094.78 0 1094.98 0.72 ;
    END
  END seed_data[28]
  PIN seed_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1096.22 0 1096.42 0.72 ;
    END
  END seed_data[29]
  PIN seed_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1051.58 0 1051.78 0.72 ;
    END
  END seed_data[2]
  PIN seed_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1025.66 0 1025.86 0.72 ;
    END
  END seed_data[30]
  PIN seed_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1050.14 0 1050.34 0.72 ;
    END
  END seed_data[31]
  PIN seed_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1040.06 0 1040.26 0.72 ;
    END
  END seed_data[32]
  PIN seed_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1014.14 0 1014.34 0.72 ;
    END
  END seed_data[33]
  PIN seed_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1081.82 0 1082.02 0.72 ;
    END
  END seed_data[34]
  PIN seed_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1047.26 0 1047.46 0.72 ;
    END
  END seed_data[35]
  PIN seed_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1058.78 0 1058.98 0.72 ;
    END
  END seed_data[36]
  PIN seed_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  988.22 0 988.42 0.72 ;
    END
  END seed_data[37]
  PIN seed_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  983.9 0 984.1 0.72 ;
    END
  END seed_data[38]
  PIN seed_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  993.98 0 994.18 0.72 ;
    END
  END seed_data[39]
  PIN seed_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1024.22 0 1024.42 0.72 ;
    END
  END seed_data[3]
  PIN seed_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1015.58 0 1015.78 0.72 ;
    END
  END seed_data[40]
  PIN seed_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1042.94 0 1043.14 0.72 ;
    END
  END seed_data[41]
  PIN seed_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1099.1 0 1099.3 0.72 ;
    END
  END seed_data[42]
  PIN seed_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1029.98 0 1030.18 0.72 ;
    END
  END seed_data[43]
  PIN seed_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1065.98 0 1066.18 0.72 ;
    END
  END seed_data[44]
  PIN seed_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1093.34 0 1093.54 0.72 ;
    END
  END seed_data[45]
  PIN seed_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1031.42 0 1031.62 0.72 ;
    END
  END seed_data[46]
  PIN seed_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1017.02 0 1017.22 0.72 ;
    END
  END seed_data[47]
  PIN seed_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1028.54 0 1028.74 0.72 ;
    END
  END seed_data[48]
  PIN seed_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1045.82 0 1046.02 0.72 ;
    END
  END seed_data[49]
  PIN seed_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1074.62 0 1074.82 0.72 ;
    END
  END seed_data[4]
  PIN seed_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1054.46 0 1054.66 0.72 ;
    END
  END seed_data[50]
  PIN seed_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1063.1 0 1063.3 0.72 ;
    END
  END seed_data[51]
  PIN seed_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1086.14 0 1086.34 0.72 ;
    END
  END seed_data[52]
  PIN seed_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1018.46 0 1018.66 0.72 ;
    END
  END seed_data[53]
  PIN seed_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1100.54 0 1100.74 0.72 ;
    END
  END seed_data[54]
  PIN seed_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1027.1 0 1027.3 0.72 ;
    END
  END seed_data[55]
  PIN seed_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1022.78 0 1022.98 0.72 ;
    END
  END seed_data[56]
  PIN seed_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1091.9 0 1092.1 0.72 ;
    END
  END seed_data[57]
  PIN seed_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  999.74 0 999.94 0.72 ;
    END
  END seed_data[58]
  PIN seed_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  986.78 0 986.98 0.72 ;
    END
  END seed_data[59]
  PIN seed_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1021.34 0 1021.54 0.72 ;
    END
  END seed_data[5]
  PIN seed_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1005.5 0 1005.7 0.72 ;
    END
  END seed_data[60]
  PIN seed_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1097.66 0 1097.86 0.72 ;
    END
  END seed_data[61]
  PIN seed_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1055.9 0 1056.1 0.72 ;
    END
  END seed_data[62]
  PIN seed_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1084.7 0 1084.9 0.72 ;
    END
  END seed_data[63]
  PIN seed_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1064.54 0 1064.74 0.72 ;
    END
  END seed_data[64]
  PIN seed_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1068.86 0 1069.06 0.72 ;
    END
  END seed_data[65]
  PIN seed_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1037.18 0 1037.38 0.72 ;
    END
  END seed_data[66]
  PIN seed_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1044.38 0 1044.58 0.72 ;
    END
  END seed_data[67]
  PIN seed_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1017.02 0 1017.22 0.72 ;
    END
  END seed_data[68]
  PIN seed_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1031.42 0 1031.62 0.72 ;
    END
  END seed_data[69]
  PIN seed_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1040.06 0 1040.26 0.72 ;
    END
  END seed_data[6]
  PIN seed_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1050.14 0 1050.34 0.72 ;
    END
  END seed_data[70]
  PIN seed_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1057.34 0 1057.54 0.72 ;
    END
  END seed_data[71]
  PIN seed_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1032.86 0 1033.06 0.72 ;
    END
  END seed_data[72]
  PIN seed_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1038.62 0 1038.82 0.72 ;
    END
  END seed_data[73]
  PIN seed_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1074.62 0 1074.82 0.72 ;
    END
  END seed_data[74]
  PIN seed_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1081.82 0 1082.02 0.72 ;
    END
  END seed_data[75]
  PIN seed_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1021.34 0 1021.54 0.72 ;
    END
  END seed_data[76]
  PIN seed_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1065.98 0 1066.18 0.72 ;
    END
  END seed_data[77]
  PIN seed_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1060.22 0 1060.42 0.72 ;
    END
  END seed_data[78]
  PIN seed_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1064.54 0 1064.74 0.72 ;
    END
  END seed_data[79]
  PIN seed_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1086.14 0 1086.34 0.72 ;
    END
  END seed_data[7]
  PIN seed_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1058.78 0 1058.98 0.72 ;
    END
  END seed_data[80]
  PIN seed_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1083.26 0 1083.46 0.72 ;
    END
  END seed_data[81]
  PIN seed_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1035.74 0 1035.94 0.72 ;
    END
  END seed_data[82]
  PIN seed_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1018.46 0 1018.66 0.72 ;
    END
  END seed_data[83]
  PIN seed_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1024.22 0 1024.42 0.72 ;
    END
  END seed_data[84]
  PIN seed_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1053.02 0 1053.22 0.72 ;
    END
  END seed_data[85]
  PIN seed_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1051.58 0 1051.78 0.72 ;
    END
  END seed_data[86]
  PIN seed_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1019.9 0 1020.1 0.72 ;
    END
  END seed_data[87]
  PIN seed_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1044.38 0 1044.58 0.72 ;
    END
  END seed_data[88]
  PIN seed_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1011.26 0 1011.46 0.72 ;
    END
  END seed_data[89]
  PIN seed_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1055.9 0 1056.1 0.72 ;
    END
  END seed_data[8]
  PIN seed_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  991.1 0 991.3 0.72 ;
    END
  END seed_data[90]
  PIN seed_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1094.78 0 1094.98 0.72 ;
    END
  END seed_data[91]
  PIN seed_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1041.5 0 1041.7 0.72 ;
    END
  END seed_data[92]
  PIN seed_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1029.98 0 1030.18 0.72 ;
    END
  END seed_data[93]
  PIN seed_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1089.02 0 1089.22 0.72 ;
    END
  END seed_data[94]
  PIN seed_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1047.26 0 1047.46 0.72 ;
    END
  END seed_data[95]
  PIN seed_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  988.22 0 988.42 0.72 ;
    END
  END seed_data[9]
  PIN seed_kind[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1027.1 0 1027.3 0.72 ;
    END
  END seed_kind[0]
  PIN seed_kind[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1034.3 0 1034.5 0.72 ;
    END
  END seed_kind[1]
  PIN seed_leg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1068.86 0 1069.06 0.72 ;
    END
  END seed_leg
  PIN seed_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1028.54 0 1028.74 0.72 ;
    END
  END seed_valid
  PIN sum_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  989.66 0 989.86 0.72 ;
    END
  END sum_data[0]
  PIN sum_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  862.94 0 863.14 0.72 ;
    END
  END sum_data[10]
  PIN sum_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  839.9 0 840.1 0.72 ;
    END
  END sum_data[11]
  PIN sum_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  884.54 0 884.74 0.72 ;
    END
  END sum_data[12]
  PIN sum_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  834.14 0 834.34 0.72 ;
    END
  END sum_data[13]
  PIN sum_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  878.78 0 878.98 0.72 ;
    END
  END sum_data[14]
  PIN sum_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  881.66 0 881.86 0.72 ;
    END
  END sum_data[15]
  PIN sum_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  891.74 0 891.94 0.72 ;
    END
  END sum_data[16]
  PIN sum_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  910.46 0 910.66 0.72 ;
    END
  END sum_data[17]
  PIN sum_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  930.62 0 930.82 0.72 ;
    END
  END sum_data[18]
  PIN sum_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  917.66 0 917.86 0.72 ;
    END
  END sum_data[19]
  PIN sum_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1005.5 0 1005.7 0.72 ;
    END
  END sum_data[1]
  PIN sum_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1014.14 0 1014.34 0.72 ;
    END
  END sum_data[20]
  PIN sum_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1006.94 0 1007.14 0.72 ;
    END
  END sum_data[21]
  PIN sum_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  986.78 0 986.98 0.72 ;
    END
  END sum_data[22]
  PIN sum_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  936.38 0 936.58 0.72 ;
    END
  END sum_data[23]
  PIN sum_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1009.82 0 1010.02 0.72 ;
    END
  END sum_data[24]
  PIN sum_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1015.58 0 1015.78 0.72 ;
    END
  END sum_data[25]
  PIN sum_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1008.38 0 1008.58 0.72 ;
    END
  END sum_data[2]
  PIN sum_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1012.7 0 1012.9 0.72 ;
    END
  END sum_data[3]
  PIN sum_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  993.98 0 994.18 0.72 ;
    END
  END sum_data[4]
  PIN sum_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  983.9 0 984.1 0.72 ;
    END
  END sum_data[5]
  PIN sum_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  999.74 0 999.94 0.72 ;
    END
  END sum_data[6]
  PIN sum_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  985.34 0 985.54 0.72 ;
    END
  END sum_data[7]
  PIN sum_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  992.54 0 992.74 0.72 ;
    END
  END sum_data[8]
  PIN sum_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  913.34 0 913.54 0.72 ;
    END
  END sum_data[9]
  PIN sum_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  924.86 0 925.06 0.72 ;
    END
  END sum_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  711.74 0 711.94 0.72 ;
    END
  END test_mode
  PIN wr_enable[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  749.18 0 749.38 0.72 ;
    END
  END wr_enable[0]
  PIN wr_enable[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1100.54 0 1100.74 0.72 ;
    END
  END wr_enable[1]
  PIN wr_enable[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  727.58 0 727.78 0.72 ;
    END
  END wr_enable[2]
  PIN wr_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1076.06 0 1076.26 0.72 ;
    END
  END wr_index[0]
  PIN wr_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1067.42 0 1067.62 0.72 ;
    END
  END wr_index[1]
  PIN wr_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1084.7 0 1084.9 0.72 ;
    END
  END wr_index[2]
  PIN wr_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1087.58 0 1087.78 0.72 ;
    END
  END wr_index[3]
  PIN wr_index[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1097.66 0 1097.86 0.72 ;
    END
  END wr_index[4]
  PIN wr_index[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1096.22 0 1096.42 0.72 ;
    END
  END wr_index[5]
  PIN wr_index[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1093.34 0 1093.54 0.72 ;
    END
  END wr_index[6]
  PIN wr_index[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1091.9 0 1092.1 0.72 ;
    END
  END wr_index[7]
  PIN wr_index[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1099.1 0 1099.3 0.72 ;
    END
  END wr_index[8]
  PIN wr_index[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1090.46 0 1090.66 0.72 ;
    END
  END wr_index[9]
  PIN wr_sample[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  704.54 0 704.74 0.72 ;
    END
  END wr_sample[0]
  PIN wr_sample[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  708.86 0 709.06 0.72 ;
    END
  END wr_sample[10]
  PIN wr_sample[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  743.42 0 743.62 0.72 ;
    END
  END wr_sample[11]
  PIN wr_sample[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  710.3 0 710.5 0.72 ;
    END
  END wr_sample[12]
  PIN wr_sample[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  707.42 0 707.62 0.72 ;
    END
  END wr_sample[13]
  PIN wr_sample[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  730.46 0 730.66 0.72 ;
    END
  END wr_sample[14]
  PIN wr_sample[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  747.74 0 747.94 0.72 ;
    END
  END wr_sample[15]
  PIN wr_sample[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1061.66 0 1061.86 0.72 ;
    END
  END wr_sample[16]
  PIN wr_sample[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1042.94 0 1043.14 0.72 ;
    END
  END wr_sample[17]
  PIN wr_sample[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1025.66 0 1025.86 0.72 ;
    END
  END wr_sample[18]
  PIN wr_sample[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1063.1 0 1063.3 0.72 ;
    END
  END wr_sample[19]
  PIN wr_sample[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  744.86 0 745.06 0.72 ;
    END
  END wr_sample[1]
  PIN wr_sample[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1022.78 0 1022.98 0.72 ;
    END
  END wr_sample[20]
  PIN wr_sample[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1048.7 0 1048.9 0.72 ;
    END
  END wr_sample[21]
  PIN wr_sample[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1045.82 0 1046.02 0.72 ;
    END
  END wr_sample[22]
  PIN wr_sample[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1037.18 0 1037.38 0.72 ;
    END
  END wr_sample[23]
  PIN wr_sample[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1054.46 0 1054.66 0.72 ;
    END
  END wr_sample[24]
  PIN wr_sample[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  973.82 0 974.02 0.72 ;
    END
  END wr_sample[25]
  PIN wr_sample[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  982.46 0 982.66 0.72 ;
    END
  END wr_sample[26]
  PIN wr_sample[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  981.02 0 981.22 0.72 ;
    END
  END wr_sample[27]
  PIN wr_sample[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  979.58 0 979.78 0.72 ;
    END
  END wr_sample[28]
  PIN wr_sample[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  978.14 0 978.34 0.72 ;
    END
  END wr_sample[29]
  PIN wr_sample[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  731.9 0 732.1 0.72 ;
    END
  END wr_sample[2]
  PIN wr_sample[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  976.7 0 976.9 0.72 ;
    END
  END wr_sample[30]
  PIN wr_sample[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  975.26 0 975.46 0.72 ;
    END
  END wr_sample[31]
  PIN wr_sample[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  729.02 0 729.22 0.72 ;
    END
  END wr_sample[32]
  PIN wr_sample[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  723.26 0 723.46 0.72 ;
    END
  END wr_sample[33]
  PIN wr_sample[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  733.34 0 733.54 0.72 ;
    END
  END wr_sample[34]
  PIN wr_sample[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  713.18 0 713.38 0.72 ;
    END
  END wr_sample[35]
  PIN wr_sample[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  697.34 0 697.54 0.72 ;
    END
  END wr_sample[36]
  PIN wr_sample[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  734.78 0 734.98 0.72 ;
    END
  END wr_sample[37]
  PIN wr_sample[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  720.38 0 720.58 0.72 ;
    END
  END wr_sample[38]
  PIN wr_sample[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  716.06 0 716.26 0.72 ;
    END
  END wr_sample[39]
  PIN wr_sample[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  736.22 0 736.42 0.72 ;
    END
  END wr_sample[3]
  PIN wr_sample[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  717.5 0 717.7 0.72 ;
    END
  END wr_sample[40]
  PIN wr_sample[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  703.1 0 703.3 0.72 ;
    END
  END wr_sample[41]
  PIN wr_sample[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  837.02 0 837.22 0.72 ;
    END
  END wr_sample[42]
  PIN wr_sample[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  737.66 0 737.86 0.72 ;
    END
  END wr_sample[43]
  PIN wr_sample[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  835.58 0 835.78 0.72 ;
    END
  END wr_sample[44]
  PIN wr_sample[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  718.94 0 719.14 0.72 ;
    END
  END wr_sample[45]
  PIN wr_sample[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  724.7 0 724.9 0.72 ;
    END
  END wr_sample[46]
  PIN wr_sample[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  746.3 0 746.5 0.72 ;
    END
  END wr_sample[47]
  PIN wr_sample[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  739.1 0 739.3 0.72 ;
    END
  END wr_sample[4]
  PIN wr_sample[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  721.82 0 722.02 0.72 ;
    END
  END wr_sample[5]
  PIN wr_sample[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  740.54 0 740.74 0.72 ;
    END
  END wr_sample[6]
  PIN wr_sample[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  741.98 0 742.18 0.72 ;
    END
  END wr_sample[7]
  PIN wr_sample[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  714.62 0 714.82 0.72 ;
    END
  END wr_sample[8]
  PIN wr_sample[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  705.98 0 706.18 0.72 ;
    END
  END wr_sample[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1751.78 984.94 1753.98 986.58 ;
        RECT  1751.78 0 1753.98 1.64 ;
        RECT  1751.78 0 1753.98 986.58 ;
        RECT  1676.18 984.94 1678.38 986.58 ;
        RECT  1676.18 0 1678.38 1.64 ;
        RECT  1676.18 0 1678.38 986.58 ;
        RECT  1600.58 984.94 1602.78 986.58 ;
        RECT  1600.58 0 1602.78 1.64 ;
        RECT  1600.58 0 1602.78 986.58 ;
        RECT  1524.98 984.94 1527.18 986.58 ;
        RECT  1524.98 0 1527.18 1.64 ;
        RECT  1524.98 0 1527.18 986.58 ;
        RECT  1449.38 984.94 1451.58 986.58 ;
        RECT  1449.38 0 1451.58 1.64 ;
        RECT  1449.38 0 1451.58 986.58 ;
        RECT  1373.78 984.94 1375.98 986.58 ;
        RECT  1373.78 0 1375.98 1.64 ;
        RECT  1373.78 0 1375.98 986.58 ;
        RECT  1298.18 984.94 1300.38 986.58 ;
        RECT  1298.18 0 1300.38 1.64 ;
        RECT  1298.18 0 1300.38 986.58 ;
        RECT  1222.58 984.94 1224.78 986.58 ;
        RECT  1222.58 0 1224.78 1.64 ;
        RECT  1222.58 0 1224.78 986.58 ;
        RECT  1146.98 984.94 1149.18 986.58 ;
        RECT  1146.98 0 1149.18 1.64 ;
        RECT  1146.98 0 1149.18 986.58 ;
        RECT  1071.38 984.94 1073.58 986.58 ;
        RECT  1071.38 0 1073.58 1.64 ;
        RECT  1071.38 0 1073.58 986.58 ;
        RECT  995.78 984.94 997.98 986.58 ;
        RECT  995.78 0 997.98 1.64 ;
        RECT  995.78 0 997.98 986.58 ;
        RECT  920.18 984.94 922.38 986.58 ;
        RECT  920.18 0 922.38 1.64 ;
        RECT  920.18 0 922.38 986.58 ;
        RECT  844.58 984.94 846.78 986.58 ;
        RECT  844.58 0 846.78 1.64 ;
        RECT  844.58 0 846.78 986.58 ;
        RECT  768.98 984.94 771.18 986.58 ;
        RECT  768.98 0 771.18 1.64 ;
        RECT  768.98 0 771.18 986.58 ;
        RECT  693.38 984.94 695.58 986.58 ;
        RECT  693.38 0 695.58 1.64 ;
        RECT  693.38 0 695.58 986.58 ;
        RECT  617.78 984.94 619.98 986.58 ;
        RECT  617.78 0 619.98 1.64 ;
        RECT  617.78 0 619.98 986.58 ;
        RECT  542.18 984.94 544.38 986.58 ;
        RECT  542.18 0 544.38 1.64 ;
        RECT  542.18 0 544.38 986.58 ;
        RECT  466.58 984.94 468.78 986.58 ;
        RECT  466.58 0 468.78 1.64 ;
        RECT  466.58 0 468.78 986.58 ;
        RECT  390.98 984.94 393.18 986.58 ;
        RECT  390.98 0 393.18 1.64 ;
        RECT  390.98 0 393.18 986.58 ;
        RECT  315.38 984.94 317.58 986.58 ;
        RECT  315.38 0 317.58 1.64 ;
        RECT  315.38 0 317.58 986.58 ;
        RECT  239.78 984.94 241.98 986.58 ;
        RECT  239.78 0 241.98 1.64 ;
        RECT  239.78 0 241.98 986.58 ;
        RECT  164.18 984.94 166.38 986.58 ;
        RECT  164.18 0 166.38 1.64 ;
        RECT  164.18 0 166.38 986.58 ;
        RECT  88.58 984.94 90.78 986.58 ;
        RECT  88.58 0 90.78 1.64 ;
        RECT  88.58 0 90.78 986.58 ;
        RECT  12.98 984.94 15.18 986.58 ;
        RECT  12.98 0 15.18 1.64 ;
        RECT  12.98 0 15.18 986.58 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1757.98 984.94 1760.18 986.58 ;
        RECT  1757.98 0 1760.18 1.64 ;
        RECT  1757.98 0 1760.18 986.58 ;
        RECT  1682.38 984.94 1684.58 986.58 ;
        RECT  1682.38 0 1684.58 1.64 ;
        RECT  1682.38 0 1684.58 986.58 ;
        RECT  1606.78 984.94 1608.98 986.58 ;
        RECT  1606.78 0 1608.98 1.64 ;
        RECT  1606.78 0 1608.98 986.58 ;
        RECT  1531.18 984.94 1533.38 986.58 ;
        RECT  1531.18 0 1533.38 1.64 ;
        RECT  1531.18 0 1533.38 986.58 ;
        RECT  1455.58 984.94 1457.78 986.58 ;
        RECT  1455.58 0 1457.78 1.64 ;
        RECT  1455.58 0 1457.78 986.58 ;
        RECT  1379.98 984.94 1382.18 986.58 ;
        RECT  1379.98 0 1382.18 1.64 ;
        RECT  1379.98 0 1382.18 986.58 ;
        RECT  1304.38 984.94 1306.58 986.58 ;
        RECT  1304.38 0 1306.58 1.64 ;
        RECT  1304.38 0 1306.58 986.58 ;
        RECT  1228.78 984.94 1230.98 986.58 ;
        RECT  1228.78 0 1230.98 1.64 ;
        RECT  1228.78 0 1230.98 986.58 ;
        RECT  1153.18 984.94 1155.38 986.58 ;
        RECT  1153.18 0 1155.38 1.64 ;
        RECT  1153.18 0 1155.38 986.58 ;
        RECT  1077.58 984.94 1079.78 986.58 ;
        RECT  1077.58 0 1079.78 1.64 ;
        RECT  1077.58 0 1079.78 986.58 ;
        RECT  1001.98 984.94 1004.18 986.58 ;
        RECT  1001.98 0 1004.18 1.64 ;
        RECT  1001.98 0 1004.18 986.58 ;
        RECT  926.38 984.94 928.58 986.58 ;
        RECT  926.38 0 928.58 1.64 ;
        RECT  926.38 0 928.58 986.58 ;
        RECT  850.78 984.94 852.98 986.58 ;
        RECT  850.78 0 852.98 1.64 ;
        RECT  850.78 0 852.98 986.58 ;
        RECT  775.18 984.94 777.38 986.58 ;
        RECT  775.18 0 777.38 1.64 ;
        RECT  775.18 0 777.38 986.58 ;
        RECT  699.58 984.94 701.78 986.58 ;
        RECT  699.58 0 701.78 1.64 ;
        RECT  699.58 0 701.78 986.58 ;
        RECT  623.98 984.94 626.18 986.58 ;
        RECT  623.98 0 626.18 1.64 ;
        RECT  623.98 0 626.18 986.58 ;
        RECT  548.38 984.94 550.58 986.58 ;
        RECT  548.38 0 550.58 1.64 ;
        RECT  548.38 0 550.58 986.58 ;
        RECT  472.78 984.94 474.98 986.58 ;
        RECT  472.78 0 474.98 1.64 ;
        RECT  472.78 0 474.98 986.58 ;
        RECT  397.18 984.94 399.38 986.58 ;
        RECT  397.18 0 399.38 1.64 ;
        RECT  397.18 0 399.38 986.58 ;
        RECT  321.58 984.94 323.78 986.58 ;
        RECT  321.58 0 323.78 1.64 ;
        RECT  321.58 0 323.78 986.58 ;
        RECT  245.98 984.94 248.18 986.58 ;
        RECT  245.98 0 248.18 1.64 ;
        RECT  245.98 0 248.18 986.58 ;
        RECT  170.38 984.94 172.58 986.58 ;
        RECT  170.38 0 172.58 1.64 ;
        RECT  170.38 0 172.58 986.58 ;
        RECT  94.78 984.94 96.98 986.58 ;
        RECT  94.78 0 96.98 1.64 ;
        RECT  94.78 0 96.98 986.58 ;
        RECT  19.18 984.94 21.38 986.58 ;
        RECT  19.18 0 21.38 1.64 ;
        RECT  19.18 0 21.38 986.58 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1797.12 986.58 ;
    LAYER Metal2 ;
     RECT  0 0 1797.12 986.58 ;
    LAYER Metal3 ;
     RECT  0 0 1797.12 986.58 ;
    LAYER Metal4 ;
     RECT  0 0 1797.12 986.58 ;
    LAYER Metal5 ;
     RECT  0 0 1797.12 986.58 ;
  END
END vbf_partition
END LIBRARY
