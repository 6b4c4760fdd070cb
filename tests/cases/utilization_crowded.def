VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 67200 52920 ) ;
ROW core_row_0 CoreSite 9600 11340 N DO 100 BY 1 STEP 480 0 ;
ROW core_row_1 CoreSite 9600 15120 FS DO 100 BY 1 STEP 480 0 ;
ROW core_row_2 CoreSite 9600 18900 N DO 100 BY 1 STEP 480 0 ;
ROW core_row_3 CoreSite 9600 22680 FS DO 100 BY 1 STEP 480 0 ;
ROW core_row_4 CoreSite 9600 26460 N DO 100 BY 1 STEP 480 0 ;
ROW core_row_5 CoreSite 9600 30240 FS DO 100 BY 1 STEP 480 0 ;
ROW core_row_6 CoreSite 9600 34020 N DO 100 BY 1 STEP 480 0 ;
ROW core_row_7 CoreSite 9600 37800 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 52 ;
    - flop_0_0 sg13g2_dfrbpq_1 + PLACED ( 9600 11340 ) N ;
    - flop_0_1 sg13g2_dfrbpq_1 + PLACED ( 22560 11340 ) N ;
    - flop_0_2 sg13g2_dfrbpq_1 + PLACED ( 35520 11340 ) N ;
    - decap_0_81 sg13g2_decap_8 + PLACED ( 48480 11340 ) N ;
    - decap_0_88 sg13g2_decap_8 + PLACED ( 51840 11340 ) N ;
    - flop_1_0 sg13g2_dfrbpq_1 + PLACED ( 9600 15120 ) FS ;
    - flop_1_1 sg13g2_dfrbpq_1 + PLACED ( 22560 15120 ) FS ;
    - decap_1_54 sg13g2_decap_8 + PLACED ( 35520 15120 ) FS ;
    - decap_1_61 sg13g2_decap_8 + PLACED ( 38880 15120 ) FS ;
    - decap_1_68 sg13g2_decap_8 + PLACED ( 42240 15120 ) FS ;
    - decap_1_75 sg13g2_decap_8 + PLACED ( 45600 15120 ) FS ;
    - decap_1_82 sg13g2_decap_8 + PLACED ( 48960 15120 ) FS ;
    - decap_1_89 sg13g2_decap_8 + PLACED ( 52320 15120 ) FS ;
    - flop_2_0 sg13g2_dfrbpq_1 + PLACED ( 9600 18900 ) N ;
    - flop_2_1 sg13g2_dfrbpq_1 + PLACED ( 22560 18900 ) N ;
    - flop_2_2 sg13g2_dfrbpq_1 + PLACED ( 35520 18900 ) N ;
    - decap_2_81 sg13g2_decap_8 + PLACED ( 48480 18900 ) N ;
    - decap_2_88 sg13g2_decap_8 + PLACED ( 51840 18900 ) N ;
    - flop_3_0 sg13g2_dfrbpq_1 + PLACED ( 9600 22680 ) FS ;
    - flop_3_1 sg13g2_dfrbpq_1 + PLACED ( 22560 22680 ) FS ;
    - decap_3_54 sg13g2_decap_8 + PLACED ( 35520 22680 ) FS ;
    - decap_3_61 sg13g2_decap_8 + PLACED ( 38880 22680 ) FS ;
    - decap_3_68 sg13g2_decap_8 + PLACED ( 42240 22680 ) FS ;
    - decap_3_75 sg13g2_decap_8 + PLACED ( 45600 22680 ) FS ;
    - decap_3_82 sg13g2_decap_8 + PLACED ( 48960 22680 ) FS ;
    - decap_3_89 sg13g2_decap_8 + PLACED ( 52320 22680 ) FS ;
    - flop_4_0 sg13g2_dfrbpq_1 + PLACED ( 9600 26460 ) N ;
    - flop_4_1 sg13g2_dfrbpq_1 + PLACED ( 22560 26460 ) N ;
    - flop_4_2 sg13g2_dfrbpq_1 + PLACED ( 35520 26460 ) N ;
    - decap_4_81 sg13g2_decap_8 + PLACED ( 48480 26460 ) N ;
    - decap_4_88 sg13g2_decap_8 + PLACED ( 51840 26460 ) N ;
    - flop_5_0 sg13g2_dfrbpq_1 + PLACED ( 9600 30240 ) FS ;
    - flop_5_1 sg13g2_dfrbpq_1 + PLACED ( 22560 30240 ) FS ;
    - decap_5_54 sg13g2_decap_8 + PLACED ( 35520 30240 ) FS ;
    - decap_5_61 sg13g2_decap_8 + PLACED ( 38880 30240 ) FS ;
    - decap_5_68 sg13g2_decap_8 + PLACED ( 42240 30240 ) FS ;
    - decap_5_75 sg13g2_decap_8 + PLACED ( 45600 30240 ) FS ;
    - decap_5_82 sg13g2_decap_8 + PLACED ( 48960 30240 ) FS ;
    - decap_5_89 sg13g2_decap_8 + PLACED ( 52320 30240 ) FS ;
    - flop_6_0 sg13g2_dfrbpq_1 + PLACED ( 9600 34020 ) N ;
    - flop_6_1 sg13g2_dfrbpq_1 + PLACED ( 22560 34020 ) N ;
    - flop_6_2 sg13g2_dfrbpq_1 + PLACED ( 35520 34020 ) N ;
    - decap_6_81 sg13g2_decap_8 + PLACED ( 48480 34020 ) N ;
    - decap_6_88 sg13g2_decap_8 + PLACED ( 51840 34020 ) N ;
    - flop_7_0 sg13g2_dfrbpq_1 + PLACED ( 9600 37800 ) FS ;
    - flop_7_1 sg13g2_dfrbpq_1 + PLACED ( 22560 37800 ) FS ;
    - decap_7_54 sg13g2_decap_8 + PLACED ( 35520 37800 ) FS ;
    - decap_7_61 sg13g2_decap_8 + PLACED ( 38880 37800 ) FS ;
    - decap_7_68 sg13g2_decap_8 + PLACED ( 42240 37800 ) FS ;
    - decap_7_75 sg13g2_decap_8 + PLACED ( 45600 37800 ) FS ;
    - decap_7_82 sg13g2_decap_8 + PLACED ( 48960 37800 ) FS ;
    - decap_7_89 sg13g2_decap_8 + PLACED ( 52320 37800 ) FS ;
END COMPONENTS
END DESIGN
