# expect: spares: spare inputs are open
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vologda_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 60000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 208 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_logic sg13g2_inv_1 + PLACED ( 60480 22680 ) N ;
    - spare_0_0_1 sg13g2_nand2_1 + PLACED ( 20160 22680 ) N ;
END COMPONENTS
END DESIGN
