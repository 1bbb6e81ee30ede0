s/^\( *- g_way\\\[0\\\]\.u_way\.u_bank\.u_macro fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
