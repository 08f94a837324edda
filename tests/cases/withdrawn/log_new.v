module log_new (clk, addr, rdata);
  input clk;
  input [8:0] addr;
  output [63:0] rdata;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (.A_CLK(clk),
    .A_ADDR(addr),
    .A_DOUT(rdata));
endmodule
