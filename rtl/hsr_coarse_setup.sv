// Triangle setup for the coarse walk and the fine rasterizer, in two stages.
module hsr_coarse_setup
  import hsr_pkg::*;
  import hsr_front_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  // from the triangle input
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [1:0]       in_cmd,
  input  logic [377:0]     in_data,

  // to the walker, which takes the result when it starts the next item
  output logic             out_valid,
  input  logic             out_take,
  output coarse_triangle_t out_triangle,

  output logic             busy
);

  // DESCRIPTOR FIELDS
  logic [2:0][15:0] in_a;
  logic [2:0][15:0] in_b;
  logic [2:0][31:0] in_c;
  logic [31:0]      in_z0;
  logic [31:0]      in_dzdx;
  logic [31:0]      in_dzdy;
  logic [4:0]       in_xr;
  logic [4:0]       in_yr;
  logic             in_sr;
  box_t             in_box;
  attr_t            in_attr;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      in_a[e] = in_data[64*e +: 16];
      in_b[e] = in_data[64*e+16 +: 16];
      in_c[e] = in_data[64*e+32 +: 32];
    end
  end

  assign in_z0 = in_data[223:192];
  assign in_dzdx = in_data[255:224];
  assign in_dzdy = in_data[287:256];
  assign in_xr = in_data[292:288];
  assign in_yr = in_data[297:293];
  assign in_sr = in_data[298];
  assign in_box.xmin = in_data[303:299];
  assign in_box.xmax = in_data[308:304];
  assign in_box.ymin = in_data[313:309];
  assign in_box.ymax = in_data[318:314];
  assign in_attr = in_cmd == CMD_TILE_START ? attr_t'(in_data[33:0]) : attr_t'(in_data[377:319]);

  // STAGE 1: PLANE AT THE TILE ORIGIN
  // Reference sample in half pixels is 2*xr + 1 - sr, which is {xr, !sr}.
  logic [5:0]         reference_hx;
  logic [5:0]         reference_hy;
  logic signed [38:0] product_x;
  logic signed [38:0] product_y;
  logic signed [39:0] origin_plane;

  assign reference_hx = {in_xr, !in_sr};
  assign reference_hy = {in_yr, !in_sr};
  assign product_x = 39'(signed'(in_dzdx)) * 39'(signed'({1'b0, reference_hx}));
  assign product_y = 39'(signed'(in_dzdy)) * 39'(signed'({1'b0, reference_hy}));
  assign origin_plane = signed'({7'b0, in_z0, 1'b0}) - 40'(product_x) - 40'(product_y);

  // plane spans of a block
  logic signed [34:0] in_span_x;
  logic signed [34:0] in_span_y;

  assign in_span_x = (35'(signed'(in_dzdx)) <<< 3) - 35'(signed'(in_dzdx));
  assign in_span_y = (35'(signed'(in_dzdy)) <<< 3) - 35'(signed'(in_dzdy));

  logic             first_valid;
  logic             first_load;
  logic             second_valid;
  logic             second_load;

  assign second_load = !second_valid || out_take;
  assign first_load = !first_valid || second_load;
  assign in_ready = first_load;

  logic             first_clk;
  logic [1:0]       first_cmd;
  logic [2:0][15:0] first_a;
  logic [2:0][15:0] first_b;
  logic [2:0][31:0] first_c;
  logic [39:0]      first_plane;
  logic [31:0]      first_dzdx;
  logic [31:0]      first_dzdy;
  logic [34:0]      first_span_x;
  logic [34:0]      first_span_y;
  box_t             first_box;
  attr_t            first_attr;

  // The gates open on valid bits alone, and the late load decision selects
  // between new and held data. A gate's clock pin arrives ahead of its
  // registers, and first_load ends a ready chain from the coarse issue.
  hsr_clock_gate u_first_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (first_load) begin
      first_cmd <= in_cmd;
      first_a <= in_a;
      first_b <= in_b;
      first_c <= in_c;
      first_plane <= origin_plane;
      first_dzdx <= in_dzdx;
      first_dzdy <= in_dzdy;
      first_span_x <= in_span_x;
      first_span_y <= in_span_y;
      first_box <= in_box;
      first_attr <= in_attr;
    end
  end

  // STAGE 2: CORNER VALUES
  // Block (0, 0) has sample corners 4 and 60 in sixteenths and 0 and 7 in half pixels.
  // Quad (0, 0) has sample corners 4 and 28.
  coarse_triangle_t setup;
  ds_state_t        state;
  logic [2:0]       top_left;
  logic [2:0][33:0] edge_max;
  logic [2:0][33:0] edge_min;
  logic [2:0][33:0] edge_base;
  logic [2:0][33:0] edge_quad_max;

  assign state = first_attr.triangle.state;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      logic signed [33:0] a;
      logic signed [33:0] b;
      logic signed [33:0] c;
      logic signed [33:0] a_near;
      logic signed [33:0] a_far;
      logic signed [33:0] b_near;
      logic signed [33:0] b_far;
      logic signed [33:0] a_quad;
      logic signed [33:0] b_quad;
      logic signed [33:0] bias;

      a = 34'(signed'(first_a[e]));
      b = 34'(signed'(first_b[e]));
      c = 34'(signed'(first_c[e]));
      a_near = a <<< 2;
      a_far = (a <<< 6) - (a <<< 2);
      b_near = b <<< 2;
      b_far = (b <<< 6) - (b <<< 2);
      a_quad = (a <<< 5) - (a <<< 2);
      b_quad = (b <<< 5) - (b <<< 2);
      top_left[e] = a > 0 || (a == 0 && b > 0);
      bias = top_left[e] ? 34'sd0 : -34'sd1;

      edge_max[e] = c + (a < 0 ? a_near : a_far) + (b < 0 ? b_near : b_far);
      edge_min[e] = c + (a < 0 ? a_far : a_near) + (b < 0 ? b_far : b_near);
      edge_base[e] = c + bias + a_near + b_near;
      edge_quad_max[e] = c + bias + (a < 0 ? a_near : a_quad) + (b < 0 ? b_near : b_quad);
    end
  end

  logic signed [39:0] dzdx;
  logic signed [39:0] dzdy;
  logic signed [39:0] span_x;
  logic signed [39:0] span_y;

  assign dzdx = 40'(signed'(first_dzdx));
  assign dzdy = 40'(signed'(first_dzdy));
  assign span_x = 40'(signed'(first_span_x));
  assign span_y = 40'(signed'(first_span_y));

  assign setup.edge_max = edge_max;
  assign setup.edge_min = edge_min;
  assign setup.fine.edge_base = edge_base;
  assign setup.fine.edge_quad_max = edge_quad_max;
  assign setup.cmd = first_cmd;
  assign setup.empty = first_cmd == CMD_TRIANGLE && (first_box.xmin > first_box.xmax || first_box.ymin > first_box.ymax);
  assign setup.plane_min = signed'(first_plane) + (dzdx < 0 ? span_x : 40'sd0) + (dzdy < 0 ? span_y : 40'sd0);
  assign setup.plane_up = signed'(first_plane) + (dzdx > 0 ? span_x : 40'sd0) + (dzdy > 0 ? span_y : 40'sd0) + 40'sd511;
  assign setup.fine.plane_base = signed'(first_plane) + 40'sd256;
  assign setup.fine.edge_a = first_a;
  assign setup.fine.edge_b = first_b;
  assign setup.fine.dzdx = first_dzdx;
  assign setup.fine.dzdy = first_dzdy;
  assign setup.fine.box = first_box;
  assign setup.fine.attr = first_attr;

  // depth register file controls
  logic depth_less;
  logic depth_greater;

  assign depth_less = state.depth_func == FUNC_LESS || state.depth_func == FUNC_LEQUAL;
  assign depth_greater = state.depth_func == FUNC_GREATER || state.depth_func == FUNC_GEQUAL;
  assign setup.control.fail_always = state.depth_test && state.depth_func == FUNC_NEVER;
  assign setup.control.fail_above = state.depth_test && (depth_less || state.depth_func == FUNC_EQUAL);
  assign setup.control.fail_below = state.depth_test && (depth_greater || state.depth_func == FUNC_EQUAL);
  assign setup.control.pass_always = !state.depth_test || state.depth_func == FUNC_ALWAYS;
  assign setup.control.pass_below = state.depth_test && depth_less;
  assign setup.control.pass_above = state.depth_test && depth_greater;
  assign setup.control.stencil_safe = !state.stencil_enable || state.write_mask == 8'd0 || (state.op_sfail == OP_KEEP && state.op_zfail == OP_KEEP);
  assign setup.control.depth_write = state.depth_test && state.depth_write;
  assign setup.control.stencil_off = !state.stencil_enable;

  logic second_clk;

  hsr_clock_gate u_second_gate (
    .clk(clk),
    .enable(first_valid),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (second_load) begin
      out_triangle <= setup;
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (first_load) begin
        first_valid <= in_valid;
      end
      if (second_load) begin
        second_valid <= first_valid;
      end
    end
  end

  assign out_valid = second_valid;
  assign busy = first_valid || second_valid;

endmodule
