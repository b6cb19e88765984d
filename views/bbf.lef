VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bbf
  FOREIGN bbf 0 0 ;
  CLASS BLOCK ;
  SIZE 1740.96 BY 1160.46 ;
  PIN bm_arrival[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 809.24 0.72 809.44 ;
    END
  END bm_arrival[0]
  PIN bm_arrival[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 847.88 0.72 848.08 ;
    END
  END bm_arrival[10]
  PIN bm_arrival[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 833.6 0.72 833.8 ;
    END
  END bm_arrival[11]
  PIN bm_arrival[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 817.64 0.72 817.84 ;
    END
  END bm_arrival[12]
  PIN bm_arrival[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 810.92 0.72 811.12 ;
    END
  END bm_arrival[13]
  PIN bm_arrival[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 799.16 0.72 799.36 ;
    END
  END bm_arrival[14]
  PIN bm_arrival[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 771.44 0.72 771.64 ;
    END
  END bm_arrival[15]
  PIN bm_arrival[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 776.48 0.72 776.68 ;
    END
  END bm_arrival[16]
  PIN bm_arrival[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 789.92 0.72 790.12 ;
    END
  END bm_arrival[17]
  PIN bm_arrival[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 820.16 0.72 820.36 ;
    END
  END bm_arrival[1]
  PIN bm_arrival[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 834.44 0.72 834.64 ;
    END
  END bm_arrival[2]
  PIN bm_arrival[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 844.52 0.72 844.72 ;
    END
  END bm_arrival[3]
  PIN bm_arrival[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 868.88 0.72 869.08 ;
    END
  END bm_arrival[4]
  PIN bm_arrival[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 892.4 0.72 892.6 ;
    END
  END bm_arrival[5]
  PIN bm_arrival[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 899.12 0.72 899.32 ;
    END
  END bm_arrival[6]
  PIN bm_arrival[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 889.88 0.72 890.08 ;
    END
  END bm_arrival[7]
  PIN bm_arrival[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 861.32 0.72 861.52 ;
    END
  END bm_arrival[8]
  PIN bm_arrival[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 855.44 0.72 855.64 ;
    END
  END bm_arrival[9]
  PIN bm_compress[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 794.96 0.72 795.16 ;
    END
  END bm_compress[0]
  PIN bm_compress[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 839.48 0.72 839.68 ;
    END
  END bm_compress[10]
  PIN bm_compress[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 824.36 0.72 824.56 ;
    END
  END bm_compress[11]
  PIN bm_compress[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 813.44 0.72 813.64 ;
    END
  END bm_compress[12]
  PIN bm_compress[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 800 0.72 800.2 ;
    END
  END bm_compress[13]
  PIN bm_compress[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 785.72 0.72 785.92 ;
    END
  END bm_compress[14]
  PIN bm_compress[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 763.04 0.72 763.24 ;
    END
  END bm_compress[15]
  PIN bm_compress[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 759.68 0.72 759.88 ;
    END
  END bm_compress[16]
  PIN bm_compress[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 773.96 0.72 774.16 ;
    END
  END bm_compress[17]
  PIN bm_compress[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 814.28 0.72 814.48 ;
    END
  END bm_compress[1]
  PIN bm_compress[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 821.84 0.72 822.04 ;
    END
  END bm_compress[2]
  PIN bm_compress[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 857.12 0.72 857.32 ;
    END
  END bm_compress[3]
  PIN bm_compress[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 870.56 0.72 870.76 ;
    END
  END bm_compress[4]
  PIN bm_compress[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 874.76 0.72 874.96 ;
    END
  END bm_compress[5]
  PIN bm_compress[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 884.84 0.72 885.04 ;
    END
  END bm_compress[6]
  PIN bm_compress[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 884 0.72 884.2 ;
    END
  END bm_compress[7]
  PIN bm_compress[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 838.64 0.72 838.84 ;
    END
  END bm_compress[8]
  PIN bm_compress[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 847.04 0.72 847.24 ;
    END
  END bm_compress[9]
  PIN bm_trigger
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 948.68 0.72 948.88 ;
    END
  END bm_trigger
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1104.08 0.72 1104.28 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 459.8 0.72 460 ;
    END
  END core_rst_n
  PIN est_beamload[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 788.24 1740.96 788.44 ;
    END
  END est_beamload[0]
  PIN est_beamload[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 787.4 1740.96 787.6 ;
    END
  END est_beamload[10]
  PIN est_beamload[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 764.72 1740.96 764.92 ;
    END
  END est_beamload[11]
  PIN est_beamload[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 762.2 1740.96 762.4 ;
    END
  END est_beamload[12]
  PIN est_beamload[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 785.72 1740.96 785.92 ;
    END
  END est_beamload[13]
  PIN est_beamload[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 782.36 1740.96 782.56 ;
    END
  END est_beamload[14]
  PIN est_beamload[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 767.24 1740.96 767.44 ;
    END
  END est_beamload[15]
  PIN est_beamload[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 773.12 1740.96 773.32 ;
    END
  END est_beamload[16]
  PIN est_beamload[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 766.4 1740.96 766.6 ;
    END
  END est_beamload[17]
  PIN est_beamload[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 783.2 1740.96 783.4 ;
    END
  END est_beamload[1]
  PIN est_beamload[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 773.96 1740.96 774.16 ;
    END
  END est_beamload[2]
  PIN est_beamload[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 760.52 1740.96 760.72 ;
    END
  END est_beamload[3]
  PIN est_beamload[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 757.16 1740.96 757.36 ;
    END
  END est_beamload[4]
  PIN est_beamload[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 784.04 1740.96 784.24 ;
    END
  END est_beamload[5]
  PIN est_beamload[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 768.08 1740.96 768.28 ;
    END
  END est_beamload[6]
  PIN est_beamload[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 786.56 1740.96 786.76 ;
    END
  END est_beamload[7]
  PIN est_beamload[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 775.64 1740.96 775.84 ;
    END
  END est_beamload[8]
  PIN est_beamload[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 761.36 1740.96 761.56 ;
    END
  END est_beamload[9]
  PIN est_cavity[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 755.48 1740.96 755.68 ;
    END
  END est_cavity[0]
  PIN est_cavity[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 776.48 1740.96 776.68 ;
    END
  END est_cavity[1]
  PIN est_cavity[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 769.76 1740.96 769.96 ;
    END
  END est_cavity[2]
  PIN est_cavity[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 763.04 1740.96 763.24 ;
    END
  END est_cavity[3]
  PIN est_detuning[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 777.32 1740.96 777.52 ;
    END
  END est_detuning[0]
  PIN est_detuning[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 772.28 1740.96 772.48 ;
    END
  END est_detuning[10]
  PIN est_detuning[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 756.32 1740.96 756.52 ;
    END
  END est_detuning[11]
  PIN est_detuning[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 778.16 1740.96 778.36 ;
    END
  END est_detuning[12]
  PIN est_detuning[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 771.44 1740.96 771.64 ;
    END
  END est_detuning[13]
  PIN est_detuning[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 765.56 1740.96 765.76 ;
    END
  END est_detuning[14]
  PIN est_detuning[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 758.84 1740.96 759.04 ;
    END
  END est_detuning[15]
  PIN est_detuning[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 779 1740.96 779.2 ;
    END
  END est_detuning[16]
  PIN est_detuning[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 754.64 1740.96 754.84 ;
    END
  END est_detuning[17]
  PIN est_detuning[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 779.84 1740.96 780.04 ;
    END
  END est_detuning[1]
  PIN est_detuning[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 770.6 1740.96 770.8 ;
    END
  END est_detuning[2]
  PIN est_detuning[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 781.52 1740.96 781.72 ;
    END
  END est_detuning[3]
  PIN est_detuning[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 784.88 1740.96 785.08 ;
    END
  END est_detuning[4]
  PIN est_detuning[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 768.92 1740.96 769.12 ;
    END
  END est_detuning[5]
  PIN est_detuning[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 758 1740.96 758.2 ;
    END
  END est_detuning[6]
  PIN est_detuning[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 780.68 1740.96 780.88 ;
    END
  END est_detuning[7]
  PIN est_detuning[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 759.68 1740.96 759.88 ;
    END
  END est_detuning[8]
  PIN est_detuning[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 774.8 1740.96 775 ;
    END
  END est_detuning[9]
  PIN est_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 763.88 1740.96 764.08 ;
    END
  END est_valid
  PIN fabric_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1642.94 1159.74 1643.14 1160.46 ;
    END
  END fabric_clk
  PIN fabric_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1223.42 1159.74 1223.62 1160.46 ;
    END
  END fabric_rst_n
  PIN fe_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 905 0.72 905.2 ;
    END
  END fe_data[0]
  PIN fe_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 906.68 0.72 906.88 ;
    END
  END fe_data[10]
  PIN fe_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 915.92 0.72 916.12 ;
    END
  END fe_data[11]
  PIN fe_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 916.76 0.72 916.96 ;
    END
  END fe_data[12]
  PIN fe_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 907.52 0.72 907.72 ;
    END
  END fe_data[13]
  PIN fe_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 905.84 0.72 906.04 ;
    END
  END fe_data[14]
  PIN fe_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 900.8 0.72 901 ;
    END
  END fe_data[15]
  PIN fe_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 904.16 0.72 904.36 ;
    END
  END fe_data[16]
  PIN fe_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 898.28 0.72 898.48 ;
    END
  END fe_data[17]
  PIN fe_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 958.76 0.72 958.96 ;
    END
  END fe_data[18]
  PIN fe_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 936.08 0.72 936.28 ;
    END
  END fe_data[19]
  PIN fe_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 901.64 0.72 901.84 ;
    END
  END fe_data[1]
  PIN fe_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 946.16 0.72 946.36 ;
    END
  END fe_data[20]
  PIN fe_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 962.12 0.72 962.32 ;
    END
  END fe_data[21]
  PIN fe_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 968.84 0.72 969.04 ;
    END
  END fe_data[22]
  PIN fe_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 968 0.72 968.2 ;
    END
  END fe_data[23]
  PIN fe_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 965.48 0.72 965.68 ;
    END
  END fe_data[24]
  PIN fe_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 945.32 0.72 945.52 ;
    END
  END fe_data[25]
  PIN fe_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 943.64 0.72 943.84 ;
    END
  END fe_data[26]
  PIN fe_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 952.04 0.72 952.24 ;
    END
  END fe_data[27]
  PIN fe_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 942.8 0.72 943 ;
    END
  END fe_data[28]
  PIN fe_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 933.56 0.72 933.76 ;
    END
  END fe_data[29]
  PIN fe_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 908.36 0.72 908.56 ;
    END
  END fe_data[2]
  PIN fe_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 934.4 0.72 934.6 ;
    END
  END fe_data[30]
  PIN fe_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 944.48 0.72 944.68 ;
    END
  END fe_data[31]
  PIN fe_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 927.68 0.72 927.88 ;
    END
  END fe_data[32]
  PIN fe_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 923.48 0.72 923.68 ;
    END
  END fe_data[33]
  PIN fe_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 926.84 0.72 927.04 ;
    END
  END fe_data[34]
  PIN fe_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 918.44 0.72 918.64 ;
    END
  END fe_data[35]
  PIN fe_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 911.72 0.72 911.92 ;
    END
  END fe_data[3]
  PIN fe_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 910.04 0.72 910.24 ;
    END
  END fe_data[4]
  PIN fe_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 899.96 0.72 900.16 ;
    END
  END fe_data[5]
  PIN fe_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 896.6 0.72 896.8 ;
    END
  END fe_data[6]
  PIN fe_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 903.32 0.72 903.52 ;
    END
  END fe_data[7]
  PIN fe_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 910.88 0.72 911.08 ;
    END
  END fe_data[8]
  PIN fe_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 909.2 0.72 909.4 ;
    END
  END fe_data[9]
  PIN fe_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 368.24 1740.96 368.44 ;
    END
  END fe_ready
  PIN fe_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 951.2 0.72 951.4 ;
    END
  END fe_valid
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1175.42 1159.74 1175.62 1160.46 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1203.26 1159.74 1203.46 1160.46 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1143.74 1159.74 1143.94 1160.46 ;
    END
  END haddr[11]
  PIN haddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1166.78 1159.74 1166.98 1160.46 ;
    END
  END haddr[12]
  PIN haddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1146.62 1159.74 1146.82 1160.46 ;
    END
  END haddr[13]
  PIN haddr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1140.86 1159.74 1141.06 1160.46 ;
    END
  END haddr[14]
  PIN haddr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1136.06 1159.74 1136.26 1160.46 ;
    END
  END haddr[15]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1171.58 1159.74 1171.78 1160.46 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1258.94 1159.74 1259.14 1160.46 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1183.1 1159.74 1183.3 1160.46 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1205.18 1159.74 1205.38 1160.46 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1169.66 1159.74 1169.86 1160.46 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1149.5 1159.74 1149.7 1160.46 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1180.22 1159.74 1180.42 1160.46 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1135.1 1159.74 1135.3 1160.46 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1199.42 1159.74 1199.62 1160.46 ;
    END
  END haddr[9]
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1254.14 1159.74 1254.34 1160.46 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1274.3 1159.74 1274.5 1160.46 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1446.14 1159.74 1446.34 1160.46 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1469.18 1159.74 1469.38 1160.46 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1426.94 1159.74 1427.14 1160.46 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1293.5 1159.74 1293.7 1160.46 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1406.78 1159.74 1406.98 1160.46 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1507.58 1159.74 1507.78 1160.46 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1518.14 1159.74 1518.34 1160.46 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1411.58 1159.74 1411.78 1160.46 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1376.06 1159.74 1376.26 1160.46 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1234.94 1159.74 1235.14 1160.46 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1552.7 1159.74 1552.9 1160.46 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1569.98 1159.74 1570.18 1160.46 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1500.86 1159.74 1501.06 1160.46 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1589.18 1159.74 1589.38 1160.46 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1647.74 1159.74 1647.94 1160.46 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1452.86 1159.74 1453.06 1160.46 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1638.14 1159.74 1638.34 1160.46 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1646.78 1159.74 1646.98 1160.46 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1612.22 1159.74 1612.42 1160.46 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1604.54 1159.74 1604.74 1160.46 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1251.26 1159.74 1251.46 1160.46 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1468.22 1159.74 1468.42 1160.46 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1624.7 1159.74 1624.9 1160.46 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1315.58 1159.74 1315.78 1160.46 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1484.54 1159.74 1484.74 1160.46 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1317.5 1159.74 1317.7 1160.46 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1263.74 1159.74 1263.94 1160.46 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1246.46 1159.74 1246.66 1160.46 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1245.5 1159.74 1245.7 1160.46 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1271.42 1159.74 1271.62 1160.46 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1206.14 1159.74 1206.34 1160.46 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1230.14 1159.74 1230.34 1160.46 ;
    END
  END hreadyout
  PIN hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1257.98 1159.74 1258.18 1160.46 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1208.06 1159.74 1208.26 1160.46 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1172.54 1159.74 1172.74 1160.46 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1174.46 1159.74 1174.66 1160.46 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1173.5 1159.74 1173.7 1160.46 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1720.7 1159.74 1720.9 1160.46 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1207.1 1159.74 1207.3 1160.46 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1181.18 1159.74 1181.38 1160.46 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1281.02 1159.74 1281.22 1160.46 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1434.62 1159.74 1434.82 1160.46 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1451.9 1159.74 1452.1 1160.46 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1413.5 1159.74 1413.7 1160.46 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1281.98 1159.74 1282.18 1160.46 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1414.46 1159.74 1414.66 1160.46 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1485.5 1159.74 1485.7 1160.46 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1466.3 1159.74 1466.5 1160.46 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1396.22 1159.74 1396.42 1160.46 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1383.74 1159.74 1383.94 1160.46 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1190.78 1159.74 1190.98 1160.46 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1527.74 1159.74 1527.94 1160.46 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1558.46 1159.74 1558.66 1160.46 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1470.14 1159.74 1470.34 1160.46 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1576.7 1159.74 1576.9 1160.46 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1614.14 1159.74 1614.34 1160.46 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1432.7 1159.74 1432.9 1160.46 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1610.3 1159.74 1610.5 1160.46 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1615.1 1159.74 1615.3 1160.46 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1584.38 1159.74 1584.58 1160.46 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1598.78 1159.74 1598.98 1160.46 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1179.26 1159.74 1179.46 1160.46 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1439.42 1159.74 1439.62 1160.46 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1594.94 1159.74 1595.14 1160.46 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1289.66 1159.74 1289.86 1160.46 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1473.98 1159.74 1474.18 1160.46 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1198.46 1159.74 1198.66 1160.46 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1197.5 1159.74 1197.7 1160.46 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1209.02 1159.74 1209.22 1160.46 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1220.54 1159.74 1220.74 1160.46 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1270.46 1159.74 1270.66 1160.46 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1165.82 1159.74 1166.02 1160.46 ;
    END
  END hwrite
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 474.92 0.72 475.12 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1157.84 0.72 1158.04 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1157 0.72 1157.2 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1156.16 0.72 1156.36 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1155.32 0.72 1155.52 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1154.48 0.72 1154.68 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1153.64 0.72 1153.84 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1152.8 0.72 1153 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1151.96 0.72 1152.16 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 390.92 1740.96 391.12 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 391.76 1740.96 391.96 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 393.44 1740.96 393.64 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 395.96 1740.96 396.16 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 392.6 1740.96 392.8 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 395.12 1740.96 395.32 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 396.8 1740.96 397 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 394.28 1740.96 394.48 ;
    END
  END scan_out[7]
  PIN sp_amplitude[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 406.04 1740.96 406.24 ;
    END
  END sp_amplitude[0]
  PIN sp_amplitude[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 405.2 1740.96 405.4 ;
    END
  END sp_amplitude[10]
  PIN sp_amplitude[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 404.36 1740.96 404.56 ;
    END
  END sp_amplitude[11]
  PIN sp_amplitude[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 403.52 1740.96 403.72 ;
    END
  END sp_amplitude[12]
  PIN sp_amplitude[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 402.68 1740.96 402.88 ;
    END
  END sp_amplitude[13]
  PIN sp_amplitude[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 401.84 1740.96 402.04 ;
    END
  END sp_amplitude[14]
  PIN sp_amplitude[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 401 1740.96 401.2 ;
    END
  END sp_amplitude[15]
  PIN sp_amplitude[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 400.16 1740.96 400.36 ;
    END
  END sp_amplitude[16]
  PIN sp_amplitude[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 399.32 1740.96 399.52 ;
    END
  END sp_amplitude[17]
  PIN sp_amplitude[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 398.48 1740.96 398.68 ;
    END
  END sp_amplitude[1]
  PIN sp_amplitude[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 397.64 1740.96 397.84 ;
    END
  END sp_amplitude[2]
  PIN sp_amplitude[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 390.08 1740.96 390.28 ;
    END
  END sp_amplitude[3]
  PIN sp_amplitude[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 389.24 1740.96 389.44 ;
    END
  END sp_amplitude[4]
  PIN sp_amplitude[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 388.4 1740.96 388.6 ;
    END
  END sp_amplitude[5]
  PIN sp_amplitude[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 387.56 1740.96 387.76 ;
    END
  END sp_amplitude[6]
  PIN sp_amplitude[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 386.72 1740.96 386.92 ;
    END
  END sp_amplitude[7]
  PIN sp_amplitude[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 385.88 1740.96 386.08 ;
    END
  END sp_amplitude[8]
  PIN sp_amplitude[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 385.04 1740.96 385.24 ;
    END
  END sp_amplitude[9]
  PIN sp_phase[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 384.2 1740.96 384.4 ;
    END
  END sp_phase[0]
  PIN sp_phase[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 383.36 1740.96 383.56 ;
    END
  END sp_phase[10]
  PIN sp_phase[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 382.52 1740.96 382.72 ;
    END
  END sp_phase[11]
  PIN sp_phase[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 381.68 1740.96 381.88 ;
    END
  END sp_phase[12]
  PIN sp_phase[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 380.84 1740.96 381.04 ;
    END
  END sp_phase[13]
  PIN sp_phase[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 380 1740.96 380.2 ;
    END
  END sp_phase[14]
  PIN sp_phase[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 379.16 1740.96 379.36 ;
    END
  END sp_phase[15]
  PIN sp_phase[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 378.32 1740.96 378.52 ;
    END
  END sp_phase[16]
  PIN sp_phase[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 377.48 1740.96 377.68 ;
    END
  END sp_phase[17]
  PIN sp_phase[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 376.64 1740.96 376.84 ;
    END
  END sp_phase[1]
  PIN sp_phase[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 375.8 1740.96 376 ;
    END
  END sp_phase[2]
  PIN sp_phase[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 374.96 1740.96 375.16 ;
    END
  END sp_phase[3]
  PIN sp_phase[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 374.12 1740.96 374.32 ;
    END
  END sp_phase[4]
  PIN sp_phase[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 373.28 1740.96 373.48 ;
    END
  END sp_phase[5]
  PIN sp_phase[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 372.44 1740.96 372.64 ;
    END
  END sp_phase[6]
  PIN sp_phase[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 371.6 1740.96 371.8 ;
    END
  END sp_phase[7]
  PIN sp_phase[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 370.76 1740.96 370.96 ;
    END
  END sp_phase[8]
  PIN sp_phase[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 369.92 1740.96 370.12 ;
    END
  END sp_phase[9]
  PIN sp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1740.24 369.08 1740.96 369.28 ;
    END
  END sp_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 474.08 0.72 474.28 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1693.46 1158.82 1695.66 1160.46 ;
        RECT  1693.46 0 1695.66 1.64 ;
        RECT  1693.46 0 1695.66 1160.46 ;
        RECT  1617.86 1158.82 1620.06 1160.46 ;
        RECT  1617.86 0 1620.06 1.64 ;
        RECT  1617.86 0 1620.06 1160.46 ;
        RECT  1542.26 1158.82 1544.46 1160.46 ;
        RECT  1542.26 0 1544.46 1.64 ;
        RECT  1542.26 0 1544.46 1160.46 ;
        RECT  1466.66 1158.82 1468.86 1160.46 ;
        RECT  1466.66 0 1468.86 1.64 ;
        RECT  1466.66 0 1468.86 1160.46 ;
        RECT  1391.06 1158.82 1393.26 1160.46 ;
        RECT  1391.06 0 1393.26 1.64 ;
        RECT  1391.06 0 1393.26 1160.46 ;
        RECT  1315.46 1158.82 1317.66 1160.46 ;
        RECT  1315.46 0 1317.66 1.64 ;
        RECT  1315.46 0 1317.66 1160.46 ;
        RECT  1239.86 1158.82 1242.06 1160.46 ;
        RECT  1239.86 0 1242.06 1.64 ;
        RECT  1239.86 0 1242.06 1160.46 ;
        RECT  1164.26 1158.82 1166.46 1160.46 ;
        RECT  1164.26 0 1166.46 1.64 ;
        RECT  1164.26 0 1166.46 1160.46 ;
        RECT  1088.66 1158.82 1090.86 1160.46 ;
        RECT  1088.66 0 1090.86 1.64 ;
        RECT  1088.66 0 1090.86 1160.46 ;
        RECT  1013.06 1158.82 1015.26 1160.46 ;
        RECT  1013.06 0 1015.26 1.64 ;
        RECT  1013.06 0 1015.26 1160.46 ;
        RECT  937.46 1158.82 939.66 1160.46 ;
        RECT  937.46 0 939.66 1.64 ;
        RECT  937.46 0 939.66 1160.46 ;
        RECT  861.86 1158.82 864.06 1160.46 ;
        RECT  861.86 0 864.06 1.64 ;
        RECT  861.86 0 864.06 1160.46 ;
        RECT  786.26 1158.82 788.46 1160.46 ;
        RECT  786.26 0 788.46 1.64 ;
        RECT  786.26 0 788.46 1160.46 ;
        RECT  710.66 1158.82 712.86 1160.46 ;
        RECT  710.66 0 712.86 1.64 ;
        RECT  710.66 0 712.86 1160.46 ;
        RECT  635.06 1158.82 637.26 1160.46 ;
        RECT  635.06 0 637.26 1.64 ;
        RECT  635.06 0 637.26 1160.46 ;
        RECT  559.46 1158.82 561.66 1160.46 ;
        RECT  559.46 0 561.66 1.64 ;
        RECT  559.46 0 561.66 1160.46 ;
        RECT  483.86 1158.82 486.06 1160.46 ;
        RECT  483.86 0 486.06 1.64 ;
        RECT  483.86 0 486.06 1160.46 ;
        RECT  408.26 1158.82 410.46 1160.46 ;
        RECT  408.26 0 410.46 1.64 ;
        RECT  408.26 0 410.46 1160.46 ;
        RECT  332.66 1158.82 334.86 1160.46 ;
        RECT  332.66 0 334.86 1.64 ;
        RECT  332.66 0 334.86 1160.46 ;
        RECT  257.06 1158.82 259.26 1160.46 ;
        RECT  257.06 0 259.26 1.64 ;
        RECT  257.06 0 259.26 1160.46 ;
        RECT  181.46 1158.82 183.66 1160.46 ;
        RECT  181.46 0 183.66 1.64 ;
        RECT  181.46 0 183.66 1160.46 ;
        RECT  105.86 1158.82 108.06 1160.46 ;
        RECT  105.86 0 108.06 1.64 ;
        RECT  105.86 0 108.06 1160.46 ;
        RECT  30.26 1158.82 32.46 1160.46 ;
        RECT  30.26 0 32.46 1.64 ;
        RECT  30.26 0 32.46 1160.46 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1655.66 1158.82 1657.86 1160.46 ;
        RECT  1655.66 0 1657.86 1.64 ;
        RECT  1655.66 0 1657.86 1160.46 ;
        RECT  1580.06 1158.82 1582.26 1160.46 ;
        RECT  1580.06 0 1582.26 1.64 ;
        RECT  1580.06 0 1582.26 1160.46 ;
        RECT  1504.46 1158.82 1506.66 1160.46 ;
        RECT  1504.46 0 1506.66 1.64 ;
        RECT  1504.46 0 1506.66 1160.46 ;
        RECT  1428.86 1158.82 1431.06 1160.46 ;
        RECT  1428.86 0 1431.06 1.64 ;
        RECT  1428.86 0 1431.06 1160.46 ;
        RECT  1353.26 1158.82 1355.46 1160.46 ;
        RECT  1353.26 0 1355.46 1.64 ;
        RECT  1353.26 0 1355.46 1160.46 ;
        RECT  1277.66 1158.82 1279.86 1160.46 ;
        RECT  1277.66 0 1279.86 1.64 ;
        RECT  1277.66 0 1279.86 1160.46 ;
        RECT  1202.06 1158.82 1204.26 1160.46 ;
        RECT  1202.06 0 1204.26 1.64 ;
        RECT  1202.06 0 1204.26 1160.46 ;
        RECT  1126.46 1158.82 1128.66 1160.46 ;
        RECT  1126.46 0 1128.66 1.64 ;
        RECT  1126.46 0 1128.66 1160.46 ;
        RECT  1050.86 1158.82 1053.06 1160.46 ;
        RECT  1050.86 0 1053.06 1.64 ;
        RECT  1050.86 0 1053.06 1160.46 ;
        RECT  975.26 1158.82 977.46 1160.46 ;
        RECT  975.26 0 977.46 1.64 ;
        RECT  975.26 0 977.46 1160.46 ;
        RECT  899.66 1158.82 901.86 1160.46 ;
        RECT  899.66 0 901.86 1.64 ;
        RECT  899.66 0 901.86 1160.46 ;
        RECT  824.06 1158.82 826.26 1160.46 ;
        RECT  824.06 0 826.26 1.64 ;
        RECT  824.06 0 826.26 1160.46 ;
        RECT  748.46 1158.82 750.66 1160.46 ;
        RECT  748.46 0 750.66 1.64 ;
        RECT  748.46 0 750.66 1160.46 ;
        RECT  672.86 1158.82 675.06 1160.46 ;
        RECT  672.86 0 675.06 1.64 ;
        RECT  672.86 0 675.06 1160.46 ;
        RECT  597.26 1158.82 599.46 1160.46 ;
        RECT  597.26 0 599.46 1.64 ;
        RECT  597.26 0 599.46 1160.46 ;
        RECT  521.66 1158.82 523.86 1160.46 ;
        RECT  521.66 0 523.86 1.64 ;
        RECT  521.66 0 523.86 1160.46 ;
        RECT  446.06 1158.82 448.26 1160.46 ;
        RECT  446.06 0 448.26 1.64 ;
        RECT  446.06 0 448.26 1160.46 ;
        RECT  370.46 1158.82 372.66 1160.46 ;
        RECT  370.46 0 372.66 1.64 ;
        RECT  370.46 0 372.66 1160.46 ;
        RECT  294.86 1158.82 297.06 1160.46 ;
        RECT  294.86 0 297.06 1.64 ;
        RECT  294.86 0 297.06 1160.46 ;
        RECT  219.26 1158.82 221.46 1160.46 ;
        RECT  219.26 0 221.46 1.64 ;
        RECT  219.26 0 221.46 1160.46 ;
        RECT  143.66 1158.82 145.86 1160.46 ;
        RECT  143.66 0 145.86 1.64 ;
        RECT  143.66 0 145.86 1160.46 ;
        RECT  68.06 1158.82 70.26 1160.46 ;
        RECT  68.06 0 70.26 1.64 ;
        RECT  68.06 0 70.26 1160.46 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1740.96 1160.46 ;
    LAYER Metal2 ;
     RECT  0 0 1740.96 1160.46 ;
    LAYER Metal3 ;
     RECT  0 0 1740.96 1160.46 ;
    LAYER Metal4 ;
     RECT  0 0 1740.96 1160.46 ;
    LAYER Metal5 ;
     RECT  0 0 1740.96 1160.46 ;
    LAYER TopMetal1 ;
     RECT  0 0 1740.96 1160.46 ;
  END
END bbf
END LIBRARY
