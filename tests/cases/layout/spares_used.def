# expect: spares: from the nearest group, over 150 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vologda_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 440000 140000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 98280 N DO 833 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_logic sg13g2_inv_1 + PLACED ( 200160 98280 ) N ;
    - spare_0_0_1 sg13g2_inv_1 + PLACED ( 20160 60480 ) N ;
    - spare_0_0_tie1 sg13g2_tielo + PLACED ( 22080 60480 ) N ;
    - spare_0_1_1 sg13g2_inv_1 + PLACED ( 220320 60480 ) N ;
    - spare_0_2_1 sg13g2_inv_1 + PLACED ( 419520 60480 ) N ;
    - spare_0_2_tie1 sg13g2_tielo + PLACED ( 417600 60480 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_0_0_low1 ( spare_0_0_tie1 L_LO ) ( spare_0_0_1 A ) ( spare_0_1_1 A ) + USE SIGNAL ;
    - spare_0_2_low1 ( spare_0_2_tie1 L_LO ) ( spare_0_2_1 A ) + USE SIGNAL ;
    - eco_used ( spare_0_1_1 Y ) ( u_logic A ) + USE SIGNAL ;
END NETS
END DESIGN
