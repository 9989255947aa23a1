/if (!rst_n) begin/,/end else begin/{/^ *hit_way\[i\] <= '0;$/d}
