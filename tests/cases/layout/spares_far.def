# expect: spares: from the nearest group, over 150 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vologda_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 440000 140000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 98280 N DO 833 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_logic sg13g2_inv_1 + PLACED ( 200160 22680 ) N ;
    - spare_0_0_1 sg13g2_inv_1 + PLACED ( 20160 22680 ) N ;
    - spare_0_0_tie1 sg13g2_tielo + PLACED ( 22080 22680 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_0_0_low1 ( spare_0_0_tie1 L_LO ) ( spare_0_0_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
