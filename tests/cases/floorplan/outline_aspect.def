# expect: outline: core is
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vologda_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2287680 1771560 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 4682 BY 1 STEP 480 0 ;
ROW ROW_451 CoreSite 20160 1727460 FS DO 4682 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_data0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 339360 ) N ;
    - u_data1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 47880 ) FS ;
    - u_data2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1482720 339360 ) N ;
    - u_data3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1482720 47880 ) FS ;
    - u_parity0.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 326400 740040 ) FS ;
    - u_parity1.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 567840 740040 ) FS ;
    - u_parity2.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1482720 740040 ) FS ;
    - u_parity3.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1724640 740040 ) FS ;
    - u_tag0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20160 670320 ) N ;
    - u_tag1.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1482720 670320 ) N ;
    - u_tag2.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20160 535920 ) FS ;
    - u_tag3.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1482720 535920 ) FS ;
END COMPONENTS
END DESIGN
