// Early-depth and hidden-surface-removal unit of one shader core.
module gunwale_hsr
  import hsr_pkg::*;
  import hsr_front_pkg::*;
#(
  parameter int HIZ_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,

  // triangle port
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [1:0]   tri_cmd,
  input  logic [399:0] tri_data,

  // quad port
  output logic         quad_valid,
  input  logic         quad_ready,
  output logic [39:0]  quad_data,

  // kill port
  output logic         kill_valid,
  output logic [7:0]   kill_tag,
  output logic [3:0]   kill_lanes,

  // register interface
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

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst_sync;
  logic arst_sync;
  logic rst;
  logic arst;

  hsr_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync)
  );

  hsr_sync u_arst_sync (
    .clk (aclk),
    .d   (aresetn),
    .q   (arst_sync)
  );

  assign rst = ~rst_sync;
  assign arst = ~arst_sync;

  // Chains are stitched after placement, so the outputs stay tied low here.
  assign scan_out = '0;

  // CONFIGURATION
  tile_config_t tile_config;

  // TRIANGLE INPUT
  logic         coarse_valid;
  logic         coarse_ready;
  logic [1:0]   coarse_cmd;
  logic [377:0] coarse_data;
  logic         triangle_accepted;
  logic         tile_accepted;
  logic         tri_in_busy;

  hsr_tri_in u_tri_in (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (scan_en),
    .tile_config       (tile_config),
    .tri_valid         (tri_valid),
    .tri_ready         (tri_ready),
    .tri_cmd           (tri_cmd),
    .tri_data          (tri_data),
    .out_valid         (coarse_valid),
    .out_ready         (coarse_ready),
    .out_cmd           (coarse_cmd),
    .out_data          (coarse_data),
    .triangle_accepted (triangle_accepted),
    .tile_accepted     (tile_accepted),
    .busy              (tri_in_busy)
  );

  // COARSE RASTERIZER
  logic           tri_push;
  fine_triangle_t tri_record;
  logic           tri_full;
  logic           block_push;
  block_entry_t   block_entry;
  logic [3:0]     block_count;
  logic [2:0]     blocks_culled;
  logic           coarse_busy;

  hsr_coarse #(
    .HIZ_ENTRIES (HIZ_ENTRIES)
  ) u_coarse (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .reset_config  (tile_config),
    .in_valid      (coarse_valid),
    .in_ready      (coarse_ready),
    .in_cmd        (coarse_cmd),
    .in_data       (coarse_data),
    .tri_push      (tri_push),
    .tri_record    (tri_record),
    .tri_full      (tri_full),
    .block_push    (block_push),
    .block_entry   (block_entry),
    .block_count   (block_count),
    .blocks_culled (blocks_culled),
    .busy          (coarse_busy)
  );

  // TRIANGLE AND BLOCK QUEUES
  logic           fine_tri_pop;
  logic           fine_tri_valid;
  fine_triangle_t fine_tri_head;
  logic           fine_block_pop;
  logic           fine_block_valid;
  block_entry_t   fine_block_head;
  logic           queue_busy;

  hsr_coarse_queue u_coarse_queue (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (scan_en),
    .tri_push         (tri_push),
    .tri_push_record  (tri_record),
    .tri_full         (tri_full),
    .tri_pop          (fine_tri_pop),
    .tri_valid        (fine_tri_valid),
    .tri_head         (fine_tri_head),
    .block_push       (block_push),
    .block_push_entry (block_entry),
    .block_count      (block_count),
    .block_pop        (fine_block_pop),
    .block_valid      (fine_block_valid),
    .block_head       (fine_block_head),
    .busy             (queue_busy)
  );

  // FINE RASTERIZER
  logic         record_valid;
  logic         record_ready;
  quad_record_t record;
  logic         fine_busy;

  hsr_fine u_fine (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .tri_valid      (fine_tri_valid),
    .tri_head       (fine_tri_head),
    .tri_pop        (fine_tri_pop),
    .block_valid    (fine_block_valid),
    .block_head     (fine_block_head),
    .block_pop      (fine_block_pop),
    .quad_valid_out (record_valid),
    .quad_ready_in  (record_ready),
    .quad_record    (record),
    .busy           (fine_busy)
  );

  // DEPTH AND STENCIL TEST
  logic        slot_release;
  logic        accept_quad;
  logic [3:0]  accept_qx;
  logic [3:0]  accept_qy;
  logic [3:0]  accept_cleared;
  logic        tag_marker;
  logic [7:0]  tag;
  logic [7:0]  sample_pass;
  logic        kill_check;
  logic        tile_start;
  logic        entry_valid;
  logic [39:0] entry_data;
  logic        quad_tested;
  logic        quad_passed;
  logic        hazard_cycle;
  logic        zs_busy;

  hsr_zs u_zs (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record         (record),
    .reset_config   (tile_config),
    .slot_release   (slot_release),
    .accept_quad    (accept_quad),
    .accept_qx      (accept_qx),
    .accept_qy      (accept_qy),
    .accept_cleared (accept_cleared),
    .tag_marker     (tag_marker),
    .tag            (tag),
    .sample_pass    (sample_pass),
    .kill_check     (kill_check),
    .tile_start     (tile_start),
    .entry_valid    (entry_valid),
    .entry_data     (entry_data),
    .quad_tested    (quad_tested),
    .quad_passed    (quad_passed),
    .hazard_cycle   (hazard_cycle),
    .busy           (zs_busy)
  );

  // OVERWRITE SCOREBOARD
  logic            drop_valid;
  logic [7:0]      drop_tag;
  logic [3:0]      victim_valid;
  logic [3:0][7:0] victim_tag;
  logic [3:0][3:0] victim_lanes;
  logic            scoreboard_busy;

  hsr_scoreboard u_scoreboard (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .accept_quad    (accept_quad),
    .accept_qx      (accept_qx),
    .accept_qy      (accept_qy),
    .accept_cleared (accept_cleared),
    .tag_marker     (tag_marker),
    .tag            (tag),
    .sample_pass    (sample_pass),
    .kill_check     (kill_check),
    .tile_start     (tile_start),
    .drop_valid     (drop_valid),
    .drop_tag       (drop_tag),
    .victim_valid   (victim_valid),
    .victim_tag     (victim_tag),
    .victim_lanes   (victim_lanes),
    .busy           (scoreboard_busy)
  );

  // OUTPUT QUEUE
  logic [3:0]      kill_push;
  logic [3:0]      kill_at_load;
  logic            kill_load;
  logic [3:0][7:0] kill_push_tag;
  logic [3:0][3:0] kill_push_lanes;
  logic            pending_valid;
  logic [7:0]      pending_tag;
  logic            quad_dropped;
  logic            out_queue_busy;

  hsr_out_queue u_out_queue (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .victim_valid    (victim_valid),
    .victim_tag      (victim_tag),
    .victim_lanes    (victim_lanes),
    .kill_push       (kill_push),
    .kill_at_load    (kill_at_load),
    .kill_load       (kill_load),
    .kill_push_tag   (kill_push_tag),
    .kill_push_lanes (kill_push_lanes),
    .pending_valid   (pending_valid),
    .pending_tag     (pending_tag),
    .slot_release    (slot_release),
    .drop_valid      (drop_valid),
    .drop_tag        (drop_tag),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad_data       (quad_data),
    .quad_dropped    (quad_dropped),
    .busy            (out_queue_busy)
  );

  // KILL PORT
  logic       kill_sent;
  logic [2:0] kill_dropped;
  logic       kill_busy;

  hsr_kill u_kill (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .push_valid    (kill_push),
    .push_at_load  (kill_at_load),
    .push_load     (kill_load),
    .push_tag      (kill_push_tag),
    .push_lanes    (kill_push_lanes),
    .pending_valid (pending_valid),
    .pending_tag   (pending_tag),
    .kill_valid    (kill_valid),
    .kill_tag      (kill_tag),
    .kill_lanes    (kill_lanes),
    .kill_sent     (kill_sent),
    .kill_dropped  (kill_dropped),
    .busy          (kill_busy)
  );

  // REGISTER INTERFACE
  logic busy;

  assign busy = tri_in_busy | coarse_busy | queue_busy | fine_busy | zs_busy | scoreboard_busy | out_queue_busy | kill_busy;

  hsr_csr u_csr (
    .clk               (clk),
    .rst               (rst),
    .aclk              (aclk),
    .arst              (arst),
    .aresetn           (aresetn),
    .test_enable       (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .tile_config       (tile_config),
    .busy              (busy),
    .triangle_accepted (triangle_accepted),
    .tile_accepted     (tile_accepted),
    .blocks_culled     (blocks_culled),
    .quad_tested       (quad_tested),
    .quad_passed       (quad_passed),
    .hazard_cycle      (hazard_cycle),
    .quad_dropped      (quad_dropped),
    .kill_sent         (kill_sent),
    .kill_dropped      (kill_dropped)
  );

endmodule
