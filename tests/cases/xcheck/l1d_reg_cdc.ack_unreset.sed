/if (!reg_rst_n_sync) begin/,/end else begin/{/^ *reg_ack <= 1'b0;$/d}
