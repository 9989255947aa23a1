set sdc_mode shift
source [file join [file dirname [info script]] vologda_l1d.sdc]
