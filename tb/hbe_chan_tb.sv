// Self-checking testbench of hbe_chan against the model vectors in tests/cases/chan/
module hbe_chan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_LINES = 8192;
  localparam int EXPECT_LINES = 8192;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_ALTERNATIVES = 64;
  localparam int ALTERNATIVE_LINES = MAX_SEGMENTS * MAX_ALTERNATIVES;
  localparam real RX_PERIOD_NS = 1.6;
  localparam int RESET_QUIET_CYCLES = 40;
  localparam int REPORT_LIMIT = 12;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_CONFIG = 8'h03;
  localparam logic [7:0] OP_REACQUIRE = 8'h04;
  localparam logic [7:0] OP_SEGMENT_END = 8'h05;
  localparam logic [7:0] OP_RX_RESET = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_BOTH_RESET = 8'h08;
  localparam logic [7:0] OP_CORE_CLOCK = 8'h09;
  localparam logic [7:0] OP_LATENCY = 8'h0A;
  localparam logic [7:0] OP_RELEASE = 8'h0B;
  localparam logic [7:0] EXP_SEGMENT = 8'h10;
  localparam logic [7:0] EXP_ALTERNATIVE = 8'h11;
  localparam logic [7:0] EXP_OUTPUT = 8'h12;

  // DUT ports
  logic        core_clk;
  logic        core_rst_n;
  logic        rx_clk;
  logic        rx_rst_n;
  logic        rx_valid;
  logic [63:0] rx_data;
  logic        test_clk;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        cfg_enable;
  logic        cfg_reacquire;
  logic [13:0] cfg_threshold;
  logic [2:0]  cfg_guard;
  logic [7:0]  cfg_max_defect;
  logic [4:0]  cfg_rank;
  logic        ch_valid;
  logic [7:0]  ch_tag;
  logic [55:0] ch_baseline;
  logic        ch_settled;
  logic [7:0]  st_fifo_drops;
  logic        st_haze_step;

  hbe_chan dut (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_enable     (cfg_enable),
    .cfg_reacquire  (cfg_reacquire),
    .cfg_threshold  (cfg_threshold),
    .cfg_guard      (cfg_guard),
    .cfg_max_defect (cfg_max_defect),
    .cfg_rank       (cfg_rank),
    .ch_valid       (ch_valid),
    .ch_tag         (ch_tag),
    .ch_baseline    (ch_baseline),
    .ch_settled     (ch_settled),
    .st_fifo_drops  (st_fifo_drops),
    .st_haze_step   (st_haze_step)
  );

  // Run selection
  string test_name;
  int unsigned seed;
  real core_period_ns;
  real core_half_ns;
  real timeout_ns;
  real core_phase_ns;
  real rx_phase_ns;
  bit trace;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.9434;
    if (!$value$plusargs("timeout_ns=%f", timeout_ns)) timeout_ns = 100000.0;
    trace = $test$plusargs("trace");
    rx_phase_ns = real'($urandom(seed) % 1600) / 1000.0;
    core_phase_ns = real'($urandom % 1000) / 1000.0 * core_period_ns;
  end

  // Clocks
  // core_clk stops low while core_running is 0, so that the FIFO can fill.
  bit core_running;

  initial begin
    core_clk = 1'b0;
    core_running = 1'b1;
    #0.001;
    core_half_ns = core_period_ns / 2.0;
    #(core_phase_ns);
    forever begin
      #(core_half_ns);
      if (core_running || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    rx_clk = 1'b0;
    #0.001;
    #(rx_phase_ns);
    forever #(RX_PERIOD_NS / 2.0) rx_clk = ~rx_clk;
  end

  // Static inputs and reset values
  initial begin
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    cfg_enable = 1'b0;
    cfg_reacquire = 1'b0;
    cfg_threshold = 14'd256;
    cfg_guard = 3'd2;
    cfg_max_defect = 8'd32;
    cfg_rank = 5'd3;
  end

  // Vectors
  logic [95:0] stim [STIM_LINES];
  logic [95:0] expect_lines [EXPECT_LINES];
  logic [65:0] outputs [EXPECT_LINES];
  int segment_first [MAX_SEGMENTS];
  int segment_alternatives [MAX_SEGMENTS];
  int alt_base [ALTERNATIVE_LINES];
  int alt_prefix [ALTERNATIVE_LINES];
  int alt_length [ALTERNATIVE_LINES];
  int alt_haze [ALTERNATIVE_LINES];
  int alt_drops [ALTERNATIVE_LINES];
  bit alt_check_haze [ALTERNATIVE_LINES];
  bit alt_check_drops [ALTERNATIVE_LINES];
  bit alt_drops_skipped [ALTERNATIVE_LINES];
  int segments;
  bit vectors_ready;

  task automatic load_vectors();
    int alternatives;
    int entries;
    int line_index;
    logic [95:0] entry;
    for (int i = 0; i < STIM_LINES; i++) stim[i] = '0;
    for (int i = 0; i < EXPECT_LINES; i++) expect_lines[i] = '0;
    $readmemh($sformatf("tests/cases/chan/%s.stim.hex", test_name), stim);
    $readmemh($sformatf("tests/cases/chan/%s.expect.hex", test_name), expect_lines);
    segments = 0;
    alternatives = 0;
    entries = 0;
    line_index = 0;
    forever begin
      entry = expect_lines[line_index];
      line_index++;
      case (entry[95:88])
        EXP_SEGMENT: begin
          segment_first[segments] = alternatives;
          segment_alternatives[segments] = int'(entry[87:64]);
          segments++;
        end
        EXP_ALTERNATIVE: begin
          alt_base[alternatives] = entries;
          alt_prefix[alternatives] = int'(entry[15:0]);
          alt_length[alternatives] = int'(entry[15:0]) + int'(entry[87:64]);
          alt_haze[alternatives] = int'(entry[47:32]);
          alt_drops[alternatives] = int'(entry[55:48]);
          alt_check_haze[alternatives] = entry[56];
          alt_check_drops[alternatives] = entry[57];
          alt_drops_skipped[alternatives] = entry[58];
          alternatives++;
        end
        EXP_OUTPUT: begin
          outputs[entries] = {entry[65:64], entry[63:0]};
          entries++;
        end
        default: break;
      endcase
    end
    if (segments == 0) begin
      $display("MISMATCH no expected segments for test %s", test_name);
      errors++;
    end
  endtask

  // Checker state
  int errors;
  int reports;
  bit judge;
  bit latency_check;
  int segment;
  int position [MAX_ALTERNATIVES];
  int skipped [MAX_ALTERNATIVES];
  bit live [MAX_ALTERNATIVES];
  bit segment_failed;
  int segment_haze;
  int words_offered;
  int words_seen;
  real offer_time [256];
  bit have_last;
  logic [64:0] last_output;
  int reset_cycles;

  function automatic logic [65:0] expected_entry(int alternative, int index);
    int first;
    first = segment_first[segment];
    if (index < alt_prefix[alternative]) return outputs[alt_base[first] + index];
    return outputs[alt_base[alternative] + index - alt_prefix[alternative]];
  endfunction

  function automatic string describe(logic [64:0] value);
    return $sformatf("tag %02x settled %0d baseline %0d %0d %0d %0d", value[63:56], value[64],
                     value[13:0], value[27:14], value[41:28], value[55:42]);
  endfunction

  task automatic report(string text);
    errors++;
    if (reports < REPORT_LIMIT) $display("MISMATCH %0.3f ns: %s", $realtime, text);
    reports++;
  endtask

  task automatic open_segment();
    for (int k = 0; k < MAX_ALTERNATIVES; k++) begin
      position[k] = 0;
      skipped[k] = 0;
      live[k] = k < segment_alternatives[segment];
    end
    segment_failed = 1'b0;
    segment_haze = 0;
  endtask

  task automatic check_word(logic [64:0] observed);
    int first;
    int alternative;
    bit matched;
    logic [65:0] wanted;
    if (segment >= segments) begin
      report($sformatf("word after the last segment: %s", describe(observed)));
      return;
    end
    if (segment_failed) return;
    first = segment_first[segment];
    matched = 1'b0;
    for (int k = 0; k < segment_alternatives[segment]; k++) begin
      if (!live[k]) continue;
      alternative = first + k;
      while (position[k] < alt_length[alternative]) begin
        wanted = expected_entry(alternative, position[k]);
        if (wanted[64:0] == observed || !wanted[65]) break;
        position[k]++;
        skipped[k]++;
      end
      wanted = expected_entry(alternative, position[k]);
      if (position[k] < alt_length[alternative] && wanted[64:0] == observed) begin
        position[k]++;
        matched = 1'b1;
      end else begin
        live[k] = 1'b0;
        if (k == 0 || !matched) begin
          if (position[k] < alt_length[alternative])
            $display("  segment %0d case %0d word %0d expected %s", segment, k, position[k],
                     describe(wanted[64:0]));
          else
            $display("  segment %0d case %0d expected no more words", segment, k);
        end
      end
    end
    if (!matched) begin
      segment_failed = 1'b1;
      report($sformatf("segment %0d: ch_* gave %s, which no case of the model allows", segment,
                       describe(observed)));
    end
  endtask

  task automatic close_segment(bit cut);
    int first;
    int alternative;
    bit complete;
    bit passed;
    int drops;
    logic [65:0] wanted;
    if (segment >= segments) begin
      report("more segments in the stimulus than in the expected file");
      return;
    end
    first = segment_first[segment];
    passed = 1'b0;
    for (int k = 0; k < segment_alternatives[segment] && !segment_failed; k++) begin
      if (!live[k]) continue;
      alternative = first + k;
      complete = 1'b1;
      drops = skipped[k];
      for (int i = position[k]; i < alt_length[alternative]; i++) begin
        wanted = expected_entry(alternative, i);
        if (!wanted[65]) complete = 1'b0;
        drops++;
      end
      drops = alt_drops_skipped[alternative] ? (alt_drops[alternative] + drops) % 256 : alt_drops[alternative];
      if (!complete) begin
        $display("  segment %0d case %0d: %0d of %0d words seen", segment, k, position[k],
                 alt_length[alternative]);
        continue;
      end
      if (!cut && alt_check_haze[alternative] && segment_haze != alt_haze[alternative]) begin
        $display("  segment %0d case %0d: %0d st_haze_step pulses, model %0d", segment, k,
                 segment_haze, alt_haze[alternative]);
        continue;
      end
      if (!cut && alt_check_drops[alternative] && int'(st_fifo_drops) != drops) begin
        $display("  segment %0d case %0d: st_fifo_drops %0d, model %0d", segment, k,
                 st_fifo_drops, drops);
        continue;
      end
      passed = 1'b1;
    end
    if (!passed && !segment_failed) report($sformatf("segment %0d did not complete as the model", segment));
    segment++;
    if (segment < segments) open_segment();
  endtask

  // Output monitor
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles > RESET_QUIET_CYCLES && (ch_valid !== 1'b0 || st_haze_step !== 1'b0))
        report("ch_valid or st_haze_step high late in a core reset");
    end else begin
      reset_cycles <= 0;
    end
    if (judge && vectors_ready) begin
      if (ch_valid === 1'b1) begin
        words_seen++;
        if (latency_check && $realtime - offer_time[ch_tag] > 3.0 * RX_PERIOD_NS + 14.0 * core_period_ns)
          report($sformatf("tag %02x left %0.2f ns after it was offered", ch_tag,
                           $realtime - offer_time[ch_tag]));
        if (trace) $display("ch %0.3f ns segment %0d %s", $realtime, segment, describe({ch_settled, ch_tag, ch_baseline}));
        check_word({ch_settled, ch_tag, ch_baseline});
        last_output = {ch_settled, ch_tag, ch_baseline};
        have_last = 1'b1;
      end else if (ch_valid !== 1'b0) begin
        report("ch_valid unknown");
      end else if (have_last && {ch_settled, ch_tag, ch_baseline} !== last_output) begin
        report($sformatf("ch_* changed while ch_valid was 0: %s", describe({ch_settled, ch_tag, ch_baseline})));
      end
      if (st_haze_step === 1'b1) segment_haze++;
      else if (st_haze_step !== 1'b0) report("st_haze_step unknown");
    end
  end

  // Events that run beside the word stream
  task automatic start_core_reset(real delay_ns, real length_ns, bit with_rx);
    fork
      begin
        #(delay_ns);
        core_rst_n = 1'b0;
        if (with_rx) rx_rst_n = 1'b0;
        judge = 1'b0;
        have_last = 1'b0;
        close_segment(1'b1);
        #(length_ns);
        core_rst_n = 1'b1;
        if (with_rx) rx_rst_n = 1'b1;
        judge = 1'b1;
      end
    join_none
  endtask

  task automatic start_rx_reset(real delay_ns, real length_ns);
    fork
      begin
        #(delay_ns);
        rx_rst_n = 1'b0;
        #(length_ns);
        rx_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic apply_config(logic [63:0] value);
    fork
      begin
        @(negedge core_clk);
        cfg_enable = value[0];
        cfg_threshold = value[14:1];
        cfg_guard = value[17:15];
        cfg_max_defect = value[25:18];
        cfg_rank = value[30:26];
      end
    join_none
  endtask

  task automatic pulse_reacquire();
    fork
      begin
        @(negedge core_clk);
        cfg_reacquire = 1'b1;
        @(negedge core_clk);
        cfg_reacquire = 1'b0;
      end
    join_none
  endtask

  // Word stream
  task automatic run_program();
    int pc;
    logic [95:0] command;
    logic [7:0] op;
    int argument;
    logic [63:0] data;
    pc = 0;
    @(negedge rx_clk);
    forever begin
      command = stim[pc];
      pc++;
      op = command[95:88];
      argument = int'(command[87:64]);
      data = command[63:0];
      case (op)
        OP_WORD: begin
          rx_valid = 1'b1;
          rx_data = data;
          offer_time[data[63:56]] = $realtime + RX_PERIOD_NS / 2.0;
          words_offered++;
          @(negedge rx_clk);
          rx_valid = 1'b0;
        end
        OP_IDLE: begin
          rx_valid = 1'b0;
          rx_data = data;
          repeat (argument) @(negedge rx_clk);
        end
        OP_SEGMENT_END: begin
          rx_valid = 1'b0;
          repeat (argument) @(negedge rx_clk);
          close_segment(1'b0);
        end
        OP_CONFIG: apply_config(data);
        OP_REACQUIRE: pulse_reacquire();
        OP_RX_RESET: start_rx_reset(argument / 1000.0, data / 1000.0);
        OP_CORE_RESET: start_core_reset(argument / 1000.0, data / 1000.0, 1'b0);
        OP_BOTH_RESET: start_core_reset(argument / 1000.0, data / 1000.0, 1'b1);
        OP_CORE_CLOCK: begin
          core_running = argument[0];
          core_half_ns = data == 0 ? core_period_ns / 2.0 : data / 2000.0;
        end
        OP_LATENCY: latency_check = argument[0];
        OP_RELEASE: begin
          fork
            begin
              #(argument / 1000.0);
              rx_rst_n = 1'b1;
              core_rst_n = 1'b1;
              judge = 1'b1;
            end
          join_none
        end
        OP_END: break;
        default: begin
          report($sformatf("unknown stimulus op %02x at line %0d", op, pc - 1));
          break;
        end
      endcase
    end
  endtask

  // Run
  initial begin
    errors = 0;
    reports = 0;
    judge = 1'b0;
    latency_check = 1'b1;
    vectors_ready = 1'b0;
    segment = 0;
    words_offered = 0;
    words_seen = 0;
    have_last = 1'b0;
    last_output = '0;
    reset_cycles = 0;
    for (int i = 0; i < 256; i++) offer_time[i] = 0.0;
    #0.001;
    load_vectors();
    if (segments > 0) open_segment();
    vectors_ready = 1'b1;
    run_program();
    #(20.0 * core_period_ns);
    if (segment != segments) report($sformatf("%0d of %0d segments closed", segment, segments));
    if (test_name == "workload")
      $display("FIGURE lane_words_per_rx_cycle %0.6f", real'(words_seen) / real'(words_offered));
    $display("test %s: %0d words offered, %0d seen, %0d segments, %0d errors", test_name,
             words_offered, words_seen, segments, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(timeout_ns);
    $display("watchdog: run %s still going after %0.0f ns", test_name, timeout_ns);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end
endmodule
