/ \\u_fill_buffers\.g_fill\[3\]\.g_word\[1\]\.word_data\[17\]\$_DFF_P_ /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
