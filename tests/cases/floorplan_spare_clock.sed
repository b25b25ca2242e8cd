/^ *- spare_c00_lo /s/ ( spare_c00_flop CLK )//
/^ *- clk ( PIN clk )/s/( PIN clk )/( PIN clk ) ( spare_c00_flop CLK )/
