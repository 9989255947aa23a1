# expect: keepouts: stray_buffer lies within 10 um of u_data0.u_macro
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vologda_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2257920 1432620 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 4620 BY 1 STEP 480 0 ;
ROW ROW_366 CoreSite 20160 1406160 N DO 4620 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - u_data0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 339360 ) N ;
    - u_data1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 47880 ) FS ;
    - u_data2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1452960 339360 ) N ;
    - u_data3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1452960 47880 ) FS ;
    - u_parity0.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 326400 740040 ) FS ;
    - u_parity1.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 567840 740040 ) FS ;
    - u_parity2.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1452960 740040 ) FS ;
    - u_parity3.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1694880 740040 ) FS ;
    - u_tag0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20160 670320 ) N ;
    - u_tag1.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1452960 670320 ) N ;
    - u_tag2.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20160 535920 ) FS ;
    - u_tag3.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1452960 535920 ) FS ;
    - stray_buffer sg13g2_buf_2 + PLACED ( 400320 334080 ) N ;
END COMPONENTS
REGIONS 4 ;
    - channel_1 ( 20160 260820 ) ( 804640 317520 ) + TYPE FENCE ;
    - channel_2 ( 1452960 260820 ) ( 2237440 317520 ) + TYPE FENCE ;
    - channel_3 ( 20160 619920 ) ( 804640 650160 ) + TYPE FENCE ;
    - channel_4 ( 1452960 619920 ) ( 2237440 650160 ) + TYPE FENCE ;
END REGIONS
GROUPS 4 ;
    - channel_1 + REGION channel_1 ;
    - channel_2 + REGION channel_2 ;
    - channel_3 + REGION channel_3 ;
    - channel_4 + REGION channel_4 ;
END GROUPS
END DESIGN
