# Puts clk of the top's abstract on M4, which the view check must refuse.
/^  PIN clk$/,/^  END clk$/s/LAYER M5 ;/LAYER M4 ;/
