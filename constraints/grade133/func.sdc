set sdc_mode func
source [file join [file dirname [info script]] vologda_l1d.sdc]
