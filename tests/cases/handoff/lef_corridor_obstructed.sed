# expect: LEF obstructs TopMetal2 in the corridor
# view: vologda_l1d.lef
/^    LAYER TopMetal2 ;$/,/^  END$/s/^     RECT  0 0 \([0-9.]*\) \([0-9.]*\) ;$/     RECT  0 0 \1 1436.4 ;/
