s/^\( *- g_bitmap\\\[0\\\]\.u_bank\.u_macro fakeram7_256x34 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
