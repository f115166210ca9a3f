// Channel partition: one receive lane through the FIFO into core_clk, then the defect gate and a
// rank filter for each of the four pixels. Every word leaves on ch_* six core cycles after its
// FIFO read, with a baseline defined by word count. Each domain synchronizes its own resets and
// passes them on through registers, and both clock roots can be switched to test_clk.
module hbe_chan #(
  parameter int RANK_DEPTH = 20
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        cfg_enable,
  input  logic        cfg_reacquire,
  input  logic [13:0] cfg_threshold,
  input  logic [2:0]  cfg_guard,
  input  logic [7:0]  cfg_max_defect,
  input  logic [4:0]  cfg_rank,
  output logic        ch_valid,
  output logic [7:0]  ch_tag,
  output logic [55:0] ch_baseline,
  output logic        ch_settled,
  output logic [7:0]  st_fifo_drops,
  output logic        st_haze_step
);

  localparam int GROUPS = (RANK_DEPTH + 3) / 4;

  logic                          core_clock;
  logic                          rx_clock;

  logic                          core_sync_n;
  logic                          core_reset_n;
  logic                          read_flush_sync_n;
  logic                          read_flush_n;
  logic                          read_reset_n;
  logic                          rx_sync_n;
  logic [1:0]                    rx_release;
  logic                          rx_reset_n;
  logic                          capture_enable;
  logic                          write_flush_sync_n;
  logic                          write_flush_n;

  logic                          config_enable;
  logic                          config_reacquire;
  logic [13:0]                   config_threshold;
  logic [2:0]                    config_guard;
  logic [7:0]                    config_max_defect;
  logic [4:0]                    config_rank;
  logic [4:0]                    rank_select;
  logic [4:0]                    guard_rank;
  logic [4:0]                    window_rank;

  logic                          capture_valid;
  logic [63:0]                   capture_data;
  logic                          read_hold;
  logic                          read_valid;
  logic [63:0]                   read_data;
  logic [7:0]                    drop_count;

  logic                          guard_valid;
  logic                          guard_first;
  logic                          guard_update;
  logic [1:0]                    guard_slot;
  logic [7:0]                    guard_tag;
  logic [3:0]                    guard_keep;
  logic [3:0]                    guard_step;
  logic [3:0]                    filter_clear;
  logic [3:0]                    guard_settled;
  logic [4*GROUPS*14-1:0]        insert_sample;
  logic [55:0]                   window_baseline;
  logic                          history_write;
  logic [1:0]                    history_slot;

  // Clock roots
  hbe_test_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  hbe_test_clock_mux u_rx_clock_mux (
    .func_clk  (rx_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock)
  );

  // Core resets
  hbe_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_sync_n)
  );

  hbe_reset_sync u_read_flush_sync (
    .clk         (core_clock),
    .async_rst_n (rx_rst_n),
    .sync_rst_n  (read_flush_sync_n)
  );

  always_ff @(posedge core_clock) begin
    core_reset_n <= core_sync_n;
    read_flush_n <= read_flush_sync_n;
  end

  assign read_reset_n = core_reset_n && read_flush_n;

  // Receive resets
  hbe_reset_sync u_rx_reset_sync (
    .clk         (rx_clock),
    .async_rst_n (rx_rst_n),
    .sync_rst_n  (rx_sync_n)
  );

  hbe_reset_sync u_write_flush_sync (
    .clk         (rx_clock),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (write_flush_sync_n)
  );

  always_ff @(posedge rx_clock) begin
    rx_release    <= {rx_release[0], rx_sync_n};
    write_flush_n <= write_flush_sync_n;
  end

  assign rx_reset_n = rx_release[1];

  // The synchronizer output stops capture at once when rx_rst_n falls. After release, capture
  // starts at rx_clk edge 4, or edge 5 when the synchronizer resolves a cycle late, and the write
  // side leaves reset one edge before the first captured word is written.
  assign capture_enable = rx_sync_n && rx_release[0];

  // Configuration inputs
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      config_enable    <= 1'b0;
      config_reacquire <= 1'b0;
    end else begin
      config_enable    <= cfg_enable;
      config_reacquire <= cfg_reacquire;
    end
  end

  always_ff @(posedge core_clock) begin
    config_threshold  <= cfg_threshold;
    config_guard      <= cfg_guard;
    config_max_defect <= cfg_max_defect;
    config_rank       <= cfg_rank;
  end

  // Clamped rank. The defect gate's settled test reads rank_select in a word's compare stage,
  // and the filters select with the copy two cycles later, when the same word reaches the window
  // stage. A word settled under one rank must never select under another, or a rank change
  // reports a full-scale entry.
  always_ff @(posedge core_clock) begin
    rank_select <= (config_rank > 5'(RANK_DEPTH - 1)) ? 5'(RANK_DEPTH - 1) : config_rank;
    guard_rank  <= rank_select;
    window_rank <= guard_rank;
  end

  // Receive lane and FIFO
  hbe_rx_capture u_capture (
    .clk            (rx_clock),
    .capture_enable (capture_enable),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .capture_valid  (capture_valid),
    .capture_data   (capture_data)
  );

  hbe_fifo u_fifo (
    .write_clk     (rx_clock),
    .write_reset_n (rx_reset_n),
    .write_flush_n (write_flush_n),
    .write_valid   (capture_valid),
    .write_data    (capture_data),
    .read_clk      (core_clock),
    .read_reset_n  (read_reset_n),
    .read_hold     (read_hold),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .drop_count    (drop_count)
  );

  // Defect gate
  hbe_defect_gate #(
    .DEPTH (RANK_DEPTH)
  ) u_defect_gate (
    .clk               (core_clock),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .config_enable     (config_enable),
    .config_reacquire  (config_reacquire),
    .config_threshold  (config_threshold),
    .config_guard      (config_guard),
    .config_max_defect (config_max_defect),
    .rank_select       (rank_select),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .history_write     (history_write),
    .history_slot      (history_slot),
    .history_baseline  (window_baseline),
    .read_hold         (read_hold),
    .guard_valid       (guard_valid),
    .guard_first       (guard_first),
    .guard_update      (guard_update),
    .guard_slot        (guard_slot),
    .guard_tag         (guard_tag),
    .guard_keep        (guard_keep),
    .guard_step        (guard_step),
    .filter_clear      (filter_clear),
    .guard_settled     (guard_settled),
    .insert_sample     (insert_sample)
  );

  // Pixel filters
  for (genvar p = 0; p < 4; p++) begin : g_pixel
    hbe_rank_filter #(
      .DEPTH (RANK_DEPTH)
    ) u_filter (
      .clk         (core_clock),
      .reset_n     (core_reset_n),
      .scan_en     (scan_en),
      .clear       (filter_clear[p]),
      .update      (guard_keep[p]),
      .sample      (insert_sample[p*GROUPS*14 +: GROUPS*14]),
      .rank_select (window_rank),
      .baseline    (window_baseline[14*p +: 14])
    );
  end

  // Output stages
  hbe_chan_out u_out (
    .clk             (core_clock),
    .reset_n         (core_reset_n),
    .guard_valid     (guard_valid),
    .guard_first     (guard_first),
    .guard_update    (guard_update),
    .guard_slot      (guard_slot),
    .guard_tag       (guard_tag),
    .guard_step      (guard_step),
    .guard_settled   (guard_settled),
    .window_baseline (window_baseline),
    .drop_count      (drop_count),
    .history_write   (history_write),
    .history_slot    (history_slot),
    .ch_valid        (ch_valid),
    .ch_tag          (ch_tag),
    .ch_baseline     (ch_baseline),
    .ch_settled      (ch_settled),
    .st_fifo_drops   (st_fifo_drops),
    .st_haze_step    (st_haze_step)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
