# expect: pins: north pins leave the order at core_req_ready
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vologda_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2287680 1451520 ) ;
PINS 4 ;
    - core_req_valid + NET core_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -130 ) ( 100 130 )
        + PLACED ( 28080 1451390 ) N ;
    - core_req_ready + NET core_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -130 ) ( 100 130 )
        + PLACED ( 22800 1451390 ) N ;
    - core_req_write + NET core_req_write + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -130 ) ( 100 130 )
        + PLACED ( 33360 1451390 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
END PINS
END DESIGN
