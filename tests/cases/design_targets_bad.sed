# Numbered cells become hold buffers and every RVT cell becomes SLVT.
s/^\( *- \)_\([0-9][0-9]*\)_ /\1hold\2 /
s/_ASAP7_75t_R /_ASAP7_75t_SL /
