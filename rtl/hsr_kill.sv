// Kill FIFO and kill port for quads that have been read out of the output queue.
module hsr_kill (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,

  // kills from the output queue, up to four a cycle
  input  logic [3:0]      push_valid,
  input  logic [3:0]      push_at_load,
  input  logic            push_load,
  input  logic [3:0][7:0] push_tag,
  input  logic [3:0][3:0] push_lanes,

  // quad in the output register, not yet accepted on the quad port
  input  logic            pending_valid,
  input  logic [7:0]      pending_tag,

  // kill port
  output logic            kill_valid,
  output logic [7:0]      kill_tag,
  output logic [3:0]      kill_lanes,

  output logic            kill_sent,
  output logic [2:0]      kill_dropped,
  output logic            busy
);

  localparam int ENTRIES = 4;

  // INPUT REGISTER
  logic [3:0]      incoming_valid;
  logic [3:0][7:0] incoming_tag;
  logic [3:0][3:0] incoming_lanes;
  logic            incoming_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      incoming_valid <= 4'h0;
    end else begin
      incoming_valid <= push_valid | (push_at_load & {4{push_load}});
    end
  end

  hsr_clock_gate u_incoming_gate (
    .clk(clk),
    .enable(|(push_valid | push_at_load)),
    .test_enable(test_enable),
    .gated_clk(incoming_clock)
  );

  always_ff @(posedge incoming_clock) begin
    incoming_tag <= push_tag;
    incoming_lanes <= push_lanes;
  end

  logic [ENTRIES-1:0][7:0] entry_tag;
  logic [ENTRIES-1:0][3:0] entry_lanes;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              count;

  // HEAD WAIT
  // A kill may not overtake its own quad, so the head waits while that quad is still on the quad port. Every
  // entry is compared with the pending quad, and the read pointer only selects the result.
  logic [ENTRIES-1:0] entry_waiting;
  logic               head_waiting;
  logic               pop;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_waiting[e] = pending_valid && pending_tag == entry_tag[e];
    end
  end

  assign head_waiting = entry_waiting[read_pointer];
  assign pop = count != 3'd0 && !head_waiting;

  // PUSH
  // Kills beyond the free entries are dropped, because a kill only saves shading work. Both outcomes, with and
  // without a pop at this edge, are prepared from registers, and pop selects between them last.
  logic [3:0][2:0]              rank;
  logic [1:0][3:0]              fits;
  logic [1:0][2:0]              fit_count;
  logic [1:0][2:0]              fit_dropped;
  logic [1:0][ENTRIES-1:0]      fit_write;
  logic [ENTRIES-1:0][3:0]      slot_hit;
  logic [1:0]                   pushed;
  logic [ENTRIES-1:0]           entry_write;
  logic [ENTRIES-1:0][7:0]      entry_next_tag;
  logic [ENTRIES-1:0][3:0]      entry_next_lanes;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = 3'd0;
      for (int j = 0; j < i; j++) begin
        rank[i] = rank[i] + 3'(incoming_valid[j]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int i = 0; i < 4; i++) begin
        slot_hit[e][i] = incoming_valid[i] && write_pointer + rank[i][1:0] == 2'(e);
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      fit_count[v] = 3'd0;
      fit_dropped[v] = 3'd0;
      for (int i = 0; i < 4; i++) begin
        fits[v][i] = incoming_valid[i] && rank[i] < 3'(ENTRIES) - count + 3'(v);
        fit_count[v] = fit_count[v] + 3'(fits[v][i]);
        fit_dropped[v] = fit_dropped[v] + 3'(incoming_valid[i] && !fits[v][i]);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        fit_write[v][e] = |(slot_hit[e] & fits[v]);
      end
    end
  end

  assign pushed = pop ? fit_count[1][1:0] : fit_count[0][1:0];
  assign kill_dropped = pop ? fit_dropped[1] : fit_dropped[0];
  assign entry_write = pop ? fit_write[1] : fit_write[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + pushed;
      read_pointer <= read_pointer + 2'(pop);
      count <= pop ? count + fit_count[1] - 3'd1 : count + fit_count[0];
    end
  end

  // Valid kills land in distinct entries, so the data needs only the slot match, not the fit.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_next_tag[e] = incoming_tag[0];
      entry_next_lanes[e] = incoming_lanes[0];
      for (int i = 1; i < 4; i++) begin
        if (slot_hit[e][i]) begin
          entry_next_tag[e] = incoming_tag[i];
          entry_next_lanes[e] = incoming_lanes[i];
        end
      end
    end
  end

  // ENTRIES
  logic [ENTRIES-1:0] entry_clock;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    hsr_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[e]),
      .test_enable(test_enable),
      .gated_clk(entry_clock[e])
    );

    logic [7:0] stored_tag;
    logic [3:0] stored_lanes;

    always_ff @(posedge entry_clock[e]) begin
      stored_tag <= entry_next_tag[e];
      stored_lanes <= entry_next_lanes[e];
    end

    assign entry_tag[e] = stored_tag;
    assign entry_lanes[e] = stored_lanes;
  end

  // KILL PORT
  // The port is held low from the edge at which the domain enters reset.
  logic sending;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
    end else begin
      sending <= pop;
    end
  end

  assign kill_valid = sending && !rst;

  always_ff @(posedge clk) begin
    if (pop) begin
      kill_tag <= entry_tag[read_pointer];
      kill_lanes <= entry_lanes[read_pointer];
    end
  end

  assign kill_sent = kill_valid;
  assign busy = (|incoming_valid) || count != 3'd0 || sending;

endmodule
