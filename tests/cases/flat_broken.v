module qrd_lane (clk,
    ring_clk,
    scan_en
  input clk;
  input ring_clk;
  input scan_en;
endmodule
