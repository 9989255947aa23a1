set sdc_mode mbist
source [file join [file dirname [info script]] vologda_l1d.sdc]
