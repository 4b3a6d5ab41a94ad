cell eco2_drill_load sg13g2_nand2_1 A pin:rebuffer18556/Y B pin:u_rc.dirty$_DFFE_PP1P_/Q Y net:eco2_drill_load
