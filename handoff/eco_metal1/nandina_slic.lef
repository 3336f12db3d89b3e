VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO nandina_slic
  FOREIGN nandina_slic 0 0 ;
  CLASS BLOCK ;
  SIZE 2344.695 BY 1563.13 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1174.46 0 1174.66 0.72 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1184.06 0 1184.26 0.72 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1185.02 0 1185.22 0.72 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1175.42 0 1175.62 0.72 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1176.38 0 1176.58 0.72 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1177.34 0 1177.54 0.72 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1178.3 0 1178.5 0.72 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1179.26 0 1179.46 0.72 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1180.22 0 1180.42 0.72 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1181.18 0 1181.38 0.72 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1182.14 0 1182.34 0.72 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1183.1 0 1183.3 0.72 ;
    END
  END ahb_haddr[9]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1216.7 0 1216.9 0.72 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1226.3 0 1226.5 0.72 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1227.26 0 1227.46 0.72 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1228.22 0 1228.42 0.72 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1229.18 0 1229.38 0.72 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1230.14 0 1230.34 0.72 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1231.1 0 1231.3 0.72 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1232.06 0 1232.26 0.72 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1233.02 0 1233.22 0.72 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1233.98 0 1234.18 0.72 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1234.94 0 1235.14 0.72 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1217.66 0 1217.86 0.72 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1235.9 0 1236.1 0.72 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1236.86 0 1237.06 0.72 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1237.82 0 1238.02 0.72 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1238.78 0 1238.98 0.72 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1239.74 0 1239.94 0.72 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1240.7 0 1240.9 0.72 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1241.66 0 1241.86 0.72 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1242.62 0 1242.82 0.72 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1243.58 0 1243.78 0.72 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1244.54 0 1244.74 0.72 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1218.62 0 1218.82 0.72 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1245.5 0 1245.7 0.72 ;
    END
  END ahb_hrdata[30]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1246.46 0 1246.66 0.72 ;
    END
  END ahb_hrdata[31]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1219.58 0 1219.78 0.72 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1220.54 0 1220.74 0.72 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1221.5 0 1221.7 0.72 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1222.46 0 1222.66 0.72 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1223.42 0 1223.62 0.72 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1224.38 0 1224.58 0.72 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1225.34 0 1225.54 0.72 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1166.78 0 1166.98 0.72 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1167.74 0 1167.94 0.72 ;
    END
  END ahb_hreadyout
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1168.7 0 1168.9 0.72 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1164.86 0 1165.06 0.72 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1171.58 0 1171.78 0.72 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1172.54 0 1172.74 0.72 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1173.5 0 1173.7 0.72 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1169.66 0 1169.86 0.72 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1170.62 0 1170.82 0.72 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1185.98 0 1186.18 0.72 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1195.58 0 1195.78 0.72 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1196.54 0 1196.74 0.72 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1197.5 0 1197.7 0.72 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1198.46 0 1198.66 0.72 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1199.42 0 1199.62 0.72 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1200.38 0 1200.58 0.72 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1201.34 0 1201.54 0.72 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1202.3 0 1202.5 0.72 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1203.26 0 1203.46 0.72 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1204.22 0 1204.42 0.72 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1186.94 0 1187.14 0.72 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1205.18 0 1205.38 0.72 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1206.14 0 1206.34 0.72 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1207.1 0 1207.3 0.72 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1208.06 0 1208.26 0.72 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1209.02 0 1209.22 0.72 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1209.98 0 1210.18 0.72 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1210.94 0 1211.14 0.72 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1211.9 0 1212.1 0.72 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1212.86 0 1213.06 0.72 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1213.82 0 1214.02 0.72 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1187.9 0 1188.1 0.72 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1214.78 0 1214.98 0.72 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1215.74 0 1215.94 0.72 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1188.86 0 1189.06 0.72 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1189.82 0 1190.02 0.72 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1190.78 0 1190.98 0.72 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1191.74 0 1191.94 0.72 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1192.7 0 1192.9 0.72 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1193.66 0 1193.86 0.72 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1194.62 0 1194.82 0.72 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1165.82 0 1166.02 0.72 ;
    END
  END ahb_hwrite
  PIN clean_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 338 2344.695 338.2 ;
    END
  END clean_data[0]
  PIN clean_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 346.4 2344.695 346.6 ;
    END
  END clean_data[10]
  PIN clean_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 347.24 2344.695 347.44 ;
    END
  END clean_data[11]
  PIN clean_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 348.08 2344.695 348.28 ;
    END
  END clean_data[12]
  PIN clean_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 348.92 2344.695 349.12 ;
    END
  END clean_data[13]
  PIN clean_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 349.76 2344.695 349.96 ;
    END
  END clean_data[14]
  PIN clean_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 350.6 2344.695 350.8 ;
    END
  END clean_data[15]
  PIN clean_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 351.44 2344.695 351.64 ;
    END
  END clean_data[16]
  PIN clean_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 352.28 2344.695 352.48 ;
    END
  END clean_data[17]
  PIN clean_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 353.12 2344.695 353.32 ;
    END
  END clean_data[18]
  PIN clean_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 353.96 2344.695 354.16 ;
    END
  END clean_data[19]
  PIN clean_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 338.84 2344.695 339.04 ;
    END
  END clean_data[1]
  PIN clean_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 354.8 2344.695 355 ;
    END
  END clean_data[20]
  PIN clean_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 355.64 2344.695 355.84 ;
    END
  END clean_data[21]
  PIN clean_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 356.48 2344.695 356.68 ;
    END
  END clean_data[22]
  PIN clean_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 357.32 2344.695 357.52 ;
    END
  END clean_data[23]
  PIN clean_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 358.16 2344.695 358.36 ;
    END
  END clean_data[24]
  PIN clean_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 359 2344.695 359.2 ;
    END
  END clean_data[25]
  PIN clean_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 359.84 2344.695 360.04 ;
    END
  END clean_data[26]
  PIN clean_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 360.68 2344.695 360.88 ;
    END
  END clean_data[27]
  PIN clean_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 361.52 2344.695 361.72 ;
    END
  END clean_data[28]
  PIN clean_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 362.36 2344.695 362.56 ;
    END
  END clean_data[29]
  PIN clean_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 339.68 2344.695 339.88 ;
    END
  END clean_data[2]
  PIN clean_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 363.2 2344.695 363.4 ;
    END
  END clean_data[30]
  PIN clean_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 364.04 2344.695 364.24 ;
    END
  END clean_data[31]
  PIN clean_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 340.52 2344.695 340.72 ;
    END
  END clean_data[3]
  PIN clean_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 341.36 2344.695 341.56 ;
    END
  END clean_data[4]
  PIN clean_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 342.2 2344.695 342.4 ;
    END
  END clean_data[5]
  PIN clean_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 343.04 2344.695 343.24 ;
    END
  END clean_data[6]
  PIN clean_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 343.88 2344.695 344.08 ;
    END
  END clean_data[7]
  PIN clean_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 344.72 2344.695 344.92 ;
    END
  END clean_data[8]
  PIN clean_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 345.56 2344.695 345.76 ;
    END
  END clean_data[9]
  PIN clean_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 336.32 2344.695 336.52 ;
    END
  END clean_ready
  PIN clean_slot_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 337.16 2344.695 337.36 ;
    END
  END clean_slot_start
  PIN clean_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2343.975 335.48 2344.695 335.68 ;
    END
  END clean_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2011.58 1562.53 2011.78 1563.13 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  565.82 0 566.02 0.72 ;
    END
  END core_rst_n
  PIN fab_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1162.94 0 1163.14 0.72 ;
    END
  END fab_clk
  PIN fab_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1163.9 0 1164.1 0.72 ;
    END
  END fab_rst_n
  PIN rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 766.4 0.72 766.6 ;
    END
  END rx_data[0]
  PIN rx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 774.8 0.72 775 ;
    END
  END rx_data[10]
  PIN rx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 775.64 0.72 775.84 ;
    END
  END rx_data[11]
  PIN rx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 776.48 0.72 776.68 ;
    END
  END rx_data[12]
  PIN rx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 777.32 0.72 777.52 ;
    END
  END rx_data[13]
  PIN rx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 778.16 0.72 778.36 ;
    END
  END rx_data[14]
  PIN rx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 779 0.72 779.2 ;
    END
  END rx_data[15]
  PIN rx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 779.84 0.72 780.04 ;
    END
  END rx_data[16]
  PIN rx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 780.68 0.72 780.88 ;
    END
  END rx_data[17]
  PIN rx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 781.52 0.72 781.72 ;
    END
  END rx_data[18]
  PIN rx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 782.36 0.72 782.56 ;
    END
  END rx_data[19]
  PIN rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 767.24 0.72 767.44 ;
    END
  END rx_data[1]
  PIN rx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 783.2 0.72 783.4 ;
    END
  END rx_data[20]
  PIN rx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 784.04 0.72 784.24 ;
    END
  END rx_data[21]
  PIN rx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 784.88 0.72 785.08 ;
    END
  END rx_data[22]
  PIN rx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 785.72 0.72 785.92 ;
    END
  END rx_data[23]
  PIN rx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 786.56 0.72 786.76 ;
    END
  END rx_data[24]
  PIN rx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 787.4 0.72 787.6 ;
    END
  END rx_data[25]
  PIN rx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 788.24 0.72 788.44 ;
    END
  END rx_data[26]
  PIN rx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 789.08 0.72 789.28 ;
    END
  END rx_data[27]
  PIN rx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 789.92 0.72 790.12 ;
    END
  END rx_data[28]
  PIN rx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 790.76 0.72 790.96 ;
    END
  END rx_data[29]
  PIN rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 768.08 0.72 768.28 ;
    END
  END rx_data[2]
  PIN rx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 791.6 0.72 791.8 ;
    END
  END rx_data[30]
  PIN rx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 792.44 0.72 792.64 ;
    END
  END rx_data[31]
  PIN rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 768.92 0.72 769.12 ;
    END
  END rx_data[3]
  PIN rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 769.76 0.72 769.96 ;
    END
  END rx_data[4]
  PIN rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 770.6 0.72 770.8 ;
    END
  END rx_data[5]
  PIN rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 771.44 0.72 771.64 ;
    END
  END rx_data[6]
  PIN rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 772.28 0.72 772.48 ;
    END
  END rx_data[7]
  PIN rx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 773.12 0.72 773.32 ;
    END
  END rx_data[8]
  PIN rx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 773.96 0.72 774.16 ;
    END
  END rx_data[9]
  PIN rx_frame_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 765.56 0.72 765.76 ;
    END
  END rx_frame_start
  PIN rx_slot_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 764.72 0.72 764.92 ;
    END
  END rx_slot_start
  PIN rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 763.88 0.72 764.08 ;
    END
  END rx_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  567.74 0 567.94 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  568.7 0 568.9 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  569.66 0 569.86 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  570.62 0 570.82 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  571.58 0 571.78 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  572.54 0 572.74 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  573.5 0 573.7 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  574.46 0 574.66 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  575.42 0 575.62 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  576.38 0 576.58 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  577.34 0 577.54 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  578.3 0 578.5 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  579.26 0 579.46 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  580.22 0 580.42 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  581.18 0 581.38 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  582.14 0 582.34 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  583.1 0 583.3 0.72 ;
    END
  END scan_out[7]
  PIN sym_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1294.76 0.72 1294.96 ;
    END
  END sym_data[0]
  PIN sym_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1303.16 0.72 1303.36 ;
    END
  END sym_data[10]
  PIN sym_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1304 0.72 1304.2 ;
    END
  END sym_data[11]
  PIN sym_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1304.84 0.72 1305.04 ;
    END
  END sym_data[12]
  PIN sym_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1305.68 0.72 1305.88 ;
    END
  END sym_data[13]
  PIN sym_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1306.52 0.72 1306.72 ;
    END
  END sym_data[14]
  PIN sym_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1307.36 0.72 1307.56 ;
    END
  END sym_data[15]
  PIN sym_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1308.2 0.72 1308.4 ;
    END
  END sym_data[16]
  PIN sym_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1309.04 0.72 1309.24 ;
    END
  END sym_data[17]
  PIN sym_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1309.88 0.72 1310.08 ;
    END
  END sym_data[18]
  PIN sym_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1310.72 0.72 1310.92 ;
    END
  END sym_data[19]
  PIN sym_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1295.6 0.72 1295.8 ;
    END
  END sym_data[1]
  PIN sym_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1311.56 0.72 1311.76 ;
    END
  END sym_data[20]
  PIN sym_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1312.4 0.72 1312.6 ;
    END
  END sym_data[21]
  PIN sym_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1313.24 0.72 1313.44 ;
    END
  END sym_data[22]
  PIN sym_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1314.08 0.72 1314.28 ;
    END
  END sym_data[23]
  PIN sym_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1314.92 0.72 1315.12 ;
    END
  END sym_data[24]
  PIN sym_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1315.76 0.72 1315.96 ;
    END
  END sym_data[25]
  PIN sym_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1316.6 0.72 1316.8 ;
    END
  END sym_data[26]
  PIN sym_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1317.44 0.72 1317.64 ;
    END
  END sym_data[27]
  PIN sym_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1318.28 0.72 1318.48 ;
    END
  END sym_data[28]
  PIN sym_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1319.12 0.72 1319.32 ;
    END
  END sym_data[29]
  PIN sym_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1296.44 0.72 1296.64 ;
    END
  END sym_data[2]
  PIN sym_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1319.96 0.72 1320.16 ;
    END
  END sym_data[30]
  PIN sym_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1320.8 0.72 1321 ;
    END
  END sym_data[31]
  PIN sym_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1297.28 0.72 1297.48 ;
    END
  END sym_data[3]
  PIN sym_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1298.12 0.72 1298.32 ;
    END
  END sym_data[4]
  PIN sym_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1298.96 0.72 1299.16 ;
    END
  END sym_data[5]
  PIN sym_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1299.8 0.72 1300 ;
    END
  END sym_data[6]
  PIN sym_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1300.64 0.72 1300.84 ;
    END
  END sym_data[7]
  PIN sym_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1301.48 0.72 1301.68 ;
    END
  END sym_data[8]
  PIN sym_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1302.32 0.72 1302.52 ;
    END
  END sym_data[9]
  PIN sym_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1293.92 0.72 1294.12 ;
    END
  END sym_ready
  PIN sym_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1293.08 0.72 1293.28 ;
    END
  END sym_valid
  PIN tap_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1408.7 0 1408.9 0.72 ;
    END
  END tap_data[0]
  PIN tap_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1418.3 0 1418.5 0.72 ;
    END
  END tap_data[10]
  PIN tap_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1419.26 0 1419.46 0.72 ;
    END
  END tap_data[11]
  PIN tap_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1420.22 0 1420.42 0.72 ;
    END
  END tap_data[12]
  PIN tap_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1421.18 0 1421.38 0.72 ;
    END
  END tap_data[13]
  PIN tap_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1422.14 0 1422.34 0.72 ;
    END
  END tap_data[14]
  PIN tap_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1423.1 0 1423.3 0.72 ;
    END
  END tap_data[15]
  PIN tap_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1424.06 0 1424.26 0.72 ;
    END
  END tap_data[16]
  PIN tap_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1425.02 0 1425.22 0.72 ;
    END
  END tap_data[17]
  PIN tap_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1425.98 0 1426.18 0.72 ;
    END
  END tap_data[18]
  PIN tap_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1426.94 0 1427.14 0.72 ;
    END
  END tap_data[19]
  PIN tap_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1409.66 0 1409.86 0.72 ;
    END
  END tap_data[1]
  PIN tap_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1427.9 0 1428.1 0.72 ;
    END
  END tap_data[20]
  PIN tap_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1428.86 0 1429.06 0.72 ;
    END
  END tap_data[21]
  PIN tap_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1429.82 0 1430.02 0.72 ;
    END
  END tap_data[22]
  PIN tap_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1430.78 0 1430.98 0.72 ;
    END
  END tap_data[23]
  PIN tap_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1431.74 0 1431.94 0.72 ;
    END
  END tap_data[24]
  PIN tap_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1432.7 0 1432.9 0.72 ;
    END
  END tap_data[25]
  PIN tap_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1433.66 0 1433.86 0.72 ;
    END
  END tap_data[26]
  PIN tap_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1434.62 0 1434.82 0.72 ;
    END
  END tap_data[27]
  PIN tap_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1435.58 0 1435.78 0.72 ;
    END
  END tap_data[28]
  PIN tap_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1436.54 0 1436.74 0.72 ;
    END
  END tap_data[29]
  PIN tap_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1410.62 0 1410.82 0.72 ;
    END
  END tap_data[2]
  PIN tap_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1437.5 0 1437.7 0.72 ;
    END
  END tap_data[30]
  PIN tap_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1438.46 0 1438.66 0.72 ;
    END
  END tap_data[31]
  PIN tap_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1411.58 0 1411.78 0.72 ;
    END
  END tap_data[3]
  PIN tap_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1412.54 0 1412.74 0.72 ;
    END
  END tap_data[4]
  PIN tap_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1413.5 0 1413.7 0.72 ;
    END
  END tap_data[5]
  PIN tap_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1414.46 0 1414.66 0.72 ;
    END
  END tap_data[6]
  PIN tap_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1415.42 0 1415.62 0.72 ;
    END
  END tap_data[7]
  PIN tap_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1416.38 0 1416.58 0.72 ;
    END
  END tap_data[8]
  PIN tap_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1417.34 0 1417.54 0.72 ;
    END
  END tap_data[9]
  PIN tap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1407.74 0 1407.94 0.72 ;
    END
  END tap_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  566.78 0 566.98 0.72 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  17.76 31.4 2326.56 33.6 ;
        RECT  17.76 107 2326.56 109.2 ;
        RECT  17.76 182.6 2326.56 184.8 ;
        RECT  17.76 258.2 2326.56 260.4 ;
        RECT  17.76 333.8 2326.56 336 ;
        RECT  17.76 409.4 2326.56 411.6 ;
        RECT  17.76 485 2326.56 487.2 ;
        RECT  17.76 560.6 2326.56 562.8 ;
        RECT  17.76 636.2 2326.56 638.4 ;
        RECT  17.76 711.8 2326.56 714 ;
        RECT  17.76 787.4 2326.56 789.6 ;
        RECT  17.76 863 2326.56 865.2 ;
        RECT  17.76 938.6 2326.56 940.8 ;
        RECT  17.76 1014.2 2326.56 1016.4 ;
        RECT  17.76 1089.8 2326.56 1092 ;
        RECT  17.76 1165.4 2326.56 1167.6 ;
        RECT  17.76 1241 2326.56 1243.2 ;
        RECT  17.76 1316.6 2030.065 1318.8 ;
        RECT  17.76 1392.2 2030.065 1394.4 ;
        RECT  17.76 1467.8 2030.065 1470 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  17.76 69.2 2326.56 71.4 ;
        RECT  17.76 144.8 2326.56 147 ;
        RECT  17.76 220.4 2326.56 222.6 ;
        RECT  17.76 296 2326.56 298.2 ;
        RECT  17.76 371.6 2326.56 373.8 ;
        RECT  17.76 447.2 2326.56 449.4 ;
        RECT  17.76 522.8 2326.56 525 ;
        RECT  17.76 598.4 2326.56 600.6 ;
        RECT  17.76 674 2326.56 676.2 ;
        RECT  17.76 749.6 2326.56 751.8 ;
        RECT  17.76 825.2 2326.56 827.4 ;
        RECT  17.76 900.8 2326.56 903 ;
        RECT  17.76 976.4 2326.56 978.6 ;
        RECT  17.76 1052 2326.56 1054.2 ;
        RECT  17.76 1127.6 2326.56 1129.8 ;
        RECT  17.76 1203.2 2326.56 1205.4 ;
        RECT  17.76 1278.8 2030.065 1281 ;
        RECT  17.76 1354.4 2030.065 1356.6 ;
        RECT  17.76 1430 2030.065 1432.2 ;
        RECT  17.76 1505.6 2030.065 1507.8 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2344.695 1250.504 ;
     RECT  0 1250.504 2032.069 1563.13 ;
    LAYER Metal2 ;
     RECT  0 0 2344.695 1250.504 ;
     RECT  0 1250.504 2032.069 1563.13 ;
    LAYER Metal3 ;
     RECT  0 0 2344.695 1250.504 ;
     RECT  0 1250.504 2032.069 1563.13 ;
    LAYER Metal4 ;
     RECT  0 0 2344.695 1250.504 ;
     RECT  0 1250.504 2032.069 1563.13 ;
    LAYER Metal5 ;
     RECT  0 0 2344.695 1250.504 ;
     RECT  0 1250.504 2032.069 1563.13 ;
    LAYER TopMetal1 ;
     RECT  0 0 2344.695 1250.504 ;
     RECT  0 1250.504 2032.069 1563.13 ;
    LAYER TopMetal2 ;
     RECT  0 0 2344.695 1250.504 ;
     RECT  0 1250.504 2032.069 1563.13 ;
  END
END nandina_slic
END LIBRARY
