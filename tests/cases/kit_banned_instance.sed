# the first LVT x2 inverter turned back into the banned SLVT x1
0,/^(\s*)INVx2_ASAP7_75t_L /s//\1INVx1_ASAP7_75t_SL /
