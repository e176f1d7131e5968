module qrd_staging (clk,
    ring_clk,
    clk_out,
    ring_clk_out);
  input clk;
  input ring_clk;
  output clk_out;
  output ring_clk_out;

  BUFx2_ASAP7_75t_R clk_buffer (.A(clk),
    .Y(clk_out));
  BUFx2_ASAP7_75t_R ring_clk_buffer (.A(ring_clk),
    .Y(ring_clk_out));
endmodule
