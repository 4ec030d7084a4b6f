// The overwrite scoreboard fed by quads that keep the same-pixel wait, on a clock that toggles at every solver step.
module scoreboard_harness (
  input          rst,
  input          request,
  input  [3:0]   request_qx,
  input  [3:0]   request_qy,
  input  [3:0]   request_cover,
  input  [3:0]   request_cleared,
  input          tag_marker,
  input  [7:0]   tag,
  input  [7:0]   pass,
  input          kill_check,
  input          tile_start,
  input          drop_valid,
  input  [7:0]   drop_tag,
  output [3:0]   victim_valid,
  output [31:0]  victim_tag,
  output [15:0]  victim_lanes,
  output         busy
);

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // SAME-PIXEL WAIT
  // A quad is refused while the quad accepted two edges before it has its position and a covered pixel in
  // common. The depth/stencil test refuses more, at one to three edges, so every input that it gives is one of these.
  reg        stage0_valid;
  reg        stage1_valid;
  reg        stage2_valid;
  reg  [3:0] stage0_qx;
  reg  [3:0] stage0_qy;
  reg  [3:0] stage0_cover;
  reg  [3:0] stage1_qx;
  reg  [3:0] stage1_qy;
  reg  [3:0] stage1_cover;
  reg  [3:0] stage2_cover;
  wire       hazard;
  wire       accept;

  assign hazard = stage1_valid && stage1_qx == request_qx && stage1_qy == request_qy && |(stage1_cover & request_cover);
  assign accept = request && !hazard;

  always @(posedge clk) begin
    if (rst) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage0_valid <= accept;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge clk) begin
    stage0_qx <= request_qx;
    stage0_qy <= request_qy;
    stage0_cover <= request_cover;
    stage1_qx <= stage0_qx;
    stage1_qy <= stage0_qy;
    stage1_cover <= stage0_cover;
    stage2_cover <= stage1_cover;
  end

  // SAMPLE RESULTS
  // A sample can pass only in a pixel that the quad three edges back covers, as in the depth/stencil lanes.
  wire [7:0] sample_pass;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pixel
      assign sample_pass[2*p +: 2] = pass[2*p +: 2] & {2{stage2_valid && stage2_cover[p]}};
    end
  endgenerate

  // SCOREBOARD
  // Scan shift opens every clock gate, so the proof is made in the functional mode, with the test enable low.
  hsr_scoreboard u_scoreboard (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .accept_quad(accept),
    .accept_qx(request_qx),
    .accept_qy(request_qy),
    .accept_cleared(request_cleared),
    .tag_marker(tag_marker),
    .tag(tag),
    .sample_pass(sample_pass),
    .kill_check(kill_check),
    .tile_start(tile_start),
    .drop_valid(drop_valid),
    .drop_tag(drop_tag),
    .victim_valid(victim_valid),
    .victim_tag(victim_tag),
    .victim_lanes(victim_lanes),
    .busy(busy)
  );

endmodule
