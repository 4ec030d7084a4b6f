module gunwale_hsr_tb;

  // LIMITS
  localparam int STIM_LIMIT = 65536;
  localparam int QUAD_LIMIT = 262144;
  localparam int KILL_LIMIT = 65536;
  localparam int SEGMENT_LIMIT = 64;
  localparam int STALL_LIMIT = 20000;
  localparam int KILL_QUIET = 64;
  localparam longint unsigned CYCLE_LIMIT = 200000;
  localparam int TRIGGER_LIMIT = 1000;

  // EVENT KINDS
  localparam logic [3:0] EVENT_TRANSFER = 4'd0;
  localparam logic [3:0] EVENT_WRITE = 4'd1;
  localparam logic [3:0] EVENT_READ = 4'd2;
  localparam logic [3:0] EVENT_IDLE = 4'd3;
  localparam logic [3:0] EVENT_CLK_RESET = 4'd4;
  localparam logic [3:0] EVENT_AXI_RESET = 4'd5;
  localparam logic [3:0] EVENT_BOTH_RESET = 4'd6;
  localparam logic [3:0] EVENT_READY_MODE = 4'd7;
  localparam logic [3:0] EVENT_READY_HOLD = 4'd8;
  localparam logic [3:0] EVENT_READ_RANGE = 4'd9;
  localparam logic [3:0] EVENT_REPEAT = 4'd10;
  localparam logic [3:0] EVENT_WRITE_MEET = 4'd11;
  localparam logic [3:0] EVENT_TRANSFER_READ = 4'd12;
  localparam logic [3:0] EVENT_SCRAMBLE = 4'd13;
  localparam logic [3:0] EVENT_READ_EITHER = 4'd14;
  localparam logic [3:0] EVENT_END = 4'd15;

  // PARTNERS OF A WRITE
  localparam logic [3:0] PARTNER_READ = 4'd0;
  localparam logic [3:0] PARTNER_TRANSFER = 4'd1;
  localparam logic [3:0] PARTNER_STREAM = 4'd2;
  localparam int OFFSET_TOGETHER = -128;

  // OUTPUTS HIGH AT A RESET'S FALL
  localparam int TRIGGER_TRI_READY = 0;
  localparam int TRIGGER_QUAD_VALID = 1;
  localparam int TRIGGER_KILL_VALID = 2;
  localparam int TRIGGER_RESPONSES = 3;

  // KILL OUTCOMES FIXED BY THE CASE
  localparam int PIN_BLOCK = 0;
  localparam int PIN_PORT = 1;

  // COMMANDS
  localparam logic [1:0] CMD_TRIANGLE = 2'd0;
  localparam logic [1:0] CMD_TILE_START = 2'd1;
  localparam logic [1:0] CMD_TILE_END = 2'd2;

  // REGISTERS
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h014;
  localparam logic [11:0] REG_TRIANGLES = 12'h020;
  localparam logic [11:0] REG_TILES = 12'h024;
  localparam logic [11:0] REG_QUADS_TESTED = 12'h02C;
  localparam logic [11:0] REG_QUADS_PASSED = 12'h030;
  localparam logic [11:0] REG_QUADS_DROPPED = 12'h034;
  localparam logic [11:0] REG_KILLS_SENT = 12'h038;
  localparam logic [11:0] REG_KILLS_DROPPED = 12'h03C;
  localparam logic [11:0] REG_SCRAMBLE [8] = '{12'h004, 12'h008, 12'h00C, 12'h014, 12'h020, 12'h02C, 12'h040, 12'h018};

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic aclk;
  logic aresetn;
  logic tri_valid;
  logic tri_ready;
  logic [1:0] tri_cmd;
  logic [399:0] tri_data;
  logic quad_valid;
  logic quad_ready;
  logic [39:0] quad_data;
  logic kill_valid;
  logic [7:0] kill_tag;
  logic [3:0] kill_lanes;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  gunwale_hsr dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_cmd(tri_cmd),
    .tri_data(tri_data),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_data(quad_data),
    .kill_valid(kill_valid),
    .kill_tag(kill_tag),
    .kill_lanes(kill_lanes),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULT
  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", message);
      $finish;
    end
  endfunction

  // CLOCKS
  // Both clocks come from this one loop, so aclk rises exactly on every second clk edge.
  // Every input changes on a falling clk edge and every output is sampled at the tick
  // just before a rising edge, which keeps the bench free of races with the design.
  real period_ns = 0.88889;
  event tick;
  event axi_tick;
  longint unsigned cycle = 0;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    // The delays are written in ns literals, so they hold under any timescale.
    /* verilator lint_off ZERODLY */
    forever begin
      #(period_ns * 0.375ns);
      ->tick;
      if (!aclk)
        ->axi_tick;
      #(period_ns * 0.125ns);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns * 0.5ns);
      clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // CASE FILES
  string test_name = "";
  string case_names [$];
  string case_folder = "";
  int unsigned seed = 1;
  longint unsigned cycle_limit = CYCLE_LIMIT;

  logic [415:0] stim [0:STIM_LIMIT];
  logic [47:0] quad_file [0:QUAD_LIMIT];
  logic [31:0] kill_file [0:KILL_LIMIT];
  int stim_count = 0;

  // EXPECTED QUADS AND KILLS
  logic [47:0] expected [0:QUAD_LIMIT-1];
  logic [3:0] model_killed [0:QUAD_LIMIT-1];
  int quad_total = 0;
  int segment_count = 0;
  int segment_first_quad [0:SEGMENT_LIMIT];
  int segment_first_kill [0:SEGMENT_LIMIT];
  int kill_killer [0:KILL_LIMIT-1];
  int kill_victim [0:KILL_LIMIT-1];
  logic [3:0] kill_record_lanes [0:KILL_LIMIT-1];
  logic [1:0] kill_record_pin [0:KILL_LIMIT-1];
  logic [3:0] pinned_block [0:QUAD_LIMIT-1];  // lanes that must be killed before the quad leaves
  logic [3:0] pinned_port [0:QUAD_LIMIT-1];   // lanes that must leave with the quad and be killed on the kill port

  // OBSERVED QUADS AND KILLS
  bit seen [0:QUAD_LIMIT-1];
  logic [7:0] seen_coverage [0:QUAD_LIMIT-1];
  logic [3:0] seen_killed [0:QUAD_LIMIT-1];

  function automatic logic [7:0] lanes_to_coverage(input logic [3:0] lanes);
    logic [7:0] coverage;
    for (int p = 0; p < 4; p++)
      coverage[2*p +: 2] = {2{lanes[p]}};
    return coverage;
  endfunction

  function automatic logic [3:0] coverage_to_lanes(input logic [7:0] coverage);
    logic [3:0] lanes;
    for (int p = 0; p < 4; p++)
      lanes[p] = |coverage[2*p +: 2];
    return lanes;
  endfunction

  function automatic string quad_text(input logic [39:0] data);
    string kind;
    kind = data[23:16] == 8'd0 ? "marker " : "";
    return $sformatf("%s{prim 0x%04x cov 0x%02x qx %0d qy %0d tag 0x%02x}", kind, data[39:24], data[23:16], data[11:8], data[15:12],
                     data[7:0]);
  endfunction

  function automatic string expected_text(input int index);
    logic [7:0] least;
    least = expected[index][23:16] & ~lanes_to_coverage(model_killed[index]);
    if (expected[index][40])
      return quad_text(expected[index][39:0]);
    return $sformatf("%s (coverage at least 0x%02x after model kills 0x%x)", quad_text(expected[index][39:0]), least,
                     model_killed[index]);
  endfunction

  function automatic void require_file(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      fail($sformatf("case file %s cannot be read", name));
    else
      $fclose(handle);
  endfunction

  // A killer covers both samples of every pixel it kills, at the victim's position.
  function automatic bit kill_fits(input int killer_index, input int victim_index, input int first, input logic [3:0] lanes);
    if (victim_index < first || expected[killer_index][40] || expected[victim_index][40])
      return 1'b0;
    if (expected[killer_index][15:8] != expected[victim_index][15:8])
      return 1'b0;
    if ((expected[killer_index][23:16] & lanes_to_coverage(lanes)) != lanes_to_coverage(lanes))
      return 1'b0;
    return (coverage_to_lanes(expected[victim_index][23:16]) & lanes) == lanes;
  endfunction

  // Splits quads.hex and kills.hex into one segment per clk-domain reset and resolves every
  // kill to the index of its victim, because tags repeat every 256 quads.
  task automatic load_case();
    int resets;
    int separators;
    int kill_total;
    int count;
    int pointer;
    int killer_index;
    int distance;
    logic [7:0] killer;
    logic [7:0] victim;
    logic [3:0] lanes;

    require_file({case_folder, "stim.hex"});
    require_file({case_folder, "quads.hex"});
    require_file({case_folder, "kills.hex"});
    if (failed)
      return;
    $readmemh({case_folder, "stim.hex"}, stim);
    $readmemh({case_folder, "quads.hex"}, quad_file);
    $readmemh({case_folder, "kills.hex"}, kill_file);

    if (stim[0] > 416'(STIM_LIMIT) || quad_file[0] > 48'(QUAD_LIMIT) || kill_file[0] > 32'(KILL_LIMIT)) begin
      fail("case is larger than the bench's arrays");
      return;
    end
    stim_count = int'(stim[0]);
    resets = 0;
    for (int line = 1; line <= stim_count; line++) begin
      if (stim[line][415:412] == EVENT_END)
        break;
      if (stim[line][415:412] == EVENT_CLK_RESET || stim[line][415:412] == EVENT_BOTH_RESET)
        resets++;
    end
    if (resets + 1 > SEGMENT_LIMIT) begin
      fail("case has more segments than the bench allows");
      return;
    end
    segment_count = resets + 1;

    // quads
    count = int'(quad_file[0]);
    separators = 0;
    quad_total = 0;
    segment_first_quad[0] = 0;
    for (int line = 1; line <= count; line++) begin
      if (quad_file[line][47]) begin
        separators++;
        if (separators <= SEGMENT_LIMIT)
          segment_first_quad[separators] = quad_total;
      end else begin
        expected[quad_total] = quad_file[line];
        model_killed[quad_total] = 4'd0;
        pinned_block[quad_total] = 4'd0;
        pinned_port[quad_total] = 4'd0;
        seen[quad_total] = 1'b0;
        seen_coverage[quad_total] = 8'd0;
        seen_killed[quad_total] = 4'd0;
        quad_total++;
      end
    end
    if (separators == resets)
      segment_first_quad[segment_count] = quad_total;
    else if (separators != resets + 1 || segment_first_quad[segment_count] != quad_total) begin
      fail($sformatf("case quads.hex has %0d segment ends for %0d clk-domain resets", separators, resets));
      return;
    end
    for (int segment = 0; segment < segment_count; segment++)
      for (int index = segment_first_quad[segment]; index < segment_first_quad[segment + 1]; index++)
        if (expected[index][7:0] != 8'((index - segment_first_quad[segment]) & 255)) begin
          fail($sformatf("case quads.hex tag 0x%02x out of sequence at quad %0d", expected[index][7:0], index));
          return;
        end

    // kills
    count = int'(kill_file[0]);
    separators = 0;
    kill_total = 0;
    segment_first_kill[0] = 0;
    for (int line = 1; line <= count; line++) begin
      if (kill_file[line][31]) begin
        separators++;
        if (separators <= SEGMENT_LIMIT)
          segment_first_kill[separators] = kill_total;
      end else begin
        kill_file[kill_total + 1] = kill_file[line];
        kill_total++;
      end
    end
    if (separators == resets)
      segment_first_kill[segment_count] = kill_total;
    else if (separators != resets + 1 || segment_first_kill[segment_count] != kill_total) begin
      fail($sformatf("case kills.hex has %0d segment ends for %0d clk-domain resets", separators, resets));
      return;
    end
    for (int segment = 0; segment < segment_count; segment++) begin
      pointer = segment_first_quad[segment];
      for (int record = segment_first_kill[segment]; record < segment_first_kill[segment + 1]; record++) begin
        killer = kill_file[record + 1][27:20];
        victim = kill_file[record + 1][19:12];
        lanes = kill_file[record + 1][3:0];
        distance = int'(8'(killer - victim));
        killer_index = pointer + int'(8'(killer - 8'((pointer - segment_first_quad[segment]) & 255)));
        while (killer_index < segment_first_quad[segment + 1]
               && !kill_fits(killer_index, killer_index - distance, segment_first_quad[segment], lanes))
          killer_index += 256;
        if (killer_index >= segment_first_quad[segment + 1] || distance < 1 || distance > 63) begin
          fail($sformatf("case kills.hex record %0d (killer 0x%02x, victim 0x%02x) matches no quads", record, killer, victim));
          return;
        end
        pointer = killer_index;
        kill_killer[record] = killer_index;
        kill_victim[record] = killer_index - distance;
        kill_record_lanes[record] = lanes;
        kill_record_pin[record] = kill_file[record + 1][29:28];
        model_killed[killer_index - distance] |= lanes;
        if (kill_record_pin[record][PIN_BLOCK])
          pinned_block[killer_index - distance] |= lanes;
        if (kill_record_pin[record][PIN_PORT])
          pinned_port[killer_index - distance] |= lanes;
      end
    end
  endtask

  // SEGMENT STATE
  int segment = 0;
  int next_quad = 0;
  int last_with_tag [0:255];
  int markers_seen = 0;
  int tile_ends_accepted = 0;
  int tiles_accepted = 0;
  int triangles_accepted = 0;
  int kills_seen = 0;
  int quads_checked = 0;
  int transfers_cut = 0;
  int accesses_cut = 0;
  int kills_checked = 0;
  bit counters_cleared = 1'b0;
  bit axi_reset_in_segment = 1'b0;
  bit unchecked = 1'b0;                 // outputs of a scramble, until its clk-domain reset ends
  int kills_cut = 0;

  // KILL COUNTER BASE
  // The tallies of the last wait for idle, and those that the counters lost at the last clear.
  int resolved_limit = 0;               // quads before it had left at the last wait for idle
  int resolved_missing = 0;
  int resolved_sent = 0;
  int resolved_dropped = 0;
  int base_missing = 0;
  int base_sent = 0;
  int base_dropped = 0;
  int transfers_since_resolved = 0;
  int clear_window = -1;                // resolved_limit at a clear that met transfers
  int clear_event = 0;

  // BURST TIMING
  // A wait for idle can carry a cycle limit. It bounds the clk cycles from the first triangle-port
  // transfer after the previous wait or clk-domain reset to the last quad-port transfer before it.
  longint burst_first_transfer = -1;
  longint burst_last_output = -1;

  function automatic void start_segment(input int number);
    int cut;
    if (number > 0) begin
      cut = 0;
      for (int record = segment_first_kill[segment]; record < segment_first_kill[segment + 1]; record++)
        cut += int'(kill_killer[record] >= resolved_limit);
      if (cut > 0)
        $display("bench: segment %0d ends in a clk-domain reset with %0d model kills after its last wait for idle, unchecked",
                 segment, cut);
      kills_cut += cut;
    end
    segment = number;
    next_quad = segment_first_quad[number];
    for (int tag = 0; tag < 256; tag++)
      last_with_tag[tag] = -1;
    markers_seen = 0;
    tile_ends_accepted = 0;
    tiles_accepted = 0;
    triangles_accepted = 0;
    kills_seen = 0;
    counters_cleared = 1'b0;
    axi_reset_in_segment = 1'b0;
    burst_first_transfer = -1;
    burst_last_output = -1;
    unchecked = 1'b0;
    resolved_limit = segment_first_quad[number];
    resolved_missing = 0;
    resolved_sent = 0;
    resolved_dropped = 0;
    base_missing = 0;
    base_sent = 0;
    base_dropped = 0;
    transfers_since_resolved = 0;
    clear_window = -1;
  endfunction

  // QUAD PORT CHECK
  // Quads arrive in tag order. A tag may be missing only when the model kills every lane of it,
  // and the coverage seen lies between the model's coverage with and without its kills.
  function automatic void check_quad(input logic [39:0] data);
    int last;
    int index;
    logic [7:0] coverage;
    logic [7:0] model;
    logic [7:0] least;
    logic [7:0] lane_mask;

    last = segment_first_quad[segment + 1];
    coverage = data[23:16];
    if (next_quad >= last) begin
      fail($sformatf("quad tag 0x%02x: expected no more quads in segment %0d, seen %s", data[7:0], segment, quad_text(data)));
      return;
    end
    index = next_quad + int'(8'(data[7:0] - expected[next_quad][7:0]));
    for (int skipped = next_quad; skipped < index && skipped < last; skipped++)
      if (expected[skipped][40] || (expected[skipped][23:16] & ~lanes_to_coverage(model_killed[skipped])) != 8'd0) begin
        fail($sformatf("quad tag 0x%02x: expected %s, seen %s", expected[skipped][7:0], expected_text(skipped), quad_text(data)));
        return;
      end
    if (index >= last) begin
      fail($sformatf("quad tag 0x%02x: expected no more quads in segment %0d, seen %s", data[7:0], segment, quad_text(data)));
      return;
    end

    model = expected[index][23:16];
    least = model & ~lanes_to_coverage(model_killed[index]);
    if (expected[index][40]) begin
      if (data != expected[index][39:0])
        fail($sformatf("quad tag 0x%02x: expected %s, seen %s", data[7:0], expected_text(index), quad_text(data)));
      markers_seen++;
    end else begin
      if (data[39:24] != expected[index][39:24] || data[15:8] != expected[index][15:8] || coverage == 8'd0
          || (coverage & ~model) != 8'd0 || (least & ~coverage) != 8'd0)
        fail($sformatf("quad tag 0x%02x: expected %s, seen %s", data[7:0], expected_text(index), quad_text(data)));
      for (int p = 0; p < 4; p++) begin
        lane_mask = lanes_to_coverage(4'(1 << p));
        if (model_killed[index][p] && (coverage & lane_mask) != 8'd0 && (coverage & lane_mask) != (model & lane_mask))
          fail($sformatf("quad tag 0x%02x: expected lane %0d whole or killed, %s, seen %s", data[7:0], p, expected_text(index),
                         quad_text(data)));
      end
      if ((coverage_to_lanes(coverage) & pinned_block[index]) != 4'd0)
        fail($sformatf("quad tag 0x%02x: expected lanes 0x%x removed, since they were killed while the quad waited behind the quad on the stalled port, seen %s",
                       data[7:0], pinned_block[index], quad_text(data)));
      if ((coverage_to_lanes(coverage) & pinned_port[index]) != pinned_port[index])
        fail($sformatf("quad tag 0x%02x: expected lanes 0x%x kept, since their kill came after the quad reached the port, seen %s",
                       data[7:0], pinned_port[index], quad_text(data)));
    end
    quads_checked++;
    seen[index] = 1'b1;
    seen_coverage[index] = coverage;
    last_with_tag[data[7:0]] = index;
    next_quad = index + 1;
  endfunction

  // KILL PORT CHECK
  // Shader launch is modelled as never starting a quad, so every kill applies to the most
  // recently accepted quad with its tag.
  function automatic void check_kill(input logic [7:0] tag, input logic [3:0] lanes);
    int index;
    index = last_with_tag[tag];
    if (index < 0) begin
      fail($sformatf("kill tag 0x%02x: expected a quad accepted with this tag in segment %0d, seen kill of lanes 0x%x", tag,
                     segment, lanes));
      return;
    end
    if (lanes == 4'd0 || (lanes & ~model_killed[index]) != 4'd0)
      fail($sformatf("kill tag 0x%02x: expected lanes within 0x%x, seen 0x%x", tag, model_killed[index], lanes));
    if ((lanes & pinned_block[index]) != 4'd0)
      fail($sformatf("kill tag 0x%02x: expected no kill-port transfer of lanes 0x%x, since they were killed while the quad waited behind the quad on the stalled port, seen lanes 0x%x",
                     tag, pinned_block[index], lanes));
    seen_killed[index] |= lanes;
    kills_seen++;
    kills_checked++;
  endfunction

  // KILL TALLY
  // Every model kill of a killer before limit is either applied in the queue, sent on the kill
  // port, or missing in whole, which KILLS_DROPPED must count. A quad before limit that was
  // never seen was dropped in the queue.
  int missing_kills = 0;
  int quads_passed = 0;
  int quads_dropped = 0;

  function automatic void tally_kills(input int limit);
    int index;
    logic [7:0] net;
    logic [3:0] overlap;
    string outcome;

    missing_kills = 0;
    quads_dropped = 0;
    for (index = segment_first_quad[segment]; index < limit; index++)
      quads_dropped += int'(!seen[index]);
    for (int record = segment_first_kill[segment]; record < segment_first_kill[segment + 1] && !failed; record++) begin
      if (kill_killer[record] >= limit)
        break;
      index = kill_victim[record];
      if (kill_record_pin[record][PIN_PORT] && !(seen[index] && (seen_killed[index] & kill_record_lanes[record]) == kill_record_lanes[record])) begin
        outcome = "the quad dropped";
        if (seen[index])
          outcome = "no such kill-port transfer";
        fail($sformatf("kill tag 0x%02x lanes 0x%x (killer tag 0x%02x): expected on the kill port, seen %s", expected[index][7:0],
                       kill_record_lanes[record], expected[kill_killer[record]][7:0], outcome));
      end
      if (seen[index]) begin
        net = seen_coverage[index] & ~lanes_to_coverage(seen_killed[index]);
        overlap = coverage_to_lanes(net) & kill_record_lanes[record];
        if (overlap == kill_record_lanes[record])
          missing_kills++;
        else if (overlap != 4'd0)
          fail($sformatf("quad tag 0x%02x: expected model kill of lanes 0x%x applied in whole or dropped, seen lanes 0x%x left",
                         expected[index][7:0], kill_record_lanes[record], overlap));
      end
    end
  endfunction

  // SEGMENT END CHECK
  // Every lane that the model keeps must be seen.
  function automatic void check_segment_end();
    int first;
    int last;
    int index;
    logic [7:0] keep;
    logic [7:0] net;

    first = segment_first_quad[segment];
    last = segment_first_quad[segment + 1];
    quads_passed = 0;
    for (index = first; index < last && !failed; index++) begin
      keep = expected[index][23:16] & ~lanes_to_coverage(model_killed[index]);
      net = seen_coverage[index] & ~lanes_to_coverage(seen_killed[index]);
      if (!expected[index][40])
        quads_passed++;
      if (!seen[index]) begin
        if (expected[index][40] || keep != 8'd0)
          fail($sformatf("quad tag 0x%02x: expected %s, seen none by the end", expected[index][7:0], expected_text(index)));
      end else if ((keep & ~net) != 8'd0)
        fail($sformatf("quad tag 0x%02x: expected coverage 0x%02x after kills, seen 0x%02x after kill-port lanes 0x%x",
                       expected[index][7:0], keep, net, seen_killed[index]));
    end
  endfunction

  // DRIVEN STATE
  int clk_reset_epoch = 0;
  int axi_reset_epoch = 0;
  longint unsigned last_progress = 0;
  int event_number = 0;
  string waiting_for = "reset";
  bit started = 1'b0;

  // ACCEPTING EDGES
  // An edge is numbered by the value of cycle at the tick before it, which is also its value at
  // the falling edge before it, so a request presented at a falling edge with cycle == n and
  // accepted at once has edge n.
  longint transfer_edge = -1;
  longint write_edge = -1;
  longint read_edge = -1;
  bit write_accepted = 1'b0;

  // QUAD READY
  // quad_ready draws from $urandom, reseeded in this process from +seed and the mode event's seed.
  int unsigned ready_probability = 255;
  int unsigned ready_hold = 0;
  int unsigned ready_hold_after = 0;    // low again after one cycle high, once ready_hold has run out
  int unsigned ready_seed = 0;
  bit ready_reseed = 1'b0;

  initial begin
    quad_ready = 1'b0;
    forever begin
      @(negedge clk);
      if (ready_reseed) begin
        void'($urandom(ready_seed));
        ready_reseed = 1'b0;
      end
      if (ready_hold != 0) begin
        quad_ready = 1'b0;
        ready_hold--;
      end else if (ready_hold_after != 0) begin
        quad_ready = 1'b1;
        ready_hold = ready_hold_after;
        ready_hold_after = 0;
      end else if (ready_probability >= 255)
        quad_ready = 1'b1;
      else
        quad_ready = ($urandom % 256) < ready_probability;
    end
  end

  // AXI RESPONSE READIES
  int unsigned response_hold = 0;

  initial begin
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      @(negedge clk);
      s_axi_bready = response_hold == 0;
      s_axi_rready = response_hold == 0;
      if (response_hold != 0)
        response_hold--;
    end
  end

  // TRIANGLE PORT
  task automatic send_transfer(input logic [1:0] command, input logic [399:0] data, input int epoch);
    if (epoch != clk_reset_epoch)
      return;
    waiting_for = "tri_ready";
    tri_valid = 1'b1;
    tri_cmd = command;
    tri_data = data;
    forever begin
      @(tick);
      if (epoch != clk_reset_epoch || tri_ready)
        break;
    end
    if (epoch != clk_reset_epoch)
      transfers_cut++;
    else
      transfer_edge = longint'(cycle);
    @(negedge clk);
    if (epoch == clk_reset_epoch) begin
      tri_valid = 1'b0;
      tri_cmd = 2'd0;
      tri_data = '0;
    end
  endtask

  // AXI4-LITE MASTER
  // An access is tied to the aclk-domain reset epoch in which it was issued, and a reset of
  // that domain ends it. The valid signals are dropped by the reset itself.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int epoch,
                           output bit aborted);
    bit address_done;
    bit data_done;
    aborted = 1'b1;
    write_accepted = 1'b0;
    if (epoch != axi_reset_epoch)
      return;
    address_done = 1'b0;
    data_done = 1'b0;
    waiting_for = $sformatf("AXI write 0x%03x", address);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (!(address_done && data_done)) begin
      @(axi_tick);
      if (epoch != axi_reset_epoch)
        return;
      if (s_axi_awready && !address_done) begin
        write_edge = longint'(cycle);
        write_accepted = 1'b1;
      end
      address_done |= s_axi_awready;
      data_done |= s_axi_wready;
      @(negedge clk);
      if (epoch != axi_reset_epoch)
        return;
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    forever begin
      @(axi_tick);
      if (epoch != axi_reset_epoch)
        return;
      if (s_axi_bvalid && s_axi_bready)
        break;
    end
    if (s_axi_bresp != 2'b00)
      fail($sformatf("AXI write 0x%03x: expected response OKAY, seen %0d", address, s_axi_bresp));
    @(negedge clk);
    aborted = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input int epoch, output logic [31:0] data, output bit aborted);
    aborted = 1'b1;
    data = '0;
    if (epoch != axi_reset_epoch)
      return;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    forever begin
      @(axi_tick);
      if (epoch != axi_reset_epoch)
        return;
      if (s_axi_arready) begin
        read_edge = longint'(cycle);
        break;
      end
    end
    @(negedge clk);
    if (epoch != axi_reset_epoch)
      return;
    s_axi_arvalid = 1'b0;
    forever begin
      @(axi_tick);
      if (epoch != axi_reset_epoch)
        return;
      if (s_axi_rvalid && s_axi_rready)
        break;
    end
    data = s_axi_rdata;
    if (s_axi_rresp != 2'b00)
      fail($sformatf("AXI read 0x%03x: expected response OKAY, seen %0d", address, s_axi_rresp));
    @(negedge clk);
    aborted = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit aborted);
    int epoch;
    do begin
      @(negedge clk);
      while (!aresetn)
        @(negedge clk);
      epoch = axi_reset_epoch;
      axi_read(address, epoch, data, aborted);
    end while (aborted && !failed);
  endtask

  // WAIT FOR IDLE
  int kill_quiet = 0;

  task automatic wait_idle(input int epoch);
    logic [31:0] status;
    bit aborted;
    forever begin
      if (epoch != clk_reset_epoch || failed)
        break;
      if (markers_seen >= tile_ends_accepted && kill_quiet >= KILL_QUIET) begin
        waiting_for = "idle: STATUS.busy";
        read_register(REG_STATUS, status, aborted);
        if (!aborted && !status[0] && epoch == clk_reset_epoch)
          break;
      end else begin
        waiting_for = $sformatf("idle: %0d of %0d tile-end markers, kill port quiet for %0d cycles", markers_seen,
                                tile_ends_accepted, kill_quiet);
        @(negedge clk);
      end
    end
  endtask

  // KILL COUNTER CHECK
  // After a wait for idle every kill of a quad already out has been made, so KILLS_DROPPED,
  // KILLS_SENT and QUADS_DROPPED are compared exactly with the tallies since the segment began
  // or the counters were cleared. A clear takes the tallies of the last wait for idle as its
  // base, which is exact only when no kill is made between that wait and the clear.
  task automatic check_kill_counters(input int epoch, input int limit);
    logic [31:0] dropped;
    logic [31:0] sent;
    logic [31:0] lost;
    bit aborted;
    if (epoch != clk_reset_epoch || unchecked || failed)
      return;
    tally_kills(limit);
    if (clear_window >= 0)
      for (int record = segment_first_kill[segment]; record < segment_first_kill[segment + 1] && !failed; record++)
        if (kill_killer[record] >= clear_window && kill_killer[record] < limit)
          fail($sformatf("case clears the counters at event %0d among transfers that make model kills (tag 0x%02x), so KILLS_DROPPED cannot be predicted",
                         clear_event, expected[kill_killer[record]][7:0]));
    waiting_for = "kill counter reads";
    read_register(REG_KILLS_DROPPED, dropped, aborted);
    read_register(REG_KILLS_SENT, sent, aborted);
    read_register(REG_QUADS_DROPPED, lost, aborted);

    // A reset that cuts the reads ends the segment, and its kills are counted as cut.
    if (epoch != clk_reset_epoch || failed)
      return;
    if (dropped != 32'(missing_kills - base_missing))
      fail($sformatf("KILLS_DROPPED at event %0d: expected %0d kills missing at the ports, seen %0d", event_number,
                     missing_kills - base_missing, dropped));
    else if (sent != 32'(kills_seen - base_sent))
      fail($sformatf("KILLS_SENT at event %0d: expected %0d kill-port transfers, seen %0d", event_number, kills_seen - base_sent,
                     sent));
    else if (lost != 32'(quads_dropped - base_dropped))
      fail($sformatf("QUADS_DROPPED at event %0d: expected %0d, seen %0d", event_number, quads_dropped - base_dropped, lost));
    resolved_limit = limit;
    resolved_missing = missing_kills;
    resolved_sent = kills_seen;
    resolved_dropped = quads_dropped;
    transfers_since_resolved = 0;
    clear_window = -1;
  endtask

  function automatic void note_counter_clear(input int epoch);
    if (epoch != clk_reset_epoch || unchecked)
      return;
    base_missing = resolved_missing;
    base_sent = resolved_sent;
    base_dropped = resolved_dropped;
    if (transfers_since_resolved != 0 && clear_window < 0) begin
      clear_window = resolved_limit;
      clear_event = event_number;
    end
  endfunction

  // RESETS
  // A clk-domain reset ends the segment, so the checker moves on when rst_n rises again: old
  // quads may still leave the design while its synchronizer catches up.
  bit held_done = 1'b1;
  longint clk_rise_edge = -1;           // first edge that samples rst_n high after the last clk-domain reset

  task automatic apply_reset(input logic [3:0] kind, input int length, input int clk_length, input bit present,
                             input logic [415:0] held);
    bit clk_domain;
    bit axi_domain;
    int clk_cycles;
    int axi_cycles;
    int last;
    clk_domain = kind == EVENT_CLK_RESET || kind == EVENT_BOTH_RESET;
    axi_domain = kind == EVENT_AXI_RESET || kind == EVENT_BOTH_RESET;
    clk_cycles = 0;
    if (clk_domain)
      clk_cycles = kind == EVENT_CLK_RESET ? length : (clk_length != 0 ? clk_length : 2 * length);
    axi_cycles = axi_domain ? 2 * length : 0;
    waiting_for = "reset";
    if (clk_domain) begin
      rst_n = 1'b0;
      tri_valid = 1'b0;
      tri_cmd = 2'd0;
      tri_data = '0;
      clk_reset_epoch++;
    end
    if (axi_domain) begin
      aresetn = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      axi_reset_epoch++;
      axi_reset_in_segment = 1'b1;
    end
    last = clk_cycles > axi_cycles ? clk_cycles : axi_cycles;
    for (int step = 1; step <= last; step++) begin
      @(negedge clk);

      // the held transfer, first seen by the third edge that samples rst_n low
      if (present && step == 2) begin
        automatic logic [415:0] copy = held;
        automatic int epoch = clk_reset_epoch;
        held_done = 1'b0;
        fork
          begin
            last_transfer = copy;
            send_transfer(copy[403:402], copy[399:0], epoch);
            if (epoch == clk_reset_epoch && transfer_edge != clk_rise_edge + 3)
              fail($sformatf("triangle port: expected the transfer presented during the reset accepted at the 4th clk edge that samples rst_n high (edge %0d), seen edge %0d",
                             clk_rise_edge + 3, transfer_edge));
            held_done = 1'b1;
          end
        join_none
      end

      if (clk_domain && step == clk_cycles) begin
        rst_n = 1'b1;
        clk_rise_edge = longint'(cycle);
        start_segment(segment + 1);
      end
      if (axi_domain && step == axi_cycles)
        aresetn = 1'b1;

      // The next event starts as the first domain leaves reset, and the other is released beside it.
      if (step < last && (step == clk_cycles || step == axi_cycles)) begin
        automatic int remaining = last - step;
        automatic bit clk_later = clk_cycles == last;
        fork
          begin
            repeat (remaining)
              @(negedge clk);
            if (clk_later) begin
              rst_n = 1'b1;
              clk_rise_edge = longint'(cycle);
              start_segment(segment + 1);
            end else
              aresetn = 1'b1;
          end
        join_none
        return;
      end
    end
  endtask

  // BURST CHECK
  function automatic void check_burst(input int limit);
    longint cycles;
    if (burst_first_transfer < 0 || burst_last_output < burst_first_transfer) begin
      fail($sformatf("burst before event %0d: expected triangle-port transfers followed by quads to time", event_number));
      return;
    end
    cycles = burst_last_output - burst_first_transfer + 1;
    $display("bench: burst before event %0d took %0d cycles, limit %0d", event_number, cycles, limit);
    if (cycles > longint'(limit))
      fail($sformatf("burst before event %0d: expected the last quad within %0d cycles of the first transfer, seen %0d", event_number,
                     limit, cycles));
  endfunction

  // EVENTS
  bit event_done = 1'b1;
  logic [415:0] last_transfer = '0;

  // WRITE AND A SECOND REQUEST
  // The write's accepting edge is known from the first falling edge at which its ready is high,
  // and the partner is presented so that it is accepted exactly offset clk edges from it.
  logic [31:0] partner_data = '0;
  longint partner_edge = -1;

  task automatic place_partner(input logic [415:0] word, input int clk_epoch, input int axi_epoch);
    int offset;
    longint accept;
    longint target;
    bit aborted;
    offset = int'($signed(word[79:72]));
    partner_edge = -1;
    if (word[71:68] == PARTNER_READ && offset == OFFSET_TOGETHER) begin
      axi_read(word[91:80], axi_epoch, partner_data, aborted);
      if (!aborted)
        partner_edge = read_edge;
      return;
    end

    while (!s_axi_awready && axi_epoch == axi_reset_epoch && !failed)
      @(negedge clk);
    if (axi_epoch != axi_reset_epoch || failed)
      return;
    accept = aclk ? longint'(cycle) + 1 : longint'(cycle);
    target = accept + longint'(offset);
    if (target < longint'(cycle)) begin
      fail($sformatf("event %0d: the write is accepted at edge %0d, too late to place its partner %0d edges from it", event_number,
                     accept, offset));
      return;
    end
    while (longint'(cycle) < target)
      @(negedge clk);

    if (word[71:68] == PARTNER_READ) begin
      if (aclk)
        fail($sformatf("event %0d: a read %0d clk edges from the write falls on no aclk edge", event_number, offset));
      axi_read(word[91:80], axi_epoch, partner_data, aborted);
      if (!aborted)
        partner_edge = read_edge;
    end else begin
      send_transfer(word[403:402], last_transfer[399:0], clk_epoch);
      if (clk_epoch == clk_reset_epoch)
        partner_edge = transfer_edge;
    end
    if (partner_edge != target && !failed)
      fail($sformatf("event %0d: expected the partner accepted at edge %0d, %0d from the write, seen edge %0d", event_number, target,
                     offset, partner_edge));
  endtask

  task automatic write_meet(input logic [415:0] word, input int clk_epoch, input int axi_epoch);
    bit aborted;
    bit clears;
    int count;
    int sent;
    int kept;
    longint stream_edge [0:255];
    logic [31:0] expected;
    logic [31:0] value;

    clears = word[11:0] == REG_COUNTER_CLEAR && word[64] && word[32];
    counters_cleared |= clears;
    if (word[71:68] != PARTNER_STREAM) begin
      fork
        axi_write(word[11:0], word[63:32], word[67:64], axi_epoch, aborted);
        place_partner(word, clk_epoch, axi_epoch);
      join
      if (clears && write_accepted)
        note_counter_clear(clk_epoch);
      if (aborted || partner_edge < 0 || failed)
        return;
      if (word[71:68] == PARTNER_READ) begin
        expected = partner_edge <= write_edge ? word[127:96] : word[159:128];
        $display("bench: event %0d read 0x%03x at edge %0d, write 0x%03x at edge %0d, seen 0x%08x", event_number, word[91:80],
                 partner_edge, word[11:0], write_edge, partner_data);
        if (((partner_data ^ expected) & word[191:160]) != 32'd0)
          fail($sformatf("register 0x%03x (event %0d): read at edge %0d, write at edge %0d, expected 0x%08x under mask 0x%08x, seen 0x%08x",
                         word[91:80], event_number, partner_edge, write_edge, expected, word[191:160], partner_data));
      end
      return;
    end

    // the last transfer back to back, with the write raised after the first lead of them
    count = int'(word[207:192]);
    sent = 0;
    fork
      for (int index = 0; index < count && index < 256 && clk_epoch == clk_reset_epoch && !failed; index++) begin
        send_transfer(last_transfer[403:402], last_transfer[399:0], clk_epoch);
        stream_edge[index] = transfer_edge;
        sent++;
      end
      begin
        wait (sent >= int'(word[223:208]) || failed);
        axi_write(word[11:0], word[63:32], word[67:64], axi_epoch, aborted);
      end
    join
    if (clears && write_accepted)
      note_counter_clear(clk_epoch);
    if (aborted || failed || sent != count)
      return;

    // A clear keeps the transfers from offset clk edges after its accepting edge on.
    kept = 0;
    for (int index = 0; index < count; index++)
      kept += int'(stream_edge[index] >= write_edge + longint'($signed(word[79:72])));
    for (longint edge_number = write_edge - 2; edge_number <= write_edge + 1; edge_number++) begin
      bit found;
      found = 1'b0;
      for (int index = 0; index < count; index++)
        found |= stream_edge[index] == edge_number;
      if (!found)
        fail($sformatf("event %0d: expected a transfer at every edge from %0d to %0d around the write, none at %0d", event_number,
                       write_edge - 2, write_edge + 1, edge_number));
    end
    repeat (16)
      @(negedge clk);
    read_register(word[91:80], value, aborted);
    $display("bench: event %0d write 0x%03x at edge %0d among %0d transfers from edge %0d to %0d, 0x%03x reads %0d", event_number,
             word[11:0], write_edge, count, stream_edge[0], stream_edge[count-1], word[91:80], value);
    if (clears) begin
      if (value != 32'(kept))
        fail($sformatf("register 0x%03x (event %0d): expected %0d transfers counted after the clear at edge %0d, seen %0d",
                       word[91:80], event_number, kept, write_edge, value));
    end else begin
      expected = word[127:96] + 32'(count);
      if (value != expected)
        fail($sformatf("register 0x%03x (event %0d): expected %0d, the write ignored and every transfer counted, seen %0d",
                       word[91:80], event_number, expected, value));
    end
  endtask

  // TRANSFER AND A READ
  task automatic transfer_read(input logic [415:0] word, input int clk_epoch, input int axi_epoch);
    longint target;
    logic [31:0] data;
    bit aborted;
    // An odd offset puts the transfer between two aclk edges, so that the read still meets an aclk edge.
    while (aclk != word[128])
      @(negedge clk);
    send_transfer(last_transfer[403:402], last_transfer[399:0], clk_epoch);
    if (clk_epoch != clk_reset_epoch || failed)
      return;
    target = transfer_edge + longint'(word[135:128]);
    while (longint'(cycle) < target)
      @(negedge clk);
    if (aclk || longint'(cycle) != target) begin
      fail($sformatf("event %0d: a read %0d clk edges after the transfer at edge %0d falls on no aclk edge", event_number, word[135:128],
                     transfer_edge));
      return;
    end
    axi_read(word[11:0], axi_epoch, data, aborted);
    if (aborted)
      return;
    $display("bench: event %0d transfer at edge %0d, read 0x%03x at edge %0d, seen 0x%08x", event_number, transfer_edge, word[11:0],
             read_edge, data);
    if (read_edge != target)
      fail($sformatf("event %0d: expected the read accepted at edge %0d, seen edge %0d", event_number, target, read_edge));
    else if (((data ^ word[63:32]) & word[127:96]) != 32'd0)
      fail($sformatf("register 0x%03x (event %0d): read %0d clk edges after a transfer, expected 0x%08x under mask 0x%08x, seen 0x%08x",
                     word[11:0], event_number, word[135:128], word[63:32], word[127:96], data));
  endtask

  // SCRAMBLE
  // Random legal traffic at every port, with the outputs unchecked, leaves the design in a random
  // state for the reset event that must follow.
  function automatic logic [399:0] random_data();
    logic [399:0] data;
    for (int word_index = 0; word_index < 13; word_index++)
      data[32*word_index +: 32] = $urandom;
    return data;
  endfunction

  task automatic scramble(input int cycles, input int clk_epoch, input int axi_epoch);
    longint finish;
    finish = longint'(cycle) + longint'(cycles);
    unchecked = 1'b1;
    ready_probability = 128;
    fork
      while (longint'(cycle) < finish && clk_epoch == clk_reset_epoch && !failed) begin
        repeat ($urandom % 3)
          @(negedge clk);
        send_transfer(2'($urandom), random_data(), clk_epoch);
      end
      begin
        logic [31:0] data;
        bit aborted;
        while (longint'(cycle) < finish && axi_epoch == axi_reset_epoch && !failed) begin
          if ($urandom % 2)
            axi_write(REG_SCRAMBLE[$urandom % 8], $urandom, 4'($urandom), axi_epoch, aborted);
          else
            axi_read(REG_SCRAMBLE[$urandom % 8], axi_epoch, data, aborted);
        end
      end
    join_none
  endtask

  task automatic run_event(input logic [415:0] word, input int clk_epoch, input int axi_epoch);
    logic [31:0] data;
    bit aborted;
    case (word[415:412])
      EVENT_TRANSFER: begin
        last_transfer = word;
        send_transfer(word[403:402], word[399:0], clk_epoch);
      end
      EVENT_REPEAT:
        for (int count = 0; count < int'(word[15:0]) && clk_epoch == clk_reset_epoch && !failed; count++)
          send_transfer(last_transfer[403:402], last_transfer[399:0], clk_epoch);
      EVENT_WRITE: begin
        axi_write(word[11:0], word[63:32], word[67:64], axi_epoch, aborted);
        accesses_cut += int'(aborted);
        if (word[11:0] == REG_COUNTER_CLEAR && word[64] && word[32]) begin
          counters_cleared = 1'b1;
          if (write_accepted)
            note_counter_clear(clk_epoch);
        end
      end
      EVENT_READ: begin
        waiting_for = $sformatf("AXI read 0x%03x", word[11:0]);
        axi_read(word[11:0], axi_epoch, data, aborted);
        accesses_cut += int'(aborted);
        if (!aborted && ((data ^ word[63:32]) & word[127:96]) != 32'd0)
          fail($sformatf("register 0x%03x (event %0d): expected 0x%08x under mask 0x%08x, seen 0x%08x", word[11:0], event_number,
                         word[63:32], word[127:96], data));
      end
      EVENT_READ_RANGE: begin
        waiting_for = $sformatf("AXI read 0x%03x", word[11:0]);
        axi_read(word[11:0], axi_epoch, data, aborted);
        accesses_cut += int'(aborted);
        if (!aborted && (data < word[63:32] || data > word[127:96]))
          fail($sformatf("register 0x%03x (event %0d): expected %0d to %0d, seen %0d", word[11:0], event_number, word[63:32],
                         word[127:96], data));
      end
      EVENT_IDLE: begin
        wait_idle(clk_epoch);
        if (word[15:0] != 16'd0 && clk_epoch == clk_reset_epoch && !failed)
          check_burst(int'(word[15:0]));
        burst_first_transfer = -1;
        burst_last_output = -1;
        check_kill_counters(clk_epoch, next_quad);
      end
      EVENT_READY_MODE: begin
        ready_probability = int'(word[7:0]);
        ready_seed = {seed[23:0], word[15:8]};
        ready_reseed = 1'b1;
      end
      EVENT_READY_HOLD:
        if (word[16])
          response_hold = int'(word[15:0]);
        else begin
          ready_hold = int'(word[15:0]);
          ready_hold_after = int'(word[47:32]);
        end
      EVENT_WRITE_MEET:
        write_meet(word, clk_epoch, axi_epoch);
      EVENT_TRANSFER_READ:
        transfer_read(word, clk_epoch, axi_epoch);
      EVENT_SCRAMBLE:
        scramble(int'(word[15:0]), clk_epoch, axi_epoch);
      EVENT_READ_EITHER: begin
        waiting_for = $sformatf("AXI read 0x%03x", word[11:0]);
        axi_read(word[11:0], axi_epoch, data, aborted);
        accesses_cut += int'(aborted);
        if (!aborted && word[128]) begin
          $display("bench: event %0d read 0x%03x after a write %0s, seen 0x%08x", event_number, word[11:0],
                   write_accepted ? "accepted" : "cut by a reset", data);
          if (write_accepted && data != word[63:32])
            fail($sformatf("register 0x%03x (event %0d): expected 0x%08x after an accepted write, seen 0x%08x", word[11:0], event_number,
                           word[63:32], data));
          if (!write_accepted && data != word[127:96])
            fail($sformatf("register 0x%03x (event %0d): expected 0x%08x after a write that a reset cut, seen 0x%08x", word[11:0],
                           event_number, word[127:96], data));
        end else if (!aborted && data != word[63:32] && data != word[127:96])
          fail($sformatf("register 0x%03x (event %0d): expected 0x%08x or 0x%08x, seen 0x%08x", word[11:0], event_number, word[63:32],
                         word[127:96], data));
      end
      default:
        fail($sformatf("case stim.hex event %0d has unknown kind %0d", event_number, word[415:412]));
    endcase
    last_progress = cycle;
    event_done = 1'b1;
  endtask

  // FIGURES
  longint first_transfer_cycle = -1;
  longint last_output_cycle = -1;
  realtime first_transfer_time = 0.0;
  realtime last_output_time = 0.0;

  // RESET TRIGGERS
  longint unsigned trigger_start = 0;
  logic [415:0] held_transfer = '0;

  function automatic bit trigger_met(input logic [3:0] mask);
    return (!mask[TRIGGER_TRI_READY] || tri_ready) && (!mask[TRIGGER_QUAD_VALID] || quad_valid)
           && (!mask[TRIGGER_KILL_VALID] || kill_valid) && (!mask[TRIGGER_RESPONSES] || (s_axi_bvalid && s_axi_rvalid));
  endfunction

  function automatic string trigger_text(input logic [3:0] mask);
    string text;
    text = "";
    if (mask[TRIGGER_TRI_READY])
      text = {text, " tri_ready"};
    if (mask[TRIGGER_QUAD_VALID])
      text = {text, " quad_valid"};
    if (mask[TRIGGER_KILL_VALID])
      text = {text, " kill_valid"};
    if (mask[TRIGGER_RESPONSES])
      text = {text, " s_axi_bvalid s_axi_rvalid"};
    return text.substr(1, text.len() - 1);
  endfunction

  // STIMULUS
  initial begin
    logic [415:0] word;
    logic [3:0] kind;
    longint unsigned issue_cycle;
    logic [31:0] tested;
    logic [31:0] value;
    longint cycles;
    bit aborted;

    rst_n = 1'b0;
    aresetn = 1'b0;
    tri_valid = 1'b0;
    tri_cmd = 2'd0;
    tri_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    ready_seed = {seed[23:0], 8'd0};
    ready_reseed = 1'b1;

    // A run replays its own case, then the cases that follow it here, each from both resets.
    case_names.push_back(test_name);
    if (test_name == "registers")
      case_names.push_back("concurrent");
    if (test_name == "reset_both")
      case_names.push_back("reset_min");
    if (test_name == "kills")
      case_names.push_back("kill_stall");
    if (test_name == "reset_clk")
      case_names.push_back("reset_ports");

    foreach (case_names[case_index]) begin
      if (failed)
        break;
      case_folder = {"tests/cases/", case_names[case_index], "/"};
      load_case();
      if (failed)
        break;
      start_segment(0);
      event_number = 0;
      event_done = 1'b1;
      if (case_index > 0) begin
        waiting_for = "reset between cases";
        rst_n = 1'b0;
        aresetn = 1'b0;
        tri_valid = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        clk_reset_epoch++;
        axi_reset_epoch++;
      end

      // initial reset of both domains, eight aclk cycles
      repeat (16)
        @(negedge clk);
      rst_n = 1'b1;
      aresetn = 1'b1;
      started = 1'b1;
      issue_cycle = cycle;
      last_progress = cycle;

      for (event_number = 1; event_number <= stim_count && !failed; event_number++) begin
        word = stim[event_number];
        kind = word[415:412];
        if (kind == EVENT_END)
          break;
        if (kind == EVENT_CLK_RESET || kind == EVENT_AXI_RESET || kind == EVENT_BOTH_RESET) begin
          waiting_for = "reset start";
          while (cycle < issue_cycle + longint'(word[31:16]))
            @(negedge clk);
          // phase 1 puts an aclk edge first in the pulse, phase 2 a clk edge alone
          trigger_start = cycle;
          while ((word[49:48] == 2'd1 && aclk) || (word[49:48] == 2'd2 && !aclk) || !trigger_met(word[53:50])) begin
            if (cycle > trigger_start + longint'(TRIGGER_LIMIT) && !failed)
              fail($sformatf("event %0d: expected %s high before the reset, not seen in %0d cycles", event_number,
                             trigger_text(word[53:50]), TRIGGER_LIMIT));
            @(negedge clk);
          end
          if (word[53:50] != 4'd0)
            $display("bench: event %0d reset falls at cycle %0d with %s high", event_number, cycle, trigger_text(word[53:50]));
          held_transfer = '0;
          if (word[54]) begin
            if (event_number == stim_count || stim[event_number + 1][415:412] != EVENT_TRANSFER
                || kind == EVENT_AXI_RESET)
              fail($sformatf("case stim.hex event %0d: a clk-domain reset that presents the next transfer must be followed by one",
                             event_number));
            held_transfer = stim[event_number + 1];
          end
          wait (held_done);
          issue_cycle = cycle;
          apply_reset(kind, int'(word[15:0]), int'(word[47:32]), word[54], held_transfer);
          last_progress = cycle;
          if (word[54])
            event_number++;
        end else begin
          wait (event_done && held_done);
          repeat (int'(word[411:404]))
            @(negedge clk);
          issue_cycle = cycle;
          event_done = 1'b0;
          // The next event is a reset timed from this one's issue, so this one runs beside it.
          if (event_number < stim_count && stim[event_number + 1][415:412] inside {EVENT_CLK_RESET, EVENT_AXI_RESET, EVENT_BOTH_RESET})
            begin
              automatic logic [415:0] copy = word;
              automatic int epoch = clk_reset_epoch;
              automatic int axi_epoch = axi_reset_epoch;
              fork
                run_event(copy, epoch, axi_epoch);
              join_none
            end
          else
            run_event(word, clk_reset_epoch, axi_reset_epoch);
        end
      end
      wait (event_done && held_done);

      // final drain and checks
      if (!failed)
        wait_idle(clk_reset_epoch);
      waiting_for = "final register reads";
      read_register(REG_QUADS_TESTED, tested, aborted);
      check_segment_end();
      check_kill_counters(clk_reset_epoch, segment_first_quad[segment + 1]);
      if (!counters_cleared && !axi_reset_in_segment && !failed) begin
        read_register(REG_QUADS_PASSED, value, aborted);
        if (value != 32'(quads_passed))
          fail($sformatf("QUADS_PASSED: expected %0d, seen %0d", quads_passed, value));
        read_register(REG_TRIANGLES, value, aborted);
        if (value != 32'(triangles_accepted))
          fail($sformatf("TRIANGLES: expected %0d, seen %0d", triangles_accepted, value));
        read_register(REG_TILES, value, aborted);
        if (value != 32'(tiles_accepted))
          fail($sformatf("TILES: expected %0d, seen %0d", tiles_accepted, value));
      end

      if (!failed && test_name == "workload") begin
        if (first_transfer_cycle < 0 || last_output_cycle < first_transfer_cycle)
          fail("workload: no triangle-port transfer or no output to measure");
        else begin
          cycles = last_output_cycle - first_transfer_cycle + 1;
          $display("FIGURE quad_rate_permille %0d", (1000 * longint'(tested)) / cycles);
          $display("FIGURE cycles %0d", cycles);
          $display("FIGURE workload_start_ns %0d", longint'(first_transfer_time / 1.0ns));
          $display("FIGURE workload_end_ns %0d", longint'(last_output_time / 1.0ns) + 1);
        end
      end
      if (!failed)
        $display("bench: case %s, %0d events, %0d segments, %0d of %0d expected quads seen, %0d kills seen, %0d model kills cut by resets, %0d transfers and %0d accesses cut by resets, %0d clk cycles",
                 case_names[case_index], stim_count, segment_count, quads_checked, quad_total, kills_checked, kills_cut, transfers_cut,
                 accesses_cut, cycle);
      quads_checked = 0;
      kills_checked = 0;
      kills_cut = 0;
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // CLK-DOMAIN MONITOR
  // A domain is in reset from the second edge that samples its reset low to the second edge that
  // samples it high. A tick shows the outputs after the previous edge, so they must be low at every
  // tick two edges after one that sampled rst_n low. tri_ready rises only at the third edge that
  // samples rst_n high, so it must be low one tick longer.
  bit clk_sync_first = 1'b1;
  bit clk_sync_second = 1'b1;
  bit clk_sync_third = 1'b1;
  int ticks_since_clk_reset = 0;
  int ticks_in_clk_reset = 0;
  bit quad_held = 1'b0;
  logic [39:0] quad_held_data = '0;

  function automatic string edge_text(input string clock, input string reset, input bit level, input int count);
    string suffix;
    string value;
    suffix = "th";
    if (count == 1)
      suffix = "st";
    else if (count == 2)
      suffix = "nd";
    else if (count == 3)
      suffix = "rd";
    value = "low";
    if (level)
      value = "high";
    return $sformatf("the %0d%s %s edge that samples %s %s", count, suffix, clock, reset, value);
  endfunction

  always @(tick) begin
    if (started && ((!clk_sync_second && (tri_ready || quad_valid || kill_valid)) || (!clk_sync_third && tri_ready))) begin
      string accepted;
      accepted = "";
      if (tri_valid && tri_ready)
        accepted = ", with a triangle accepted";
      fail($sformatf("clk-domain reset: at %s, expected tri_ready, quad_valid and kill_valid low, seen %b %b %b%s",
                     rst_n ? edge_text("clk", "rst_n", 1'b1, ticks_since_clk_reset + 1)
                           : edge_text("clk", "rst_n", 1'b0, ticks_in_clk_reset + 1),
                     tri_ready, quad_valid, kill_valid, accepted));
    end
    clk_sync_third = clk_sync_second;
    clk_sync_second = clk_sync_first;
    clk_sync_first = rst_n;
    ticks_since_clk_reset = rst_n ? ticks_since_clk_reset + 1 : 0;
    ticks_in_clk_reset = rst_n ? 0 : ticks_in_clk_reset + 1;

    if (started && ticks_since_clk_reset > 4) begin
      if ($isunknown({tri_ready, quad_valid, kill_valid}))
        fail($sformatf("unknown value on tri_ready, quad_valid or kill_valid: %b %b %b", tri_ready, quad_valid, kill_valid));
      if (quad_held && !(quad_valid && quad_data == quad_held_data))
        fail($sformatf("quad port: expected %s held until accepted, seen valid %b %s", quad_text(quad_held_data), quad_valid,
                       quad_text(quad_data)));
    end
    quad_held = quad_valid && !quad_ready;
    quad_held_data = quad_data;

    if (tri_valid && tri_ready) begin
      last_progress = cycle;
      transfers_since_resolved++;
      if (first_transfer_cycle < 0) begin
        first_transfer_cycle = longint'(cycle);
        first_transfer_time = $realtime;
      end
      if (burst_first_transfer < 0)
        burst_first_transfer = longint'(cycle);
      case (tri_cmd)
        CMD_TRIANGLE:
          triangles_accepted++;
        CMD_TILE_START:
          tiles_accepted++;
        CMD_TILE_END:
          tile_ends_accepted++;
        default:
          ;
      endcase
    end

    if (quad_valid && quad_ready && started) begin
      last_progress = cycle;
      last_output_cycle = longint'(cycle);
      last_output_time = $realtime;
      burst_last_output = longint'(cycle);
      if (!unchecked)
        check_quad(quad_data);
    end

    if (kill_valid && started) begin
      last_progress = cycle;
      last_output_cycle = longint'(cycle);
      last_output_time = $realtime;
      kill_quiet = 0;
      if (!unchecked)
        check_kill(kill_tag, kill_lanes);
    end else
      kill_quiet++;

    if (cycle > last_progress + longint'(STALL_LIMIT))
      fail($sformatf("watchdog: no progress for %0d cycles at event %0d, waiting for %s", STALL_LIMIT, event_number, waiting_for));
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run exceeds %0d cycles at event %0d, waiting for %s", cycle_limit, event_number, waiting_for));
  end

  // ACLK-DOMAIN MONITOR
  bit axi_sync_first = 1'b1;
  bit axi_sync_second = 1'b1;
  bit axi_sync_second_before = 1'b1;
  int writes_open = 0;
  int reads_open = 0;

  always @(axi_tick) begin
    if (started && aresetn && axi_sync_second && axi_sync_second_before
        && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("unknown value on an AXI ready or valid output");

    if (s_axi_bvalid && s_axi_bready) begin
      if (writes_open == 0 && started && !unchecked)
        fail("AXI: expected no write response, seen bvalid");
      else
        writes_open--;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      if (reads_open == 0 && started && !unchecked)
        fail("AXI: expected no read response, seen rvalid");
      else
        reads_open--;
    end
    if (s_axi_awvalid && s_axi_awready)
      writes_open++;
    if (s_axi_arvalid && s_axi_arready)
      reads_open++;
    if (!axi_sync_second) begin
      writes_open = 0;
      reads_open = 0;
    end

    axi_sync_second_before = axi_sync_second;
    axi_sync_second = axi_sync_first;
    axi_sync_first = aresetn;
  end

  // ACLK-DOMAIN RESET CHECK
  // Checked before every clk edge. s_axi_bvalid and s_axi_rvalid must be low whenever aresetn is
  // low, and every AXI ready and valid output while the domain is in reset, as for the clk domain.
  bit axi_reset_first = 1'b1;
  bit axi_reset_second = 1'b1;
  int axi_edges_low = 0;
  int axi_edges_high = 0;

  always @(tick) begin
    bit domain;
    string seen;
    string place;
    string reason;
    domain = !axi_reset_second;
    seen = "";
    if (domain && s_axi_awready)
      seen = {seen, " s_axi_awready"};
    if (domain && s_axi_wready)
      seen = {seen, " s_axi_wready"};
    if (domain && s_axi_arready)
      seen = {seen, " s_axi_arready"};
    if ((domain || !aresetn) && s_axi_bvalid)
      seen = {seen, " s_axi_bvalid"};
    if ((domain || !aresetn) && s_axi_rvalid)
      seen = {seen, " s_axi_rvalid"};
    if (started && seen != "") begin
      place = aresetn ? edge_text("aclk", "aresetn", 1'b1, axi_edges_high + 1) : edge_text("aclk", "aresetn", 1'b0, axi_edges_low + 1);
      if (aclk)
        place = {"the clk edge before ", place};
      reason = "";
      if (!domain)
        reason = " while aresetn is low";
      fail($sformatf("aclk-domain reset: at %s, expected AXI readies, s_axi_bvalid and s_axi_rvalid low%s, seen%s high", place,
                     reason, seen));
    end
    if (started && !aclk && aresetn && axi_edges_high == 2 && !s_axi_arready)
      fail("aclk-domain reset: at the 3rd aclk edge that samples aresetn high, expected s_axi_arready high, seen low");

    // the next clk edge is an aclk edge
    if (!aclk) begin
      axi_reset_second = axi_reset_first;
      axi_reset_first = aresetn;
      axi_edges_low = aresetn ? 0 : axi_edges_low + 1;
      axi_edges_high = aresetn ? axi_edges_high + 1 : 0;
    end
  end

endmodule
