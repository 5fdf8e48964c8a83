/ u_line5_clk ($/,/^  );$/d
