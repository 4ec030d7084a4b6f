// Triangle and block queues between the coarse and fine rasterizers.
module hsr_coarse_queue
  import hsr_front_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  // triangle records, and the snapshot of each tile start
  input  logic           tri_push,
  input  fine_triangle_t tri_push_record,
  output logic           tri_full,
  input  logic           tri_pop,
  output logic           tri_valid,
  output fine_triangle_t tri_head,

  // surviving blocks of a group, and commands
  input  logic           block_push,
  input  block_entry_t   block_push_entry,
  output logic [3:0]     block_count,
  input  logic           block_pop,
  output logic           block_valid,
  output block_entry_t   block_head,

  output logic           busy
);

  // Each queue keeps its oldest item in a head register, so that the fine
  // rasterizer starts its block stage from flops and not from a read multiplexer.
  localparam int TRIANGLE_STORE = 4;
  localparam int BLOCK_STORE = 7;

  // TRIANGLE RECORDS
  logic           tri_head_valid;
  logic [1:0]     tri_write;
  logic [1:0]     tri_read;
  logic [2:0]     tri_stored;
  logic           tri_to_head;
  logic           tri_to_store;
  logic           tri_from_store;
  fine_triangle_t tri_entry [TRIANGLE_STORE];

  assign tri_to_head = tri_push && (!tri_head_valid || (tri_pop && tri_stored == 3'd0));
  assign tri_to_store = tri_push && !tri_to_head;
  assign tri_from_store = tri_pop && tri_stored != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      tri_head_valid <= 1'b0;
      tri_write <= 2'd0;
      tri_read <= 2'd0;
      tri_stored <= 3'd0;
    end else begin
      if (tri_pop) begin
        tri_head_valid <= tri_stored != 3'd0 || tri_push;
      end else if (tri_push) begin
        tri_head_valid <= 1'b1;
      end
      if (tri_to_store) begin
        tri_write <= tri_write == 2'(TRIANGLE_STORE - 1) ? 2'd0 : tri_write + 2'd1;
      end
      if (tri_from_store) begin
        tri_read <= tri_read == 2'(TRIANGLE_STORE - 1) ? 2'd0 : tri_read + 2'd1;
      end
      tri_stored <= tri_stored + 3'(tri_to_store) - 3'(tri_from_store);
    end
  end

  for (genvar i = 0; i < TRIANGLE_STORE; i++) begin : g_tri_entry
    logic           entry_clk;
    fine_triangle_t record;

    // A record that goes straight to the head also lands in the free slot at
    // tri_write, which nothing reads. The gate enable then leaves out tri_pop.
    hsr_clock_gate u_gate (
      .clk(clk),
      .enable(tri_push && tri_write == 2'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= tri_push_record;
    end

    assign tri_entry[i] = record;
  end

  logic tri_head_clk;

  hsr_clock_gate u_tri_head_gate (
    .clk(clk),
    .enable(tri_to_head || tri_from_store),
    .test_enable(test_enable),
    .gated_clk(tri_head_clk)
  );

  always_ff @(posedge tri_head_clk) begin
    tri_head <= tri_from_store ? tri_entry[tri_read] : tri_push_record;
  end

  // Full comes from flops alone, because a pop is decided late in the fine
  // rasterizer and the coarse issue feeds clock gate enables back to the
  // triangle port. The fourth store entry covers the cycle that this costs.
  assign tri_full = tri_head_valid && tri_stored == 3'(TRIANGLE_STORE);
  assign tri_valid = tri_head_valid;

  // BLOCK ENTRIES
  logic         block_head_valid;
  logic [2:0]   block_write;
  logic [2:0]   block_read;
  logic [2:0]   block_stored;
  logic         block_to_head;
  logic         block_to_store;
  logic         block_from_store;
  block_entry_t block_entry [BLOCK_STORE];

  assign block_to_head = block_push && (!block_head_valid || (block_pop && block_stored == 3'd0));
  assign block_to_store = block_push && !block_to_head;
  assign block_from_store = block_pop && block_stored != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_head_valid <= 1'b0;
      block_write <= 3'd0;
      block_read <= 3'd0;
      block_stored <= 3'd0;
    end else begin
      if (block_pop) begin
        block_head_valid <= block_stored != 3'd0 || block_push;
      end else if (block_push) begin
        block_head_valid <= 1'b1;
      end
      if (block_to_store) begin
        block_write <= block_write == 3'(BLOCK_STORE - 1) ? 3'd0 : block_write + 3'd1;
      end
      if (block_from_store) begin
        block_read <= block_read == 3'(BLOCK_STORE - 1) ? 3'd0 : block_read + 3'd1;
      end
      block_stored <= block_stored + 3'(block_to_store) - 3'(block_from_store);
    end
  end

  for (genvar i = 0; i < BLOCK_STORE; i++) begin : g_block_entry
    logic         entry_clk;
    block_entry_t entry;

    hsr_clock_gate u_gate (
      .clk(clk),
      .enable(block_to_store && block_write == 3'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= block_push_entry;
    end

    assign block_entry[i] = entry;
  end

  logic block_head_clk;

  hsr_clock_gate u_block_head_gate (
    .clk(clk),
    .enable(block_to_head || block_from_store),
    .test_enable(test_enable),
    .gated_clk(block_head_clk)
  );

  always_ff @(posedge block_head_clk) begin
    block_head <= block_from_store ? block_entry[block_read] : block_push_entry;
  end

  assign block_count = 4'(block_head_valid) + 4'(block_stored);
  assign block_valid = block_head_valid;

  assign busy = tri_head_valid || block_head_valid;

endmodule
