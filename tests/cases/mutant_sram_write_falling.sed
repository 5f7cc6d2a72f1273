s/^    \.wclk      (clk),$/    .wclk      (~clk),/
