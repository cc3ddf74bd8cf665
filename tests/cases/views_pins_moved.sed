# core_clk onto M5 on the west edge, and pt_tvalid along the north edge to x = 10 um
/PIN core_clk$/,/END core_clk$/s/LAYER M4 ;/LAYER M5 ;/
/PIN pt_tvalid$/,/END pt_tvalid$/s/RECT  [0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  10 \1 10.024 \2 ;/
