// Core side of hbe_chan, from the FIFO read port to ch_* and st_*, in two copies that share
// every input. The copy named mutant receives the mutation from the proof script. The FIFO may
// offer any word in any cycle that its read side allows, so every pattern of the real FIFO is
// covered. The reset synchronizer and the configuration registers are those of hbe_chan and
// feed both copies, because no mutation under proof is in them.
//
// Pixel filters other than KEEP_PIXEL are cut: both copies then read the same free baseline.
// The cut is sound because the proof also shows that both copies give those filters the same
// inputs whenever the filter's reset is released, and a reset loads the same window in both.
module chan_core_miter #(
  parameter int DEPTH        = 20,
  parameter int RESET_CYCLES = 8,
  parameter int KEEP_PIXEL   = -1
) (
  input logic        clk,
  input logic        core_rst_n,
  input logic        fifo_offer,
  input logic [63:0] fifo_word,
  input logic [7:0]  fifo_drops,
  input logic        cfg_enable,
  input logic        cfg_reacquire,
  input logic [13:0] cfg_threshold,
  input logic [2:0]  cfg_guard,
  input logic [7:0]  cfg_max_defect,
  input logic [4:0]  cfg_rank,
  input logic [55:0] free_baseline
);

  localparam int GROUPS = (DEPTH + 3) / 4;

  // Shared part, as in hbe_chan
  logic       core_sync_n;
  logic       core_reset_n;
  logic       config_enable;
  logic       config_reacquire;
  logic [13:0] config_threshold;
  logic [2:0] config_guard;
  logic [7:0] config_max_defect;
  logic [4:0] config_rank;
  logic [4:0] rank_select;
  logic       filter_reset_n;

  hbe_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_sync_n;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      config_enable    <= 1'b0;
      config_reacquire <= 1'b0;
    end else begin
      config_enable    <= cfg_enable;
      config_reacquire <= cfg_reacquire;
    end
  end

  always_ff @(posedge clk) begin
    config_threshold  <= cfg_threshold;
    config_guard      <= cfg_guard;
    config_max_defect <= cfg_max_defect;
    config_rank       <= cfg_rank;
  end

  always_ff @(posedge clk) begin
    rank_select <= (config_rank > 5'(DEPTH - 1)) ? 5'(DEPTH - 1) : config_rank;
  end

  // The filters' own reset copy
  always_ff @(posedge clk) begin
    filter_reset_n <= core_reset_n;
  end

  // Two copies
  logic [1:0]                    read_hold;
  logic [1:0]                    read_valid;
  logic [1:0][3:0]               filter_clear;
  logic [1:0][3:0]               guard_keep;
  logic [1:0][4*GROUPS*14-1:0]   insert_sample;
  logic [1:0]                    ch_valid;
  logic [1:0][7:0]               ch_tag;
  logic [1:0][55:0]              ch_baseline;
  logic [1:0]                    ch_settled;
  logic [1:0][7:0]               st_fifo_drops;
  logic [1:0]                    st_haze_step;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                   guard_valid;
    logic                   guard_first;
    logic                   guard_update;
    logic [1:0]             guard_slot;
    logic [7:0]             guard_tag;
    logic [3:0]             guard_step;
    logic [3:0]             guard_settled;
    logic [55:0]            window_baseline;
    logic                   history_write;
    logic [1:0]             history_slot;

    // FIFO read side: no word while in reset or in the cycle after an epoch start
    always_ff @(posedge clk) begin
      read_valid[copy] <= core_reset_n && fifo_offer && !read_hold[copy];
    end

    hbe_defect_gate #(
      .DEPTH (DEPTH)
    ) u_defect_gate (
      .clk               (clk),
      .reset_n           (core_reset_n),
      .scan_en           (1'b0),
      .config_enable     (config_enable),
      .config_reacquire  (config_reacquire),
      .config_threshold  (config_threshold),
      .config_guard      (config_guard),
      .config_max_defect (config_max_defect),
      .rank_select       (rank_select),
      .read_valid        (read_valid[copy]),
      .read_data         (fifo_word),
      .history_write     (history_write),
      .history_slot      (history_slot),
      .history_baseline  (window_baseline),
      .read_hold         (read_hold[copy]),
      .guard_valid       (guard_valid),
      .guard_first       (guard_first),
      .guard_update      (guard_update),
      .guard_slot        (guard_slot),
      .guard_tag         (guard_tag),
      .guard_keep        (guard_keep[copy]),
      .guard_step        (guard_step),
      .filter_clear      (filter_clear[copy]),
      .guard_settled     (guard_settled),
      .insert_sample     (insert_sample[copy])
    );

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      if (p == KEEP_PIXEL) begin : g_filter
        hbe_rank_filter #(
          .DEPTH (DEPTH)
        ) u_filter (
          .clk         (clk),
          .reset_n     (core_reset_n),
          .scan_en     (1'b0),
          .clear       (filter_clear[copy][p]),
          .update      (guard_keep[copy][p]),
          .sample      (insert_sample[copy][p*GROUPS*14 +: GROUPS*14]),
          .rank_select (rank_select),
          .baseline    (window_baseline[14*p +: 14])
        );
      end else begin : g_cut
        assign window_baseline[14*p +: 14] = free_baseline[14*p +: 14];
      end
    end

    hbe_chan_out u_out (
      .clk             (clk),
      .reset_n         (core_reset_n),
      .guard_valid     (guard_valid),
      .guard_first     (guard_first),
      .guard_update    (guard_update),
      .guard_slot      (guard_slot),
      .guard_tag       (guard_tag),
      .guard_step      (guard_step),
      .guard_settled   (guard_settled),
      .window_baseline (window_baseline),
      .drop_count      (fifo_drops),
      .history_write   (history_write),
      .history_slot    (history_slot),
      .ch_valid        (ch_valid[copy]),
      .ch_tag          (ch_tag[copy]),
      .ch_baseline     (ch_baseline[copy]),
      .ch_settled      (ch_settled[copy]),
      .st_fifo_drops   (st_fifo_drops[copy]),
      .st_haze_step    (st_haze_step[copy])
    );
  end

  // Reset length
  logic [7:0] reset_count = '0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      reset_count <= '0;
    end else if (reset_count != 8'hFF) begin
      reset_count <= reset_count + 8'd1;
    end
    if (!core_rst_n && reset_count >= 8'(RESET_CYCLES - 1)) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
    if (reset_count != 0 && reset_count < 8'(RESET_CYCLES)) begin
      assume (!core_rst_n);
    end
  end

  // Guard and rank change only while the lane has been disabled, or with a re-acquire while
  // no word is in the pipeline, where the interface specification defines the result.
  logic [7:0] disabled_history = '0;
  logic [7:0] idle_history = '0;
  logic [2:0] guard_before;
  logic [4:0] rank_before;
  logic       quiet;

  always_ff @(posedge clk) begin
    disabled_history <= {disabled_history[6:0], !cfg_enable};
    idle_history     <= {idle_history[6:0], !fifo_offer};
    guard_before     <= cfg_guard;
    rank_before      <= cfg_rank;
  end

  assign quiet = &disabled_history || (cfg_reacquire && &idle_history);

  always_comb begin
    if (started && !quiet) begin
      assume (cfg_guard == guard_before);
      assume (cfg_rank == rank_before);
    end
  end

  // Outputs agree, and so do the inputs of every cut filter while its reset is released
  always_comb begin
    if (started) begin
      assert (ch_valid[0] == ch_valid[1]);
      assert (ch_tag[0] == ch_tag[1]);
      assert (ch_baseline[0] == ch_baseline[1]);
      assert (ch_settled[0] == ch_settled[1]);
      assert (st_fifo_drops[0] == st_fifo_drops[1]);
      assert (st_haze_step[0] == st_haze_step[1]);
      assert (read_hold[0] == read_hold[1]);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_cut_check
    if (p != KEEP_PIXEL) begin : g_check
      always_comb begin
        if (started && filter_reset_n) begin
          assert (filter_clear[0][p] == filter_clear[1][p]);
          assert (guard_keep[0][p] == guard_keep[1][p]);
          if (guard_keep[0][p] && !filter_clear[0][p]) begin
            assert (insert_sample[0][p*GROUPS*14 +: GROUPS*14] == insert_sample[1][p*GROUPS*14 +: GROUPS*14]);
          end
        end
      end
    end
  end

endmodule
