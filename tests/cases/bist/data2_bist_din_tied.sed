/^ *RM_IHPSG13_\w* \\u_data2\.u_macro /,/;/s/\.A_BIST_DIN({ *\(\\[^ ]* \|[^ ,]*\) *,/.A_BIST_DIN({1'b0,/
