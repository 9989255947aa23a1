# expect: arcs of fast_1p32V_m40C are not below typ_1p20V_25C, first minimum_period
# view: vologda_l1d_fast_1p32V_m40C.lib
/timing_type : minimum_period;/,/^      }$/s/values("[0-9.]*")/values("7.61174")/
