# Written by tests/cases/make_cases.py; edit that script, not this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pinto_ecc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 50000 ) ;
ROW ROW_0 asap7sc7p5t 73 295 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 73 565 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 73 835 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 73 1105 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 73 1375 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 73 1645 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 73 1915 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 73 2185 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 73 2455 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 73 2725 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 73 2995 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 73 3265 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 73 3535 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 73 3805 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 73 4075 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 73 4345 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 73 4615 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 73 4885 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 73 5155 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 73 5425 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 73 5695 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 73 5965 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 73 6235 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 73 6505 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 73 6775 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 73 7045 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 73 7315 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 73 7585 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 73 7855 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 73 8125 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 73 8395 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 73 8665 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 73 8935 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 73 9205 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 73 9475 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 73 9745 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 73 10015 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 73 10285 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 73 10555 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 73 10825 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 73 11095 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 73 11365 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 73 11635 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 73 11905 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 73 12175 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 73 12445 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 73 12715 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 73 12985 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 73 13255 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 73 13525 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 73 13795 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 73 14065 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 73 14335 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 73 14605 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 73 14875 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 73 15145 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 73 15415 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 73 15685 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 73 15955 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 73 16225 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 73 16495 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 73 16765 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 73 17035 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 73 17305 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 73 17575 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 73 17845 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 73 18115 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 73 18385 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 73 18655 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 73 18925 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 73 19195 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 73 19465 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 73 19735 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 73 20005 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 73 20275 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 73 20545 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 73 20815 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 73 21085 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 73 21355 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 73 21625 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 73 21895 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 73 22165 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 73 22435 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 73 22705 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 73 22975 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 73 23245 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 73 23515 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 73 23785 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 73 24055 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 73 24325 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 73 24595 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 73 24865 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 73 25135 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 73 25405 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 73 25675 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 73 25945 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 73 26215 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 73 26485 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 73 26755 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 73 27025 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 73 27295 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 73 27565 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 73 27835 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 73 28105 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 73 28375 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 73 28645 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 73 28915 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 73 29185 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 73 29455 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 73 29725 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 73 29995 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 73 30265 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 73 30535 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 73 30805 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 73 31075 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 73 31345 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 73 31615 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 73 31885 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 73 32155 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 73 32425 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 73 32695 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 73 32965 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 73 33235 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 73 33505 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 73 33775 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 73 34045 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 73 34315 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 73 34585 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 73 34855 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 73 35125 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 73 35395 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 73 35665 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 73 35935 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 73 36205 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 73 36475 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 73 36745 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 73 37015 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 73 37285 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 73 37555 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 73 37825 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 73 38095 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 73 38365 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 73 38635 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 73 38905 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 73 39175 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 73 39445 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 73 39715 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 73 39985 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 73 40255 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 73 40525 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 73 40795 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 73 41065 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 73 41335 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 73 41605 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 73 41875 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 73 42145 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 73 42415 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 73 42685 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 73 42955 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 73 43225 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 73 43495 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 73 43765 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 73 44035 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 73 44305 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 73 44575 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 73 44845 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 73 45115 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 73 45385 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 73 45655 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 73 45925 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 73 46195 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 73 46465 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 73 46735 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 73 47005 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 73 47275 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 73 47545 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 73 47815 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 73 48085 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 73 48355 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 73 48625 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 73 48895 N DO 3701 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 73 49165 FS DO 3701 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 73 49435 N DO 3701 BY 1 STEP 54 0 ;
TRACKS X 18 DO 5555 STEP 36 LAYER M1 ;
TRACKS Y 18 DO 1388 STEP 36 LAYER M1 ;
TRACKS X 18 DO 5555 STEP 36 LAYER M2 ;
TRACKS Y 18 DO 1388 STEP 36 LAYER M2 ;
TRACKS X 18 DO 5555 STEP 36 LAYER M3 ;
TRACKS Y 18 DO 1388 STEP 36 LAYER M3 ;
TRACKS X 18 DO 4166 STEP 48 LAYER M4 ;
TRACKS Y 18 DO 1041 STEP 48 LAYER M4 ;
TRACKS X 18 DO 4166 STEP 48 LAYER M5 ;
TRACKS Y 18 DO 1041 STEP 48 LAYER M5 ;
TRACKS X 18 DO 3125 STEP 64 LAYER M6 ;
TRACKS Y 18 DO 781 STEP 64 LAYER M6 ;
TRACKS X 18 DO 3125 STEP 64 LAYER M7 ;
TRACKS Y 18 DO 781 STEP 64 LAYER M7 ;
COMPONENTS 13 ;
    - u_lane0 ecc_lane + FIXED ( 20000 38000 ) N ;
    - u_lane1 ecc_lane + FIXED ( 52000 38000 ) N ;
    - u_bank0_ram0 fakeregfile_128x64 + FIXED ( 100000 2160 ) N ;
    - u_bank0_ram1 fakeregfile_128x64 + FIXED ( 130000 2160 ) N ;
    - u_scan_select_n INVx1_ASAP7_75t_R + PLACED ( 2000 2995 ) N ;
    - u_core_mux AO22x1_ASAP7_75t_R + PLACED ( 2162 2995 ) N ;
    - u_cfg_phase_q SDFHx1_ASAP7_75t_R + PLACED ( 2648 2995 ) N ;
    - u_irq_q SDFHx1_ASAP7_75t_R + PLACED ( 3998 2995 ) N ;
    - u_scan_out_128_buffer BUFx2_ASAP7_75t_R + PLACED ( 5348 2995 ) N ;
    - u_ready_q SDFHx1_ASAP7_75t_R + PLACED ( 5618 2995 ) N ;
    - u_ready_buffer_0 BUFx4f_ASAP7_75t_R + PLACED ( 6968 2995 ) N ;
    - u_ready_buffer_1 BUFx4f_ASAP7_75t_R + PLACED ( 7400 2995 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 7832 2995 ) N ;
