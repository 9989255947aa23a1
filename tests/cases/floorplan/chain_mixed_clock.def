# expect: chains: chain 1 mixes the clocks
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vologda_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2287680 1451520 ) ;
COMPONENTS 17 ;
    - u_load_pipe.data_capture\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - scan_out_buffer_0 sg13g2_buf_2 + PLACED ( 100000 100000 ) N ;
    - u_load_pipe.data_capture\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - u_reg_cdc.addr_in\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - scan_out_buffer_1 sg13g2_buf_2 + PLACED ( 100000 100000 ) N ;
    - u_load_pipe.data_capture\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - scan_out_buffer_2 sg13g2_buf_2 + PLACED ( 100000 100000 ) N ;
    - u_load_pipe.data_capture\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - scan_out_buffer_3 sg13g2_buf_2 + PLACED ( 100000 100000 ) N ;
    - u_load_pipe.data_capture\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - scan_out_buffer_4 sg13g2_buf_2 + PLACED ( 100000 100000 ) N ;
    - u_load_pipe.data_capture\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - scan_out_buffer_5 sg13g2_buf_2 + PLACED ( 100000 100000 ) N ;
    - u_load_pipe.data_capture\[6\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - scan_out_buffer_6 sg13g2_buf_2 + PLACED ( 100000 100000 ) N ;
    - u_reg_cdc.addr_in\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - scan_out_buffer_7 sg13g2_buf_2 + PLACED ( 100000 100000 ) N ;
END COMPONENTS
PINS 18 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -100 ) ( 130 100 )
        + PLACED ( 130 1421070 ) N ;
END PINS
NETS 27 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_load_pipe.data_capture\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - clk ( u_load_pipe.data_capture\[0\]$_DFF_P_ CLK ) ( u_load_pipe.data_capture\[1\]$_DFF_P_ CLK ) ( u_load_pipe.data_capture\[2\]$_DFF_P_ CLK ) ( u_load_pipe.data_capture\[3\]$_DFF_P_ CLK ) ( u_load_pipe.data_capture\[4\]$_DFF_P_ CLK ) ( u_load_pipe.data_capture\[5\]$_DFF_P_ CLK ) ( u_load_pipe.data_capture\[6\]$_DFF_P_ CLK ) ( PIN clk ) + USE SIGNAL ;
    - q_u_load_pipe_data_capture_0___DFF_P_ ( u_load_pipe.data_capture\[0\]$_DFF_P_ Q ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_load_pipe.data_capture\[1\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - q_u_load_pipe_data_capture_1___DFF_P_ ( u_load_pipe.data_capture\[1\]$_DFF_P_ Q ) ( u_reg_cdc.addr_in\[1\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - reg_clk ( u_reg_cdc.addr_in\[1\]$_DFF_P_ CLK ) ( u_reg_cdc.addr_in\[0\]$_DFF_P_ CLK ) ( PIN reg_clk ) + USE SIGNAL ;
    - q_u_reg_cdc_addr_in_1___DFF_P_ ( u_reg_cdc.addr_in\[1\]$_DFF_P_ Q ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 X ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_load_pipe.data_capture\[2\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - q_u_load_pipe_data_capture_2___DFF_P_ ( u_load_pipe.data_capture\[2\]$_DFF_P_ Q ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 X ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_load_pipe.data_capture\[3\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - q_u_load_pipe_data_capture_3___DFF_P_ ( u_load_pipe.data_capture\[3\]$_DFF_P_ Q ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buffer_3 X ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_load_pipe.data_capture\[4\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - q_u_load_pipe_data_capture_4___DFF_P_ ( u_load_pipe.data_capture\[4\]$_DFF_P_ Q ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_buffer_4 X ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_load_pipe.data_capture\[5\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - q_u_load_pipe_data_capture_5___DFF_P_ ( u_load_pipe.data_capture\[5\]$_DFF_P_ Q ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_buffer_5 X ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_load_pipe.data_capture\[6\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - q_u_load_pipe_data_capture_6___DFF_P_ ( u_load_pipe.data_capture\[6\]$_DFF_P_ Q ) ( scan_out_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( scan_out_buffer_6 X ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_reg_cdc.addr_in\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - q_u_reg_cdc_addr_in_0___DFF_P_ ( u_reg_cdc.addr_in\[0\]$_DFF_P_ Q ) ( scan_out_buffer_7 A ) + USE SIGNAL ;
    - scan_out[7] ( scan_out_buffer_7 X ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
