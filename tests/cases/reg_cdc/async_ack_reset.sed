/l1d_sync u_ack_sync/,/);/s/\.rst_n *(\([^)]*\))/.rst_n ((\1) \& rst_n)/
