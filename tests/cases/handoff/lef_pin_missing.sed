# expect: LEF lacks ports core_req_be[3]
# view: vologda_l1d.lef
/^  PIN core_req_be\[3\]$/,/^  END core_req_be\[3\]$/d
