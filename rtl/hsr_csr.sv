// AXI4-Lite register interface, tile configuration and event counters.
module hsr_csr
  import hsr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         aclk,
  input  logic         arst,
  input  logic         aresetn,
  input  logic         test_enable,

  // AXI4-Lite slave on aclk
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // configuration for the next tile start
  output tile_config_t tile_config,

  // clk-domain status and events
  input  logic         busy,
  input  logic         triangle_accepted,
  input  logic         tile_accepted,
  input  logic [2:0]   blocks_culled,
  input  logic         quad_tested,
  input  logic         quad_passed,
  input  logic         hazard_cycle,
  input  logic         quad_dropped,
  input  logic         kill_sent,
  input  logic [2:0]   kill_dropped
);

  localparam logic [31:0] BLOCK_ID = 32'h48535231;
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_CLEAR_DEPTH = 10'h002;
  localparam logic [9:0] ADDRESS_CLEAR_STENCIL = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_COUNTER_CLEAR = 10'h005;
  localparam logic [9:0] ADDRESS_COUNTERS = 10'h008;
  localparam int COUNTERS = 9;

  // WRITE CHANNELS
  // Ready is registered because the port budgets leave no room for a path from valid to ready. It is
  // raised for one cycle after both AW and W are seen valid, so that both are accepted at one edge.
  logic       write_ready;
  logic       write_accept;
  logic       write_response;
  logic [9:0] write_word;

  assign s_axi_awready = write_ready && !arst;
  assign s_axi_wready = write_ready && !arst;
  assign write_accept = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
  assign write_word = s_axi_awaddr[11:2];
  assign s_axi_bresp = 2'b00;

  always_ff @(posedge aclk) begin
    if (arst) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !write_response;
      write_response <= write_accept || (write_response && !s_axi_bready);
    end
  end

  // BVALID and RVALID must be low in every cycle in which aresetn is low, before the synchronized reset
  // arrives, so the raw reset gates them as well.
  assign s_axi_bvalid = write_response && !arst && aresetn;

  // CONFIGURATION REGISTERS
  logic [1:0]  control;
  logic [23:0] clear_depth;
  logic [7:0]  clear_stencil;
  logic        config_write;
  logic        config_clock;

  assign config_write = write_accept && (write_word == ADDRESS_CONTROL || write_word == ADDRESS_CLEAR_DEPTH || write_word == ADDRESS_CLEAR_STENCIL);

  hsr_clock_gate u_config_gate (
    .clk(aclk),
    .enable(arst || config_write),
    .test_enable(test_enable),
    .gated_clk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (arst) begin
      control <= 2'b11;
      clear_depth <= 24'hFFFFFF;
      clear_stencil <= 8'h00;
    end else begin
      if (write_word == ADDRESS_CONTROL && s_axi_wstrb[0]) begin
        control <= s_axi_wdata[1:0];
      end
      if (write_word == ADDRESS_CLEAR_DEPTH) begin
        for (int b = 0; b < 3; b++) begin
          if (s_axi_wstrb[b]) begin
            clear_depth[8*b +: 8] <= s_axi_wdata[8*b +: 8];
          end
        end
      end
      if (write_word == ADDRESS_CLEAR_STENCIL && s_axi_wstrb[0]) begin
        clear_stencil <= s_axi_wdata[7:0];
      end
    end
  end

  assign tile_config.kill_enable = control[1];
  assign tile_config.hiz_enable = control[0];
  assign tile_config.clear_stencil = clear_stencil;
  assign tile_config.clear_depth = clear_depth;

  // COUNTER CLEAR
  // A level held for exactly one aclk cycle and cleared by arst, so a reset of either domain cannot clear the counters.
  logic counter_clear;

  always_ff @(posedge aclk) begin
    if (arst) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= write_accept && write_word == ADDRESS_COUNTER_CLEAR && s_axi_wstrb[0] && s_axi_wdata[0];
    end
  end

  // EVENT COUNTERS IN THE CLK DOMAIN
  logic [COUNTERS-1:0][2:0]  event_count;
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       counter_clock;
  logic                      busy_status;

  assign event_count[0] = 3'(triangle_accepted);
  assign event_count[1] = 3'(tile_accepted);
  assign event_count[2] = blocks_culled;
  assign event_count[3] = 3'(quad_tested);
  assign event_count[4] = 3'(quad_passed);
  assign event_count[5] = 3'(quad_dropped);
  assign event_count[6] = 3'(kill_sent);
  assign event_count[7] = kill_dropped;
  assign event_count[8] = 3'(hazard_cycle);

  // Events are registered before the adders, because some come late in their unit's cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment <= event_count;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    hsr_clock_gate u_gate (
      .clk(clk),
      .enable(rst || counter_clear || increment[c] != 3'd0),
      .test_enable(test_enable),
      .gated_clk(counter_clock[c])
    );

    // Each upper byte is incremented beside the low byte's adder and selected by its carry and the bytes
    // below it, to keep a 32-bit carry chain out of the path.
    logic [31:0] count;
    logic [31:0] count_next;
    logic [8:0]  low_sum;
    logic [2:1]  byte_full;
    logic [3:1]  byte_carry;

    assign low_sum = {1'b0, count[7:0]} + 9'(increment[c]);
    assign count_next[7:0] = low_sum[7:0];

    for (genvar k = 1; k < 4; k++) begin : g_byte
      assign count_next[8*k +: 8] = byte_carry[k] ? count[8*k +: 8] + 8'd1 : count[8*k +: 8];
    end

    assign byte_full[1] = &count[15:8];
    assign byte_full[2] = &count[23:16];
    assign byte_carry[1] = low_sum[8];
    assign byte_carry[2] = low_sum[8] && byte_full[1];
    assign byte_carry[3] = low_sum[8] && byte_full[1] && byte_full[2];

    always_ff @(posedge counter_clock[c]) begin
      if (rst || counter_clear) begin
        count <= 32'd0;
      end else begin
        count <= count_next;
      end
    end

    assign counter[c] = count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_status <= 1'b0;
    end else begin
      busy_status <= busy;
    end
  end

  // READ CHANNEL
  // The clocks are synchronous with aligned edges, so clk-domain counters are sampled directly at the accepting aclk edge.
  logic        read_accept;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_clock;
  logic        read_response;

  assign s_axi_arready = !read_response && !arst;
  assign read_accept = s_axi_arvalid && s_axi_arready;
  assign read_word = s_axi_araddr[11:2];
  assign s_axi_rresp = 2'b00;

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CONTROL: read_value = {30'd0, control};
      ADDRESS_CLEAR_DEPTH: read_value = {8'd0, clear_depth};
      ADDRESS_CLEAR_STENCIL: read_value = {24'd0, clear_stencil};
      ADDRESS_STATUS: read_value = {31'd0, busy_status};
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (read_word == ADDRESS_COUNTERS + 10'(c)) begin
            read_value = counter[c];
          end
        end
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (arst) begin
      read_response <= 1'b0;
    end else begin
      read_response <= read_accept || (read_response && !s_axi_rready);
    end
  end

  assign s_axi_rvalid = read_response && !arst && aresetn;

  hsr_clock_gate u_read_gate (
    .clk(aclk),
    .enable(read_accept),
    .test_enable(test_enable),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    s_axi_rdata <= read_value;
  end

endmodule
