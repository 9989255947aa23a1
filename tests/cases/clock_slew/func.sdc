# expect: over
set sdc_mode func
source [file join [file dirname [info script]] .. .. .. constraints vologda_l1d.sdc]
set_max_transition 0.05 -clock_path [all_clocks]
