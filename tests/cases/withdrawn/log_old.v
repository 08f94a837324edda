module log_old (clk, addr, rdata);
  input clk;
  input [9:0] addr;
  output [63:0] rdata;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (.A_CLK(clk),
    .A_ADDR(addr),
    .A_DOUT(rdata));
endmodule
