VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 167022 90400 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 3083 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 FS DO 3083 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 270 810 N DO 3083 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 270 1080 FS DO 3083 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 270 1350 N DO 3083 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 270 1620 FS DO 3083 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 270 1890 N DO 3083 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 270 2160 FS DO 3083 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 270 2430 N DO 3083 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 270 2700 FS DO 3083 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 270 2970 N DO 3083 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 270 3240 FS DO 3083 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 270 3510 N DO 3083 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 270 3780 FS DO 3083 BY 1 STEP 54 0 ;
COMPONENTS 616 ;
    - u_sram_s1a.u_macro fakeram_256x128 + FIXED ( 1270 5130 ) FN ;
    - u_sram_s1b.u_macro fakeram_256x128 + FIXED ( 20990 5130 ) N ;
    - u_sram_s2a.u_macro fakeram_256x128 + FIXED ( 37710 5130 ) FN ;
    - u_sram_s2b.u_macro fakeram_256x128 + FIXED ( 57430 5130 ) N ;
    - u_sram_s3a.u_macro fakeram_256x128 + FIXED ( 74150 5130 ) FN ;
    - u_sram_s3b.u_macro fakeram_256x128 + FIXED ( 93870 5130 ) N ;
    - u_sram_bma.u_macro fakeram_256x128 + FIXED ( 110590 5130 ) FN ;
    - u_sram_bmb.u_macro fakeram_256x128 + FIXED ( 130310 5130 ) N ;
    - u_sram_res.u_macro fakeram_256x128 + FIXED ( 147030 5130 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 270 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 166644 270 ) N ;
    - cell_0 ICGx8DC_ASAP7_75t_L + PLACED ( 378 270 ) N ;
    - cell_1 ICGx8DC_ASAP7_75t_L + PLACED ( 2970 270 ) N ;
    - cell_2 ICGx8DC_ASAP7_75t_L + PLACED ( 5562 270 ) N ;
    - cell_3 ICGx8DC_ASAP7_75t_L + PLACED ( 8154 270 ) N ;
    - cell_4 ICGx8DC_ASAP7_75t_L + PLACED ( 10746 270 ) N ;
    - cell_5 ICGx8DC_ASAP7_75t_L + PLACED ( 13338 270 ) N ;
    - cell_6 ICGx8DC_ASAP7_75t_L + PLACED ( 15930 270 ) N ;
    - cell_7 ICGx8DC_ASAP7_75t_L + PLACED ( 18522 270 ) N ;
    - cell_8 ICGx8DC_ASAP7_75t_L + PLACED ( 21114 270 ) N ;
    - cell_9 ICGx8DC_ASAP7_75t_L + PLACED ( 23706 270 ) N ;
    - cell_10 ICGx8DC_ASAP7_75t_L + PLACED ( 26298 270 ) N ;
    - cell_11 ICGx8DC_ASAP7_75t_L + PLACED ( 28890 270 ) N ;
    - cell_12 ICGx8DC_ASAP7_75t_L + PLACED ( 31482 270 ) N ;
    - cell_13 ICGx8DC_ASAP7_75t_L + PLACED ( 34074 270 ) N ;
    - cell_14 ICGx8DC_ASAP7_75t_L + PLACED ( 36666 270 ) N ;
    - cell_15 ICGx8DC_ASAP7_75t_L + PLACED ( 39258 270 ) N ;
    - cell_16 ICGx8DC_ASAP7_75t_L + PLACED ( 41850 270 ) N ;
    - cell_17 ICGx8DC_ASAP7_75t_L + PLACED ( 44442 270 ) N ;
    - cell_18 ICGx8DC_ASAP7_75t_L + PLACED ( 47034 270 ) N ;
    - cell_19 ICGx8DC_ASAP7_75t_L + PLACED ( 49626 270 ) N ;
    - cell_20 ICGx8DC_ASAP7_75t_L + PLACED ( 52218 270 ) N ;
    - cell_21 ICGx8DC_ASAP7_75t_L + PLACED ( 54810 270 ) N ;
    - cell_22 ICGx8DC_ASAP7_75t_L + PLACED ( 57402 270 ) N ;
    - cell_23 ICGx8DC_ASAP7_75t_L + PLACED ( 59994 270 ) N ;
    - cell_24 ICGx8DC_ASAP7_75t_L + PLACED ( 62586 270 ) N ;
    - cell_25 ICGx8DC_ASAP7_75t_L + PLACED ( 65178 270 ) N ;
    - cell_26 ICGx8DC_ASAP7_75t_L + PLACED ( 67770 270 ) N ;
    - cell_27 ICGx8DC_ASAP7_75t_L + PLACED ( 70362 270 ) N ;
    - cell_28 ICGx8DC_ASAP7_75t_L + PLACED ( 72954 270 ) N ;
    - cell_29 ICGx8DC_ASAP7_75t_L + PLACED ( 75546 270 ) N ;
    - cell_30 ICGx8DC_ASAP7_75t_L + PLACED ( 78138 270 ) N ;
    - cell_31 ICGx8DC_ASAP7_75t_L + PLACED ( 80730 270 ) N ;
    - cell_32 ICGx8DC_ASAP7_75t_L + PLACED ( 83322 270 ) N ;
    - cell_33 ICGx8DC_ASAP7_75t_L + PLACED ( 85914 270 ) N ;
    - cell_34 ICGx8DC_ASAP7_75t_L + PLACED ( 88506 270 ) N ;
    - cell_35 ICGx8DC_ASAP7_75t_L + PLACED ( 91098 270 ) N ;
    - cell_36 ICGx8DC_ASAP7_75t_L + PLACED ( 93690 270 ) N ;
    - cell_37 ICGx8DC_ASAP7_75t_L + PLACED ( 96282 270 ) N ;
    - cell_38 ICGx8DC_ASAP7_75t_L + PLACED ( 98874 270 ) N ;
    - cell_39 ICGx8DC_ASAP7_75t_L + PLACED ( 101466 270 ) N ;
    - cell_40 ICGx8DC_ASAP7_75t_L + PLACED ( 104058 270 ) N ;
    - cell_41 ICGx8DC_ASAP7_75t_L + PLACED ( 106650 270 ) N ;
    - cell_42 ICGx8DC_ASAP7_75t_L + PLACED ( 109242 270 ) N ;
    - cell_43 ICGx8DC_ASAP7_75t_L + PLACED ( 111834 270 ) N ;
    - cell_44 ICGx8DC_ASAP7_75t_L + PLACED ( 114426 270 ) N ;
    - cell_45 ICGx8DC_ASAP7_75t_L + PLACED ( 117018 270 ) N ;
    - cell_46 ICGx8DC_ASAP7_75t_L + PLACED ( 119610 270 ) N ;
    - cell_47 ICGx8DC_ASAP7_75t_L + PLACED ( 122202 270 ) N ;
    - cell_48 ICGx8DC_ASAP7_75t_L + PLACED ( 124794 270 ) N ;
    - cell_49 ICGx8DC_ASAP7_75t_L + PLACED ( 127386 270 ) N ;
    - cell_50 ICGx8DC_ASAP7_75t_L + PLACED ( 129978 270 ) N ;
    - cell_51 ICGx8DC_ASAP7_75t_L + PLACED ( 132570 270 ) N ;
    - cell_52 ICGx8DC_ASAP7_75t_L + PLACED ( 135162 270 ) N ;
    - cell_53 ICGx8DC_ASAP7_75t_L + PLACED ( 137754 270 ) N ;
    - cell_54 ICGx8DC_ASAP7_75t_L + PLACED ( 140346 270 ) N ;
    - cell_55 ICGx8DC_ASAP7_75t_L + PLACED ( 142938 270 ) N ;
    - cell_56 ICGx8DC_ASAP7_75t_L + PLACED ( 145530 270 ) N ;
    - cell_57 ICGx8DC_ASAP7_75t_L + PLACED ( 148122 270 ) N ;
    - cell_58 ICGx8DC_ASAP7_75t_L + PLACED ( 150714 270 ) N ;
    - cell_59 ICGx8DC_ASAP7_75t_L + PLACED ( 153306 270 ) N ;
    - cell_60 ICGx8DC_ASAP7_75t_L + PLACED ( 155898 270 ) N ;
    - cell_61 ICGx8DC_ASAP7_75t_L + PLACED ( 158490 270 ) N ;
    - cell_62 ICGx8DC_ASAP7_75t_L + PLACED ( 161082 270 ) N ;
    - cell_63 ICGx8DC_ASAP7_75t_L + PLACED ( 163674 270 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 270 540 ) FS ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 166644 540 ) FS ;
    - cell_64 ICGx8DC_ASAP7_75t_L + PLACED ( 378 540 ) FS ;
    - cell_65 ICGx8DC_ASAP7_75t_L + PLACED ( 2970 540 ) FS ;
    - cell_66 ICGx8DC_ASAP7_75t_L + PLACED ( 5562 540 ) FS ;
    - cell_67 ICGx8DC_ASAP7_75t_L + PLACED ( 8154 540 ) FS ;
    - cell_68 ICGx8DC_ASAP7_75t_L + PLACED ( 10746 540 ) FS ;
    - cell_69 ICGx8DC_ASAP7_75t_L + PLACED ( 13338 540 ) FS ;
    - cell_70 ICGx8DC_ASAP7_75t_L + PLACED ( 15930 540 ) FS ;
    - cell_71 ICGx8DC_ASAP7_75t_L + PLACED ( 18522 540 ) FS ;
    - cell_72 ICGx8DC_ASAP7_75t_L + PLACED ( 21114 540 ) FS ;
    - cell_73 ICGx8DC_ASAP7_75t_L + PLACED ( 23706 540 ) FS ;
    - cell_74 ICGx8DC_ASAP7_75t_L + PLACED ( 26298 540 ) FS ;
    - cell_75 ICGx8DC_ASAP7_75t_L + PLACED ( 28890 540 ) FS ;
    - cell_76 ICGx8DC_ASAP7_75t_L + PLACED ( 31482 540 ) FS ;
    - cell_77 ICGx8DC_ASAP7_75t_L + PLACED ( 34074 540 ) FS ;
    - cell_78 ICGx8DC_ASAP7_75t_L + PLACED ( 36666 540 ) FS ;
    - cell_79 ICGx8DC_ASAP7_75t_L + PLACED ( 39258 540 ) FS ;
    - cell_80 ICGx8DC_ASAP7_75t_L + PLACED ( 41850 540 ) FS ;
    - cell_81 ICGx8DC_ASAP7_75t_L + PLACED ( 44442 540 ) FS ;
    - cell_82 ICGx8DC_ASAP7_75t_L + PLACED ( 47034 540 ) FS ;
    - cell_83 ICGx8DC_ASAP7_75t_L + PLACED ( 49626 540 ) FS ;
    - cell_84 ICGx8DC_ASAP7_75t_L + PLACED ( 52218 540 ) FS ;
    - cell_85 ICGx8DC_ASAP7_75t_L + PLACED ( 54810 540 ) FS ;
    - cell_86 ICGx8DC_ASAP7_75t_L + PLACED ( 57402 540 ) FS ;
    - cell_87 ICGx8DC_ASAP7_75t_L + PLACED ( 59994 540 ) FS ;
    - cell_88 ICGx8DC_ASAP7_75t_L + PLACED ( 62586 540 ) FS ;
    - cell_89 ICGx8DC_ASAP7_75t_L + PLACED ( 65178 540 ) FS ;
    - cell_90 ICGx8DC_ASAP7_75t_L + PLACED ( 67770 540 ) FS ;
    - cell_91 ICGx8DC_ASAP7_75t_L + PLACED ( 70362 540 ) FS ;
    - cell_92 ICGx8DC_ASAP7_75t_L + PLACED ( 72954 540 ) FS ;
    - cell_93 ICGx8DC_ASAP7_75t_L + PLACED ( 75546 540 ) FS ;
    - cell_94 ICGx8DC_ASAP7_75t_L + PLACED ( 78138 540 ) FS ;
    - cell_95 ICGx8DC_ASAP7_75t_L + PLACED ( 80730 540 ) FS ;
    - cell_96 ICGx8DC_ASAP7_75t_L + PLACED ( 83322 540 ) FS ;
    - cell_97 ICGx8DC_ASAP7_75t_L + PLACED ( 85914 540 ) FS ;
    - cell_98 ICGx8DC_ASAP7_75t_L + PLACED ( 88506 540 ) FS ;
    - cell_99 ICGx8DC_ASAP7_75t_L + PLACED ( 91098 540 ) FS ;
    - cell_100 ICGx8DC_ASAP7_75t_L + PLACED ( 93690 540 ) FS ;
    - cell_101 ICGx8DC_ASAP7_75t_L + PLACED ( 96282 540 ) FS ;
    - cell_102 ICGx8DC_ASAP7_75t_L + PLACED ( 98874 540 ) FS ;
    - cell_103 ICGx8DC_ASAP7_75t_L + PLACED ( 101466 540 ) FS ;
    - cell_104 ICGx8DC_ASAP7_75t_L + PLACED ( 104058 540 ) FS ;
    - cell_105 ICGx8DC_ASAP7_75t_L + PLACED ( 106650 540 ) FS ;
    - cell_106 ICGx8DC_ASAP7_75t_L + PLACED ( 109242 540 ) FS ;
    - cell_107 ICGx8DC_ASAP7_75t_L + PLACED ( 111834 540 ) FS ;
    - cell_108 ICGx8DC_ASAP7_75t_L + PLACED ( 114426 540 ) FS ;
    - cell_109 ICGx8DC_ASAP7_75t_L + PLACED ( 117018 540 ) FS ;
    - cell_110 ICGx8DC_ASAP7_75t_L + PLACED ( 119610 540 ) FS ;
    - cell_111 ICGx8DC_ASAP7_75t_L + PLACED ( 122202 540 ) FS ;
    - cell_112 ICGx8DC_ASAP7_75t_L + PLACED ( 124794 540 ) FS ;
    - cell_113 ICGx8DC_ASAP7_75t_L + PLACED ( 127386 540 ) FS ;
    - cell_114 ICGx8DC_ASAP7_75t_L + PLACED ( 129978 540 ) FS ;
    - cell_115 ICGx8DC_ASAP7_75t_L + PLACED ( 132570 540 ) FS ;
    - cell_116 ICGx8DC_ASAP7_75t_L + PLACED ( 135162 540 ) FS ;
    - cell_117 ICGx8DC_ASAP7_75t_L + PLACED ( 137754 540 ) FS ;
    - cell_118 ICGx8DC_ASAP7_75t_L + PLACED ( 140346 540 ) FS ;
    - cell_119 ICGx8DC_ASAP7_75t_L + PLACED ( 142938 540 ) FS ;
    - cell_120 ICGx8DC_ASAP7_75t_L + PLACED ( 145530 540 ) FS ;
    - cell_121 ICGx8DC_ASAP7_75t_L + PLACED ( 148122 540 ) FS ;
    - cell_122 ICGx8DC_ASAP7_75t_L + PLACED ( 150714 540 ) FS ;
    - cell_123 ICGx8DC_ASAP7_75t_L + PLACED ( 153306 540 ) FS ;
    - cell_124 ICGx8DC_ASAP7_75t_L + PLACED ( 155898 540 ) FS ;
    - cell_125 ICGx8DC_ASAP7_75t_L + PLACED ( 158490 540 ) FS ;
    - cell_126 ICGx8DC_ASAP7_75t_L + PLACED ( 161082 540 ) FS ;
    - cell_127 ICGx8DC_ASAP7_75t_L + PLACED ( 163674 540 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_L + FIXED ( 270 810 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + FIXED ( 166644 810 ) N ;
    - cell_128 ICGx8DC_ASAP7_75t_L + PLACED ( 378 810 ) N ;
    - cell_129 ICGx8DC_ASAP7_75t_L + PLACED ( 2970 810 ) N ;
    - cell_130 ICGx8DC_ASAP7_75t_L + PLACED ( 5562 810 ) N ;
    - cell_131 ICGx8DC_ASAP7_75t_L + PLACED ( 8154 810 ) N ;
    - cell_132 ICGx8DC_ASAP7_75t_L + PLACED ( 10746 810 ) N ;
    - cell_133 ICGx8DC_ASAP7_75t_L + PLACED ( 13338 810 ) N ;
    - cell_134 ICGx8DC_ASAP7_75t_L + PLACED ( 15930 810 ) N ;
    - cell_135 ICGx8DC_ASAP7_75t_L + PLACED ( 18522 810 ) N ;
    - cell_136 ICGx8DC_ASAP7_75t_L + PLACED ( 21114 810 ) N ;
    - cell_137 ICGx8DC_ASAP7_75t_L + PLACED ( 23706 810 ) N ;
    - cell_138 ICGx8DC_ASAP7_75t_L + PLACED ( 26298 810 ) N ;
    - cell_139 ICGx8DC_ASAP7_75t_L + PLACED ( 28890 810 ) N ;
    - cell_140 ICGx8DC_ASAP7_75t_L + PLACED ( 31482 810 ) N ;
    - cell_141 ICGx8DC_ASAP7_75t_L + PLACED ( 34074 810 ) N ;
    - cell_142 ICGx8DC_ASAP7_75t_L + PLACED ( 36666 810 ) N ;
    - cell_143 ICGx8DC_ASAP7_75t_L + PLACED ( 39258 810 ) N ;
    - cell_144 ICGx8DC_ASAP7_75t_L + PLACED ( 41850 810 ) N ;
    - cell_145 ICGx8DC_ASAP7_75t_L + PLACED ( 44442 810 ) N ;
    - cell_146 ICGx8DC_ASAP7_75t_L + PLACED ( 47034 810 ) N ;
    - cell_147 ICGx8DC_ASAP7_75t_L + PLACED ( 49626 810 ) N ;
    - cell_148 ICGx8DC_ASAP7_75t_L + PLACED ( 52218 810 ) N ;
    - cell_149 ICGx8DC_ASAP7_75t_L + PLACED ( 54810 810 ) N ;
    - cell_150 ICGx8DC_ASAP7_75t_L + PLACED ( 57402 810 ) N ;
    - cell_151 ICGx8DC_ASAP7_75t_L + PLACED ( 59994 810 ) N ;
    - cell_152 ICGx8DC_ASAP7_75t_L + PLACED ( 62586 810 ) N ;
    - cell_153 ICGx8DC_ASAP7_75t_L + PLACED ( 65178 810 ) N ;
    - cell_154 ICGx8DC_ASAP7_75t_L + PLACED ( 67770 810 ) N ;
    - cell_155 ICGx8DC_ASAP7_75t_L + PLACED ( 70362 810 ) N ;
    - cell_156 ICGx8DC_ASAP7_75t_L + PLACED ( 72954 810 ) N ;
    - cell_157 ICGx8DC_ASAP7_75t_L + PLACED ( 75546 810 ) N ;
    - cell_158 ICGx8DC_ASAP7_75t_L + PLACED ( 78138 810 ) N ;
    - cell_159 ICGx8DC_ASAP7_75t_L + PLACED ( 80730 810 ) N ;
    - cell_160 ICGx8DC_ASAP7_75t_L + PLACED ( 83322 810 ) N ;
    - cell_161 ICGx8DC_ASAP7_75t_L + PLACED ( 85914 810 ) N ;
    - cell_162 ICGx8DC_ASAP7_75t_L + PLACED ( 88506 810 ) N ;
    - cell_163 ICGx8DC_ASAP7_75t_L + PLACED ( 91098 810 ) N ;
    - cell_164 ICGx8DC_ASAP7_75t_L + PLACED ( 93690 810 ) N ;
    - cell_165 ICGx8DC_ASAP7_75t_L + PLACED ( 96282 810 ) N ;
    - cell_166 ICGx8DC_ASAP7_75t_L + PLACED ( 98874 810 ) N ;
    - cell_167 ICGx8DC_ASAP7_75t_L + PLACED ( 101466 810 ) N ;
    - cell_168 ICGx8DC_ASAP7_75t_L + PLACED ( 104058 810 ) N ;
    - cell_169 ICGx8DC_ASAP7_75t_L + PLACED ( 106650 810 ) N ;
    - cell_170 ICGx8DC_ASAP7_75t_L + PLACED ( 109242 810 ) N ;
    - cell_171 ICGx8DC_ASAP7_75t_L + PLACED ( 111834 810 ) N ;
    - cell_172 ICGx8DC_ASAP7_75t_L + PLACED ( 114426 810 ) N ;
    - cell_173 ICGx8DC_ASAP7_75t_L + PLACED ( 117018 810 ) N ;
    - cell_174 ICGx8DC_ASAP7_75t_L + PLACED ( 119610 810 ) N ;
    - cell_175 ICGx8DC_ASAP7_75t_L + PLACED ( 122202 810 ) N ;
    - cell_176 ICGx8DC_ASAP7_75t_L + PLACED ( 124794 810 ) N ;
    - cell_177 ICGx8DC_ASAP7_75t_L + PLACED ( 127386 810 ) N ;
    - cell_178 ICGx8DC_ASAP7_75t_L + PLACED ( 129978 810 ) N ;
    - cell_179 ICGx8DC_ASAP7_75t_L + PLACED ( 132570 810 ) N ;
    - cell_180 ICGx8DC_ASAP7_75t_L + PLACED ( 135162 810 ) N ;
    - cell_181 ICGx8DC_ASAP7_75t_L + PLACED ( 137754 810 ) N ;
    - cell_182 ICGx8DC_ASAP7_75t_L + PLACED ( 140346 810 ) N ;
    - cell_183 ICGx8DC_ASAP7_75t_L + PLACED ( 142938 810 ) N ;
    - cell_184 ICGx8DC_ASAP7_75t_L + PLACED ( 145530 810 ) N ;
    - cell_185 ICGx8DC_ASAP7_75t_L + PLACED ( 148122 810 ) N ;
    - cell_186 ICGx8DC_ASAP7_75t_L + PLACED ( 150714 810 ) N ;
    - cell_187 ICGx8DC_ASAP7_75t_L + PLACED ( 153306 810 ) N ;
    - cell_188 ICGx8DC_ASAP7_75t_L + PLACED ( 155898 810 ) N ;
    - cell_189 ICGx8DC_ASAP7_75t_L + PLACED ( 158490 810 ) N ;
    - cell_190 ICGx8DC_ASAP7_75t_L + PLACED ( 161082 810 ) N ;
    - cell_191 ICGx8DC_ASAP7_75t_L + PLACED ( 163674 810 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_L + FIXED ( 270 1080 ) FS ;
    - TAP_7 TAPCELL_ASAP7_75t_L + FIXED ( 166644 1080 ) FS ;
    - cell_192 ICGx8DC_ASAP7_75t_L + PLACED ( 378 1080 ) FS ;
    - cell_193 ICGx8DC_ASAP7_75t_L + PLACED ( 2970 1080 ) FS ;
    - cell_194 ICGx8DC_ASAP7_75t_L + PLACED ( 5562 1080 ) FS ;
    - cell_195 ICGx8DC_ASAP7_75t_L + PLACED ( 8154 1080 ) FS ;
    - cell_196 ICGx8DC_ASAP7_75t_L + PLACED ( 10746 1080 ) FS ;
    - cell_197 ICGx8DC_ASAP7_75t_L + PLACED ( 13338 1080 ) FS ;
    - cell_198 ICGx8DC_ASAP7_75t_L + PLACED ( 15930 1080 ) FS ;
    - cell_199 ICGx8DC_ASAP7_75t_L + PLACED ( 18522 1080 ) FS ;
    - cell_200 ICGx8DC_ASAP7_75t_L + PLACED ( 21114 1080 ) FS ;
    - cell_201 ICGx8DC_ASAP7_75t_L + PLACED ( 23706 1080 ) FS ;
    - cell_202 ICGx8DC_ASAP7_75t_L + PLACED ( 26298 1080 ) FS ;
    - cell_203 ICGx8DC_ASAP7_75t_L + PLACED ( 28890 1080 ) FS ;
    - cell_204 ICGx8DC_ASAP7_75t_L + PLACED ( 31482 1080 ) FS ;
    - cell_205 ICGx8DC_ASAP7_75t_L + PLACED ( 34074 1080 ) FS ;
    - cell_206 ICGx8DC_ASAP7_75t_L + PLACED ( 36666 1080 ) FS ;
    - cell_207 ICGx8DC_ASAP7_75t_L + PLACED ( 39258 1080 ) FS ;
    - cell_208 ICGx8DC_ASAP7_75t_L + PLACED ( 41850 1080 ) FS ;
    - cell_209 ICGx8DC_ASAP7_75t_L + PLACED ( 44442 1080 ) FS ;
    - cell_210 ICGx8DC_ASAP7_75t_L + PLACED ( 47034 1080 ) FS ;
    - cell_211 ICGx8DC_ASAP7_75t_L + PLACED ( 49626 1080 ) FS ;
    - cell_212 ICGx8DC_ASAP7_75t_L + PLACED ( 52218 1080 ) FS ;
    - cell_213 ICGx8DC_ASAP7_75t_L + PLACED ( 54810 1080 ) FS ;
    - cell_214 ICGx8DC_ASAP7_75t_L + PLACED ( 57402 1080 ) FS ;
    - cell_215 ICGx8DC_ASAP7_75t_L + PLACED ( 59994 1080 ) FS ;
    - cell_216 ICGx8DC_ASAP7_75t_L + PLACED ( 62586 1080 ) FS ;
    - cell_217 ICGx8DC_ASAP7_75t_L + PLACED ( 65178 1080 ) FS ;
    - cell_218 ICGx8DC_ASAP7_75t_L + PLACED ( 67770 1080 ) FS ;
    - cell_219 ICGx8DC_ASAP7_75t_L + PLACED ( 70362 1080 ) FS ;
    - cell_220 ICGx8DC_ASAP7_75t_L + PLACED ( 72954 1080 ) FS ;
    - cell_221 ICGx8DC_ASAP7_75t_L + PLACED ( 75546 1080 ) FS ;
    - cell_222 ICGx8DC_ASAP7_75t_L + PLACED ( 78138 1080 ) FS ;
    - cell_223 ICGx8DC_ASAP7_75t_L + PLACED ( 80730 1080 ) FS ;
    - cell_224 ICGx8DC_ASAP7_75t_L + PLACED ( 83322 1080 ) FS ;
    - cell_225 ICGx8DC_ASAP7_75t_L + PLACED ( 85914 1080 ) FS ;
    - cell_226 ICGx8DC_ASAP7_75t_L + PLACED ( 88506 1080 ) FS ;
    - cell_227 ICGx8DC_ASAP7_75t_L + PLACED ( 91098 1080 ) FS ;
    - cell_228 ICGx8DC_ASAP7_75t_L + PLACED ( 93690 1080 ) FS ;
    - cell_229 ICGx8DC_ASAP7_75t_L + PLACED ( 96282 1080 ) FS ;
    - cell_230 ICGx8DC_ASAP7_75t_L + PLACED ( 98874 1080 ) FS ;
    - cell_231 ICGx8DC_ASAP7_75t_L + PLACED ( 101466 1080 ) FS ;
    - cell_232 ICGx8DC_ASAP7_75t_L + PLACED ( 104058 1080 ) FS ;
    - cell_233 ICGx8DC_ASAP7_75t_L + PLACED ( 106650 1080 ) FS ;
    - cell_234 ICGx8DC_ASAP7_75t_L + PLACED ( 109242 1080 ) FS ;
    - cell_235 ICGx8DC_ASAP7_75t_L + PLACED ( 111834 1080 ) FS ;
    - cell_236 ICGx8DC_ASAP7_75t_L + PLACED ( 114426 1080 ) FS ;
    - cell_237 ICGx8DC_ASAP7_75t_L + PLACED ( 117018 1080 ) FS ;
    - cell_238 ICGx8DC_ASAP7_75t_L + PLACED ( 119610 1080 ) FS ;
    - cell_239 ICGx8DC_ASAP7_75t_L + PLACED ( 122202 1080 ) FS ;
    - cell_240 ICGx8DC_ASAP7_75t_L + PLACED ( 124794 1080 ) FS ;
    - cell_241 ICGx8DC_ASAP7_75t_L + PLACED ( 127386 1080 ) FS ;
    - cell_242 ICGx8DC_ASAP7_75t_L + PLACED ( 129978 1080 ) FS ;
    - cell_243 ICGx8DC_ASAP7_75t_L + PLACED ( 132570 1080 ) FS ;
    - cell_244 ICGx8DC_ASAP7_75t_L + PLACED ( 135162 1080 ) FS ;
    - cell_245 ICGx8DC_ASAP7_75t_L + PLACED ( 137754 1080 ) FS ;
    - cell_246 ICGx8DC_ASAP7_75t_L + PLACED ( 140346 1080 ) FS ;
    - cell_247 ICGx8DC_ASAP7_75t_L + PLACED ( 142938 1080 ) FS ;
    - cell_248 ICGx8DC_ASAP7_75t_L + PLACED ( 145530 1080 ) FS ;
    - cell_249 ICGx8DC_ASAP7_75t_L + PLACED ( 148122 1080 ) FS ;
    - cell_250 ICGx8DC_ASAP7_75t_L + PLACED ( 150714 1080 ) FS ;
    - cell_251 ICGx8DC_ASAP7_75t_L + PLACED ( 153306 1080 ) FS ;
    - cell_252 ICGx8DC_ASAP7_75t_L + PLACED ( 155898 1080 ) FS ;
    - cell_253 ICGx8DC_ASAP7_75t_L + PLACED ( 158490 1080 ) FS ;
    - cell_254 ICGx8DC_ASAP7_75t_L + PLACED ( 161082 1080 ) FS ;
    - cell_255 ICGx8DC_ASAP7_75t_L + PLACED ( 163674 1080 ) FS ;
    - TAP_8 TAPCELL_ASAP7_75t_L + FIXED ( 270 1350 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_L + FIXED ( 166644 1350 ) N ;
    - cell_256 ICGx8DC_ASAP7_75t_L + PLACED ( 378 1350 ) N ;
    - cell_257 ICGx8DC_ASAP7_75t_L + PLACED ( 2970 1350 ) N ;
    - cell_258 ICGx8DC_ASAP7_75t_L + PLACED ( 5562 1350 ) N ;
    - cell_259 ICGx8DC_ASAP7_75t_L + PLACED ( 8154 1350 ) N ;
    - cell_260 ICGx8DC_ASAP7_75t_L + PLACED ( 10746 1350 ) N ;
    - cell_261 ICGx8DC_ASAP7_75t_L + PLACED ( 13338 1350 ) N ;
    - cell_262 ICGx8DC_ASAP7_75t_L + PLACED ( 15930 1350 ) N ;
    - cell_263 ICGx8DC_ASAP7_75t_L + PLACED ( 18522 1350 ) N ;
    - cell_264 ICGx8DC_ASAP7_75t_L + PLACED ( 21114 1350 ) N ;
    - cell_265 ICGx8DC_ASAP7_75t_L + PLACED ( 23706 1350 ) N ;
    - cell_266 ICGx8DC_ASAP7_75t_L + PLACED ( 26298 1350 ) N ;
    - cell_267 ICGx8DC_ASAP7_75t_L + PLACED ( 28890 1350 ) N ;
    - cell_268 ICGx8DC_ASAP7_75t_L + PLACED ( 31482 1350 ) N ;
    - cell_269 ICGx8DC_ASAP7_75t_L + PLACED ( 34074 1350 ) N ;
    - cell_270 ICGx8DC_ASAP7_75t_L + PLACED ( 36666 1350 ) N ;
    - cell_271 ICGx8DC_ASAP7_75t_L + PLACED ( 39258 1350 ) N ;
    - cell_272 ICGx8DC_ASAP7_75t_L + PLACED ( 41850 1350 ) N ;
    - cell_273 ICGx8DC_ASAP7_75t_L + PLACED ( 44442 1350 ) N ;
    - cell_274 ICGx8DC_ASAP7_75t_L + PLACED ( 47034 1350 ) N ;
    - cell_275 ICGx8DC_ASAP7_75t_L + PLACED ( 49626 1350 ) N ;
    - cell_276 ICGx8DC_ASAP7_75t_L + PLACED ( 52218 1350 ) N ;
    - cell_277 ICGx8DC_ASAP7_75t_L + PLACED ( 54810 1350 ) N ;
    - cell_278 ICGx8DC_ASAP7_75t_L + PLACED ( 57402 1350 ) N ;
    - cell_279 ICGx8DC_ASAP7_75t_L + PLACED ( 59994 1350 ) N ;
    - cell_280 ICGx8DC_ASAP7_75t_L + PLACED ( 62586 1350 ) N ;
    - cell_281 ICGx8DC_ASAP7_75t_L + PLACED ( 65178 1350 ) N ;
    - cell_282 ICGx8DC_ASAP7_75t_L + PLACED ( 67770 1350 ) N ;
    - cell_283 ICGx8DC_ASAP7_75t_L + PLACED ( 70362 1350 ) N ;
    - cell_284 ICGx8DC_ASAP7_75t_L + PLACED ( 72954 1350 ) N ;
    - cell_285 ICGx8DC_ASAP7_75t_L + PLACED ( 75546 1350 ) N ;
    - cell_286 ICGx8DC_ASAP7_75t_L + PLACED ( 78138 1350 ) N ;
    - cell_287 ICGx8DC_ASAP7_75t_L + PLACED ( 80730 1350 ) N ;
    - cell_288 ICGx8DC_ASAP7_75t_L + PLACED ( 83322 1350 ) N ;
    - cell_289 ICGx8DC_ASAP7_75t_L + PLACED ( 85914 1350 ) N ;
    - cell_290 ICGx8DC_ASAP7_75t_L + PLACED ( 88506 1350 ) N ;
    - cell_291 ICGx8DC_ASAP7_75t_L + PLACED ( 91098 1350 ) N ;
    - cell_292 ICGx8DC_ASAP7_75t_L + PLACED ( 93690 1350 ) N ;
    - cell_293 ICGx8DC_ASAP7_75t_L + PLACED ( 96282 1350 ) N ;
    - cell_294 ICGx8DC_ASAP7_75t_L + PLACED ( 98874 1350 ) N ;
    - cell_295 ICGx8DC_ASAP7_75t_L + PLACED ( 101466 1350 ) N ;
    - cell_296 ICGx8DC_ASAP7_75t_L + PLACED ( 104058 1350 ) N ;
    - cell_297 ICGx8DC_ASAP7_75t_L + PLACED ( 106650 1350 ) N ;
    - cell_298 ICGx8DC_ASAP7_75t_L + PLACED ( 109242 1350 ) N ;
    - cell_299 ICGx8DC_ASAP7_75t_L + PLACED ( 111834 1350 ) N ;
    - cell_300 ICGx8DC_ASAP7_75t_L + PLACED ( 114426 1350 ) N ;
    - cell_301 ICGx8DC_ASAP7_75t_L + PLACED ( 117018 1350 ) N ;
    - cell_302 ICGx8DC_ASAP7_75t_L + PLACED ( 119610 1350 ) N ;
    - cell_303 ICGx8DC_ASAP7_75t_L + PLACED ( 122202 1350 ) N ;
    - cell_304 ICGx8DC_ASAP7_75t_L + PLACED ( 124794 1350 ) N ;
    - cell_305 ICGx8DC_ASAP7_75t_L + PLACED ( 127386 1350 ) N ;
    - cell_306 ICGx8DC_ASAP7_75t_L + PLACED ( 129978 1350 ) N ;
    - cell_307 ICGx8DC_ASAP7_75t_L + PLACED ( 132570 1350 ) N ;
    - cell_308 ICGx8DC_ASAP7_75t_L + PLACED ( 135162 1350 ) N ;
    - cell_309 ICGx8DC_ASAP7_75t_L + PLACED ( 137754 1350 ) N ;
    - cell_310 ICGx8DC_ASAP7_75t_L + PLACED ( 140346 1350 ) N ;
    - cell_311 ICGx8DC_ASAP7_75t_L + PLACED ( 142938 1350 ) N ;
    - cell_312 ICGx8DC_ASAP7_75t_L + PLACED ( 145530 1350 ) N ;
    - cell_313 ICGx8DC_ASAP7_75t_L + PLACED ( 148122 1350 ) N ;
    - cell_314 ICGx8DC_ASAP7_75t_L + PLACED ( 150714 1350 ) N ;
    - cell_315 ICGx8DC_ASAP7_75t_L + PLACED ( 153306 1350 ) N ;
    - cell_316 ICGx8DC_ASAP7_75t_L + PLACED ( 155898 1350 ) N ;
    - cell_317 ICGx8DC_ASAP7_75t_L + PLACED ( 158490 1350 ) N ;
    - cell_318 ICGx8DC_ASAP7_75t_L + PLACED ( 161082 1350 ) N ;
    - cell_319 ICGx8DC_ASAP7_75t_L + PLACED ( 163674 1350 ) N ;
    - TAP_10 TAPCELL_ASAP7_75t_L + FIXED ( 270 1620 ) FS ;
    - TAP_11 TAPCELL_ASAP7_75t_L + FIXED ( 166644 1620 ) FS ;
    - cell_320 ICGx8DC_ASAP7_75t_L + PLACED ( 378 1620 ) FS ;
    - cell_321 ICGx8DC_ASAP7_75t_L + PLACED ( 2970 1620 ) FS ;
    - cell_322 ICGx8DC_ASAP7_75t_L + PLACED ( 5562 1620 ) FS ;
    - cell_323 ICGx8DC_ASAP7_75t_L + PLACED ( 8154 1620 ) FS ;
    - cell_324 ICGx8DC_ASAP7_75t_L + PLACED ( 10746 1620 ) FS ;
    - cell_325 ICGx8DC_ASAP7_75t_L + PLACED ( 13338 1620 ) FS ;
    - cell_326 ICGx8DC_ASAP7_75t_L + PLACED ( 15930 1620 ) FS ;
    - cell_327 ICGx8DC_ASAP7_75t_L + PLACED ( 18522 1620 ) FS ;
    - cell_328 ICGx8DC_ASAP7_75t_L + PLACED ( 21114 1620 ) FS ;
    - cell_329 ICGx8DC_ASAP7_75t_L + PLACED ( 23706 1620 ) FS ;
    - cell_330 ICGx8DC_ASAP7_75t_L + PLACED ( 26298 1620 ) FS ;
    - cell_331 ICGx8DC_ASAP7_75t_L + PLACED ( 28890 1620 ) FS ;
    - cell_332 ICGx8DC_ASAP7_75t_L + PLACED ( 31482 1620 ) FS ;
    - cell_333 ICGx8DC_ASAP7_75t_L + PLACED ( 34074 1620 ) FS ;
    - cell_334 ICGx8DC_ASAP7_75t_L + PLACED ( 36666 1620 ) FS ;
    - cell_335 ICGx8DC_ASAP7_75t_L + PLACED ( 39258 1620 ) FS ;
    - cell_336 ICGx8DC_ASAP7_75t_L + PLACED ( 41850 1620 ) FS ;
    - cell_337 ICGx8DC_ASAP7_75t_L + PLACED ( 44442 1620 ) FS ;
    - cell_338 ICGx8DC_ASAP7_75t_L + PLACED ( 47034 1620 ) FS ;
    - cell_339 ICGx8DC_ASAP7_75t_L + PLACED ( 49626 1620 ) FS ;
    - cell_340 ICGx8DC_ASAP7_75t_L + PLACED ( 52218 1620 ) FS ;
    - cell_341 ICGx8DC_ASAP7_75t_L + PLACED ( 54810 1620 ) FS ;
    - cell_342 ICGx8DC_ASAP7_75t_L + PLACED ( 57402 1620 ) FS ;
    - cell_343 ICGx8DC_ASAP7_75t_L + PLACED ( 59994 1620 ) FS ;
    - cell_344 ICGx8DC_ASAP7_75t_L + PLACED ( 62586 1620 ) FS ;
    - cell_345 ICGx8DC_ASAP7_75t_L + PLACED ( 65178 1620 ) FS ;
    - cell_346 ICGx8DC_ASAP7_75t_L + PLACED ( 67770 1620 ) FS ;
    - cell_347 ICGx8DC_ASAP7_75t_L + PLACED ( 70362 1620 ) FS ;
    - cell_348 ICGx8DC_ASAP7_75t_L + PLACED ( 72954 1620 ) FS ;
    - cell_349 ICGx8DC_ASAP7_75t_L + PLACED ( 75546 1620 ) FS ;
    - cell_350 ICGx8DC_ASAP7_75t_L + PLACED ( 78138 1620 ) FS ;
    - cell_351 ICGx8DC_ASAP7_75t_L + PLACED ( 80730 1620 ) FS ;
    - cell_352 ICGx8DC_ASAP7_75t_L + PLACED ( 83322 1620 ) FS ;
    - cell_353 ICGx8DC_ASAP7_75t_L + PLACED ( 85914 1620 ) FS ;
    - cell_354 ICGx8DC_ASAP7_75t_L + PLACED ( 88506 1620 ) FS ;
    - cell_355 ICGx8DC_ASAP7_75t_L + PLACED ( 91098 1620 ) FS ;
    - cell_356 ICGx8DC_ASAP7_75t_L + PLACED ( 93690 1620 ) FS ;
    - cell_357 ICGx8DC_ASAP7_75t_L + PLACED ( 96282 1620 ) FS ;
    - cell_358 ICGx8DC_ASAP7_75t_L + PLACED ( 98874 1620 ) FS ;
    - cell_359 ICGx8DC_ASAP7_75t_L + PLACED ( 101466 1620 ) FS ;
    - cell_360 ICGx8DC_ASAP7_75t_L + PLACED ( 104058 1620 ) FS ;
    - cell_361 ICGx8DC_ASAP7_75t_L + PLACED ( 106650 1620 ) FS ;
    - cell_362 ICGx8DC_ASAP7_75t_L + PLACED ( 109242 1620 ) FS ;
    - cell_363 ICGx8DC_ASAP7_75t_L + PLACED ( 111834 1620 ) FS ;
    - cell_364 ICGx8DC_ASAP7_75t_L + PLACED ( 114426 1620 ) FS ;
    - cell_365 ICGx8DC_ASAP7_75t_L + PLACED ( 117018 1620 ) FS ;
    - cell_366 ICGx8DC_ASAP7_75t_L + PLACED ( 119610 1620 ) FS ;
    - cell_367 ICGx8DC_ASAP7_75t_L + PLACED ( 122202 1620 ) FS ;
    - cell_368 ICGx8DC_ASAP7_75t_L + PLACED ( 124794 1620 ) FS ;
    - cell_369 ICGx8DC_ASAP7_75t_L + PLACED ( 127386 1620 ) FS ;
    - cell_370 ICGx8DC_ASAP7_75t_L + PLACED ( 129978 1620 ) FS ;
    - cell_371 ICGx8DC_ASAP7_75t_L + PLACED ( 132570 1620 ) FS ;
    - cell_372 ICGx8DC_ASAP7_75t_L + PLACED ( 135162 1620 ) FS ;
    - cell_373 ICGx8DC_ASAP7_75t_L + PLACED ( 137754 1620 ) FS ;
    - cell_374 ICGx8DC_ASAP7_75t_L + PLACED ( 140346 1620 ) FS ;
    - cell_375 ICGx8DC_ASAP7_75t_L + PLACED ( 142938 1620 ) FS ;
    - cell_376 ICGx8DC_ASAP7_75t_L + PLACED ( 145530 1620 ) FS ;
    - cell_377 ICGx8DC_ASAP7_75t_L + PLACED ( 148122 1620 ) FS ;
    - cell_378 ICGx8DC_ASAP7_75t_L + PLACED ( 150714 1620 ) FS ;
    - cell_379 ICGx8DC_ASAP7_75t_L + PLACED ( 153306 1620 ) FS ;
    - cell_380 ICGx8DC_ASAP7_75t_L + PLACED ( 155898 1620 ) FS ;
    - cell_381 ICGx8DC_ASAP7_75t_L + PLACED ( 158490 1620 ) FS ;
    - cell_382 ICGx8DC_ASAP7_75t_L + PLACED ( 161082 1620 ) FS ;
    - cell_383 ICGx8DC_ASAP7_75t_L + PLACED ( 163674 1620 ) FS ;
    - TAP_12 TAPCELL_ASAP7_75t_L + FIXED ( 270 1890 ) N ;
    - TAP_13 TAPCELL_ASAP7_75t_L + FIXED ( 166644 1890 ) N ;
    - cell_384 ICGx8DC_ASAP7_75t_L + PLACED ( 378 1890 ) N ;
    - cell_385 ICGx8DC_ASAP7_75t_L + PLACED ( 2970 1890 ) N ;
    - cell_386 ICGx8DC_ASAP7_75t_L + PLACED ( 5562 1890 ) N ;
    - cell_387 ICGx8DC_ASAP7_75t_L + PLACED ( 8154 1890 ) N ;
    - cell_388 ICGx8DC_ASAP7_75t_L + PLACED ( 10746 1890 ) N ;
    - cell_389 ICGx8DC_ASAP7_75t_L + PLACED ( 13338 1890 ) N ;
    - cell_390 ICGx8DC_ASAP7_75t_L + PLACED ( 15930 1890 ) N ;
    - cell_391 ICGx8DC_ASAP7_75t_L + PLACED ( 18522 1890 ) N ;
    - cell_392 ICGx8DC_ASAP7_75t_L + PLACED ( 21114 1890 ) N ;
    - cell_393 ICGx8DC_ASAP7_75t_L + PLACED ( 23706 1890 ) N ;
    - cell_394 ICGx8DC_ASAP7_75t_L + PLACED ( 26298 1890 ) N ;
    - cell_395 ICGx8DC_ASAP7_75t_L + PLACED ( 28890 1890 ) N ;
    - cell_396 ICGx8DC_ASAP7_75t_L + PLACED ( 31482 1890 ) N ;
    - cell_397 ICGx8DC_ASAP7_75t_L + PLACED ( 34074 1890 ) N ;
    - cell_398 ICGx8DC_ASAP7_75t_L + PLACED ( 36666 1890 ) N ;
    - cell_399 ICGx8DC_ASAP7_75t_L + PLACED ( 39258 1890 ) N ;
    - cell_400 ICGx8DC_ASAP7_75t_L + PLACED ( 41850 1890 ) N ;
    - cell_401 ICGx8DC_ASAP7_75t_L + PLACED ( 44442 1890 ) N ;
    - cell_402 ICGx8DC_ASAP7_75t_L + PLACED ( 47034 1890 ) N ;
    - cell_403 ICGx8DC_ASAP7_75t_L + PLACED ( 49626 1890 ) N ;
    - cell_404 ICGx8DC_ASAP7_75t_L + PLACED ( 52218 1890 ) N ;
    - cell_405 ICGx8DC_ASAP7_75t_L + PLACED ( 54810 1890 ) N ;
    - cell_406 ICGx8DC_ASAP7_75t_L + PLACED ( 57402 1890 ) N ;
    - cell_407 ICGx8DC_ASAP7_75t_L + PLACED ( 59994 1890 ) N ;
    - cell_408 ICGx8DC_ASAP7_75t_L + PLACED ( 62586 1890 ) N ;
    - cell_409 ICGx8DC_ASAP7_75t_L + PLACED ( 65178 1890 ) N ;
    - cell_410 ICGx8DC_ASAP7_75t_L + PLACED ( 67770 1890 ) N ;
    - cell_411 ICGx8DC_ASAP7_75t_L + PLACED ( 70362 1890 ) N ;
    - cell_412 ICGx8DC_ASAP7_75t_L + PLACED ( 72954 1890 ) N ;
    - cell_413 ICGx8DC_ASAP7_75t_L + PLACED ( 75546 1890 ) N ;
    - cell_414 ICGx8DC_ASAP7_75t_L + PLACED ( 78138 1890 ) N ;
    - cell_415 ICGx8DC_ASAP7_75t_L + PLACED ( 80730 1890 ) N ;
    - cell_416 ICGx8DC_ASAP7_75t_L + PLACED ( 83322 1890 ) N ;
    - cell_417 ICGx8DC_ASAP7_75t_L + PLACED ( 85914 1890 ) N ;
    - cell_418 ICGx8DC_ASAP7_75t_L + PLACED ( 88506 1890 ) N ;
    - cell_419 ICGx8DC_ASAP7_75t_L + PLACED ( 91098 1890 ) N ;
    - cell_420 ICGx8DC_ASAP7_75t_L + PLACED ( 93690 1890 ) N ;
    - cell_421 ICGx8DC_ASAP7_75t_L + PLACED ( 96282 1890 ) N ;
    - cell_422 ICGx8DC_ASAP7_75t_L + PLACED ( 98874 1890 ) N ;
    - cell_423 ICGx8DC_ASAP7_75t_L + PLACED ( 101466 1890 ) N ;
    - cell_424 ICGx8DC_ASAP7_75t_L + PLACED ( 104058 1890 ) N ;
    - cell_425 ICGx8DC_ASAP7_75t_L + PLACED ( 106650 1890 ) N ;
    - cell_426 ICGx8DC_ASAP7_75t_L + PLACED ( 109242 1890 ) N ;
    - cell_427 ICGx8DC_ASAP7_75t_L + PLACED ( 111834 1890 ) N ;
    - cell_428 ICGx8DC_ASAP7_75t_L + PLACED ( 114426 1890 ) N ;
    - cell_429 ICGx8DC_ASAP7_75t_L + PLACED ( 117018 1890 ) N ;
    - cell_430 ICGx8DC_ASAP7_75t_L + PLACED ( 119610 1890 ) N ;
    - cell_431 ICGx8DC_ASAP7_75t_L + PLACED ( 122202 1890 ) N ;
    - cell_432 ICGx8DC_ASAP7_75t_L + PLACED ( 124794 1890 ) N ;
    - cell_433 ICGx8DC_ASAP7_75t_L + PLACED ( 127386 1890 ) N ;
    - cell_434 ICGx8DC_ASAP7_75t_L + PLACED ( 129978 1890 ) N ;
    - cell_435 ICGx8DC_ASAP7_75t_L + PLACED ( 132570 1890 ) N ;
    - cell_436 ICGx8DC_ASAP7_75t_L + PLACED ( 135162 1890 ) N ;
    - cell_437 ICGx8DC_ASAP7_75t_L + PLACED ( 137754 1890 ) N ;
    - cell_438 ICGx8DC_ASAP7_75t_L + PLACED ( 140346 1890 ) N ;
    - cell_439 ICGx8DC_ASAP7_75t_L + PLACED ( 142938 1890 ) N ;
    - cell_440 ICGx8DC_ASAP7_75t_L + PLACED ( 145530 1890 ) N ;
    - cell_441 ICGx8DC_ASAP7_75t_L + PLACED ( 148122 1890 ) N ;
    - cell_442 ICGx8DC_ASAP7_75t_L + PLACED ( 150714 1890 ) N ;
    - cell_443 ICGx8DC_ASAP7_75t_L + PLACED ( 153306 1890 ) N ;
    - cell_444 ICGx8DC_ASAP7_75t_L + PLACED ( 155898 1890 ) N ;
    - cell_445 ICGx8DC_ASAP7_75t_L + PLACED ( 158490 1890 ) N ;
    - cell_446 ICGx8DC_ASAP7_75t_L + PLACED ( 161082 1890 ) N ;
    - cell_447 ICGx8DC_ASAP7_75t_L + PLACED ( 163674 1890 ) N ;
    - TAP_14 TAPCELL_ASAP7_75t_L + FIXED ( 270 2160 ) FS ;
    - TAP_15 TAPCELL_ASAP7_75t_L + FIXED ( 166644 2160 ) FS ;
    - cell_448 ICGx8DC_ASAP7_75t_L + PLACED ( 378 2160 ) FS ;
    - cell_449 ICGx8DC_ASAP7_75t_L + PLACED ( 2970 2160 ) FS ;
    - cell_450 ICGx8DC_ASAP7_75t_L + PLACED ( 5562 2160 ) FS ;
    - cell_451 ICGx8DC_ASAP7_75t_L + PLACED ( 8154 2160 ) FS ;
    - cell_452 ICGx8DC_ASAP7_75t_L + PLACED ( 10746 2160 ) FS ;
    - cell_453 ICGx8DC_ASAP7_75t_L + PLACED ( 13338 2160 ) FS ;
    - cell_454 ICGx8DC_ASAP7_75t_L + PLACED ( 15930 2160 ) FS ;
    - cell_455 ICGx8DC_ASAP7_75t_L + PLACED ( 18522 2160 ) FS ;
    - cell_456 ICGx8DC_ASAP7_75t_L + PLACED ( 21114 2160 ) FS ;
    - cell_457 ICGx8DC_ASAP7_75t_L + PLACED ( 23706 2160 ) FS ;
    - cell_458 ICGx8DC_ASAP7_75t_L + PLACED ( 26298 2160 ) FS ;
    - cell_459 ICGx8DC_ASAP7_75t_L + PLACED ( 28890 2160 ) FS ;
    - cell_460 ICGx8DC_ASAP7_75t_L + PLACED ( 31482 2160 ) FS ;
    - cell_461 ICGx8DC_ASAP7_75t_L + PLACED ( 34074 2160 ) FS ;
    - cell_462 ICGx8DC_ASAP7_75t_L + PLACED ( 36666 2160 ) FS ;
    - cell_463 ICGx8DC_ASAP7_75t_L + PLACED ( 39258 2160 ) FS ;
    - cell_464 ICGx8DC_ASAP7_75t_L + PLACED ( 41850 2160 ) FS ;
    - cell_465 ICGx8DC_ASAP7_75t_L + PLACED ( 44442 2160 ) FS ;
    - cell_466 ICGx8DC_ASAP7_75t_L + PLACED ( 47034 2160 ) FS ;
    - cell_467 ICGx8DC_ASAP7_75t_L + PLACED ( 49626 2160 ) FS ;
    - cell_468 ICGx8DC_ASAP7_75t_L + PLACED ( 52218 2160 ) FS ;
    - cell_469 ICGx8DC_ASAP7_75t_L + PLACED ( 54810 2160 ) FS ;
    - cell_470 ICGx8DC_ASAP7_75t_L + PLACED ( 57402 2160 ) FS ;
    - cell_471 ICGx8DC_ASAP7_75t_L + PLACED ( 59994 2160 ) FS ;
    - cell_472 ICGx8DC_ASAP7_75t_L + PLACED ( 62586 2160 ) FS ;
    - cell_473 ICGx8DC_ASAP7_75t_L + PLACED ( 65178 2160 ) FS ;
    - cell_474 ICGx8DC_ASAP7_75t_L + PLACED ( 67770 2160 ) FS ;
    - cell_475 ICGx8DC_ASAP7_75t_L + PLACED ( 70362 2160 ) FS ;
    - cell_476 ICGx8DC_ASAP7_75t_L + PLACED ( 72954 2160 ) FS ;
    - cell_477 ICGx8DC_ASAP7_75t_L + PLACED ( 75546 2160 ) FS ;
    - cell_478 ICGx8DC_ASAP7_75t_L + PLACED ( 78138 2160 ) FS ;
    - cell_479 ICGx8DC_ASAP7_75t_L + PLACED ( 80730 2160 ) FS ;
    - cell_480 ICGx8DC_ASAP7_75t_L + PLACED ( 83322 2160 ) FS ;
    - cell_481 ICGx8DC_ASAP7_75t_L + PLACED ( 85914 2160 ) FS ;
    - cell_482 ICGx8DC_ASAP7_75t_L + PLACED ( 88506 2160 ) FS ;
    - cell_483 ICGx8DC_ASAP7_75t_L + PLACED ( 91098 2160 ) FS ;
    - cell_484 ICGx8DC_ASAP7_75t_L + PLACED ( 93690 2160 ) FS ;
    - cell_485 ICGx8DC_ASAP7_75t_L + PLACED ( 96282 2160 ) FS ;
    - cell_486 ICGx8DC_ASAP7_75t_L + PLACED ( 98874 2160 ) FS ;
    - cell_487 ICGx8DC_ASAP7_75t_L + PLACED ( 101466 2160 ) FS ;
    - cell_488 ICGx8DC_ASAP7_75t_L + PLACED ( 104058 2160 ) FS ;
    - cell_489 ICGx8DC_ASAP7_75t_L + PLACED ( 106650 2160 ) FS ;
    - cell_490 ICGx8DC_ASAP7_75t_L + PLACED ( 109242 2160 ) FS ;
    - cell_491 ICGx8DC_ASAP7_75t_L + PLACED ( 111834 2160 ) FS ;
    - cell_492 ICGx8DC_ASAP7_75t_L + PLACED ( 114426 2160 ) FS ;
    - cell_493 ICGx8DC_ASAP7_75t_L + PLACED ( 117018 2160 ) FS ;
    - cell_494 ICGx8DC_ASAP7_75t_L + PLACED ( 119610 2160 ) FS ;
    - cell_495 ICGx8DC_ASAP7_75t_L + PLACED ( 122202 2160 ) FS ;
    - cell_496 ICGx8DC_ASAP7_75t_L + PLACED ( 124794 2160 ) FS ;
    - cell_497 ICGx8DC_ASAP7_75t_L + PLACED ( 127386 2160 ) FS ;
    - cell_498 ICGx8DC_ASAP7_75t_L + PLACED ( 129978 2160 ) FS ;
    - cell_499 ICGx8DC_ASAP7_75t_L + PLACED ( 132570 2160 ) FS ;
    - cell_500 ICGx8DC_ASAP7_75t_L + PLACED ( 135162 2160 ) FS ;
    - cell_501 ICGx8DC_ASAP7_75t_L + PLACED ( 137754 2160 ) FS ;
    - cell_502 ICGx8DC_ASAP7_75t_L + PLACED ( 140346 2160 ) FS ;
    - cell_503 ICGx8DC_ASAP7_75t_L + PLACED ( 142938 2160 ) FS ;
    - cell_504 ICGx8DC_ASAP7_75t_L + PLACED ( 145530 2160 ) FS ;
    - cell_505 ICGx8DC_ASAP7_75t_L + PLACED ( 148122 2160 ) FS ;
    - cell_506 ICGx8DC_ASAP7_75t_L + PLACED ( 150714 2160 ) FS ;
    - cell_507 ICGx8DC_ASAP7_75t_L + PLACED ( 153306 2160 ) FS ;
    - cell_508 ICGx8DC_ASAP7_75t_L + PLACED ( 155898 2160 ) FS ;
    - cell_509 ICGx8DC_ASAP7_75t_L + PLACED ( 158490 2160 ) FS ;
    - cell_510 ICGx8DC_ASAP7_75t_L + PLACED ( 161082 2160 ) FS ;
    - cell_511 ICGx8DC_ASAP7_75t_L + PLACED ( 163674 2160 ) FS ;
    - TAP_16 TAPCELL_ASAP7_75t_L + FIXED ( 270 2430 ) N ;
    - TAP_17 TAPCELL_ASAP7_75t_L + FIXED ( 166644 2430 ) N ;
    - cell_512 ICGx8DC_ASAP7_75t_L + PLACED ( 378 2430 ) N ;
    - cell_513 ICGx8DC_ASAP7_75t_L + PLACED ( 2970 2430 ) N ;
    - cell_514 ICGx8DC_ASAP7_75t_L + PLACED ( 5562 2430 ) N ;
    - cell_515 ICGx8DC_ASAP7_75t_L + PLACED ( 8154 2430 ) N ;
    - cell_516 ICGx8DC_ASAP7_75t_L + PLACED ( 10746 2430 ) N ;
    - cell_517 ICGx8DC_ASAP7_75t_L + PLACED ( 13338 2430 ) N ;
    - cell_518 ICGx8DC_ASAP7_75t_L + PLACED ( 15930 2430 ) N ;
    - cell_519 ICGx8DC_ASAP7_75t_L + PLACED ( 18522 2430 ) N ;
    - cell_520 ICGx8DC_ASAP7_75t_L + PLACED ( 21114 2430 ) N ;
    - cell_521 ICGx8DC_ASAP7_75t_L + PLACED ( 23706 2430 ) N ;
    - cell_522 ICGx8DC_ASAP7_75t_L + PLACED ( 26298 2430 ) N ;
    - cell_523 ICGx8DC_ASAP7_75t_L + PLACED ( 28890 2430 ) N ;
    - cell_524 ICGx8DC_ASAP7_75t_L + PLACED ( 31482 2430 ) N ;
    - cell_525 ICGx8DC_ASAP7_75t_L + PLACED ( 34074 2430 ) N ;
    - cell_526 ICGx8DC_ASAP7_75t_L + PLACED ( 36666 2430 ) N ;
    - cell_527 ICGx8DC_ASAP7_75t_L + PLACED ( 39258 2430 ) N ;
    - cell_528 ICGx8DC_ASAP7_75t_L + PLACED ( 41850 2430 ) N ;
    - cell_529 ICGx8DC_ASAP7_75t_L + PLACED ( 44442 2430 ) N ;
    - cell_530 ICGx8DC_ASAP7_75t_L + PLACED ( 47034 2430 ) N ;
    - cell_531 ICGx8DC_ASAP7_75t_L + PLACED ( 49626 2430 ) N ;
    - cell_532 ICGx8DC_ASAP7_75t_L + PLACED ( 52218 2430 ) N ;
    - cell_533 ICGx8DC_ASAP7_75t_L + PLACED ( 54810 2430 ) N ;
    - cell_534 ICGx8DC_ASAP7_75t_L + PLACED ( 57402 2430 ) N ;
    - cell_535 ICGx8DC_ASAP7_75t_L + PLACED ( 59994 2430 ) N ;
    - cell_536 ICGx8DC_ASAP7_75t_L + PLACED ( 62586 2430 ) N ;
    - cell_537 ICGx8DC_ASAP7_75t_L + PLACED ( 65178 2430 ) N ;
    - cell_538 ICGx8DC_ASAP7_75t_L + PLACED ( 67770 2430 ) N ;
    - cell_539 ICGx8DC_ASAP7_75t_L + PLACED ( 70362 2430 ) N ;
    - cell_540 ICGx8DC_ASAP7_75t_L + PLACED ( 72954 2430 ) N ;
    - cell_541 ICGx8DC_ASAP7_75t_L + PLACED ( 75546 2430 ) N ;
    - cell_542 ICGx8DC_ASAP7_75t_L + PLACED ( 78138 2430 ) N ;
    - cell_543 ICGx8DC_ASAP7_75t_L + PLACED ( 80730 2430 ) N ;
    - cell_544 ICGx8DC_ASAP7_75t_L + PLACED ( 83322 2430 ) N ;
    - cell_545 ICGx8DC_ASAP7_75t_L + PLACED ( 85914 2430 ) N ;
    - cell_546 ICGx8DC_ASAP7_75t_L + PLACED ( 88506 2430 ) N ;
    - cell_547 ICGx8DC_ASAP7_75t_L + PLACED ( 91098 2430 ) N ;
    - cell_548 ICGx8DC_ASAP7_75t_L + PLACED ( 93690 2430 ) N ;
    - cell_549 ICGx8DC_ASAP7_75t_L + PLACED ( 96282 2430 ) N ;
    - cell_550 ICGx8DC_ASAP7_75t_L + PLACED ( 98874 2430 ) N ;
    - cell_551 ICGx8DC_ASAP7_75t_L + PLACED ( 101466 2430 ) N ;
    - cell_552 ICGx8DC_ASAP7_75t_L + PLACED ( 104058 2430 ) N ;
    - cell_553 ICGx8DC_ASAP7_75t_L + PLACED ( 106650 2430 ) N ;
    - cell_554 ICGx8DC_ASAP7_75t_L + PLACED ( 109242 2430 ) N ;
    - cell_555 ICGx8DC_ASAP7_75t_L + PLACED ( 111834 2430 ) N ;
    - cell_556 ICGx8DC_ASAP7_75t_L + PLACED ( 114426 2430 ) N ;
    - cell_557 ICGx8DC_ASAP7_75t_L + PLACED ( 117018 2430 ) N ;
    - cell_558 ICGx8DC_ASAP7_75t_L + PLACED ( 119610 2430 ) N ;
    - cell_559 ICGx8DC_ASAP7_75t_L + PLACED ( 122202 2430 ) N ;
    - cell_560 ICGx8DC_ASAP7_75t_L + PLACED ( 124794 2430 ) N ;
    - cell_561 ICGx8DC_ASAP7_75t_L + PLACED ( 127386 2430 ) N ;
    - cell_562 ICGx8DC_ASAP7_75t_L + PLACED ( 129978 2430 ) N ;
    - cell_563 ICGx8DC_ASAP7_75t_L + PLACED ( 132570 2430 ) N ;
    - cell_564 ICGx8DC_ASAP7_75t_L + PLACED ( 135162 2430 ) N ;
    - cell_565 ICGx8DC_ASAP7_75t_L + PLACED ( 137754 2430 ) N ;
    - cell_566 ICGx8DC_ASAP7_75t_L + PLACED ( 140346 2430 ) N ;
    - cell_567 ICGx8DC_ASAP7_75t_L + PLACED ( 142938 2430 ) N ;
    - cell_568 ICGx8DC_ASAP7_75t_L + PLACED ( 145530 2430 ) N ;
    - cell_569 ICGx8DC_ASAP7_75t_L + PLACED ( 148122 2430 ) N ;
    - u_port.key_q\[0\]$_DFF_P_ SDFHx4_ASAP7_75t_L + PLACED ( 150714 2430 ) N ;
    - u_port.key_q\[1\]$_DFF_P_ SDFHx4_ASAP7_75t_L + PLACED ( 152388 2430 ) N ;
    - u_port.key_q\[2\]$_DFF_P_ SDFHx4_ASAP7_75t_L + PLACED ( 154062 2430 ) N ;
    - scan_lockup_1 DLLx1_ASAP7_75t_L + PLACED ( 155736 2430 ) N ;
    - u_port.key_q\[3\]$_DFF_P_ SDFHx4_ASAP7_75t_L + PLACED ( 156546 2430 ) N ;
    - FILLER_8_0 DECAPx10_ASAP7_75t_L + PLACED ( 158220 2430 ) N ;
    - FILLER_8_1 DECAPx10_ASAP7_75t_L + PLACED ( 159408 2430 ) N ;
    - FILLER_8_2 DECAPx10_ASAP7_75t_L + PLACED ( 160596 2430 ) N ;
    - FILLER_8_3 DECAPx10_ASAP7_75t_L + PLACED ( 161784 2430 ) N ;
    - TAP_18 TAPCELL_ASAP7_75t_L + FIXED ( 270 2700 ) FS ;
    - TAP_19 TAPCELL_ASAP7_75t_L + FIXED ( 166644 2700 ) FS ;
    - TAP_20 TAPCELL_ASAP7_75t_L + FIXED ( 270 2970 ) N ;
    - TAP_21 TAPCELL_ASAP7_75t_L + FIXED ( 166644 2970 ) N ;
    - TAP_22 TAPCELL_ASAP7_75t_L + FIXED ( 270 3240 ) FS ;
    - TAP_23 TAPCELL_ASAP7_75t_L + FIXED ( 166644 3240 ) FS ;
    - TAP_24 TAPCELL_ASAP7_75t_L + FIXED ( 270 3510 ) N ;
    - TAP_25 TAPCELL_ASAP7_75t_L + FIXED ( 166644 3510 ) N ;
    - TAP_26 TAPCELL_ASAP7_75t_L + FIXED ( 270 3780 ) FS ;
    - TAP_27 TAPCELL_ASAP7_75t_L + FIXED ( 166644 3780 ) FS ;
END COMPONENTS
END DESIGN
