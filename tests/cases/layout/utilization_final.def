# expect: utilization: final utilization is
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vologda_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 120000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 71820 FS DO 416 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_tag0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20160 22680 ) N ;
    - u_logic sg13g2_inv_1 + PLACED ( 20160 71820 ) FS ;
END COMPONENTS
END DESIGN
