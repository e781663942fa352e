VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO modulation_engine
  FOREIGN modulation_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 1494.24 BY 1156.68 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  778.94 1155.96 779.14 1156.68 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  818.3 1155.96 818.5 1156.68 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  767.42 1155.96 767.62 1156.68 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  768.38 1155.96 768.58 1156.68 ;
    END
  END ahb_haddr[12]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  782.78 1155.96 782.98 1156.68 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  821.18 1155.96 821.38 1156.68 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  823.1 1155.96 823.3 1156.68 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  820.22 1155.96 820.42 1156.68 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  810.62 1155.96 810.82 1156.68 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  790.46 1155.96 790.66 1156.68 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  765.5 1155.96 765.7 1156.68 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  779.9 1155.96 780.1 1156.68 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  766.46 1155.96 766.66 1156.68 ;
    END
  END ahb_haddr[9]
  PIN ahb_hburst[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  938.3 1155.96 938.5 1156.68 ;
    END
  END ahb_hburst[0]
  PIN ahb_hburst[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  931.58 1155.96 931.78 1156.68 ;
    END
  END ahb_hburst[1]
  PIN ahb_hburst[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  937.34 1155.96 937.54 1156.68 ;
    END
  END ahb_hburst[2]
  PIN ahb_hprot[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  932.54 1155.96 932.74 1156.68 ;
    END
  END ahb_hprot[0]
  PIN ahb_hprot[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  934.46 1155.96 934.66 1156.68 ;
    END
  END ahb_hprot[1]
  PIN ahb_hprot[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  933.5 1155.96 933.7 1156.68 ;
    END
  END ahb_hprot[2]
  PIN ahb_hprot[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  928.7 1155.96 928.9 1156.68 ;
    END
  END ahb_hprot[3]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  808.7 1155.96 808.9 1156.68 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  717.5 1155.96 717.7 1156.68 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  706.94 1155.96 707.14 1156.68 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  748.22 1155.96 748.42 1156.68 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  711.74 1155.96 711.94 1156.68 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  732.86 1155.96 733.06 1156.68 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  736.7 1155.96 736.9 1156.68 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  727.1 1155.96 727.3 1156.68 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  777.98 1155.96 778.18 1156.68 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  754.94 1155.96 755.14 1156.68 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  707.9 1155.96 708.1 1156.68 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  812.54 1155.96 812.74 1156.68 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  735.74 1155.96 735.94 1156.68 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  764.54 1155.96 764.74 1156.68 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  747.26 1155.96 747.46 1156.68 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  753.98 1155.96 754.18 1156.68 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  753.02 1155.96 753.22 1156.68 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  811.58 1155.96 811.78 1156.68 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  815.42 1155.96 815.62 1156.68 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  763.58 1155.96 763.78 1156.68 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  705.98 1155.96 706.18 1156.68 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  709.82 1155.96 710.02 1156.68 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  762.62 1155.96 762.82 1156.68 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  716.54 1155.96 716.74 1156.68 ;
    END
  END ahb_hrdata[30]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  746.3 1155.96 746.5 1156.68 ;
    END
  END ahb_hrdata[31]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  817.34 1155.96 817.54 1156.68 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  797.18 1155.96 797.38 1156.68 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  751.1 1155.96 751.3 1156.68 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  741.5 1155.96 741.7 1156.68 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  731.9 1155.96 732.1 1156.68 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  752.06 1155.96 752.26 1156.68 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  750.14 1155.96 750.34 1156.68 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  785.66 1155.96 785.86 1156.68 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  789.5 1155.96 789.7 1156.68 ;
    END
  END ahb_hreadyout
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  809.66 1155.96 809.86 1156.68 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  786.62 1155.96 786.82 1156.68 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  783.74 1155.96 783.94 1156.68 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  780.86 1155.96 781.06 1156.68 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  781.82 1155.96 782.02 1156.68 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  936.38 1155.96 936.58 1156.68 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  784.7 1155.96 784.9 1156.68 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  939.26 1155.96 939.46 1156.68 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  889.34 1155.96 889.54 1156.68 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  929.66 1155.96 929.86 1156.68 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  943.1 1155.96 943.3 1156.68 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  945.98 1155.96 946.18 1156.68 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  944.06 1155.96 944.26 1156.68 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  847.1 1155.96 847.3 1156.68 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  814.46 1155.96 814.66 1156.68 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  822.14 1155.96 822.34 1156.68 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  813.5 1155.96 813.7 1156.68 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  843.26 1155.96 843.46 1156.68 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  877.82 1155.96 878.02 1156.68 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  892.22 1155.96 892.42 1156.68 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  858.62 1155.96 858.82 1156.68 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  893.18 1155.96 893.38 1156.68 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  942.14 1155.96 942.34 1156.68 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  930.62 1155.96 930.82 1156.68 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  819.26 1155.96 819.46 1156.68 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  912.38 1155.96 912.58 1156.68 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  834.62 1155.96 834.82 1156.68 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  945.02 1155.96 945.22 1156.68 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  946.94 1155.96 947.14 1156.68 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  940.22 1155.96 940.42 1156.68 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  941.18 1155.96 941.38 1156.68 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  924.86 1155.96 925.06 1156.68 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  841.34 1155.96 841.54 1156.68 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  869.18 1155.96 869.38 1156.68 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  901.82 1155.96 902.02 1156.68 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  828.86 1155.96 829.06 1156.68 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  860.54 1155.96 860.74 1156.68 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  870.14 1155.96 870.34 1156.68 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  910.46 1155.96 910.66 1156.68 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  816.38 1155.96 816.58 1156.68 ;
    END
  END ahb_hwrite
  PIN cal_error[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 217.04 0.72 217.24 ;
    END
  END cal_error[0]
  PIN cal_error[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 217.88 0.72 218.08 ;
    END
  END cal_error[10]
  PIN cal_error[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 229.64 0.72 229.84 ;
    END
  END cal_error[11]
  PIN cal_error[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 225.44 0.72 225.64 ;
    END
  END cal_error[12]
  PIN cal_error[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 222.92 0.72 223.12 ;
    END
  END cal_error[13]
  PIN cal_error[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 224.6 0.72 224.8 ;
    END
  END cal_error[14]
  PIN cal_error[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 218.72 0.72 218.92 ;
    END
  END cal_error[15]
  PIN cal_error[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 222.08 0.72 222.28 ;
    END
  END cal_error[1]
  PIN cal_error[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 227.12 0.72 227.32 ;
    END
  END cal_error[2]
  PIN cal_error[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 226.28 0.72 226.48 ;
    END
  END cal_error[3]
  PIN cal_error[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 221.24 0.72 221.44 ;
    END
  END cal_error[4]
  PIN cal_error[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 223.76 0.72 223.96 ;
    END
  END cal_error[5]
  PIN cal_error[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 227.96 0.72 228.16 ;
    END
  END cal_error[6]
  PIN cal_error[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 220.4 0.72 220.6 ;
    END
  END cal_error[7]
  PIN cal_error[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 228.8 0.72 229 ;
    END
  END cal_error[8]
  PIN cal_error[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 219.56 0.72 219.76 ;
    END
  END cal_error[9]
  PIN cal_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 230.48 0.72 230.68 ;
    END
  END cal_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 44 0.72 44.2 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 44.84 0.72 45.04 ;
    END
  END core_rst_n
  PIN dds_amplitude[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  700.22 0 700.42 0.72 ;
    END
  END dds_amplitude[0]
  PIN dds_amplitude[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  746.3 0 746.5 0.72 ;
    END
  END dds_amplitude[10]
  PIN dds_amplitude[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  745.34 0 745.54 0.72 ;
    END
  END dds_amplitude[11]
  PIN dds_amplitude[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  744.38 0 744.58 0.72 ;
    END
  END dds_amplitude[12]
  PIN dds_amplitude[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  743.42 0 743.62 0.72 ;
    END
  END dds_amplitude[13]
  PIN dds_amplitude[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  742.46 0 742.66 0.72 ;
    END
  END dds_amplitude[14]
  PIN dds_amplitude[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  741.5 0 741.7 0.72 ;
    END
  END dds_amplitude[15]
  PIN dds_amplitude[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  740.54 0 740.74 0.72 ;
    END
  END dds_amplitude[1]
  PIN dds_amplitude[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  739.58 0 739.78 0.72 ;
    END
  END dds_amplitude[2]
  PIN dds_amplitude[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  738.62 0 738.82 0.72 ;
    END
  END dds_amplitude[3]
  PIN dds_amplitude[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  737.66 0 737.86 0.72 ;
    END
  END dds_amplitude[4]
  PIN dds_amplitude[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  736.7 0 736.9 0.72 ;
    END
  END dds_amplitude[5]
  PIN dds_amplitude[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  735.74 0 735.94 0.72 ;
    END
  END dds_amplitude[6]
  PIN dds_amplitude[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  734.78 0 734.98 0.72 ;
    END
  END dds_amplitude[7]
  PIN dds_amplitude[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  733.82 0 734.02 0.72 ;
    END
  END dds_amplitude[8]
  PIN dds_amplitude[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  732.86 0 733.06 0.72 ;
    END
  END dds_amplitude[9]
  PIN dds_offset[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  731.9 0 732.1 0.72 ;
    END
  END dds_offset[0]
  PIN dds_offset[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  730.94 0 731.14 0.72 ;
    END
  END dds_offset[10]
  PIN dds_offset[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  729.98 0 730.18 0.72 ;
    END
  END dds_offset[11]
  PIN dds_offset[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  729.02 0 729.22 0.72 ;
    END
  END dds_offset[12]
  PIN dds_offset[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  728.06 0 728.26 0.72 ;
    END
  END dds_offset[13]
  PIN dds_offset[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  727.1 0 727.3 0.72 ;
    END
  END dds_offset[14]
  PIN dds_offset[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  726.14 0 726.34 0.72 ;
    END
  END dds_offset[15]
  PIN dds_offset[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  725.18 0 725.38 0.72 ;
    END
  END dds_offset[16]
  PIN dds_offset[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  724.22 0 724.42 0.72 ;
    END
  END dds_offset[17]
  PIN dds_offset[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  723.26 0 723.46 0.72 ;
    END
  END dds_offset[18]
  PIN dds_offset[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  722.3 0 722.5 0.72 ;
    END
  END dds_offset[19]
  PIN dds_offset[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  721.34 0 721.54 0.72 ;
    END
  END dds_offset[1]
  PIN dds_offset[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  720.38 0 720.58 0.72 ;
    END
  END dds_offset[20]
  PIN dds_offset[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  719.42 0 719.62 0.72 ;
    END
  END dds_offset[21]
  PIN dds_offset[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  718.46 0 718.66 0.72 ;
    END
  END dds_offset[22]
  PIN dds_offset[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  717.5 0 717.7 0.72 ;
    END
  END dds_offset[23]
  PIN dds_offset[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  716.54 0 716.74 0.72 ;
    END
  END dds_offset[24]
  PIN dds_offset[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  715.58 0 715.78 0.72 ;
    END
  END dds_offset[25]
  PIN dds_offset[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  714.62 0 714.82 0.72 ;
    END
  END dds_offset[26]
  PIN dds_offset[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  713.66 0 713.86 0.72 ;
    END
  END dds_offset[27]
  PIN dds_offset[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  712.7 0 712.9 0.72 ;
    END
  END dds_offset[28]
  PIN dds_offset[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  711.74 0 711.94 0.72 ;
    END
  END dds_offset[29]
  PIN dds_offset[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  710.78 0 710.98 0.72 ;
    END
  END dds_offset[2]
  PIN dds_offset[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  709.82 0 710.02 0.72 ;
    END
  END dds_offset[30]
  PIN dds_offset[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  708.86 0 709.06 0.72 ;
    END
  END dds_offset[31]
  PIN dds_offset[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  707.9 0 708.1 0.72 ;
    END
  END dds_offset[3]
  PIN dds_offset[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  706.94 0 707.14 0.72 ;
    END
  END dds_offset[4]
  PIN dds_offset[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  705.98 0 706.18 0.72 ;
    END
  END dds_offset[5]
  PIN dds_offset[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  705.02 0 705.22 0.72 ;
    END
  END dds_offset[6]
  PIN dds_offset[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  704.06 0 704.26 0.72 ;
    END
  END dds_offset[7]
  PIN dds_offset[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  703.1 0 703.3 0.72 ;
    END
  END dds_offset[8]
  PIN dds_offset[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  702.14 0 702.34 0.72 ;
    END
  END dds_offset[9]
  PIN dds_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  701.18 0 701.38 0.72 ;
    END
  END dds_valid
  PIN fabric_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  935.42 1155.96 935.62 1156.68 ;
    END
  END fabric_clk
  PIN fabric_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  801.02 1155.96 801.22 1156.68 ;
    END
  END fabric_rst_n
  PIN fabric_rst_out_n
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  749.18 1155.96 749.38 1156.68 ;
    END
  END fabric_rst_out_n
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 453.92 0.72 454.12 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 233 0.72 233.2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 231.32 0.72 231.52 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 343.04 0.72 343.24 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 422.84 0.72 423.04 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 454.76 0.72 454.96 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 459.8 0.72 460 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 458.12 0.72 458.32 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 461.48 0.72 461.68 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 232.16 0.72 232.36 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 294.32 0.72 294.52 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 403.52 0.72 403.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 462.32 0.72 462.52 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 457.28 0.72 457.48 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 460.64 0.72 460.84 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 456.44 0.72 456.64 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 455.6 0.72 455.8 ;
    END
  END scan_out[7]
  PIN sdm_offset[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 538.76 1494.24 538.96 ;
    END
  END sdm_offset[0]
  PIN sdm_offset[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 528.68 1494.24 528.88 ;
    END
  END sdm_offset[10]
  PIN sdm_offset[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 518.6 1494.24 518.8 ;
    END
  END sdm_offset[11]
  PIN sdm_offset[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 535.4 1494.24 535.6 ;
    END
  END sdm_offset[12]
  PIN sdm_offset[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 529.52 1494.24 529.72 ;
    END
  END sdm_offset[13]
  PIN sdm_offset[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 524.48 1494.24 524.68 ;
    END
  END sdm_offset[14]
  PIN sdm_offset[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 526.16 1494.24 526.36 ;
    END
  END sdm_offset[15]
  PIN sdm_offset[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 536.24 1494.24 536.44 ;
    END
  END sdm_offset[16]
  PIN sdm_offset[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 537.92 1494.24 538.12 ;
    END
  END sdm_offset[17]
  PIN sdm_offset[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 523.64 1494.24 523.84 ;
    END
  END sdm_offset[18]
  PIN sdm_offset[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 531.2 1494.24 531.4 ;
    END
  END sdm_offset[19]
  PIN sdm_offset[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 522.8 1494.24 523 ;
    END
  END sdm_offset[1]
  PIN sdm_offset[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 530.36 1494.24 530.56 ;
    END
  END sdm_offset[20]
  PIN sdm_offset[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 532.04 1494.24 532.24 ;
    END
  END sdm_offset[21]
  PIN sdm_offset[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 519.44 1494.24 519.64 ;
    END
  END sdm_offset[22]
  PIN sdm_offset[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 527.84 1494.24 528.04 ;
    END
  END sdm_offset[23]
  PIN sdm_offset[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 532.88 1494.24 533.08 ;
    END
  END sdm_offset[2]
  PIN sdm_offset[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 525.32 1494.24 525.52 ;
    END
  END sdm_offset[3]
  PIN sdm_offset[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 521.12 1494.24 521.32 ;
    END
  END sdm_offset[4]
  PIN sdm_offset[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 533.72 1494.24 533.92 ;
    END
  END sdm_offset[5]
  PIN sdm_offset[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 521.96 1494.24 522.16 ;
    END
  END sdm_offset[6]
  PIN sdm_offset[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 527 1494.24 527.2 ;
    END
  END sdm_offset[7]
  PIN sdm_offset[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 537.08 1494.24 537.28 ;
    END
  END sdm_offset[8]
  PIN sdm_offset[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 534.56 1494.24 534.76 ;
    END
  END sdm_offset[9]
  PIN sdm_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 520.28 1494.24 520.48 ;
    END
  END sdm_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 458.96 0.72 459.16 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1458.98 11.12 1461.18 1145.56 ;
        RECT  1383.38 11.12 1385.58 1145.56 ;
        RECT  1307.78 11.12 1309.98 1145.56 ;
        RECT  1232.18 11.12 1234.38 1145.56 ;
        RECT  1156.58 11.12 1158.78 1145.56 ;
        RECT  1080.98 11.12 1083.18 1145.56 ;
        RECT  1005.38 11.12 1007.58 1145.97 ;
        RECT  929.78 11.12 931.98 1145.97 ;
        RECT  854.18 10.71 856.38 1145.97 ;
        RECT  778.58 10.71 780.78 1145.97 ;
        RECT  702.98 10.71 705.18 1145.97 ;
        RECT  627.38 10.71 629.58 1145.97 ;
        RECT  551.78 10.71 553.98 1145.97 ;
        RECT  476.18 10.71 478.38 1145.97 ;
        RECT  400.58 10.71 402.78 1145.56 ;
        RECT  324.98 10.71 327.18 1145.56 ;
        RECT  249.38 10.71 251.58 1145.56 ;
        RECT  173.78 10.71 175.98 1145.56 ;
        RECT  98.18 10.71 100.38 1145.56 ;
        RECT  22.58 10.71 24.78 1145.56 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1421.18 11.12 1423.38 1145.56 ;
        RECT  1345.58 11.12 1347.78 1145.56 ;
        RECT  1269.98 11.12 1272.18 1145.56 ;
        RECT  1194.38 11.12 1196.58 1145.56 ;
        RECT  1118.78 11.12 1120.98 1145.56 ;
        RECT  1043.18 11.12 1045.38 1145.56 ;
        RECT  967.58 11.12 969.78 1145.56 ;
        RECT  891.98 11.12 894.18 1145.56 ;
        RECT  816.38 11.12 818.58 1145.56 ;
        RECT  740.78 11.12 742.98 1145.56 ;
        RECT  665.18 11.12 667.38 1145.56 ;
        RECT  589.58 11.12 591.78 1145.56 ;
        RECT  513.98 11.12 516.18 1145.56 ;
        RECT  438.38 11.12 440.58 1145.56 ;
        RECT  362.78 11.12 364.98 1145.56 ;
        RECT  287.18 11.12 289.38 1145.56 ;
        RECT  211.58 11.12 213.78 1145.56 ;
        RECT  135.98 11.12 138.18 1145.56 ;
        RECT  60.38 11.12 62.58 1145.56 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1494.24 1156.68 ;
    LAYER Metal2 ;
     RECT  0 0 1494.24 1156.68 ;
    LAYER Metal3 ;
     RECT  0 0 1494.24 1156.68 ;
    LAYER Metal4 ;
     RECT  0 0 1494.24 1156.68 ;
    LAYER Metal5 ;
     RECT  0 0 1494.24 1156.68 ;
    LAYER TopMetal1 ;
     RECT  0 0 1494.24 1156.68 ;
  END
END modulation_engine
END LIBRARY
