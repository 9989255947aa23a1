/^ *RM_IHPSG13_\w* \\u_tag3\.u_macro /,/;/s/\.A_BIST_WEN([^)]*)/.A_BIST_WEN(1'b0)/
