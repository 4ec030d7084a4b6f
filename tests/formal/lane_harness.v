// One depth/stencil lane and its two bank read ports, on a clock that toggles at every solver step.
module lane_harness (
  input          rst,
  input          accept,
  input  [6:0]   accept_word,
  input          accept_half,
  input  [1:0]   accept_cover,
  input          accept_cleared,
  input  [47:0]  accept_depth,
  input  [42:0]  compare_state,
  input  [42:0]  state,
  input  [23:0]  clear_depth,
  input  [7:0]   clear_stencil,
  input  [63:0]  low_bank_word,
  input  [63:0]  high_bank_word,
  output         low_write_enable,
  output         high_write_enable,
  output [6:0]   write_address,
  output [63:0]  write_data,
  output [63:0]  low_write_mask,
  output [63:0]  high_write_mask,
  output [1:0]   sample_pass
);

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // LANE
  wire        low_read_enable;
  wire        high_read_enable;
  wire [6:0]  read_address;
  wire [63:0] low_read_data;
  wire [63:0] high_read_data;

  // Scan shift opens every clock gate, so the extra read can reach the write data registers while no
  // write is enabled. The proof is made in the functional mode, with the test enable low.
  hsr_zs_lane u_lane (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .accept(accept),
    .accept_word(accept_word),
    .accept_half(accept_half),
    .accept_cover(accept_cover),
    .accept_cleared(accept_cleared),
    .accept_depth(accept_depth),
    .compare_state(compare_state),
    .state(state),
    .clear_depth(clear_depth),
    .clear_stencil(clear_stencil),
    .low_read_enable(low_read_enable),
    .high_read_enable(high_read_enable),
    .read_address(read_address),
    .low_read_data(low_read_data),
    .high_read_data(high_read_data),
    .low_write_enable(low_write_enable),
    .high_write_enable(high_write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .low_write_mask(low_write_mask),
    .high_write_mask(high_write_mask),
    .sample_pass(sample_pass)
  );

  // BANK READ PORTS
  // A read returns any word, but the same word to both designs at the same edge. This stands in for the
  // 128-word arrays, with which the induction did not finish, and covers every content that they can hold.
  reg [63:0] low_read_register;
  reg [63:0] high_read_register;

  always @(posedge clk)
    if (low_read_enable)
      low_read_register <= low_bank_word;

  always @(posedge clk)
    if (high_read_enable)
      high_read_register <= high_bank_word;

  assign low_read_data = low_read_register;
  assign high_read_data = high_read_register;

endmodule
