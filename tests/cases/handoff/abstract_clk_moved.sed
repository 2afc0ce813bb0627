/^  PIN clk$/,/^  END clk$/ s/LAYER M5 ;/LAYER M4 ;/
/^    LAYER M3 ;$/,+1d
