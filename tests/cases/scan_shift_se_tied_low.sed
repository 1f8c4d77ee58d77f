# one clk_fab register stays in capture while the chains shift
/ \\u_regs\/hresp\$[^ ]*  (/,/;/s/\.SE([^)]*)/.SE(1'b0)/
