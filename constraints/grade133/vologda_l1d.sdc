# 133 MHz grade: clk at 7.5 ns in func and mbist, and every other figure as
# in the 120 MHz constraints
set clk_grade_period 7.5
source [file join [file dirname [info script]] .. vologda_l1d.sdc]