END COMPONENTS
PINS 27 ;
    - clk_dfi0 + NET clk_dfi0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 24000 50000 ) N ;
    - dfi0_rddata[0] + NET dfi0_rddata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 22000 50000 ) N ;
    - ctl0_req_valid + NET ctl0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 24000 0 ) N ;
    - ctl0_req_ready + NET ctl0_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 84 )
        + PLACED ( 26000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 2941 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 5882 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 8824 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 11765 ) N ;
    - clk_dfi1 + NET clk_dfi1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 56000 50000 ) N ;
    - dfi1_rddata[0] + NET dfi1_rddata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 54000 50000 ) N ;
    - ctl1_req_valid + NET ctl1_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 56000 0 ) N ;
    - ctl1_req_ready + NET ctl1_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 84 )
        + PLACED ( 58000 0 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 14706 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 17647 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 20588 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 23529 ) N ;
    - scr_req_valid + NET scr_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 12000 0 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 26471 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 29412 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 32353 ) N ;
    - scan_in[128] + NET scan_in[128] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 35294 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 38235 ) N ;
    - scan_out[128] + NET scan_out[128] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 41176 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 44118 ) N ;
    - cfg_phase + NET cfg_phase + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 47059 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 2000 0 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 3000 ) N ;
END PINS
NETS 30 ;
    - clk_dfi0 ( PIN clk_dfi0 ) ( u_lane0 clk_dfi ) + USE SIGNAL ;
    - dfi0_rddata\[0\] ( PIN dfi0_rddata[0] ) ( u_lane0 dfi_rddata[0] ) + USE SIGNAL ;
    - ctl0_req_valid ( PIN ctl0_req_valid ) ( u_lane0 req_valid ) ( u_ready_q D ) + USE SIGNAL ;
    - ctl0_req_ready ( PIN ctl0_req_ready ) ( u_ready_buffer_0 Y ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_lane0 scan_in[0] ) + USE SIGNAL ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( u_lane0 scan_out[0] ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( u_lane0 scan_in[1] ) + USE SIGNAL ;
    - scan_out\[1\] ( PIN scan_out[1] ) ( u_lane0 scan_out[1] ) + USE SIGNAL ;
    - clk_dfi1 ( PIN clk_dfi1 ) ( u_lane1 clk_dfi ) + USE SIGNAL ;
    - dfi1_rddata\[0\] ( PIN dfi1_rddata[0] ) ( u_lane1 dfi_rddata[0] ) + USE SIGNAL ;
    - ctl1_req_valid ( PIN ctl1_req_valid ) ( u_lane1 req_valid ) + USE SIGNAL ;
    - ctl1_req_ready ( PIN ctl1_req_ready ) ( u_ready_buffer_1 Y ) + USE SIGNAL ;
    - scan_in\[16\] ( PIN scan_in[16] ) ( u_lane1 scan_in[0] ) + USE SIGNAL ;
    - scan_out\[16\] ( PIN scan_out[16] ) ( u_lane1 scan_out[0] ) + USE SIGNAL ;
    - scan_in\[17\] ( PIN scan_in[17] ) ( u_lane1 scan_in[1] ) + USE SIGNAL ;
    - scan_out\[17\] ( PIN scan_out[17] ) ( u_lane1 scan_out[1] ) + USE SIGNAL ;
    - scr_req_valid ( PIN scr_req_valid ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) ( u_core_mux B1 ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_scan_select_n A ) ( u_core_mux B2 ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_lane0 scan_en ) ( u_lane1 scan_en ) ( u_cfg_phase_q SE ) ( u_irq_q SE ) ( u_ready_q SE ) + USE SIGNAL ;
    - scan_in\[128\] ( PIN scan_in[128] ) ( u_cfg_phase_q SI ) + USE SIGNAL ;
    - axi_awvalid ( PIN axi_awvalid ) ( u_cfg_phase_q D ) + USE SIGNAL ;
    - scan_out\[128\] ( PIN scan_out[128] ) ( u_scan_out_128_buffer Y ) + USE SIGNAL ;
    - irq ( PIN irq ) ( u_irq_q QN ) ( u_ready_q SI ) + USE SIGNAL ;
    - cfg_phase ( PIN cfg_phase ) ( u_cfg_phase_q QN ) ( u_irq_q D ) ( u_irq_q SI ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_core_mux A1 ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) + USE SIGNAL ;
    - core_clock ( u_lane0 clk_core ) ( u_lane1 clk_core ) ( u_core_mux Y ) ( u_cfg_phase_q CLK ) ( u_irq_q CLK ) ( u_ready_q CLK ) + USE SIGNAL ;
    - scan_select_n ( u_scan_select_n Y ) ( u_core_mux A2 ) + USE SIGNAL ;
    - ready ( u_scan_out_128_buffer A ) ( u_ready_q QN ) ( u_ready_buffer_0 A ) ( u_ready_buffer_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
