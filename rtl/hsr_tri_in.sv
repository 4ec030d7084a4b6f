// Two-entry skid buffer on the triangle port, with the configuration snapshot of each tile start.
module hsr_tri_in
  import hsr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  tile_config_t tile_config,

  // triangle port
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [1:0]   tri_cmd,
  input  logic [399:0] tri_data,

  // to the coarse rasterizer, with the snapshot in bits 33:0 of a tile start
  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_cmd,
  output logic [377:0] out_data,

  // events
  output logic         triangle_accepted,
  output logic         tile_accepted,
  output logic         busy
);

  // INPUT
  logic         ready;
  logic         accept;
  logic         store;
  logic         in_tile;

  // The port is held low from the edge at which the domain enters reset.
  assign tri_ready = ready && !rst;
  assign accept = tri_valid && tri_ready;
  assign store = accept && tri_cmd != CMD_NONE;
  assign in_tile = tri_cmd == CMD_TILE_START;

  // ENTRY CONTROL
  logic main_valid;
  logic spare_valid;
  logic main_free;

  assign main_free = !main_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= spare_valid || store;
        spare_valid <= 1'b0;
        ready <= 1'b1;
      end else begin
        spare_valid <= spare_valid || store;
        ready <= !(spare_valid || store);
      end
    end
  end

  // ENTRY DATA
  // The port data is stored as it arrives and the snapshot beside it, so that
  // tri_cmd selects nothing on its way into the data flops. A tile start swaps
  // in its snapshot at the output, under one copy of its flag per slice.
  localparam int SLICES = 8;
  localparam int SLICE_BITS = 48;

  logic                    spare_clk;
  logic [1:0]              main_cmd;
  logic [377:0]            main_data;
  tile_config_t            main_config;
  logic [SLICES-1:0]       main_tile;
  logic [1:0]              spare_cmd;
  logic [377:0]            spare_data;
  tile_config_t            spare_config;
  logic                    spare_tile;

  // Both entries load whenever they may, because valid bits track what they
  // hold. The spare gate's enable comes from a flop, not from the port, whose
  // budget leaves no room for a gate's early clock pin. The main entry has no
  // gate, because main_free ends the ready chain from the coarse rasterizer.
  hsr_clock_gate u_spare_gate (
    .clk(clk),
    .enable(!spare_valid),
    .test_enable(test_enable),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_cmd <= spare_valid ? spare_cmd : tri_cmd;
      main_data <= spare_valid ? spare_data : tri_data[377:0];
      main_config <= spare_valid ? spare_config : tile_config;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_main_tile
    (* keep *)
    always_ff @(posedge clk) begin
      if (main_free) begin
        main_tile[s] <= spare_valid ? spare_tile : in_tile;
      end
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_cmd <= tri_cmd;
    spare_data <= tri_data[377:0];
    spare_config <= tile_config;
    spare_tile <= in_tile;
  end

  // OUTPUT
  // A tile start passes the plane fields (bits 298:192) as they came, because
  // they feed the plane multipliers of the coarse setup and no unit reads them
  // for a command. Its other fields read as zero.
  logic [377:0] config_data;

  assign config_data = 378'(main_config);

  always_comb begin
    for (int b = 0; b < 378; b++) begin
      if (b >= 192 && b <= 298) begin
        out_data[b] = main_data[b];
      end else begin
        out_data[b] = main_tile[b / SLICE_BITS] ? config_data[b] : main_data[b];
      end
    end
  end

  assign out_valid = main_valid;
  assign out_cmd = main_cmd;

  // EVENTS
  // Registered so that the counters see no path from the port.
  always_ff @(posedge clk) begin
    triangle_accepted <= accept && tri_cmd == CMD_TRIANGLE;
    tile_accepted <= accept && tri_cmd == CMD_TILE_START;
  end

  assign busy = main_valid || spare_valid;

endmodule
