# a clk_mc chain is cut at engine_idle
/ \\engine_idle\$[^ ]*  (/,/;/s/\.SI([^)]*)/.SI(1'b0)/
