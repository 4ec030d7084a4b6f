// Output queue of tagged quads in SRAM, with in-queue kills and the quad port.
module hsr_out_queue (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,

  // entries from the depth test, one slot per tag
  input  logic            entry_valid,
  input  logic [39:0]     entry_data,

  // kill requests from the scoreboard
  input  logic [3:0]      victim_valid,
  input  logic [3:0][7:0] victim_tag,
  input  logic [3:0][3:0] victim_lanes,

  // kills of quads loaded into the output register, to the kill unit
  output logic [3:0]      kill_push,
  output logic [3:0]      kill_at_load,
  output logic            kill_load,
  output logic [3:0][7:0] kill_push_tag,
  output logic [3:0][3:0] kill_push_lanes,
  output logic            pending_valid,
  output logic [7:0]      pending_tag,

  // slot freed, and history invalidation of a dropped quad
  output logic            slot_release,
  output logic            drop_valid,
  output logic [7:0]      drop_tag,

  // quad port
  output logic            quad_valid,
  input  logic            quad_ready,
  output logic [39:0]     quad_data,

  output logic            quad_dropped,
  output logic            busy
);

  localparam int PREFETCH = 4;

  // INPUT REGISTER
  // The entry is registered beside the macro and written one edge later.
  logic        input_valid;
  logic        input_clock;
  logic [39:0] input_data;
  logic [7:0]  written;
  logic [7:0]  head;
  logic [7:0]  occupancy;
  logic        issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      written <= 8'd0;
      occupancy <= 8'd0;
    end else begin
      input_valid <= entry_valid;
      written <= written + 8'(input_valid);
      occupancy <= occupancy + 8'(entry_valid) - 8'(issue);
    end
  end

  hsr_clock_gate u_input_gate (
    .clk(clk),
    .enable(entry_valid),
    .test_enable(test_enable),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= entry_data;
  end

  // KILL LOCATION
  // A quad is read out when it is loaded into the output register. A victim at or after head is still in the
  // SRAM and gets lane flags. One in the read-ahead stages (issue, read and prefetch) is killed where it stands,
  // and only a victim older than every quad in those stages goes to the kill unit. A victim is at most 63 tags
  // before its killer, and at most 70 tags wait between the oldest of them and the killer, so the offset from the
  // oldest waiting tag is below 128 exactly when the victim has not been read out.
  logic [3:0][7:0] offset;
  logic [3:0][7:0] waiting_offset;
  logic [3:0]      in_queue;
  logic [3:0]      waiting;
  logic [3:0]      at_load;
  logic [7:0]      oldest_tag;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      offset[i] = victim_tag[i] - head;
      in_queue[i] = offset[i] < 8'd64;
      waiting_offset[i] = victim_tag[i] - oldest_tag;
      waiting[i] = !waiting_offset[i][7];
      kill_push[i] = victim_valid[i] && !waiting[i];
      kill_at_load[i] = victim_valid[i] && at_load[i];
    end
  end

  assign kill_push_tag = victim_tag;
  assign kill_push_lanes = victim_lanes;

  // LANE FLAGS
  logic [63:0][3:0] lane_flags;
  logic [63:0][3:0] lane_kills;

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      lane_kills[slot] = 4'h0;
      for (int i = 0; i < 4; i++) begin
        if (victim_valid[i] && in_queue[i] && 6'(victim_tag[i]) == 6'(slot)) begin
          lane_kills[slot] = lane_kills[slot] | victim_lanes[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (entry_valid && entry_data[5:0] == 6'(slot)) begin
        lane_flags[slot] <= 4'h0;
      end else begin
        lane_flags[slot] <= lane_flags[slot] | lane_kills[slot];
      end
    end
  end

  // READ ISSUE
  logic [2:0]  prefetch_count;
  logic        issue_valid;
  logic        read_valid;
  logic        issue_clock;
  logic [7:0]  issue_tag;
  logic [3:0]  issue_flags;
  logic [63:0] read_data;

  assign issue = head != written && (32'(prefetch_count) + 32'(issue_valid) + 32'(read_valid)) < PREFETCH;
  assign slot_release = issue;

  hsr_sram_2p #(.DEPTH(64), .WIDTH(64)) u_store (
    .clk(clk),
    .read_enable(issue),
    .read_address(head[5:0]),
    .read_data(read_data),
    .write_enable(input_valid),
    .write_address(input_data[5:0]),
    .write_data({24'd0, input_data}),
    .write_mask({24'd0, {40{1'b1}}})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 8'd0;
      issue_valid <= 1'b0;
    end else begin
      head <= head + 8'(issue);
      issue_valid <= issue;
    end
  end

  hsr_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_enable),
    .gated_clk(issue_clock)
  );

  // Kills that arrive at the issuing edge are taken along with the stored flags.
  logic [3:0] issue_kills;

  always_comb begin
    issue_kills = 4'h0;
    for (int i = 0; i < 4; i++) begin
      if (victim_valid[i] && victim_tag[i] == head) begin
        issue_kills = issue_kills | victim_lanes[i];
      end
    end
  end

  always_ff @(posedge issue_clock) begin
    issue_tag <= head;
    issue_flags <= lane_flags[head[5:0]] | issue_kills;
  end

  // READ DATA REGISTER
  logic        read_clock;
  logic [7:0]  read_tag;
  logic [3:0]  read_flags;
  logic [39:0] read_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  hsr_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(test_enable),
    .gated_clk(read_clock)
  );

  // Kills of the quad in the issue stage are taken along into the read stage.
  logic [3:0] issue_stage_kills;

  always_comb begin
    issue_stage_kills = 4'h0;
    for (int i = 0; i < 4; i++) begin
      if (victim_valid[i] && victim_tag[i] == issue_tag) begin
        issue_stage_kills = issue_stage_kills | victim_lanes[i];
      end
    end
  end

  always_ff @(posedge read_clock) begin
    read_tag <= issue_tag;
    read_flags <= issue_flags | issue_stage_kills;
    read_entry <= read_data[39:0];
  end

  // KILLED LANES
  // A marker has no coverage and always passes, a quad whose every lane is killed is dropped.
  logic [7:0]  read_coverage;
  logic [7:0]  kept_coverage;
  logic        keep;
  logic        push;
  logic        read_drop;
  logic [39:0] kept_entry;
  logic [3:0]  read_stage_kills;

  assign read_coverage = read_entry[23:16];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      kept_coverage[2*p +: 2] = read_coverage[2*p +: 2] & ~{2{read_flags[p]}};
    end
  end

  assign keep = read_coverage == 8'd0 || kept_coverage != 8'd0;
  assign push = read_valid && keep;
  assign read_drop = read_valid && !keep;
  assign kept_entry = {read_entry[39:24], kept_coverage, read_entry[15:0]};

  // Kills of the quad in the read stage go to its prefetch entry.
  always_comb begin
    read_stage_kills = 4'h0;
    for (int i = 0; i < 4; i++) begin
      if (victim_valid[i] && victim_tag[i] == read_tag) begin
        read_stage_kills = read_stage_kills | victim_lanes[i];
      end
    end
  end

  // PREFETCH BUFFER
  // Each entry keeps the lanes killed since its quad left the read stage. An entry whose quad has lost every lane
  // is dead and is dropped at the head. When the output register loads, the entry after a dead head is taken in
  // the same cycle, so a single dead quad costs the port no cycle.
  logic [PREFETCH-1:0][39:0] prefetch_data;
  logic [PREFETCH-1:0][7:0]  prefetch_tag;
  logic [PREFETCH-1:0][7:0]  prefetch_coverage;
  logic [PREFETCH-1:0]       prefetch_dead;
  logic [PREFETCH-1:0]       prefetch_clock;
  logic [1:0]                prefetch_write;
  logic [1:0]                prefetch_read;
  logic [1:0]                prefetch_next;
  logic                      head_live;
  logic                      head_dead;
  logic                      next_live;
  logic                      head_drop;
  logic                      take_head;
  logic                      take_next;
  logic [2:0]                pop_count;
  logic [1:0]                load_entry;
  logic                      load;
  logic                      loaded;

  assign prefetch_next = prefetch_read + 2'd1;
  assign head_live = prefetch_count != 3'd0 && !prefetch_dead[prefetch_read];
  assign head_dead = prefetch_count != 3'd0 && prefetch_dead[prefetch_read];
  assign next_live = prefetch_count > 3'd1 && !prefetch_dead[prefetch_next];

  // One drop a cycle, and a drop at the read stage goes first.
  assign head_drop = head_dead && !read_drop;
  assign load = quad_ready || !loaded;
  assign take_head = load && head_live;
  assign take_next = load && head_drop && next_live;
  assign pop_count = 3'(take_head || head_drop) + 3'(take_next);
  assign load_entry = head_live ? prefetch_read : prefetch_next;

  assign drop_valid = read_drop || head_drop;
  assign drop_tag = read_drop ? read_tag : prefetch_tag[prefetch_read];
  assign quad_dropped = drop_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_write <= 2'd0;
      prefetch_read <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      prefetch_write <= prefetch_write + 2'(push);
      prefetch_read <= prefetch_read + pop_count[1:0];
      prefetch_count <= prefetch_count + 3'(push) - pop_count;
    end
  end

  // One flag per entry, so that the oldest waiting tag comes straight from flops.
  logic [PREFETCH-1:0] prefetch_full;

  always_ff @(posedge clk) begin
    for (int e = 0; e < PREFETCH; e++) begin
      if (rst) begin
        prefetch_full[e] <= 1'b0;
      end else if (push && prefetch_write == 2'(e)) begin
        prefetch_full[e] <= 1'b1;
      end else if ((take_head || head_drop) && prefetch_read == 2'(e) || take_next && prefetch_next == 2'(e)) begin
        prefetch_full[e] <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < PREFETCH; e++) begin : g_prefetch
    hsr_clock_gate u_gate (
      .clk(clk),
      .enable(push && prefetch_write == 2'(e)),
      .test_enable(test_enable),
      .gated_clk(prefetch_clock[e])
    );

    logic [39:0] entry;
    logic [3:0]  entry_kills;
    logic [3:0]  flags;
    logic [7:0]  live_coverage;

    always_ff @(posedge prefetch_clock[e]) begin
      entry <= kept_entry;
    end

    always_comb begin
      entry_kills = 4'h0;
      for (int i = 0; i < 4; i++) begin
        if (victim_valid[i] && victim_tag[i] == entry[7:0]) begin
          entry_kills = entry_kills | victim_lanes[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push && prefetch_write == 2'(e)) begin
        flags <= read_stage_kills;
      end else begin
        flags <= flags | entry_kills;
      end
    end

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        live_coverage[2*p +: 2] = entry[16+2*p +: 2] & ~{2{flags[p]}};
      end
    end

    assign prefetch_data[e] = entry;
    assign prefetch_tag[e] = entry[7:0];
    assign prefetch_coverage[e] = live_coverage;
    assign prefetch_dead[e] = entry[23:16] != 8'd0 && live_coverage == 8'd0;
  end

  // Oldest quad that waits in the read-ahead stages, or the next one to leave the SRAM.
  always_comb begin
    if (prefetch_count != 3'd0) begin
      oldest_tag = prefetch_tag[prefetch_read];
    end else if (read_valid) begin
      oldest_tag = read_tag;
    end else if (issue_valid) begin
      oldest_tag = issue_tag;
    end else begin
      oldest_tag = head;
    end
  end

  // A kill that meets its victim at the load goes to the kill unit, since the flags of the entry go no further.
  // The match leaves out quad_ready, which the kill unit applies at its input register: the port budget
  // leaves no time for quad_ready to reach the kill unit's clock gate.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      at_load[i] = head_live && victim_tag[i] == prefetch_tag[prefetch_read] ||
                   head_drop && next_live && victim_tag[i] == prefetch_tag[prefetch_next];
    end
  end

  assign kill_load = load;

  // OUTPUT REGISTER
  // quad_ready is the load enable itself, so a quad can leave every cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= take_head || take_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_head || take_next) begin
      quad_data <= {prefetch_data[load_entry][39:24], prefetch_coverage[load_entry], prefetch_data[load_entry][15:0]};
    end
  end

  // The port is held low from the edge at which the domain enters reset.
  assign quad_valid = loaded && !rst;

  // QUAD READ OUT BUT NOT YET ACCEPTED
  assign pending_valid = loaded;
  assign pending_tag = quad_data[7:0];

  assign busy = occupancy != 8'd0 || issue_valid || read_valid || prefetch_count != 3'd0 || loaded;

endmodule
