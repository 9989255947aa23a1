/if (!rst_n_sync) begin/,/end else begin/{/^ *done <= 1'b0;$/d}
