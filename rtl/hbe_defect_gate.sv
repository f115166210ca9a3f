// Word numbering, defect compare and guard line for the four pixels of a lane. Words read while
// the lane is enabled are numbered from the start of an epoch, and sample x(w) is compared with
// B(w-G-4) + T, where a four-entry history indexed by word number holds B. The guard line delays
// the samples by G words, so that the keep decision for word w-G sees the defect flags of words
// w-2G to w. It also keeps each pixel's run and fill counts, which decide haze steps and settling.
module hbe_defect_gate #(
  parameter  int DEPTH  = 16,
  localparam int GROUPS = (DEPTH + 3) / 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   config_enable,
  input  logic                   config_reacquire,
  input  logic [13:0]            config_threshold,
  input  logic [2:0]             config_guard,
  input  logic [7:0]             config_max_defect,
  input  logic [4:0]             rank_select,
  input  logic                   read_valid,
  input  logic [63:0]            read_data,
  input  logic                   history_write,
  input  logic [1:0]             history_slot,
  input  logic [55:0]            history_baseline,
  output logic                   read_hold,
  output logic                   guard_valid,
  output logic                   guard_first,
  output logic                   guard_update,
  output logic [1:0]             guard_slot,
  output logic [7:0]             guard_tag,
  output logic [3:0]             guard_keep,
  output logic [3:0]             guard_step,
  output logic [3:0]             filter_clear,
  output logic [3:0]             guard_settled,
  output logic [4*GROUPS*14-1:0] insert_sample
);

  logic                   gate_reset_n;
  logic                   enable_previous;
  logic                   epoch_start;
  logic                   read_enabled;
  logic                   word_valid;
  logic [3:0]             word_number;

  logic [3:0][14:0]       margin;

  logic                   unpack_valid;
  logic                   unpack_first;
  logic [3:0]             unpack_number;
  logic [1:0]             unpack_slot;
  logic                   unpack_ready;
  logic [2:0]             unpack_guard;
  logic [7:0]             unpack_tag;
  logic [3:0][13:0]       unpack_sample;
  logic [3:0][14:0]       unpack_margin;

  logic [3:0][55:0]       history;
  logic [3:0][13:0]       history_entry;
  logic [3:0]             defect;

  logic                   compare_valid;
  logic                   compare_first;
  logic [3:0]             compare_number;
  logic [2:0]             compare_guard;
  logic [7:0]             compare_tag;
  logic [3:0][13:0]       compare_sample;
  logic [3:0]             compare_defect;

  logic                   guard_enable;
  logic                   guard_clk;
  logic [6:0][3:0][13:0]  sample_line;
  logic [7:0][3:0][13:0]  recent_sample;
  logic [3:0][13:0]       delayed_sample;
  logic                   has_update;
  logic [3:0][3:0]        countdown;
  logic [3:0][7:0]        run_count;
  logic [3:0][4:0]        fill_count;
  logic [3:0][3:0]        countdown_prior;
  logic [3:0][7:0]        run_prior;
  logic [3:0][4:0]        fill_prior;
  logic [3:0][3:0]        countdown_next;
  logic [3:0][7:0]        run_next;
  logic [3:0][4:0]        fill_next;
  logic [3:0]             keep;
  logic [3:0]             step;
  logic [3:0]             settled_next;

  // Local reset copy
  (* keep *)
  always_ff @(posedge clk) begin
    gate_reset_n <= reset_n;
  end

  // Epoch start and word numbering
  assign epoch_start = config_enable && (config_reacquire || !enable_previous);

  // No word is read in the cycle of an epoch start. The last word of the old epoch is then at
  // least two cycles ahead of word 0 and has finished its window update when word 0 clears it.
  assign read_hold = epoch_start;

  assign word_valid = read_valid && read_enabled;

  // Word numbers stop at 15 and then cycle through 12 to 15. No lag test needs more than 11, and
  // the two low bits stay the word number modulo 4 for the history slots.
  always_ff @(posedge clk) begin
    if (!gate_reset_n) begin
      enable_previous <= 1'b0;
      read_enabled    <= 1'b0;
      word_number     <= '0;
    end else begin
      enable_previous <= config_enable;
      read_enabled    <= config_enable;
      if (epoch_start) begin
        word_number <= '0;
      end else if (word_valid) begin
        word_number <= (word_number == 4'd15) ? 4'd12 : word_number + 4'd1;
      end
    end
  end

  // Read data register and unpack. The threshold is taken off each sample here, so that the
  // compare stage holds only the history select and one comparator.
  for (genvar p = 0; p < 4; p++) begin : g_margin
    assign margin[p] = {1'b0, read_data[14*p +: 14]} - {1'b0, config_threshold};
  end

  always_ff @(posedge clk) begin
    if (!gate_reset_n) begin
      unpack_valid <= 1'b0;
    end else begin
      unpack_valid <= word_valid;
    end
  end

  // Each word takes G once, here, and carries it to the compare stage, so that its history slot
  // and its update never use two values of G across a change.
  always_ff @(posedge clk) begin
    unpack_first  <= word_number == 4'd0;
    unpack_number <= word_number;
    unpack_slot   <= word_number[1:0] - config_guard[1:0];
    unpack_ready  <= word_number >= {1'b0, config_guard} + 4'd4;
    unpack_guard  <= config_guard;
    unpack_tag    <= read_data[63:56];
    unpack_margin <= margin;
    for (int p = 0; p < 4; p++) begin
      unpack_sample[p] <= read_data[14*p +: 14];
    end
  end

  // Baseline history, slot = word number modulo 4
  always_ff @(posedge clk) begin
    if (history_write) begin
      history[history_slot] <= history_baseline;
    end
  end

  // Defect compare, x(w) - T > B(w-G-4)
  assign history_entry = history[unpack_slot];

  for (genvar p = 0; p < 4; p++) begin : g_defect
    assign defect[p] = unpack_ready && !unpack_margin[p][14]
                    && (unpack_margin[p][13:0] > history_entry[p]);
  end

  always_ff @(posedge clk) begin
    if (!gate_reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= unpack_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_first  <= unpack_first;
    compare_number <= unpack_number;
    compare_guard  <= unpack_guard;
    compare_tag    <= unpack_tag;
    compare_sample <= unpack_sample;
    compare_defect <= defect;
  end

  // Guard line clock
  assign guard_enable = !gate_reset_n || compare_valid;

  hbe_clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (guard_enable),
    .test_enable (scan_en),
    .gated_clk   (guard_clk)
  );

  // Samples of words w-G
  assign recent_sample[0]   = compare_sample;
  assign recent_sample[7:1] = sample_line;
  assign delayed_sample     = recent_sample[compare_guard];

  always_ff @(posedge guard_clk) begin
    sample_line <= {sample_line[5:0], compare_sample};
  end

  // Keep decision, run and fill counts
  assign has_update = compare_number >= {1'b0, compare_guard};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      countdown_prior[p] = compare_first ? 4'd0 : countdown[p];
      run_prior[p]       = compare_first ? 8'd0 : run_count[p];
      fill_prior[p]      = compare_first ? 5'd0 : fill_count[p];

      // M can be lowered below a running count without a re-acquire, so every drop with a run
      // count of M or more is a haze step. The run count then never passes 255.
      keep[p] = !compare_defect[p] && (countdown_prior[p] == 4'd0);
      step[p] = !keep[p] && (run_prior[p] >= config_max_defect);

      if (compare_defect[p]) begin
        countdown_next[p] = {compare_guard, 1'b0};
      end else if (countdown_prior[p] != 4'd0) begin
        countdown_next[p] = countdown_prior[p] - 4'd1;
      end else begin
        countdown_next[p] = 4'd0;
      end

      run_next[p]  = run_prior[p];
      fill_next[p] = fill_prior[p];
      if (has_update) begin
        if (keep[p]) begin
          run_next[p]  = 8'd0;
          fill_next[p] = (fill_prior[p] == 5'(DEPTH)) ? fill_prior[p] : fill_prior[p] + 5'd1;
        end else if (step[p]) begin
          run_next[p]  = 8'd0;
          fill_next[p] = 5'd0;
        end else begin
          run_next[p] = run_prior[p] + 8'd1;
        end
      end

      settled_next[p] = fill_next[p] > rank_select;
    end
  end

  always_ff @(posedge guard_clk) begin
    if (!gate_reset_n) begin
      countdown  <= '0;
      run_count  <= '0;
      fill_count <= '0;
    end else begin
      countdown  <= countdown_next;
      run_count  <= run_next;
      fill_count <= fill_next;
    end
  end

  // One copy of each insert sample per group of four window entries, to split the comparator load.
  (* keep *)
  always_ff @(posedge guard_clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        insert_sample[(p*GROUPS+g)*14 +: 14] <= delayed_sample[p];
      end
    end
  end

  // Decisions for the window stage
  always_ff @(posedge clk) begin
    if (!gate_reset_n) begin
      guard_valid  <= 1'b0;
      guard_update <= 1'b0;
      guard_keep   <= '0;
      guard_step   <= '0;
    end else begin
      guard_valid  <= compare_valid;
      guard_update <= compare_valid && has_update;
      guard_keep   <= {4{compare_valid && has_update}} & keep;
      guard_step   <= {4{compare_valid && has_update}} & step;
    end
  end

  // Window clears. Word 0 of an epoch clears the windows while it is in the compare stage, one
  // cycle before its own update can arrive, and a haze step clears its pixel's window.
  always_ff @(posedge clk) begin
    if (!gate_reset_n) begin
      filter_clear <= '0;
    end else begin
      filter_clear <= {4{unpack_valid && unpack_first}} | ({4{compare_valid && has_update}} & step);
    end
  end

  always_ff @(posedge clk) begin
    guard_first   <= compare_first;
    guard_slot    <= compare_number[1:0] - compare_guard[1:0];
    guard_tag     <= compare_tag;
    guard_settled <= settled_next;
  end

endmodule
