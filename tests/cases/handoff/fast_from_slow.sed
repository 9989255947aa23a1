# expect: arcs of fast_1p32V_m40C are not below typ_1p20V_25C
# view: vologda_l1d_fast_1p32V_m40C.lib from vologda_l1d_slow_1p08V_125C.lib
s/^library (vologda_l1d_slow_1p08V_125C)/library (vologda_l1d_fast_1p32V_m40C)/
s/^  nom_temperature : 125.0;/  nom_temperature : -40.0;/
s/^  nom_voltage : 1.08;/  nom_voltage : 1.32;/
