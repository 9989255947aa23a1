# expect: decap: decap fills
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vologda_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 60000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 26460 FS DO 208 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_logic sg13g2_nand2_1 + PLACED ( 20160 22680 ) N ;
    - decap_0 sg13g2_decap_8 + PLACED ( 40320 22680 ) N ;
    - fill_0 sg13g2_fill_2 + PLACED ( 60480 26460 ) FS ;
END COMPONENTS
END DESIGN
