// The overwrite scoreboard between the depth/stencil test's tags and the output queue's read-out, on a clock that toggles at every solver step.
module scoreboard_drop_harness (
  input          rst,
  input          request_quad,
  input          request_end,
  input  [3:0]   request_qx,
  input  [3:0]   request_qy,
  input  [3:0]   request_cleared,
  input  [7:0]   pass,
  input          kill_check,
  input          tile_start,
  input          issue_request,
  input          drop_request,
  output [3:0]   victim_valid,
  output [31:0]  victim_tag,
  output [15:0]  victim_lanes,
  output         busy
);

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // QUEUE ROOM
  // As in the depth/stencil test, a quad or a tile end is accepted only while fewer than 64 slots are reserved.
  // A quad that passes nowhere returns its slot one edge after E3, and every read-out returns one.
  reg        stage0_quad;
  reg        stage0_marker;
  reg        stage1_quad;
  reg        stage1_marker;
  reg        stage2_quad;
  reg        stage2_marker;
  reg  [6:0] reserved;
  reg        return_slot;
  wire       room;
  wire       accept_quad;
  wire       accept_end;
  wire       tag_quad;
  wire       issue;

  assign room = reserved < 7'd64;
  assign accept_quad = !rst && request_quad && room;
  assign accept_end = !rst && request_end && !request_quad && room;
  assign tag_quad = stage2_quad && (|pass);

  always @(posedge clk) begin
    if (rst) begin
      stage0_quad <= 1'b0;
      stage0_marker <= 1'b0;
      stage1_quad <= 1'b0;
      stage1_marker <= 1'b0;
      stage2_quad <= 1'b0;
      stage2_marker <= 1'b0;
      reserved <= 7'd0;
      return_slot <= 1'b0;
    end else begin
      stage0_quad <= accept_quad;
      stage0_marker <= accept_end;
      stage1_quad <= stage0_quad;
      stage1_marker <= stage0_marker;
      stage2_quad <= stage1_quad;
      stage2_marker <= stage1_marker;
      reserved <= reserved + (accept_quad || accept_end) - return_slot - issue;
      return_slot <= stage2_quad && !tag_quad;
    end
  end

  // TAGS
  // Passing quads and tile ends take the next tag at E3.
  reg  [7:0] tag_counter;
  reg        tagged;

  always @(posedge clk) begin
    if (rst) begin
      tag_counter <= 8'd0;
      tagged <= 1'b0;
    end else begin
      tag_counter <= tag_counter + (tag_quad || stage2_marker);
      tagged <= tag_quad || stage2_marker;
    end
  end

  // READ-OUT
  // As in the output queue, slots are read out in tag order, at most one a cycle, and a read-out may drop its quad
  // two edges later. The queue reads a tag out no sooner than two edges after the harness may, so every order that
  // the block gives is covered. Whether a read-out happens and whether it drops are free.
  reg  [7:0] head;
  reg        issue_valid;
  reg  [7:0] issue_tag;
  reg        read_valid;
  reg  [7:0] read_tag;
  wire       drop_valid;

  assign issue = head != tag_counter && issue_request;
  assign drop_valid = read_valid && drop_request;

  always @(posedge clk) begin
    if (rst) begin
      head <= 8'd0;
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      head <= head + issue;
      issue_valid <= issue;
      read_valid <= issue_valid;
    end
  end

  always @(posedge clk) begin
    if (issue)
      issue_tag <= head;
    if (issue_valid)
      read_tag <= issue_tag;
  end

  // SCOREBOARD
  // Scan shift opens every clock gate, so the proof is made in the functional mode, with the test enable low.
  hsr_scoreboard u_scoreboard (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .accept_quad(accept_quad),
    .accept_qx(request_qx),
    .accept_qy(request_qy),
    .accept_cleared(request_cleared),
    .tag_marker(stage2_marker),
    .tag(tag_counter),
    .sample_pass(pass),
    .kill_check(kill_check),
    .tile_start(tile_start),
    .drop_valid(drop_valid),
    .drop_tag(read_tag),
    .victim_valid(victim_valid),
    .victim_tag(victim_tag),
    .victim_lanes(victim_lanes),
    .busy(busy)
  );

  // SCOREBOARD STATE
  // Connected to the scoreboard's own signals by the check after flattening.
  wire [63:0]  history_valid;
  wire [127:0] history_tag;
  wire         update_quad;
  wire         update_marker;
  wire [7:0]   update_tag;
  wire         stage0_valid;
  wire         stage1_valid;
  wire         stage2_valid;

  // LEMMAS
  // Each lemma is an $equiv cell against 1, so the check proves it together with the paired signals, from zeros and
  // by induction. The induction then starts only from states that keep the slot count and the tags in the history.
  wire [7:0] in_flight;
  wire [7:0] in_pipeline;
  wire       pending;
  wire       count_kept;
  wire       stages_kept;
  wire       update_kept;
  wire       read_out_kept;
  wire       issue_slot_kept;
  wire       read_slot_kept;
  wire       queue_slots_kept;

  assign in_flight = tag_counter - head;
  assign in_pipeline = stage0_quad + stage0_marker + stage1_quad + stage1_marker + stage2_quad + stage2_marker;
  assign pending = update_quad || update_marker;

  assign count_kept = reserved <= 7'd64 && in_flight <= 8'd64
                   && {1'b0, reserved} == in_pipeline + return_slot + in_flight;

  assign stages_kept = stage0_valid == stage0_quad && stage1_valid == stage1_quad && stage2_valid == stage2_quad
                    && !(stage0_quad && stage0_marker) && !(stage1_quad && stage1_marker)
                    && !(stage2_quad && stage2_marker);

  assign update_kept = !(update_quad && update_marker) && (!update_marker || tagged) && (!tagged || pending)
                    && return_slot == (update_quad && !tagged)
                    && (!pending || tag_counter == update_tag + tagged);

  assign read_out_kept = (!issue_valid || issue_tag == head - 8'd1)
                      && (!read_valid || read_tag == head - 8'd1 - issue_valid);

  // A slot in the read-out stages holds its own tag if it is valid, and a pending write to it carries that tag.
  wire [5:0] issue_slot;
  wire [5:0] read_slot;

  assign issue_slot = issue_tag[5:0];
  assign read_slot = read_tag[5:0];
  assign issue_slot_kept = !issue_valid
                        || ((!history_valid[issue_slot] || (pending && update_tag[5:0] == issue_slot)
                             || history_tag[2*issue_slot +: 2] == issue_tag[7:6])
                         && (!(update_quad && update_tag[5:0] == issue_slot) || update_tag[7:6] == issue_tag[7:6]));
  assign read_slot_kept = !read_valid || !history_valid[read_slot]
                       || history_tag[2*read_slot +: 2] == read_tag[7:6];

  // Every tag taken and not yet read out owns its slot, which is valid only with that tag unless a write to it
  // is pending.
  wire [63:0] slot_kept;

  genvar slot;
  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : g_slot
      wire [5:0] offset;
      wire [7:0] owner;

      assign offset = slot - head[5:0];
      assign owner = head + offset;
      assign slot_kept[slot] = {2'b00, offset} >= in_flight || !history_valid[slot]
                            || (pending && update_tag[5:0] == slot) || history_tag[2*slot +: 2] == owner[7:6];
    end
  endgenerate

  assign queue_slots_kept = &slot_kept;

  wire [6:0] proved;

  (* keep *) \$equiv u_count (.A(count_kept), .B(1'b1), .Y(proved[0]));
  (* keep *) \$equiv u_stages (.A(stages_kept), .B(1'b1), .Y(proved[1]));
  (* keep *) \$equiv u_update (.A(update_kept), .B(1'b1), .Y(proved[2]));
  (* keep *) \$equiv u_read_out (.A(read_out_kept), .B(1'b1), .Y(proved[3]));
  (* keep *) \$equiv u_issue_slot (.A(issue_slot_kept), .B(1'b1), .Y(proved[4]));
  (* keep *) \$equiv u_read_slot (.A(read_slot_kept), .B(1'b1), .Y(proved[5]));
  (* keep *) \$equiv u_queue_slots (.A(queue_slots_kept), .B(1'b1), .Y(proved[6]));

endmodule
