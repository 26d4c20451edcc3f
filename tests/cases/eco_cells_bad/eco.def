VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 160 ;
    - cell_0 sg13g2_nand2_1 + PLACED ( 10560 11340 ) N ;
    - cell_1 sg13g2_nand2_1 + PLACED ( 11040 11340 ) N ;
    - cell_2 sg13g2_nand2_1 + PLACED ( 11520 11340 ) N ;
    - cell_3 sg13g2_nand2_1 + PLACED ( 12000 11340 ) N ;
    - cell_4 sg13g2_nand2_1 + PLACED ( 12480 11340 ) N ;
    - cell_5 sg13g2_nand2_1 + PLACED ( 12960 11340 ) N ;
    - cell_6 sg13g2_nand2_1 + PLACED ( 13440 11340 ) N ;
    - cell_7 sg13g2_nand2_1 + PLACED ( 13920 11340 ) N ;
    - cell_8 sg13g2_nand2_1 + PLACED ( 14400 11340 ) N ;
    - cell_9 sg13g2_nand2_1 + PLACED ( 14880 11340 ) N ;
    - cell_10 sg13g2_nand2_1 + PLACED ( 15360 11340 ) N ;
    - cell_11 sg13g2_nand2_1 + PLACED ( 15840 11340 ) N ;
    - cell_12 sg13g2_nand2_1 + PLACED ( 16320 11340 ) N ;
    - cell_13 sg13g2_nand2_1 + PLACED ( 16800 11340 ) N ;
    - cell_14 sg13g2_nand2_1 + PLACED ( 17280 11340 ) N ;
    - cell_15 sg13g2_nand2_1 + PLACED ( 17760 11340 ) N ;
    - cell_16 sg13g2_nand2_1 + PLACED ( 18240 11340 ) N ;
    - cell_17 sg13g2_nand2_1 + PLACED ( 18720 11340 ) N ;
    - cell_18 sg13g2_nand2_1 + PLACED ( 19200 11340 ) N ;
    - cell_19 sg13g2_nand2_1 + PLACED ( 19680 11340 ) N ;
    - cell_20 sg13g2_nand2_1 + PLACED ( 20160 11340 ) N ;
    - cell_21 sg13g2_nand2_1 + PLACED ( 20640 11340 ) N ;
    - cell_22 sg13g2_nand2_1 + PLACED ( 21120 11340 ) N ;
    - cell_23 sg13g2_nand2_1 + PLACED ( 21600 11340 ) N ;
    - cell_24 sg13g2_nand2_1 + PLACED ( 22080 11340 ) N ;
    - cell_25 sg13g2_nand2_1 + PLACED ( 22560 11340 ) N ;
    - cell_26 sg13g2_nand2_1 + PLACED ( 23040 11340 ) N ;
    - cell_27 sg13g2_nand2_1 + PLACED ( 23520 11340 ) N ;
    - cell_28 sg13g2_nand2_1 + PLACED ( 24000 11340 ) N ;
    - cell_29 sg13g2_nand2_1 + PLACED ( 24480 11340 ) N ;
    - cell_30 sg13g2_nand2_1 + PLACED ( 24960 11340 ) N ;
    - cell_31 sg13g2_nand2_1 + PLACED ( 25440 11340 ) N ;
    - cell_32 sg13g2_nand2_1 + PLACED ( 25920 11340 ) N ;
    - cell_33 sg13g2_nand2_1 + PLACED ( 26400 11340 ) N ;
    - cell_34 sg13g2_nand2_1 + PLACED ( 26880 11340 ) N ;
    - cell_35 sg13g2_nand2_1 + PLACED ( 27360 11340 ) N ;
    - cell_36 sg13g2_nand2_1 + PLACED ( 27840 11340 ) N ;
    - cell_37 sg13g2_nand2_1 + PLACED ( 28320 11340 ) N ;
    - cell_38 sg13g2_nand2_1 + PLACED ( 28800 11340 ) N ;
    - cell_39 sg13g2_nand2_1 + PLACED ( 29280 11340 ) N ;
    - cell_40 sg13g2_nand2_1 + PLACED ( 29760 11340 ) N ;
    - cell_41 sg13g2_nand2_1 + PLACED ( 30240 11340 ) N ;
    - cell_42 sg13g2_nand2_1 + PLACED ( 30720 11340 ) N ;
    - cell_43 sg13g2_nand2_1 + PLACED ( 31200 11340 ) N ;
    - cell_44 sg13g2_nand2_1 + PLACED ( 31680 11340 ) N ;
    - cell_45 sg13g2_nand2_1 + PLACED ( 32160 11340 ) N ;
    - cell_46 sg13g2_nand2_1 + PLACED ( 32640 11340 ) N ;
    - cell_47 sg13g2_nand2_1 + PLACED ( 33120 11340 ) N ;
    - cell_48 sg13g2_nand2_1 + PLACED ( 33600 11340 ) N ;
    - cell_49 sg13g2_nand2_1 + PLACED ( 34080 11340 ) N ;
    - cell_50 sg13g2_nand2_1 + PLACED ( 34560 11340 ) N ;
    - cell_51 sg13g2_nand2_1 + PLACED ( 35040 11340 ) N ;
    - cell_52 sg13g2_nand2_1 + PLACED ( 35520 11340 ) N ;
    - cell_53 sg13g2_nand2_1 + PLACED ( 36000 11340 ) N ;
    - cell_54 sg13g2_nand2_1 + PLACED ( 36480 11340 ) N ;
    - cell_55 sg13g2_nand2_1 + PLACED ( 36960 11340 ) N ;
    - cell_56 sg13g2_nand2_1 + PLACED ( 37440 11340 ) N ;
    - cell_57 sg13g2_nand2_1 + PLACED ( 37920 11340 ) N ;
    - cell_58 sg13g2_nand2_1 + PLACED ( 38400 11340 ) N ;
    - cell_59 sg13g2_nand2_1 + PLACED ( 38880 11340 ) N ;
    - cell_60 sg13g2_nand2_1 + PLACED ( 39360 11340 ) N ;
    - cell_61 sg13g2_nand2_1 + PLACED ( 39840 11340 ) N ;
    - cell_62 sg13g2_nand2_1 + PLACED ( 40320 11340 ) N ;
    - cell_63 sg13g2_nand2_1 + PLACED ( 40800 11340 ) N ;
    - cell_64 sg13g2_nand2_1 + PLACED ( 41280 11340 ) N ;
    - cell_65 sg13g2_nand2_1 + PLACED ( 41760 11340 ) N ;
    - cell_66 sg13g2_nand2_1 + PLACED ( 42240 11340 ) N ;
    - cell_67 sg13g2_nand2_1 + PLACED ( 42720 11340 ) N ;
    - cell_68 sg13g2_nand2_1 + PLACED ( 43200 11340 ) N ;
    - cell_69 sg13g2_nand2_1 + PLACED ( 43680 11340 ) N ;
    - cell_70 sg13g2_nand2_1 + PLACED ( 44160 11340 ) N ;
    - cell_71 sg13g2_nand2_1 + PLACED ( 44640 11340 ) N ;
    - cell_72 sg13g2_nand2_1 + PLACED ( 45120 11340 ) N ;
    - cell_73 sg13g2_nand2_1 + PLACED ( 45600 11340 ) N ;
    - cell_74 sg13g2_nand2_1 + PLACED ( 46080 11340 ) N ;
    - cell_75 sg13g2_nand2_1 + PLACED ( 46560 11340 ) N ;
    - cell_76 sg13g2_nand2_1 + PLACED ( 47040 11340 ) N ;
    - cell_77 sg13g2_nand2_1 + PLACED ( 47520 11340 ) N ;
    - cell_78 sg13g2_nand2_1 + PLACED ( 48000 11340 ) N ;
    - cell_79 sg13g2_nand2_1 + PLACED ( 48480 11340 ) N ;
    - cell_80 sg13g2_nand2_1 + PLACED ( 48960 11340 ) N ;
    - cell_81 sg13g2_nand2_1 + PLACED ( 49440 11340 ) N ;
    - cell_82 sg13g2_nand2_1 + PLACED ( 49920 11340 ) N ;
    - cell_83 sg13g2_nand2_1 + PLACED ( 50400 11340 ) N ;
    - cell_84 sg13g2_nand2_1 + PLACED ( 50880 11340 ) N ;
    - cell_85 sg13g2_nand2_1 + PLACED ( 51360 11340 ) N ;
    - cell_86 sg13g2_nand2_1 + PLACED ( 51840 11340 ) N ;
    - cell_87 sg13g2_nand2_1 + PLACED ( 52320 11340 ) N ;
    - cell_88 sg13g2_nand2_1 + PLACED ( 52800 11340 ) N ;
    - cell_89 sg13g2_nand2_1 + PLACED ( 53280 11340 ) N ;
    - cell_90 sg13g2_nand2_1 + PLACED ( 53760 11340 ) N ;
    - cell_91 sg13g2_nand2_1 + PLACED ( 54240 11340 ) N ;
    - cell_92 sg13g2_nand2_1 + PLACED ( 54720 11340 ) N ;
    - cell_93 sg13g2_nand2_1 + PLACED ( 55200 11340 ) N ;
    - cell_94 sg13g2_nand2_1 + PLACED ( 55680 11340 ) N ;
    - cell_95 sg13g2_nand2_1 + PLACED ( 56160 11340 ) N ;
    - cell_96 sg13g2_nand2_1 + PLACED ( 56640 11340 ) N ;
    - cell_97 sg13g2_nand2_1 + PLACED ( 57120 11340 ) N ;
    - cell_98 sg13g2_nand2_1 + PLACED ( 57600 11340 ) N ;
    - cell_99 sg13g2_nand2_1 + PLACED ( 58080 11340 ) N ;
    - cell_100 sg13g2_nand2_1 + PLACED ( 10560 15120 ) N ;
    - cell_101 sg13g2_nand2_1 + PLACED ( 11040 15120 ) N ;
    - cell_102 sg13g2_nand2_1 + PLACED ( 11520 15120 ) N ;
    - cell_103 sg13g2_nand2_1 + PLACED ( 12000 15120 ) N ;
    - cell_104 sg13g2_nand2_1 + PLACED ( 12480 15120 ) N ;
    - cell_105 sg13g2_nand2_1 + PLACED ( 12960 15120 ) N ;
    - cell_106 sg13g2_nand2_1 + PLACED ( 13440 15120 ) N ;
    - cell_107 sg13g2_nand2_1 + PLACED ( 13920 15120 ) N ;
    - cell_108 sg13g2_nand2_1 + PLACED ( 14400 15120 ) N ;
    - cell_109 sg13g2_nand2_1 + PLACED ( 14880 15120 ) N ;
    - cell_110 sg13g2_nand2_1 + PLACED ( 15360 15120 ) N ;
    - cell_111 sg13g2_nand2_1 + PLACED ( 15840 15120 ) N ;
    - cell_112 sg13g2_nand2_1 + PLACED ( 16320 15120 ) N ;
    - cell_113 sg13g2_nand2_1 + PLACED ( 16800 15120 ) N ;
    - cell_114 sg13g2_nand2_1 + PLACED ( 17280 15120 ) N ;
    - cell_115 sg13g2_nand2_1 + PLACED ( 17760 15120 ) N ;
    - cell_116 sg13g2_nand2_1 + PLACED ( 18240 15120 ) N ;
    - cell_117 sg13g2_nand2_1 + PLACED ( 18720 15120 ) N ;
    - cell_118 sg13g2_nand2_1 + PLACED ( 19200 15120 ) N ;
    - cell_119 sg13g2_nand2_1 + PLACED ( 19680 15120 ) N ;
    - cell_120 sg13g2_nand2_1 + PLACED ( 20160 15120 ) N ;
    - cell_121 sg13g2_nand2_1 + PLACED ( 20640 15120 ) N ;
    - cell_122 sg13g2_nand2_1 + PLACED ( 21120 15120 ) N ;
    - cell_123 sg13g2_nand2_1 + PLACED ( 21600 15120 ) N ;
    - cell_124 sg13g2_nand2_1 + PLACED ( 22080 15120 ) N ;
    - cell_125 sg13g2_nand2_1 + PLACED ( 22560 15120 ) N ;
    - cell_126 sg13g2_nand2_1 + PLACED ( 23040 15120 ) N ;
    - cell_127 sg13g2_nand2_1 + PLACED ( 23520 15120 ) N ;
    - cell_128 sg13g2_nand2_1 + PLACED ( 24000 15120 ) N ;
    - cell_129 sg13g2_nand2_1 + PLACED ( 24480 15120 ) N ;
    - cell_130 sg13g2_nand2_1 + PLACED ( 24960 15120 ) N ;
    - cell_131 sg13g2_nand2_1 + PLACED ( 25440 15120 ) N ;
    - cell_132 sg13g2_nand2_1 + PLACED ( 25920 15120 ) N ;
    - cell_133 sg13g2_nand2_1 + PLACED ( 26400 15120 ) N ;
    - cell_134 sg13g2_nand2_1 + PLACED ( 26880 15120 ) N ;
    - cell_135 sg13g2_nand2_1 + PLACED ( 27360 15120 ) N ;
    - cell_136 sg13g2_nand2_1 + PLACED ( 27840 15120 ) N ;
    - cell_137 sg13g2_nand2_1 + PLACED ( 28320 15120 ) N ;
    - cell_138 sg13g2_nand2_1 + PLACED ( 28800 15120 ) N ;
    - cell_139 sg13g2_nand2_1 + PLACED ( 29280 15120 ) N ;
    - cell_140 sg13g2_nand2_1 + PLACED ( 29760 15120 ) N ;
    - cell_141 sg13g2_nand2_1 + PLACED ( 30240 15120 ) N ;
    - cell_142 sg13g2_nand2_1 + PLACED ( 30720 15120 ) N ;
    - cell_143 sg13g2_nand2_1 + PLACED ( 31200 15120 ) N ;
    - cell_144 sg13g2_nand2_1 + PLACED ( 31680 15120 ) N ;
    - cell_145 sg13g2_nand2_1 + PLACED ( 32160 15120 ) N ;
    - cell_146 sg13g2_nand2_1 + PLACED ( 32640 15120 ) N ;
    - cell_147 sg13g2_nand2_1 + PLACED ( 33120 15120 ) N ;
    - cell_148 sg13g2_nand2_1 + PLACED ( 33600 15120 ) N ;
    - cell_149 sg13g2_nand2_1 + PLACED ( 34080 15120 ) N ;
    - cell_150 sg13g2_nand2_1 + PLACED ( 34560 15120 ) N ;
    - cell_151 sg13g2_nand2_1 + PLACED ( 34560 15120 ) N ;
    - cell_152 sg13g2_nand2_1 + PLACED ( 35040 15120 ) N ;
    - cell_153 sg13g2_nand2_1 + PLACED ( 35520 15120 ) N ;
    - cell_154 sg13g2_nand2_1 + PLACED ( 36000 15120 ) N ;
    - cell_155 sg13g2_nand2_1 + PLACED ( 36480 15120 ) N ;
    - cell_156 sg13g2_nand2_1 + PLACED ( 36960 15120 ) N ;
    - cell_157 sg13g2_nand2_1 + PLACED ( 37440 15120 ) N ;
    - cell_158 sg13g2_nand2_1 + PLACED ( 37920 15120 ) N ;
    - cell_159 sg13g2_nand2_1 + PLACED ( 38400 15120 ) N ;
END COMPONENTS
END DESIGN
