/^ *RM_IHPSG13_\w* \\u_parity1\.u_macro /,/;/s/\.A_BIST_ADDR({ *\(\\[^ ]* \|[^ ,]*\) *,/.A_BIST_ADDR({1'b0,/
