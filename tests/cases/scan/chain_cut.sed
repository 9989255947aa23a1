/ \\u_fill_buffers\.g_fill\[3\]\.g_word\[1\]\.word_data\[17\]\$_DFF_P_ /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
