# expect: layers: VDD runs on Metal4
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vologda_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2287680 1451520 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 20160 26460 ) ( 2267520 26460 )
      NEW Metal5 1800 + SHAPE STRIPE ( 20160 25080 ) ( 2267520 25080 )
      NEW Metal4 3200 + SHAPE STRIPE ( 1000000 22680 ) ( 1000000 1428840 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 35360 8680 ) ( 35360 1442840 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 20160 22680 ) ( 2267520 22680 )
      NEW Metal5 1800 + SHAPE STRIPE ( 20160 62880 ) ( 2267520 62880 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 73160 8680 ) ( 73160 1442840 ) ;
END SPECIALNETS
END DESIGN
