# A row 20 um below the core gives the top a south band without logic.
/^DIEAREA /a\
ROW ROW_PLAIN_BAND asap7sc7p5t 1296 -20000 N DO 1 BY 1 STEP 54 0 ;
