s/^\( *- u_rewrite\.u_macro fakeram7_256x32 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
