# One hold buffer on its SLVT twin and one clock gate on LVT, the first of each in the DEF
0,/^\( *- hold[0-9]* BUFx2_ASAP7_75t_\)[RL] /s//\1SL /
0,/^\( *- [^ ]* ICGx1_ASAP7_75t_\)R /s//\1L /
