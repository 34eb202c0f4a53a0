// Capelin-RPE top

module rpe #(
  parameter ENGINES = 4
) (
  input          core_clk,
  input          core_rst_n,
  input          job_valid,
  output         job_ready,
  input          job_first,
  input  [127:0] job_data,
  output         req_valid,
  input          req_ready,
  output [39:0]  req_data,
  input          fill_valid,
  input  [383:0] fill_data,
  output         res_valid,
  input          res_ready,
  output [95:0]  res_data,
  input          ring_clk,
  input          ring_rst_n,
  input          ring_in,
  output         ring_out,
  input          ring_shift,
  input          ring_update,
  input          scan_en,
  input          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [15:0]  scan_out
);

  // Resets
  wire core_rst;
  wire core_port_rst;
  wire ring_rst;

  rpe_reset_sync core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst),
    .port_rst  (core_port_rst)
  );

  rpe_reset_sync ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst),
    // The ring's only output port is its chain's last register, so it
    // gates no port
    /* verilator lint_off PINCONNECTEMPTY */
    .port_rst  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Configuration ring and core copy
  wire         xfer_req;
  wire [189:0] shadow;
  wire         shadow_valid;
  wire         core_fetch;
  wire         core_ack;
  wire         config_loaded;
  wire [189:0] config_current;

  rpe_ring ring (
    .clk          (ring_clk),
    .rst          (ring_rst),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .core_fetch   (core_fetch),
    .core_ack     (core_ack),
    .xfer_req     (xfer_req),
    .shadow       (shadow),
    .shadow_valid (shadow_valid)
  );

  rpe_config core_config (
    .clk            (core_clk),
    .rst            (core_rst),
    .xfer_req       (xfer_req),
    .shadow         (shadow),
    .shadow_valid   (shadow_valid),
    .fetch          (core_fetch),
    .ack            (core_ack),
    .loaded         (config_loaded),
    .config_current (config_current)
  );

  // Job queue and ranking
  wire          entry_release;
  wire          entry_release_index;
  wire [1:0]    entry_valid;
  wire [1023:0] entry_refs;
  wire [379:0]  entry_config;
  wire [1:0]    ranked;
  wire [3:0]    rank_count;
  wire [23:0]   rank_pairs;

  rpe_job_intake intake (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .port_rst            (core_port_rst),
    .config_loaded       (config_loaded),
    .config_current      (config_current),
    .job_valid           (job_valid),
    .job_first           (job_first),
    .job_data            (job_data),
    .job_ready           (job_ready),
    .entry_release       (entry_release),
    .entry_release_index (entry_release_index),
    .entry_valid         (entry_valid),
    .entry_refs          (entry_refs),
    .entry_config        (entry_config)
  );

  rpe_pair_ranker ranker (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .entry_valid         (entry_valid),
    .entry_refs          (entry_refs),
    .entry_config        (entry_config),
    .entry_release       (entry_release),
    .entry_release_index (entry_release_index),
    .ranked              (ranked),
    .rank_count          (rank_count),
    .rank_pairs          (rank_pairs)
  );

  // Requests and fill
  wire        fill_seen;
  wire        tag_valid;
  wire [5:0]  tag_row;
  wire        tag_original;
  wire        tag_list;
  wire [1:0]  tag_slot;
  wire        tag_half;
  wire        fill_accept;
  wire        write_next;
  wire [1:0]  requested;
  wire [11:0] window_complete;
  wire [1:0]  original_complete;
  wire        outstanding_any;

  rpe_window_request request (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .port_rst            (core_port_rst),
    .fill_seen           (fill_seen),
    .ranked              (ranked),
    .rank_count          (rank_count),
    .rank_pairs          (rank_pairs),
    .entry_refs          (entry_refs),
    .entry_release       (entry_release),
    .entry_release_index (entry_release_index),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (req_data),
    .tag_valid           (tag_valid),
    .tag_row             (tag_row),
    .tag_original        (tag_original),
    .tag_list            (tag_list),
    .tag_slot            (tag_slot),
    .tag_half            (tag_half),
    .fill_accept         (fill_accept),
    .requested           (requested),
    .window_complete     (window_complete),
    .original_complete   (original_complete),
    .outstanding_any     (outstanding_any)
  );

  wire         window_we;
  wire         window_list;
  wire [7:0]   window_addr;
  wire [359:0] window_wdata;
  wire         original_we;
  wire [5:0]   original_addr;
  wire [319:0] original_wdata;

  rpe_fill_writer fill (
    .clk           (core_clk),
    .rst           (core_rst),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_seen     (fill_seen),
    .tag_valid     (tag_valid),
    .tag_row       (tag_row),
    .tag_original  (tag_original),
    .tag_list      (tag_list),
    .tag_slot      (tag_slot),
    .tag_half      (tag_half),
    .fill_accept   (fill_accept),
    .write_next    (write_next),
    .window_we     (window_we),
    .window_list   (window_list),
    .window_addr   (window_addr),
    .window_data   (window_wdata),
    .original_we   (original_we),
    .original_addr (original_addr),
    .original_data (original_wdata)
  );

  // Search control
  wire        result_taken;
  wire        result_busy;
  wire        cmp_valid;
  wire [5:0]  cmp_hit;
  wire [4:1]  cmp_win;
  wire        cmp_stop;
  wire [20:0] cmp_cost;

  wire        cmd_move_valid;
  wire        cmd_fix_valid;
  wire        cmd_move_list;
  wire [2:0]  cmd_move_offset;
  wire [2:0]  cmd_fix_offset;
  wire        cmd_center;
  wire        cmd_pass;
  wire        cmd_first;
  wire        cmd_last;
  wire [7:0]  cmd_tag;
  wire        rd_en0;
  wire [7:0]  rd_addr0;
  wire        rd_en1;
  wire [7:0]  rd_addr1;
  wire        orig_rd_en;
  wire [5:0]  orig_rd_addr;

  wire        setup_valid;
  wire        setup_half;
  wire [1:0]  setup_slot;
  wire        setup_center;
  wire        setup_list;
  wire        setup_closing;
  wire [11:0] setup_disp;
  wire [20:0] setup_cost;

  wire        final_valid;
  wire        final_half;
  wire [1:0]  final_slot;
  wire [20:0] final_cost;
  wire [11:0] final_disp;
  wire        end_valid;
  wire        end_half;
  wire        end_empty;

  rpe_step_scheduler #(
    .ENGINES (ENGINES)
  ) scheduler (
    .clk               (core_clk),
    .rst               (core_rst),
    .stall             (write_next),
    .requested         (requested),
    .rank_count        (rank_count),
    .entry_config      (entry_config),
    .window_complete   (window_complete),
    .original_complete (original_complete),
    .result_taken      (result_taken),
    .cmp_valid         (cmp_valid),
    .cmp_hit           (cmp_hit),
    .cmp_win           (cmp_win),
    .cmp_stop          (cmp_stop),
    .cmp_cost          (cmp_cost),
    .cmd_move_valid    (cmd_move_valid),
    .cmd_fix_valid     (cmd_fix_valid),
    .cmd_move_list     (cmd_move_list),
    .cmd_move_offset   (cmd_move_offset),
    .cmd_fix_offset    (cmd_fix_offset),
    .cmd_center        (cmd_center),
    .cmd_pass          (cmd_pass),
    .cmd_first         (cmd_first),
    .cmd_last          (cmd_last),
    .cmd_tag           (cmd_tag),
    .rd_en0            (rd_en0),
    .rd_addr0          (rd_addr0),
    .rd_en1            (rd_en1),
    .rd_addr1          (rd_addr1),
    .orig_rd_en        (orig_rd_en),
    .orig_rd_addr      (orig_rd_addr),
    .setup_valid       (setup_valid),
    .setup_half        (setup_half),
    .setup_slot        (setup_slot),
    .setup_center      (setup_center),
    .setup_list        (setup_list),
    .setup_closing     (setup_closing),
    .setup_disp        (setup_disp),
    .setup_cost        (setup_cost),
    .final_valid       (final_valid),
    .final_half        (final_half),
    .final_slot        (final_slot),
    .final_cost        (final_cost),
    .final_disp        (final_disp),
    .end_valid         (end_valid),
    .end_half          (end_half),
    .end_empty         (end_empty)
  );

  assign entry_release = end_valid;
  assign entry_release_index = end_half;

  // Root clock gates, enabled from the ungated clock
  reg engine_clock_on;
  reg buffer_clock_on;

  wire work_pending = (|entry_valid) | result_busy;

  always @(posedge core_clk) begin
    engine_clock_on <= core_rst | work_pending;
    buffer_clock_on <= core_rst | work_pending | outstanding_any;
  end

  wire engine_clk;
  wire buffer_clk;

  rpe_clock_gate engine_gate (
    .clk         (core_clk),
    .enable      (engine_clock_on),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  rpe_clock_gate buffer_gate (
    .clk         (core_clk),
    .enable      (buffer_clock_on),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // Buffers
  wire [359:0] rd_data0;
  wire [359:0] rd_data1;
  wire [319:0] orig_data;

  rpe_window_buffer window_buffer (
    .clk       (buffer_clk),
    .rst       (core_rst),
    .fill_we   (window_we),
    .fill_list (window_list),
    .fill_addr (window_addr),
    .fill_data (window_wdata),
    .rd_en0    (rd_en0),
    .rd_addr0  (rd_addr0),
    .rd_en1    (rd_en1),
    .rd_addr1  (rd_addr1),
    .rd_data0  (rd_data0),
    .rd_data1  (rd_data1)
  );

  rpe_original_buffer original_buffer (
    .clk       (buffer_clk),
    .rst       (core_rst),
    .fill_we   (original_we),
    .fill_addr (original_addr),
    .fill_data (original_wdata),
    .rd_en     (orig_rd_en),
    .rd_addr   (orig_rd_addr),
    .rd_data   (orig_data)
  );

  // Row fanout and position engines
  wire [ENGINES-1:0]     op_valid;
  wire                   op_first;
  wire                   op_last;
  wire [7:0]             op_tag;
  wire [ENGINES*320-1:0] op_moving;
  wire [ENGINES*320-1:0] op_fixed;
  wire [ENGINES*320-1:0] op_original;

  rpe_row_fanout #(
    .ENGINES (ENGINES)
  ) fanout (
    .clk             (engine_clk),
    .rst             (core_rst),
    .cmd_move_valid  (cmd_move_valid),
    .cmd_fix_valid   (cmd_fix_valid),
    .cmd_move_list   (cmd_move_list),
    .cmd_move_offset (cmd_move_offset),
    .cmd_fix_offset  (cmd_fix_offset),
    .cmd_center      (cmd_center),
    .cmd_pass        (cmd_pass),
    .cmd_first       (cmd_first),
    .cmd_last        (cmd_last),
    .cmd_tag         (cmd_tag),
    .rd_data0        (rd_data0),
    .rd_data1        (rd_data1),
    .orig_data       (orig_data),
    .op_valid        (op_valid),
    .op_first        (op_first),
    .op_last         (op_last),
    .op_tag          (op_tag),
    .op_moving       (op_moving),
    .op_fixed        (op_fixed),
    .op_original     (op_original)
  );

  wire [ENGINES-1:0]    sad_valid;
  wire [ENGINES*20-1:0] sad;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [ENGINES*8-1:0]  sad_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  genvar engine;
  generate
    for (engine = 0; engine < ENGINES; engine = engine + 1) begin : engines
      rpe_position_engine position (
        .clk         (engine_clk),
        .rst         (core_rst),
        .op_valid    (op_valid[engine]),
        .op_first    (op_first),
        .op_last     (op_last),
        .op_tag      (op_tag),
        .op_moving   (op_moving[320 * engine +: 320]),
        .op_fixed    (op_fixed[320 * engine +: 320]),
        .op_original (op_original[320 * engine +: 320]),
        .sad_valid   (sad_valid[engine]),
        .sad         (sad[20 * engine +: 20]),
        .sad_tag     (sad_tag[8 * engine +: 8])
      );
    end
  endgenerate

  rpe_cost_compare #(
    .ENGINES (ENGINES)
  ) cost_compare (
    .clk           (core_clk),
    .rst           (core_rst),
    .entry_config  (entry_config),
    .setup_valid   (setup_valid),
    .setup_half    (setup_half),
    .setup_slot    (setup_slot),
    .setup_center  (setup_center),
    .setup_list    (setup_list),
    .setup_closing (setup_closing),
    .setup_disp    (setup_disp),
    .setup_cost    (setup_cost),
    .sad_valid     (sad_valid),
    .sad           (sad),
    .sad_tag       (sad_tag[7:0]),
    .cmp_valid     (cmp_valid),
    .cmp_hit       (cmp_hit),
    .cmp_win       (cmp_win),
    .cmp_stop      (cmp_stop),
    .cmp_cost      (cmp_cost)
  );

  // Result
  rpe_result result (
    .clk          (core_clk),
    .rst          (core_rst),
    .port_rst     (core_port_rst),
    .entry_refs   (entry_refs),
    .rank_pairs   (rank_pairs),
    .final_valid  (final_valid),
    .final_half   (final_half),
    .final_slot   (final_slot),
    .final_cost   (final_cost),
    .final_disp   (final_disp),
    .end_valid    (end_valid),
    .end_empty    (end_empty),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .result_taken (result_taken),
    .result_busy  (result_busy)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
