// The coarse setup stage with both stages loading in every cycle (out_take high, no reset) and the scan
// test enable low, for the check in setup_stages.sh. FROZEN selects the frozen form of the stage.
module setup_comb (
  input          clk,
  input          in_valid,
  input  [1:0]   in_cmd,
  input  [377:0] in_data,
  output         in_ready,
  output         out_valid,
  output [778:0] out_triangle,
  output         busy
);

`ifdef FROZEN
  hsr_coarse_setup_frozen u_setup (
`else
  hsr_coarse_setup u_setup (
`endif
    .clk(clk), .rst(1'b0), .test_enable(1'b0),
    .in_valid(in_valid), .in_ready(in_ready), .in_cmd(in_cmd), .in_data(in_data),
    .out_valid(out_valid), .out_take(1'b1), .out_triangle(out_triangle), .busy(busy)
  );

endmodule
