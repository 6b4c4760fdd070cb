VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW core_row_0 CoreSite 100320 98280 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_1 CoreSite 100320 102060 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_2 CoreSite 100320 105840 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_3 CoreSite 100320 109620 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_4 CoreSite 100320 113400 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_5 CoreSite 100320 117180 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_6 CoreSite 100320 120960 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_7 CoreSite 100320 124740 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_8 CoreSite 100320 128520 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_9 CoreSite 100320 132300 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_10 CoreSite 100320 136080 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_11 CoreSite 100320 139860 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_12 CoreSite 100320 143640 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_13 CoreSite 100320 147420 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_14 CoreSite 100320 151200 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_15 CoreSite 100320 154980 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_16 CoreSite 100320 158760 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_17 CoreSite 100320 162540 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_18 CoreSite 100320 166320 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_19 CoreSite 100320 170100 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_20 CoreSite 100320 173880 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_21 CoreSite 100320 177660 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_22 CoreSite 100320 181440 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_23 CoreSite 100320 185220 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_24 CoreSite 100320 189000 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_25 CoreSite 100320 192780 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_26 CoreSite 100320 196560 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_27 CoreSite 100320 200340 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_28 CoreSite 100320 204120 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_29 CoreSite 100320 207900 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_30 CoreSite 100320 211680 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_31 CoreSite 100320 215460 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_32 CoreSite 100320 219240 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_33 CoreSite 100320 223020 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_34 CoreSite 100320 226800 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_35 CoreSite 100320 230580 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_36 CoreSite 100320 234360 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_37 CoreSite 100320 238140 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_38 CoreSite 100320 241920 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_39 CoreSite 100320 245700 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_40 CoreSite 100320 249480 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_41 CoreSite 100320 253260 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_42 CoreSite 100320 257040 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_43 CoreSite 100320 260820 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_44 CoreSite 100320 264600 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_45 CoreSite 100320 268380 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_46 CoreSite 100320 272160 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_47 CoreSite 100320 275940 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_48 CoreSite 100320 279720 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_49 CoreSite 100320 283500 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_50 CoreSite 100320 287280 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_51 CoreSite 100320 291060 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_52 CoreSite 100320 294840 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_53 CoreSite 100320 298620 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_54 CoreSite 100320 302400 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_55 CoreSite 100320 306180 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_56 CoreSite 100320 309960 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_57 CoreSite 100320 313740 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_58 CoreSite 100320 317520 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_59 CoreSite 100320 321300 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_60 CoreSite 100320 325080 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_61 CoreSite 100320 328860 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_62 CoreSite 100320 332640 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_63 CoreSite 100320 336420 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_64 CoreSite 100320 340200 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_65 CoreSite 100320 343980 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_66 CoreSite 100320 347760 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_67 CoreSite 100320 351540 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_68 CoreSite 100320 355320 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_69 CoreSite 100320 359100 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_70 CoreSite 100320 362880 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_71 CoreSite 100320 366660 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_72 CoreSite 100320 370440 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_73 CoreSite 100320 374220 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_74 CoreSite 100320 378000 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_75 CoreSite 100320 381780 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_76 CoreSite 100320 385560 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_77 CoreSite 100320 389340 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_78 CoreSite 100320 393120 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_79 CoreSite 100320 396900 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_80 CoreSite 100320 400680 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_81 CoreSite 100320 404460 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_82 CoreSite 100320 408240 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_83 CoreSite 100320 412020 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_84 CoreSite 100320 415800 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_85 CoreSite 100320 419580 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_86 CoreSite 100320 423360 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_87 CoreSite 100320 427140 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_88 CoreSite 100320 430920 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_89 CoreSite 100320 434700 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_90 CoreSite 100320 438480 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_91 CoreSite 100320 442260 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_92 CoreSite 100320 446040 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_93 CoreSite 100320 449820 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_94 CoreSite 100320 453600 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_95 CoreSite 100320 457380 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_96 CoreSite 100320 461160 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_97 CoreSite 100320 464940 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_98 CoreSite 100320 468720 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_99 CoreSite 100320 472500 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_100 CoreSite 100320 476280 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_101 CoreSite 100320 480060 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_102 CoreSite 100320 483840 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_103 CoreSite 100320 487620 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_104 CoreSite 100320 491400 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_105 CoreSite 100320 495180 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_106 CoreSite 100320 498960 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_107 CoreSite 100320 502740 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_108 CoreSite 100320 506520 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_109 CoreSite 100320 510300 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_110 CoreSite 100320 514080 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_111 CoreSite 100320 517860 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_112 CoreSite 100320 521640 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_113 CoreSite 100320 525420 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_114 CoreSite 100320 529200 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_115 CoreSite 100320 532980 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_116 CoreSite 100320 536760 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_117 CoreSite 100320 540540 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_118 CoreSite 100320 544320 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_119 CoreSite 100320 548100 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_120 CoreSite 100320 551880 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_121 CoreSite 100320 555660 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_122 CoreSite 100320 559440 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_123 CoreSite 100320 563220 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_124 CoreSite 100320 567000 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_125 CoreSite 100320 570780 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_126 CoreSite 100320 574560 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_127 CoreSite 100320 578340 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_128 CoreSite 100320 582120 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_129 CoreSite 100320 585900 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_130 CoreSite 100320 589680 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_131 CoreSite 100320 593460 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_132 CoreSite 100320 597240 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_133 CoreSite 100320 601020 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_134 CoreSite 100320 604800 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_135 CoreSite 100320 608580 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_136 CoreSite 100320 612360 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_137 CoreSite 100320 616140 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_138 CoreSite 100320 619920 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_139 CoreSite 100320 623700 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_140 CoreSite 100320 627480 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_141 CoreSite 100320 631260 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_142 CoreSite 100320 635040 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_143 CoreSite 100320 638820 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_144 CoreSite 100320 642600 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_145 CoreSite 100320 646380 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_146 CoreSite 100320 650160 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_147 CoreSite 100320 653940 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_148 CoreSite 100320 657720 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_149 CoreSite 100320 661500 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_150 CoreSite 100320 665280 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_151 CoreSite 100320 669060 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_152 CoreSite 100320 672840 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_153 CoreSite 100320 676620 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_154 CoreSite 100320 680400 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_155 CoreSite 100320 684180 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_156 CoreSite 100320 687960 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_157 CoreSite 100320 691740 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_158 CoreSite 100320 695520 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_159 CoreSite 100320 699300 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_160 CoreSite 100320 703080 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_161 CoreSite 100320 706860 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_162 CoreSite 100320 710640 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_163 CoreSite 100320 714420 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_164 CoreSite 100320 718200 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_165 CoreSite 100320 721980 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_166 CoreSite 100320 725760 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_167 CoreSite 100320 729540 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_168 CoreSite 100320 733320 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_169 CoreSite 100320 737100 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_170 CoreSite 100320 740880 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_171 CoreSite 100320 744660 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_172 CoreSite 100320 748440 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_173 CoreSite 100320 752220 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_174 CoreSite 100320 756000 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_175 CoreSite 100320 759780 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_176 CoreSite 100320 763560 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_177 CoreSite 100320 767340 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_178 CoreSite 100320 771120 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_179 CoreSite 100320 774900 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_180 CoreSite 100320 778680 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_181 CoreSite 100320 782460 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_182 CoreSite 100320 786240 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_183 CoreSite 100320 790020 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_184 CoreSite 100320 793800 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_185 CoreSite 100320 797580 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_186 CoreSite 100320 801360 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_187 CoreSite 100320 805140 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_188 CoreSite 100320 808920 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_189 CoreSite 100320 812700 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_190 CoreSite 100320 816480 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_191 CoreSite 100320 820260 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_192 CoreSite 100320 824040 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_193 CoreSite 100320 827820 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_194 CoreSite 100320 831600 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_195 CoreSite 100320 835380 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_196 CoreSite 100320 839160 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_197 CoreSite 100320 842940 FS DO 1666 BY 1 STEP 480 0 ;
ROW core_row_198 CoreSite 100320 846720 N DO 1666 BY 1 STEP 480 0 ;
ROW core_row_199 CoreSite 100320 850500 FS DO 1666 BY 1 STEP 480 0 ;
COMPONENTS 22 ;
    - tie_high sg13g2_tiehi + PLACED ( 119520 476280 ) N ;
    - tie_low sg13g2_tielo + PLACED ( 124320 476280 ) N ;
    - clock_chain_0 sg13g2_buf_1 + PLACED ( 105120 476280 ) N ;
    - clock_chain_1 sg13g2_buf_1 + PLACED ( 292320 476280 ) N ;
    - clock_chain_2 sg13g2_buf_1 + PLACED ( 484320 476280 ) N ;
    - clock_chain_3 sg13g2_buf_1 + PLACED ( 676320 476280 ) N ;
    - clock_chain_4 sg13g2_buf_1 + PLACED ( 868320 476280 ) N ;
    - clock_chain_5 sg13g2_buf_1 + PLACED ( 868320 665280 ) N ;
    - clock_chain_6 sg13g2_buf_1 + PLACED ( 676320 665280 ) N ;
    - clock_chain_7 sg13g2_buf_1 + PLACED ( 484320 665280 ) N ;
    - clock_chain_8 sg13g2_buf_1 + PLACED ( 292320 665280 ) N ;
    - clock_chain_9 sg13g2_buf_1 + PLACED ( 105120 665280 ) N ;
    - clock_chain_10 sg13g2_buf_1 + PLACED ( 105120 835380 ) FS ;
    - clock_chain_11 sg13g2_buf_1 + PLACED ( 484320 835380 ) FS ;
    - clock_chain_12 sg13g2_buf_1 + PLACED ( 868320 835380 ) FS ;
    - late_flop_0 sg13g2_dfrbpq_1 + PLACED ( 820320 846720 ) N ;
    - late_flop_1 sg13g2_dfrbpq_1 + PLACED ( 829920 846720 ) N ;
    - late_flop_2 sg13g2_dfrbpq_1 + PLACED ( 839520 846720 ) N ;
    - late_flop_3 sg13g2_dfrbpq_1 + PLACED ( 849120 846720 ) N ;
    - late_flop_4 sg13g2_dfrbpq_1 + PLACED ( 858720 846720 ) N ;
    - late_flop_5 sg13g2_dfrbpq_1 + PLACED ( 868320 846720 ) N ;
    - early_flop sg13g2_dfrbpq_1 + PLACED ( 109920 483840 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_port + DIRECTION INPUT + USE CLOCK
      + LAYER Metal3 ( -150 0 ) ( 150 600 ) + PLACED ( 0 500000 ) E ;
END PINS
NETS 16 ;
    - clk_port ( PIN clk_core ) ( clock_chain_0 A ) ( early_flop CLK ) ;
    - clock_stage_0 ( clock_chain_0 X ) ( clock_chain_1 A ) ;
    - clock_stage_1 ( clock_chain_1 X ) ( clock_chain_2 A ) ;
    - clock_stage_2 ( clock_chain_2 X ) ( clock_chain_3 A ) ;
    - clock_stage_3 ( clock_chain_3 X ) ( clock_chain_4 A ) ;
    - clock_stage_4 ( clock_chain_4 X ) ( clock_chain_5 A ) ;
    - clock_stage_5 ( clock_chain_5 X ) ( clock_chain_6 A ) ;
    - clock_stage_6 ( clock_chain_6 X ) ( clock_chain_7 A ) ;
    - clock_stage_7 ( clock_chain_7 X ) ( clock_chain_8 A ) ;
    - clock_stage_8 ( clock_chain_8 X ) ( clock_chain_9 A ) ;
    - clock_stage_9 ( clock_chain_9 X ) ( clock_chain_10 A ) ;
    - clock_stage_10 ( clock_chain_10 X ) ( clock_chain_11 A ) ;
    - clock_stage_11 ( clock_chain_11 X ) ( clock_chain_12 A ) ;
    - clock_stage_12 ( clock_chain_12 X ) ( late_flop_0 CLK ) ( late_flop_1 CLK ) ( late_flop_2 CLK ) ( late_flop_3 CLK ) ( late_flop_4 CLK ) ( late_flop_5 CLK ) ;
    - tie_low_net ( late_flop_0 D ) ( late_flop_1 D ) ( late_flop_2 D ) ( late_flop_3 D ) ( late_flop_4 D ) ( late_flop_5 D ) ( early_flop D ) ( tie_low L_LO ) ;
    - tie_high_net ( late_flop_0 RESET_B ) ( late_flop_1 RESET_B ) ( late_flop_2 RESET_B ) ( late_flop_3 RESET_B ) ( late_flop_4 RESET_B ) ( late_flop_5 RESET_B ) ( early_flop RESET_B ) ( tie_high L_HI ) ;
END NETS
END DESIGN
