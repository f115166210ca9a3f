`timescale 1ns/1ps

// Self-checking testbench of olearia_hbe
module olearia_hbe_tb;

  localparam int LANES = 4;
  localparam int MAX_ROWS = 16384;
  localparam int MAX_POSITIONS = 16384;
  localparam int MAX_CONFIG = 512;
  localparam int CELLS = 4096;
  localparam int MAX_LOG = 4096;
  localparam int BURST_BLOCKS = 9;
  localparam int MAX_BURSTS = 7;
  // A stop of 55 rx cycles leaves about 55 words in each FIFO, which drain at one set per
  // core cycle for about 130 cycles, far longer than the 16-entry queue can absorb.
  localparam int BURST_STOP = 55;
  localparam int BURST_MIN_SETS = 110;
  localparam int SET_LOG = 4096;
  localparam real RX_PERIOD = 1.6;
  localparam real HCLK_PERIOD = 4.0;
  localparam real SKEW_MARGIN = 0.1;

  // Register map
  localparam logic [16:0] ID = 17'h000;
  localparam logic [16:0] CTRL = 17'h004;
  localparam logic [16:0] APPLY = 17'h008;
  localparam logic [16:0] GUARD = 17'h00C;
  localparam logic [16:0] MAX_DEFECT = 17'h010;
  localparam logic [16:0] RANK = 17'h014;
  localparam logic [16:0] DECIMATE = 17'h018;
  localparam logic [16:0] THRESHOLD = 17'h020;
  localparam logic [16:0] ZONE = 17'h040;
  localparam logic [16:0] STATUS = 17'h080;
  localparam logic [16:0] ALIGN_DROPS = 17'h084;
  localparam logic [16:0] FIFO_DROPS = 17'h088;
  localparam logic [16:0] MAP_DROPS = 17'h08C;
  localparam logic [16:0] SET_COUNT = 17'h090;
  localparam logic [16:0] MAP_UPDATES = 17'h094;
  localparam logic [31:0] ID_VALUE = 32'h4842_4501;

  localparam logic [31:0] CTRL_MAP_ENABLE = 32'h010;
  localparam logic [31:0] CTRL_REACQUIRE = 32'h100;
  localparam logic [31:0] CTRL_MAP_CLEAR = 32'h200;
  localparam logic [31:0] CTRL_STATUS_CLEAR = 32'h400;

  localparam int STATUS_SATURATED = 8;
  localparam int STATUS_QUEUE_OVERFLOW = 9;
  localparam int STATUS_CLEAR_BUSY = 10;
  localparam int STATUS_CORE_IN_RESET = 11;
  localparam int STATUS_ABANDONED = 12;

  // Keys of the .cfg files besides register offsets
  localparam logic [31:0] KEY_HAZE_STEPS = 32'h4000_0001;
  localparam logic [31:0] KEY_POSITIONS = 32'h4000_0002;
  localparam logic [31:0] KEY_ROWS = 32'h4000_0003;
  localparam logic [31:0] KEY_LOOSE_FROM = 32'h4000_0004;
  localparam logic [31:0] KEY_SCRATCH = 32'h4000_0005;
  localparam logic [31:0] KEY_BURSTS_FROM = 32'h4000_0006;
  localparam logic [31:0] KEY_BURSTS_TO = 32'h4000_0007;
  localparam logic [31:0] KEY_SEGMENT_WRITE = 32'h2000_0000;

  localparam real RX_RESET_NS = 64.0;
  localparam real CORE_RESET_NS = 128.0;
  localparam real HRESET_NS = 128.0;
  localparam int SNAPSHOT_TIMEOUT = 1024;
  localparam int RESET_EDGES = 5;

  // Ports
  logic [3:0]   rx_clk;
  logic [3:0]   rx_rst_n;
  logic [3:0]   rx_valid;
  logic [255:0] rx_data;
  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [16:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [17:0]  enc_angle;
  logic [17:0]  enc_radius;
  logic         bl_valid;
  logic [7:0]   bl_tag;
  logic [223:0] bl_data;
  logic         test_clk;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  olearia_hbe dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .enc_angle  (enc_angle),
    .enc_radius (enc_radius),
    .bl_valid   (bl_valid),
    .bl_tag     (bl_tag),
    .bl_data    (bl_data),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // One slave on the bus
  assign hready = hreadyout;

  // Vectors
  logic [279:0] stim [MAX_ROWS];
  logic [259:0] expect_ch [MAX_ROWS];
  logic [31:0]  config_list [MAX_CONFIG];
  logic [35:0]  positions [MAX_POSITIONS];
  int           stim_rows;
  int           run_rows;
  int           position_count;
  int           loose_from;
  int           bursts_from;
  int           burst_ends [BURST_BLOCKS];
  int           burst_blocks;
  logic [11:0]  scratch_cell;
  logic [3:0]   expect_haze_steps;

  int          handshake_read_cycles;
  int          handshake_apply_cycles;
  logic [11:0] handshake_cell [4];
  logic [16:0] unlisted [8] = '{17'h01C, 17'h030, 17'h03C, 17'h07C, 17'h098, 17'h0FC, 17'h100, 17'hFFFC};

  string test_name;
  int    failures = 0;

  // Messages are printed by one process, which keeps the inlined calls small
  string fail_messages [$];

  function automatic void fail(string message);
    failures++;
    fail_messages.push_back(message);
  endfunction

  initial forever begin
    wait (fail_messages.size() != 0);
    if (failures <= 40)
      $display("FAIL %0.1f ns: %s", $realtime, fail_messages[0]);
    void'(fail_messages.pop_front());
  end

  function automatic logic [23:0] row_flags(int row);
    return stim[row][279:256];
  endfunction

  function automatic logic [63:0] row_word(int row, int lane);
    return stim[row][64*lane +: 64];
  endfunction

  function automatic logic [7:0] row_tag(int row);
    return stim[row][63:56];
  endfunction

  function automatic bit row_masked(int row, int lane);
    return stim[row][256 + 4*lane];
  endfunction

  function automatic bit row_epoch(int row, int lane);
    return stim[row][257 + 4*lane];
  endfunction

  function automatic bit row_core_reset(int row, int lane);
    return stim[row][258 + 4*lane];
  endfunction

  function automatic bit row_absent(int row, int lane);
    return stim[row][259 + 4*lane];
  endfunction

  function automatic bit row_segment(int row);
    return stim[row][279];
  endfunction

  function automatic int gap_cycles(logic [23:0] flags);
    case (flags[22:20])
      3'd0: return 0;
      3'd1: return 1;
      3'd2: return 2;
      3'd3: return 4;
      3'd4: return 8;
      3'd5: return 16;
      3'd6: return 32;
      default: return 64;
    endcase
  endfunction

  function automatic logic [55:0] expect_baseline(int row, int lane);
    return expect_ch[row][64*lane +: 56];
  endfunction

  function automatic logic [7:0] expect_tag(int row, int lane);
    return expect_ch[row][64*lane + 56 +: 8];
  endfunction

  function automatic bit expect_settled(int row, int lane);
    return expect_ch[row][256 + lane];
  endfunction

  // Clocks
  real core_period;
  bit  clocks_ready = 0;
  bit  core_stopped = 0;
  real rx_phase [LANES];
  real rx_period [LANES];
  logic rx_clock [LANES];

  assign rx_clk = {rx_clock[3], rx_clock[2], rx_clock[1], rx_clock[0]};

  initial begin
    core_clk = 0;
    wait (clocks_ready);
    forever begin
      #(core_period / 2.0);
      if (!core_stopped || core_clk)
        core_clk = !core_clk;
    end
  end

  initial begin
    hclk = 0;
    wait (clocks_ready);
    #1.3;
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  function automatic real rise_at_or_after(int lane, real when);
    real count;
    count = $ceil((when - rx_phase[lane]) / rx_period[lane]);
    if (count < 0)
      count = 0;
    return rx_phase[lane] + count * rx_period[lane];
  endfunction

  function automatic real nth_rise_after(int lane, real when, int number);
    return rise_at_or_after(lane, when + 0.001) + (number - 1) * rx_period[lane];
  endfunction

  // Receive lanes
  bit   lane_go [LANES];
  int   lane_row [LANES];
  int   lane_end [LANES];
  real  lane_start [LANES];
  int   lane_gap_left [LANES];
  bit   lane_gap_taken [LANES];
  logic lane_valid [LANES];
  logic [63:0] lane_data [LANES];
  real  offer_time [LANES][MAX_ROWS];
  longint offered [LANES];

  assign rx_valid = {lane_valid[3], lane_valid[2], lane_valid[1], lane_valid[0]};
  assign rx_data = {lane_data[3], lane_data[2], lane_data[1], lane_data[0]};

  function automatic void drive_lane(int lane, real capture);
    int row;
    logic [23:0] flags;
    lane_valid[lane] = 0;
    lane_data[lane] = {$urandom, $urandom};
    if (!lane_go[lane] || lane_row[lane] >= lane_end[lane] || capture < lane_start[lane])
      return;
    if (lane_gap_left[lane] > 0) begin
      lane_gap_left[lane]--;
      return;
    end
    row = lane_row[lane];
    flags = row_flags(row);
    if (!lane_gap_taken[lane] && gap_cycles(flags) > 0) begin
      lane_gap_left[lane] = gap_cycles(flags) - 1;
      lane_gap_taken[lane] = 1;
      return;
    end
    lane_gap_taken[lane] = 0;
    lane_row[lane]++;
    if (row_absent(row, lane))
      return;
    lane_valid[lane] = 1;
    lane_data[lane] = row_word(row, lane);
    offer_time[lane][row] = capture;
    offered[lane]++;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : rx_lane
    real edge_time;
    real capture;

    initial begin
      rx_clock[lane] = 0;
      wait (clocks_ready);
      edge_time = rx_phase[lane];
      forever begin
        #(edge_time - $realtime);
        rx_clock[lane] = 1;
        #(edge_time + rx_period[lane] / 2.0 - $realtime);
        rx_clock[lane] = 0;
        edge_time += rx_period[lane];
      end
    end

    // Data changes 560 to 880 ps after the edge, the window at the pins
    initial begin
      lane_valid[lane] = 0;
      lane_data[lane] = '0;
      wait (clocks_ready);
      forever begin
        @(posedge rx_clock[lane]);
        capture = $realtime + rx_period[lane];
        #(0.56 + 0.32 * $urandom_range(1000, 0) / 1000.0);
        drive_lane(lane, capture);
      end
    end
  end

  function automatic bit lanes_done();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_go[lane] && lane_row[lane] < lane_end[lane])
        return 0;
    return 1;
  endfunction

  // Lane i's first word is captured at the latest edge that keeps it offset[i] words or
  // less behind the lane with the smallest offset, so a skew of K never exceeds K words.
  task automatic start_lanes(int first, int last, int offset [LANES]);
    int reference_lane;
    real reference;
    reference_lane = 0;
    for (int lane = 1; lane < LANES; lane++)
      if (offset[lane] < offset[reference_lane])
        reference_lane = lane;
    reference = rise_at_or_after(reference_lane, $realtime + 4.0);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row[lane] = first;
      lane_end[lane] = last;
      lane_gap_left[lane] = 0;
      lane_gap_taken[lane] = 0;
      if (lane == reference_lane)
        lane_start[lane] = reference - 0.01;
      else
        lane_start[lane] = reference + (offset[lane] - offset[reference_lane]) * RX_PERIOD
                           - rx_period[lane] - SKEW_MARGIN;
    end
    for (int lane = 0; lane < LANES; lane++)
      lane_go[lane] = 1;
  endtask

  task automatic wait_lanes();
    while (!lanes_done())
      #10;
    for (int lane = 0; lane < LANES; lane++)
      lane_go[lane] = 0;
  endtask

  // Configuration as the bench holds it: written on hclk, copied by an apply
  logic [31:0] hclk_reg [64];
  logic [31:0] shadow_reg [64];
  logic [3:0]  shadow_mask;
  bit          shadow_map_enable;
  int          shadow_decimate;
  logic [17:0] shadow_zone [15];

  function automatic logic [31:0] reset_value(logic [16:0] offset);
    if (offset >= THRESHOLD && offset < THRESHOLD + 16)
      return 256;
    if (offset >= ZONE && offset < ZONE + 60)
      return 32'd16384 * ((offset - ZONE) / 4 + 1);
    case (offset)
      ID: return ID_VALUE;
      GUARD: return 2;
      MAX_DEFECT: return 32;
      RANK: return 3;
      DECIMATE: return 8;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(logic [16:0] offset);
    if (offset >= THRESHOLD && offset < THRESHOLD + 16)
      return 32'h3FFF;
    if (offset >= ZONE && offset < ZONE + 60)
      return 32'h3FFFF;
    case (offset)
      CTRL: return 32'h71F;
      GUARD: return 32'h7;
      MAX_DEFECT: return 32'hFF;
      RANK: return 32'h1F;
      DECIMATE: return 32'hF;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_config(logic [16:0] offset);
    return offset >= CTRL && offset < STATUS && offset != APPLY && write_mask(offset) != 0;
  endfunction

  function automatic void hclk_registers_reset();
    for (int index = 0; index < 64; index++)
      hclk_reg[index] = reset_value(17'(index * 4));
  endfunction

  function automatic void shadow_reset();
    for (int index = 0; index < 64; index++)
      shadow_reg[index] = reset_value(17'(index * 4));
    shadow_take();
  endfunction

  function automatic void shadow_take();
    shadow_mask = shadow_reg[CTRL/4][3:0];
    shadow_map_enable = shadow_reg[CTRL/4][4];
    shadow_decimate = int'(shadow_reg[DECIMATE/4][3:0]);
    for (int k = 0; k < 15; k++)
      shadow_zone[k] = shadow_reg[ZONE/4 + k][17:0];
  endfunction

  // Map scoreboard
  logic [127:0] sb_value [CELLS];
  bit           sb_known [CELLS];
  bit           sb_touched [CELLS];
  bit           sb_loose [CELLS];
  logic [13:0]  loose_low [CELLS][4];
  logic [13:0]  loose_high [CELLS][4];
  bit           sb_saturated;
  longint       sb_made;
  longint       made_slack_low;
  longint       made_slack_high;
  longint       eligible_count;
  longint       clear_drops_low;
  longint       clear_drops_high;

  bit           clear_window;
  bit           clear_started;
  int           window_sets;
  int           window_sets_early;
  logic [95:0]  window_means [MAX_LOG];

  int           log_count;
  logic [11:0]  log_cell [MAX_LOG];
  real          log_time [MAX_LOG];
  logic [127:0] log_value [MAX_LOG];

  // Values that a probe read of one cell may return, beyond the one at the end of its burst
  bit           probe_open = 0;
  logic [11:0]  probe_cell;
  logic [127:0] probe_later [$];

  function automatic logic [11:0] cell_index(logic [17:0] angle, logic [17:0] radius);
    logic [7:0] sector;
    logic [3:0] zone;
    logic [4:0] macro_sum;
    sector = angle[17:10];
    zone = 0;
    for (int k = 0; k < 15; k++)
      if (shadow_zone[k] <= radius)
        zone++;
    macro_sum = sector[2:0] + sector[5:3] + sector[7:6];
    return {macro_sum[2:0], sector[7:3], zone[3:1], zone[0]};
  endfunction

  function automatic logic [35:0] position_in(logic [11:0] map_cell);
    logic [4:0] high;
    logic [2:0] low;
    logic [3:0] zone;
    logic [17:0] radius;
    high = map_cell[8:4];
    low = map_cell[11:9] - high[2:0] - {1'b0, high[4:3]};
    zone = {map_cell[3:1], map_cell[0]};
    radius = (zone == 0) ? 18'd0 : shadow_zone[zone - 1];
    return {high, low, 10'h155, radius};
  endfunction

  function automatic logic [16:0] word_address(logic [11:0] map_cell, int word);
    return {1'b1, map_cell, 2'(word), 2'b00};
  endfunction

  function automatic void scoreboard_clear();
    for (int map_cell = 0; map_cell < CELLS; map_cell++) begin
      sb_value[map_cell] = '0;
      sb_known[map_cell] = 1;
    end
    eligible_count = 0;
  endfunction

  function automatic void scoreboard_forget();
    for (int map_cell = 0; map_cell < CELLS; map_cell++) begin
      sb_known[map_cell] = 0;
      sb_touched[map_cell] = 0;
      sb_loose[map_cell] = 0;
    end
    eligible_count = 0;
  endfunction

  function automatic logic [13:0] mean_of(logic [55:0] baseline);
    logic [15:0] total;
    total = 16'(baseline[13:0]) + 16'(baseline[27:14]) + 16'(baseline[41:28]) + 16'(baseline[55:42]);
    return total[15:2];
  endfunction

  function automatic void map_update(logic [11:0] map_cell, logic [95:0] means);
    logic [127:0] value;
    logic [24:0] sum;
    logic [31:0] count;
    bit over;
    value = sb_value[map_cell];
    sb_touched[map_cell] = 1;
    if (set_number >= loose_from) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (!sb_loose[map_cell] || means[24*channel +: 14] < loose_low[map_cell][channel])
          loose_low[map_cell][channel] = means[24*channel +: 14];
        if (!sb_loose[map_cell] || means[24*channel +: 14] > loose_high[map_cell][channel])
          loose_high[map_cell][channel] = means[24*channel +: 14];
      end
      sb_loose[map_cell] = 1;
    end
    if (!sb_known[map_cell] || value[127])
      return;
    over = 0;
    for (int channel = 0; channel < 4; channel++) begin
      sum = 25'(value[24*channel +: 24]) + 25'(means[24*channel +: 24]);
      if (sum > 25'hFF_FFFF)
        over = 1;
      value[24*channel +: 24] = sum[23:0];
    end
    count = {1'b0, value[126:96]} + 1;
    if (count > 32'h7FFF_FFFF)
      over = 1;
    value[126:96] = count[30:0];
    if (over) begin
      sb_value[map_cell][127] = 1;
      sb_saturated = 1;
      return;
    end
    sb_value[map_cell] = value;
    sb_made++;
    if (probe_open && map_cell == probe_cell)
      probe_later.push_back(value);
    if (log_count < MAX_LOG) begin
      log_cell[log_count] = map_cell;
      log_time[log_count] = $realtime;
      log_value[log_count] = value;
      log_count++;
    end
  endfunction

  function automatic void map_offer(bit settled, logic [223:0] data, logic [11:0] map_cell);
    logic [95:0] means;
    means = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (shadow_mask[lane])
        means[24*lane +: 24] = 24'(mean_of(data[56*lane +: 56]));
    if (!shadow_map_enable || !settled || shadow_mask == 0)
      return;
    if (clear_window) begin
      if (window_sets < MAX_LOG)
        window_means[window_sets] = means;
      window_sets++;
      if (!clear_started)
        window_sets_early++;
      return;
    end
    if (eligible_count % (64'd1 << shadow_decimate) == 0)
      map_update(map_cell, means);
    eligible_count++;
  endfunction

  // Set monitor
  bit          core_reset_pending;
  real         core_reset_time;
  real         hreset_time;
  int          queue_drops;
  longint      segment_start_sets;
  bit          monitor_on = 0;
  bit          hold_check;
  logic [7:0]  last_tag;
  logic [223:0] last_data;
  int          lane_pointer [LANES];
  int          drop_run [LANES];
  logic [3:0]  expect_misaligned;
  longint      expect_align_drops;
  longint      rx_losses [LANES];
  longint      reached [LANES];
  longint      set_number;
  longint      sets_counted;
  real         set_time [SET_LOG];
  bit          segment_lossy;
  bit          segment_void;
  bit          segment_fifo_lossy;
  longint      fifo_lost [LANES];
  real         latency_max;

  real         rx_reset_assert [LANES];
  real         rx_reset_release [LANES];

  function automatic bit rx_lossable(int lane, int row);
    real offered_at;
    offered_at = offer_time[lane][row];
    if (rx_reset_assert[lane] < 0)
      return 0;
    return offered_at > rx_reset_assert[lane] - 8 * rx_period[lane]
        && offered_at < nth_rise_after(lane, rx_reset_release[lane], 4) + 0.05;
  endfunction

  function automatic bit rx_must_lose(int lane, int row);
    real offered_at;
    offered_at = offer_time[lane][row];
    if (rx_reset_assert[lane] < 0)
      return 0;
    return offered_at > nth_rise_after(lane, rx_reset_assert[lane], RESET_EDGES) + 0.05
        && offered_at < rx_reset_release[lane];
  endfunction

  function automatic int match_row(int lane, logic [7:0] tag);
    int limit;
    limit = lane_row[lane];
    if (limit > lane_pointer[lane] + 200)
      limit = lane_pointer[lane] + 200;
    for (int row = lane_pointer[lane]; row < limit; row++)
      if (!row_absent(row, lane) && row_tag(row) == tag)
        return row;
    return -1;
  endfunction

  function automatic void account_skip(int lane, int row);
    bit expected;
    if (rx_lossable(lane, row)) begin
      rx_losses[lane]++;
      return;
    end
    if (segment_fifo_lossy) begin
      fifo_lost[lane]++;
      return;
    end
    expected = segment_lossy || segment_void;
    for (int other = 0; other < LANES; other++)
      if (other != lane && shadow_mask[other] && (row_absent(row, other) || rx_lossable(other, row)))
        expected = 1;
    if (!expected)
      fail($sformatf("lane %0d: row %0d (tag %02x) never reached bl_*", lane, row, row_tag(row)));
    if (segment_void)
      return;
    expect_align_drops++;
    drop_run[lane]++;
    if (drop_run[lane] >= 8)
      expect_misaligned[lane] = 1;
  endfunction

  function automatic void take_set();
    logic [7:0] tag;
    logic [223:0] data;
    logic [11:0] map_cell;
    bit settled;
    int row;
    real newest;
    tag = bl_tag;
    data = bl_data;
    map_cell = cell_index(enc_angle, enc_radius);
    settled = 1;
    newest = 0;
    if (shadow_mask == 0)
      fail($sformatf("set with tag %02x while no lane is enabled", tag));
    for (int lane = 0; lane < LANES; lane++) begin
      if (!shadow_mask[lane]) begin
        if (data[56*lane +: 56] != 0)
          fail($sformatf("lane %0d is not enabled but its bl_data field is %014x", lane, data[56*lane +: 56]));
        continue;
      end
      row = match_row(lane, tag);
      if (row < 0) begin
        fail($sformatf("lane %0d: set with tag %02x matches no word offered since row %0d", lane, tag,
                       lane_pointer[lane]));
        settled = 0;
        continue;
      end
      for (int skipped = lane_pointer[lane]; skipped < row; skipped++)
        if (!row_absent(skipped, lane))
          account_skip(lane, skipped);
      if (rx_must_lose(lane, row))
        fail($sformatf("lane %0d: row %0d, captured %0.2f rx cycles after rx_rst_n fell and during the reset, reached bl_*",
                       lane, row, (offer_time[lane][row] - rx_reset_assert[lane]) / rx_period[lane]));
      lane_pointer[lane] = row + 1;
      drop_run[lane] = 0;
      reached[lane]++;
      if (data[56*lane +: 56] !== expect_baseline(row, lane))
        fail($sformatf("lane %0d row %0d tag %02x: bl_data %014x, expected %014x", lane, row, tag,
                       data[56*lane +: 56], expect_baseline(row, lane)));
      if (expect_tag(row, lane) != tag)
        fail($sformatf("lane %0d row %0d: vectors give tag %02x", lane, row, expect_tag(row, lane)));
      settled &= expect_settled(row, lane);
      if (offer_time[lane][row] > newest)
        newest = offer_time[lane][row];
    end
    if ($realtime - core_period / 2.0 - newest > latency_max)
      latency_max = $realtime - core_period / 2.0 - newest;
    map_offer(settled, data, map_cell);
    set_time[set_number % SET_LOG] = $realtime;
    set_number++;
    sets_counted++;
    last_tag = tag;
    last_data = data;
    drive_position();
  endfunction

  function automatic void drive_position();
    logic [35:0] position;
    if (clear_window)
      position = position_in(scratch_cell);
    else
      position = positions[set_number % position_count];
    enc_angle = position[35:18];
    enc_radius = position[17:0];
  endfunction

  // SET_COUNT as the bench had it at a past time
  function automatic longint sets_counted_at(real when);
    longint count;
    count = sets_counted;
    for (longint number = set_number - 1; count > 0 && number >= 0 && number > set_number - SET_LOG; number--) begin
      if (set_time[number % SET_LOG] <= when)
        break;
      count--;
    end
    return count;
  endfunction

  // Runs of sets in consecutive core cycles. Once a probe read is issued, the first cycle
  // without a set is noted with the probed cell's value at that point.
  int           burst_run = 0;
  bit           probe_armed = 0;
  real          probe_gap_time;
  int           probe_run;
  logic [127:0] probe_expected;

  always @(negedge core_clk)
    if (monitor_on) begin
      if (probe_armed && !bl_valid) begin
        probe_armed = 0;
        probe_gap_time = $realtime;
        probe_run = burst_run;
        probe_expected = sb_value[probe_cell];
        probe_later.delete();
        probe_open = 1;
      end
      burst_run = bl_valid ? burst_run + 1 : 0;
    end

  // core_clk edges since core_rst_n fell
  int core_reset_edges = 0;

  always @(posedge core_clk)
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + (core_reset_edges < RESET_EDGES);

  // Outputs are judged at the falling edge, half a cycle after the edge that loads them.
  // During the first edges of a core reset the outputs are not yet defined and go unchecked.
  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (!core_rst_n) begin
        if (core_reset_edges >= RESET_EDGES && (bl_valid || bl_tag != 0 || bl_data != 0))
          fail($sformatf("bl_valid %0d, bl_tag %02x, bl_data %056x %0d core_clk edges after core_rst_n fell",
                         bl_valid, bl_tag, bl_data, core_reset_edges));
      end else if (bl_valid)
        take_set();
      else if (hold_check && (bl_tag !== last_tag || bl_data !== last_data))
        fail("bl_tag or bl_data changed while bl_valid is 0");
    end
  end

  // AHB-Lite master
  int  ahb_waits;
  bit  ahb_error;
  bit  ahb_aborted;
  logic [31:0] ahb_data;

  function automatic void bus_idle();
    hsel = 1'($urandom);
    htrans = 2'b00;
    haddr = 17'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'($urandom);
  endfunction

  // Bus requests are served by one master process below, so that its body exists once
  bit          request_write;
  logic [16:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  bit          request_now;
  int          request_kind;
  bit          request_expect_error;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  int          requests_issued = 0;
  int          requests_done = 0;

  localparam int PLAIN = 0;
  localparam int REGISTER_WRITE = 1;
  localparam int REGISTER_READ = 2;
  localparam int REGISTER_EXPECT = 3;

  // One single transfer. With now set, the address phase is driven at once instead of
  // after the next rising edge, for an access in the first cycle after a reset.
  task automatic ahb_transfer(bit write, logic [16:0] address, logic [31:0] data, logic [2:0] size,
                              bit now = 0, int kind = PLAIN);
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_now = now;
    request_kind = kind;
    requests_issued++;
    wait (requests_done == requests_issued);
  endtask

  // Checks of the register tasks, made once here after the transfer
  function automatic void register_checks();
    if (ahb_aborted || request_kind == PLAIN)
      return;
    if (request_kind == REGISTER_WRITE) begin
      if (ahb_error != request_expect_error)
        fail($sformatf("write %05x: response %s, expected %s", request_address, ahb_error ? "ERROR" : "OKAY",
                       request_expect_error ? "ERROR" : "OKAY"));
      if (!ahb_error && ahb_waits != 0)
        fail($sformatf("write %05x: %0d wait states", request_address, ahb_waits));
      if (!ahb_error && is_config(request_address))
        hclk_reg[request_address[7:2]] = request_data & write_mask(request_address);
      return;
    end
    if (ahb_error)
      fail($sformatf("read %05x: ERROR", request_address));
    if (ahb_waits != 0)
      fail($sformatf("read %05x: %0d wait states", request_address, ahb_waits));
    if (request_kind == REGISTER_EXPECT && (ahb_data & request_mask) !== (request_expected & request_mask))
      fail($sformatf("read %05x: %08x, expected %08x (mask %08x)", request_address, ahb_data, request_expected,
                     request_mask));
  endfunction

  task automatic bus_cycle();
    bit ready;
    bit response;
    bit previous_response;
    ahb_waits = 0;
    ahb_error = 0;
    ahb_aborted = 0;
    ahb_data = 'x;
    if (!request_now) begin
      @(posedge hclk);
      #0.3;
    end
    hsel = 1;
    htrans = 2'b10;
    haddr = request_address;
    hwrite = request_write;
    hsize = request_size;
    forever begin
      @(negedge hclk);
      ready = hready;
      if (!hresetn) begin
        ahb_aborted = 1;
        bus_idle();
        return;
      end
      @(posedge hclk);
      if (ready)
        break;
    end
    #0.3;
    bus_idle();
    hwdata = request_write ? request_data : $urandom;
    previous_response = 0;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        ahb_aborted = 1;
        return;
      end
      ready = hreadyout;
      response = hresp;
      ahb_data = hrdata;
      @(posedge hclk);
      if (ready)
        break;
      if (previous_response)
        fail($sformatf("AHB %05x: hresp high in a wait state before the last", request_address));
      previous_response = response;
      ahb_waits++;
      if (ahb_waits > 4 * SNAPSHOT_TIMEOUT) begin
        fail($sformatf("AHB %05x: no response in %0d cycles", request_address, ahb_waits));
        ahb_aborted = 1;
        return;
      end
    end
    ahb_error = response;
    if (response && (!previous_response || ahb_waits == 0))
      fail($sformatf("AHB %05x: ERROR without its first cycle (hresp high, hreadyout low)", request_address));
    if (!response && previous_response)
      fail($sformatf("AHB %05x: hresp high in a wait state of an OKAY transfer", request_address));
    #0.3;
    hwdata = $urandom;
  endtask

  initial begin
    forever begin
      wait (requests_issued != requests_done);
      bus_cycle();
      register_checks();
      requests_done = requests_issued;
    end
  end

  task automatic reg_write(logic [16:0] address, logic [31:0] data, bit expect_error = 0);
    request_expect_error = expect_error;
    ahb_transfer(1, address, data, 3'b010, 0, REGISTER_WRITE);
  endtask

  task automatic reg_read(logic [16:0] address, output logic [31:0] data);
    ahb_transfer(0, address, 0, 3'b010, 0, REGISTER_READ);
    data = ahb_data;
  endtask

  task automatic reg_expect(logic [16:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    request_expected = expected;
    request_mask = mask;
    ahb_transfer(0, address, 0, 3'b010, 0, REGISTER_EXPECT);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic core_cycles(int count);
    #(count * core_period);
  endtask

  // Configuration sequences
  logic [31:0] run_ctrl;

  task automatic program_config_body(logic [3:0] mask, bit all_registers);
    for (int index = 0; index < MAX_CONFIG; index += 2) begin
      if (config_list[index] === 32'hFFFF_FFFF)
        break;
      if (config_list[index][31:16] != 0 || config_list[index][15:0] == CTRL)
        continue;
      if (all_registers || config_list[index + 1] != hclk_reg[config_list[index][7:2]])
        reg_write(17'(config_list[index]), config_list[index + 1]);
    end
    reg_write(CTRL, (run_ctrl & ~32'hF) | 32'(mask));
  endtask

  task automatic segment_writes(int segment);
    for (int index = 0; index < MAX_CONFIG; index += 2) begin
      if (config_list[index] === 32'hFFFF_FFFF)
        break;
      if (config_list[index][31:28] == 4'h2 && config_list[index][19:12] == segment)
        reg_write(17'(config_list[index][11:0]), config_list[index + 1]);
    end
  endtask

  task automatic wait_apply(output bit done);
    logic [31:0] data;
    done = 0;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(APPLY, data);
      if (ahb_aborted)
        return;
      if (!data[0]) begin
        done = 1;
        return;
      end
    end
    fail("APPLY[0] still 1 after 100 reads");
  endtask

  // Writes CTRL with the action bits, then APPLY, and waits for the copy
  task automatic apply_body(logic [31:0] actions = 0);
    bit done;
    logic [31:0] ctrl;
    ctrl = hclk_reg[CTRL/4] & ~32'h700;
    if (actions != 0)
      reg_write(CTRL, ctrl | actions);
    reg_write(APPLY, 1);
    if (ahb_error)
      return;
    wait_apply(done);
    if (!done)
      return;
    if (actions != 0)
      reg_expect(CTRL, ctrl);
    hclk_reg[CTRL/4] = ctrl;
    for (int index = 0; index < 64; index++)
      shadow_reg[index] = hclk_reg[index];
    shadow_take();
    if (actions & CTRL_STATUS_CLEAR)
      counters_cleared();
  endtask

  // While the window is open every set goes to the scratch cell, because the edges of the
  // clear are not visible at the ports. With read_during set, a cell is read while the
  // clear runs and must come back empty.
  task automatic map_clear_body(bit read_during = 0, logic [11:0] read_cell_index = 0);
    logic [31:0] status;
    logic [127:0] value;
    bit ok;
    int polls;
    @(negedge core_clk);
    #0.05;
    clear_window = 1;
    clear_started = 0;
    window_sets = 0;
    window_sets_early = 0;
    drive_position();
    scoreboard_clear();
    core_cycles(2);
    apply_body(CTRL_MAP_CLEAR);
    clear_started = 1;
    reg_read(STATUS, status);
    if (!status[STATUS_CLEAR_BUSY])
      fail("STATUS.clear_busy is 0 right after the apply of a map clear");
    if (read_during) begin
      read_cell(read_cell_index, value, ok);
      if (ok && value != 0)
        fail($sformatf("cell %03x read during a clear holds %032x", read_cell_index, value));
      reg_read(STATUS, status);
    end
    for (polls = 0; polls < 200 && status[STATUS_CLEAR_BUSY]; polls++)
      reg_read(STATUS, status);
    if (status[STATUS_CLEAR_BUSY])
      fail("map clear does not end");
    core_cycles(30);
    @(negedge core_clk);
    #0.05;
    clear_window = 0;
    drive_position();
  endtask

  function automatic void counters_cleared();
    sets_counted = 0;
    sb_made = 0;
    made_slack_low = 0;
    made_slack_high = 0;
    sb_saturated = 0;
    expect_align_drops = 0;
    expect_misaligned = 0;
    clear_drops_low = 0;
    clear_drops_high = 0;
  endfunction

  // Resets
  task automatic core_reset_begin();
    hold_check = 0;
    segment_void = 1;
    core_rst_n = 0;
    core_reset_time = $realtime;
  endtask

  task automatic core_reset_end_body();
    core_rst_n = 1;
    shadow_reset();
    scoreboard_forget();
    counters_cleared();
    core_reset_pending = 1;
    fork
      begin
        core_cycles(12);
        last_tag = 0;
        last_data = 0;
        hold_check = 1;
      end
    join_none
  endtask

  task automatic core_reset_pulse();
    core_reset_begin();
    #(CORE_RESET_NS);
    core_reset_end_body();
  endtask

  task automatic hreset_begin();
    hresetn = 0;
    hreset_time = $realtime;
  endtask

  task automatic hreset_end_body();
    #(hreset_time + HRESET_NS - $realtime);
    hresetn = 1;
    hclk_registers_reset();
  endtask

  // Releases happen mid-cycle of each clock, so that "the first cycle after" is one edge
  task automatic rx_reset_pulse(int lane);
    real release_at;
    #(rise_at_or_after(lane, $realtime + 0.01) + rx_period[lane] / 2.0 - $realtime);
    rx_reset_assert[lane] = $realtime;
    rx_rst_n[lane] = 0;
    fifo_lost[lane] = 0;
    release_at = rise_at_or_after(lane, $realtime + RX_RESET_NS) - rx_period[lane] / 2.0;
    if (release_at < $realtime + RX_RESET_NS)
      release_at += rx_period[lane];
    #(release_at - $realtime);
    rx_rst_n[lane] = 1;
    rx_reset_release[lane] = $realtime;
  endtask

  task automatic power_on_reset();
    rx_rst_n = '0;
    core_rst_n = 0;
    hresetn = 0;
    #(CORE_RESET_NS + 3.0);
    fork
      begin
        #($urandom_range(2000, 0) / 1000.0);
        core_rst_n = 1;
      end
      begin
        #($urandom_range(2000, 0) / 1000.0);
        hresetn = 1;
      end
      begin
        #($urandom_range(2000, 0) / 1000.0);
        rx_rst_n = '1;
      end
    join
    shadow_reset();
    hclk_registers_reset();
    scoreboard_forget();
    counters_cleared();
    hclk_cycles(8);
  endtask

  // Segments of the stimulus
  int segment_index;
  int segment_first;
  int segment_last;
  int skew [LANES];

  function automatic int segment_end(int first);
    for (int row = first + 1; row < run_rows; row++)
      if (row_segment(row))
        return row;
    return run_rows;
  endfunction

  // Performs the row flags of the segment's first row: a core reset, a lane mask change,
  // a reacquire, and the run's writes for this segment, then starts the lanes.
  task automatic begin_segment_body(int first);
    logic [3:0] mask;
    bit reacquire;
    bit core_reset;
    bit changed;
    segment_first = first;
    segment_last = segment_end(first);
    mask = 0;
    reacquire = 0;
    core_reset = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!row_masked(first, lane))
        mask[lane] = 1;
      if (row_core_reset(first, lane))
        core_reset = 1;
      if (row_epoch(first, lane) && shadow_mask[lane] && !row_masked(first, lane))
        reacquire = 1;
    end
    if (core_reset && !core_reset_pending)
      core_reset_pulse();
    segment_void = 0;
    if (core_reset_pending) begin
      core_reset_pending = 0;
      core_cycles(20);
      program_config_body(mask, 0);
      segment_writes(segment_index);
      apply_body();
      map_clear_body();
    end else begin
      changed = mask != shadow_mask || reacquire;
      for (int index = 0; index < MAX_CONFIG; index += 2)
        if (config_list[index][31:28] == 4'h2 && config_list[index][19:12] == segment_index)
          changed = 1;
      if (changed) begin
        reg_write(CTRL, (hclk_reg[CTRL/4] & ~32'hF) | 32'(mask));
        segment_writes(segment_index);
        apply_body(reacquire ? CTRL_REACQUIRE : 0);
      end
    end
    core_cycles(20);
    segment_start_sets = set_number;
    for (int lane = 0; lane < LANES; lane++)
      lane_pointer[lane] = first;
    start_lanes(first, segment_last, skew);
  endtask

  // Waits for the last words, lets the pipeline drain, and checks that every word of a
  // lossless segment reached bl_*
  task automatic end_segment_body();
    wait_lanes();
    core_cycles(80);
    if (!segment_lossy && !segment_void)
      for (int lane = 0; lane < LANES; lane++)
        if (shadow_mask[lane])
          for (int row = lane_pointer[lane]; row < segment_last; row++)
            if (!row_absent(row, lane))
              fail($sformatf("lane %0d: row %0d still missing at the end of its segment", lane, row));
    segment_index++;
  endtask

  // Checks
  task automatic check_counters_body();
    logic [31:0] data;
    hclk_cycles(30);
    reg_expect(SET_COUNT, 32'(sets_counted));
    reg_expect(FIFO_DROPS, {fifo_lost[3][7:0], fifo_lost[2][7:0], fifo_lost[1][7:0], fifo_lost[0][7:0]});
    reg_read(ALIGN_DROPS, data);
    if (data[15:0] != 16'(expect_align_drops > 65535 ? 65535 : expect_align_drops))
      fail($sformatf("ALIGN_DROPS %0d, expected %0d", data[15:0], expect_align_drops));
    reg_read(MAP_DROPS, data);
    queue_drops = data[15:0];
    if (loose_from >= MAX_POSITIONS && data[15:0] != 0)
      fail($sformatf("MAP_DROPS.queue %0d", data[15:0]));
    if (data[31:16] < clear_drops_low || data[31:16] > clear_drops_high)
      fail($sformatf("MAP_DROPS.clear %0d, expected %0d to %0d", data[31:16], clear_drops_low,
                     clear_drops_high));
    reg_read(MAP_UPDATES, data);
    if (data < sb_made - queue_drops - made_slack_low || data > sb_made - queue_drops + made_slack_high)
      fail($sformatf("MAP_UPDATES %0d, expected %0d to %0d", data, sb_made - queue_drops - made_slack_low,
                     sb_made - queue_drops + made_slack_high));
    reg_read(STATUS, data);
    if (data[3:0] != expect_misaligned)
      fail($sformatf("STATUS.misaligned %04b, expected %04b", data[3:0], expect_misaligned));
    if (data[7:4] != expect_haze_steps)
      fail($sformatf("STATUS.haze_step %04b, expected %04b", data[7:4], expect_haze_steps));
    if (data[STATUS_SATURATED] != sb_saturated)
      fail($sformatf("STATUS.saturated %0d, expected %0d", data[STATUS_SATURATED], sb_saturated));
    if (data[STATUS_QUEUE_OVERFLOW] != (queue_drops != 0))
      fail($sformatf("STATUS.queue_overflow %0d with %0d queue drops", data[STATUS_QUEUE_OVERFLOW],
                     queue_drops));
    if (data[12:10] != 0)
      fail($sformatf("STATUS[12:10] %03b at rest", data[12:10]));
  endtask

  real snapshot_answered;

  task automatic read_cell(logic [11:0] map_cell, output logic [127:0] value, output bit ok);
    ok = 1;
    for (int word = 0; word < 4; word++) begin
      ahb_transfer(0, word_address(map_cell, word), 0, 3'b010);
      value[32*word +: 32] = ahb_data;
      if (word == 0)
        snapshot_answered = $realtime;
      if (ahb_aborted || ahb_error) begin
        if (!ahb_aborted)
          fail($sformatf("map read %05x: ERROR", word_address(map_cell, word)));
        ok = 0;
        return;
      end
      if (word == 0 && ahb_waits == 0)
        fail($sformatf("map read %05x: snapshot without a wait state", word_address(map_cell, word)));
      if (word != 0 && ahb_waits != 0)
        fail($sformatf("map read %05x: %0d wait states from the snapshot", word_address(map_cell, word),
                       ahb_waits));
    end
  endtask

  longint loose_expected;
  longint loose_read;

  task automatic check_cell(logic [11:0] map_cell);
    logic [127:0] value;
    bit ok;
    read_cell(map_cell, value, ok);
    if (!ok)
      return;
    // Behind a full queue some updates are lost. The cell then holds what was sent less
    // the lost sets, whose means lie within the range of the means sent to the cell.
    if (sb_loose[map_cell] && queue_drops != 0) begin
      longint lost;
      longint missing;
      loose_expected += sb_value[map_cell][126:96];
      loose_read += value[126:96];
      lost = longint'(sb_value[map_cell][126:96]) - longint'(value[126:96]);
      if (lost < 0 || value[127] != sb_value[map_cell][127])
        fail($sformatf("cell %03x: count %0d frozen %0d, but %0d updates were sent", map_cell,
                       value[126:96], value[127], sb_value[map_cell][126:96]));
      for (int channel = 0; channel < 4; channel++) begin
        missing = longint'(sb_value[map_cell][24*channel +: 24]) - longint'(value[24*channel +: 24]);
        if (missing < lost * loose_low[map_cell][channel] || missing > lost * loose_high[map_cell][channel])
          fail($sformatf("cell %03x: sum %0d of channel %0d is %0d short of the %0d sent, which %0d lost sets do not give",
                         map_cell, value[24*channel +: 24], channel, missing, sb_value[map_cell][24*channel +: 24],
                         lost));
      end
      return;
    end
    if (!sb_known[map_cell])
      return;
    if (value !== sb_value[map_cell])
      fail($sformatf("cell %03x (macro %0d address %02x half %0d): %032x, expected %032x", map_cell,
                     map_cell[11:9], map_cell[8:1], map_cell[0], value, sb_value[map_cell]));
  endtask

  // The cells that a window clear can leave data in: the scratch cell holds the sum of
  // some last run of the sets sent to it, those after the clear ended
  task automatic check_scratch_body();
    logic [127:0] value;
    logic [127:0] suffix;
    bit ok;
    int taken;
    read_cell(scratch_cell, value, ok);
    if (!ok)
      return;
    suffix = '0;
    taken = value == 0 ? 0 : -1;
    for (int count = 1; count <= window_sets && count <= MAX_LOG && taken < 0; count++) begin
      for (int channel = 0; channel < 4; channel++)
        suffix[24*channel +: 24] += window_means[window_sets - count][24*channel +: 24];
      suffix[126:96] = 31'(count);
      if (value == suffix)
        taken = count;
    end
    if (taken < 0) begin
      fail($sformatf("scratch cell %03x holds %032x, which no run of the last sets of the clear window gives",
                     scratch_cell, value));
      return;
    end
    clear_drops_low += window_sets - window_sets_early - taken;
    clear_drops_high += window_sets - taken;

    // A clear in traffic discards what is queued, at most the queue and the five stages and
    // the pending write, and the sets of the window before the clear started may be made.
    sb_made += taken;
    made_slack_low += 16 + 6;
    made_slack_high += window_sets_early;
    sb_value[scratch_cell] = value;
    window_sets = 0;
    window_sets_early = 0;
  endtask

  task automatic check_touched_body(int limit, int untouched);
    int step;
    int touched;
    int checked;
    touched = 0;
    for (int map_cell = 0; map_cell < CELLS; map_cell++)
      if (sb_touched[map_cell] && map_cell != scratch_cell)
        touched++;
    step = (touched + limit - 1) / (limit > 0 ? limit : 1);
    if (step < 1)
      step = 1;
    checked = 0;
    loose_expected = 0;
    loose_read = 0;
    for (int map_cell = 0, seen = 0; map_cell < CELLS; map_cell++)
      if (sb_touched[map_cell] && map_cell != scratch_cell) begin
        if (seen % step == 0 || sb_loose[map_cell]) begin
          check_cell(12'(map_cell));
          checked++;
        end
        seen++;
      end
    for (int index = 0; index < untouched; index++) begin
      int map_cell;
      map_cell = $urandom_range(CELLS - 1, 0);
      if (!sb_touched[map_cell] && map_cell != scratch_cell)
        check_cell(12'(map_cell));
    end
    if (loose_from < MAX_POSITIONS && loose_expected - loose_read != queue_drops)
      fail($sformatf("cells behind the full queue hold %0d updates of %0d sent, but MAP_DROPS.queue is %0d",
                     loose_read, loose_expected, queue_drops));
    $display("checked %0d of %0d touched cells", checked, touched);
  endtask

  // Run setup
  task automatic load_run(string run, string stimulus);
    string folder;
    folder = "tests/cases/top/";
    for (int row = 0; row < MAX_ROWS; row++)
      stim[row] = {24'hFFFFFF, 256'b0};
    for (int index = 0; index < MAX_CONFIG; index++)
      config_list[index] = '1;
    $readmemh({folder, stimulus, ".rx.hex"}, stim);
    $readmemh({folder, stimulus, ".ch.hex"}, expect_ch);
    $readmemh({folder, run, ".cfg.hex"}, config_list);
    $readmemh({folder, run, ".pos.hex"}, positions);
    stim_rows = 0;
    while (stim_rows < MAX_ROWS && stim[stim_rows][279:256] != 24'hFFFFFF)
      stim_rows++;
    run_rows = stim_rows;
    position_count = 0;
    loose_from = MAX_POSITIONS;
    bursts_from = MAX_POSITIONS;
    burst_blocks = 0;
    scratch_cell = '1;
    expect_haze_steps = 0;
    run_ctrl = CTRL_MAP_ENABLE;
    for (int index = 0; index < MAX_CONFIG; index += 2) begin
      if (config_list[index] === 32'hFFFF_FFFF)
        break;
      case (config_list[index])
        KEY_HAZE_STEPS: expect_haze_steps = config_list[index + 1][3:0];
        KEY_POSITIONS: position_count = int'(config_list[index + 1]);
        KEY_ROWS: run_rows = int'(config_list[index + 1]);
        KEY_LOOSE_FROM: loose_from = int'(config_list[index + 1]);
        KEY_SCRATCH: scratch_cell = config_list[index + 1][11:0];
        KEY_BURSTS_FROM: bursts_from = int'(config_list[index + 1]);
        KEY_BURSTS_TO:
          if (burst_blocks < BURST_BLOCKS) begin
            burst_ends[burst_blocks] = int'(config_list[index + 1]);
            burst_blocks++;
          end
        32'(CTRL): run_ctrl = config_list[index + 1];
        default: ;
      endcase
    end
    if (stim_rows == 0 || position_count == 0 || run_rows > stim_rows)
      $fatal(1, "vectors for %s (%s) are missing or short", run, stimulus);
  endtask

  task automatic setup_body();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_period[lane] = RX_PERIOD * (1.0 + ($urandom_range(40, 0) - 20.0) * 1.0e-6);
      rx_phase[lane] = 0.5 + $urandom_range(1599, 0) / 1000.0;
      lane_go[lane] = 0;
      lane_row[lane] = 0;
      lane_end[lane] = 0;
      lane_pointer[lane] = 0;
      drop_run[lane] = 0;
      rx_losses[lane] = 0;
      fifo_lost[lane] = 0;
      reached[lane] = 0;
      offered[lane] = 0;
      rx_reset_assert[lane] = -1.0;
      rx_reset_release[lane] = -1.0;
      skew[lane] = 0;
      for (int row = 0; row < MAX_ROWS; row++)
        offer_time[lane][row] = -1.0e9;
    end
    test_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    hwdata = '0;
    bus_idle();
    failures = 0;
    monitor_on = 0;
    hold_check = 0;
    clear_window = 0;
    core_stopped = 0;
    core_reset_pending = 0;
    segment_lossy = 0;
    segment_void = 0;
    segment_fifo_lossy = 0;
    segment_index = 0;
    segment_last = 0;
    set_number = 0;
    log_count = 0;
    latency_max = 0;
    queue_drops = 0;
    last_tag = 0;
    last_data = 0;
    shadow_reset();
    drive_position();
    clocks_ready = 1;
    power_on_reset();
    monitor_on = 1;
    core_cycles(12);
    hold_check = 1;
  endtask

  // Configuration, apply and a clear, as software does after a core reset
  task automatic bring_up_body();
    logic [3:0] mask;
    mask = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (!row_masked(0, lane))
        mask[lane] = 1;
    program_config_body(mask, 1);
    apply_body();
    map_clear_body();
  endtask

  task automatic conclude();
    while (fail_messages.size() != 0) begin
      if (failures <= 40)
        $display("FAIL %0.1f ns: %s", $realtime, fail_messages[0]);
      void'(fail_messages.pop_front());
    end
    $display("%0d sets, %0d aligner drops, %0d rx losses, %0d FIFO drops, %0d map updates, %0d queue drops, %0d failed checks",
             set_number, expect_align_drops, rx_losses[0] + rx_losses[1] + rx_losses[2] + rx_losses[3],
             fifo_lost[0] + fifo_lost[1] + fifo_lost[2] + fifo_lost[3], sb_made, queue_drops, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
      $error("olearia_hbe_tb %s: %0d checks failed", test_name, failures);
    end
    $finish;
  endtask

  // Controller: the sequences below run in one process, so that each is compiled once
  localparam int DO_SETUP = 1;
  localparam int DO_BRING_UP = 2;
  localparam int DO_BEGIN_SEGMENT = 3;
  localparam int DO_END_SEGMENT = 4;
  localparam int DO_MAP_CLEAR = 5;
  localparam int DO_APPLY = 6;
  localparam int DO_CHECK_COUNTERS = 7;
  localparam int DO_CHECK_TOUCHED = 8;
  localparam int DO_CHECK_SCRATCH = 9;
  localparam int DO_CORE_RESET_END = 10;
  localparam int DO_HRESET_END = 11;
  localparam int DO_PROGRAM_CONFIG = 12;

  int          command;
  int          commands_issued = 0;
  int          commands_done = 0;
  int          command_number;
  int          command_count;
  logic [31:0] command_word;
  logic [11:0] command_cell;
  bit          command_flag;

  task automatic run_command(int kind);
    command = kind;
    commands_issued++;
    wait (commands_done == commands_issued);
  endtask

  initial begin
    forever begin
      wait (commands_issued != commands_done);
      case (command)
        DO_SETUP: setup_body();
        DO_BRING_UP: bring_up_body();
        DO_BEGIN_SEGMENT: begin_segment_body(command_number);
        DO_END_SEGMENT: end_segment_body();
        DO_MAP_CLEAR: map_clear_body(command_flag, command_cell);
        DO_APPLY: apply_body(command_word);
        DO_CHECK_COUNTERS: check_counters_body();
        DO_CHECK_TOUCHED: check_touched_body(command_number, command_count);
        DO_CHECK_SCRATCH: check_scratch_body();
        DO_CORE_RESET_END: core_reset_end_body();
        DO_HRESET_END: hreset_end_body();
        DO_PROGRAM_CONFIG: program_config_body(command_word[3:0], command_flag);
        default: $fatal(1, "unknown command %0d", command);
      endcase
      commands_done = commands_issued;
    end
  end

  task automatic setup();
    run_command(DO_SETUP);
  endtask

  task automatic bring_up();
    run_command(DO_BRING_UP);
  endtask

  task automatic begin_segment(int first);
    command_number = first;
    run_command(DO_BEGIN_SEGMENT);
  endtask

  task automatic end_segment();
    run_command(DO_END_SEGMENT);
  endtask

  task automatic play_segment();
    begin_segment(segment_last);
    end_segment();
  endtask

  task automatic map_clear(bit read_during = 0, logic [11:0] read_cell_index = 0);
    command_flag = read_during;
    command_cell = read_cell_index;
    run_command(DO_MAP_CLEAR);
  endtask

  task automatic apply(logic [31:0] actions = 0);
    command_word = actions;
    run_command(DO_APPLY);
  endtask

  task automatic check_counters();
    run_command(DO_CHECK_COUNTERS);
  endtask

  task automatic check_touched(int limit, int untouched);
    command_number = limit;
    command_count = untouched;
    run_command(DO_CHECK_TOUCHED);
  endtask

  task automatic check_scratch();
    run_command(DO_CHECK_SCRATCH);
  endtask

  task automatic core_reset_end();
    run_command(DO_CORE_RESET_END);
  endtask

  task automatic hreset_end();
    run_command(DO_HRESET_END);
  endtask

  task automatic program_config(logic [3:0] mask, bit all_registers);
    command_word = 32'(mask);
    command_flag = all_registers;
    run_command(DO_PROGRAM_CONFIG);
  endtask

  // Runs

  task automatic run_workload();
    real figure;
    load_run("workload", "haze");
    setup();
    bring_up();
    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = $urandom_range(2, 0);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    begin_segment(0);
    while (!lanes_done()) begin
      logic [31:0] status;
      hclk_cycles(25);
      reg_read(STATUS, status);
    end
    end_segment();
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    figure = 1.0;
    for (int lane = 0; lane < LANES; lane++)
      if (offered[lane] == 0 || real'(reached[lane]) / real'(offered[lane]) < figure)
        figure = offered[lane] == 0 ? 0.0 : real'(reached[lane]) / real'(offered[lane]);
    $display("FIGURE lane_words_per_rx_cycle %0.4f", figure);
    $display("FIGURE set_latency_ns %0.2f", latency_max);
    if (latency_max > 2 * RX_PERIOD + 15 * core_period)
      fail($sformatf("a set left %0.2f ns after its last word was offered", latency_max));
    check_counters();
    check_touched(48, 8);
  endtask

  task automatic run_align();
    load_run("align", "align");
    setup();
    bring_up();
    // In the last two segments one lane stops for 16 words and the others overflow. The
    // stopped lane runs behind them, so that it resumes with tags that the others received
    // while full, and only a buffer that dropped its oldest words still holds them.
    for (int segment = 0; segment < 9; segment++) begin
      case (segment)
        0: skew = '{0, 4, 2, 1};
        1: skew = '{5, 0, 3, 1};
        2: skew = '{0, 1, 3, 2};
        3: skew = '{1, 0, 2, 4};
        4: skew = '{0, 3, 4, 1};
        5: skew = '{0, 1, 2, 3};
        6: skew = '{2, 4, 0, 1};
        7: skew = '{0, 0, 1, 3};
        default: skew = '{3, 0, 1, 0};
      endcase
      segment_lossy = segment == 1;
      play_segment();
      if (segment == 5 && sets_in_segment() != 0)
        fail("sets formed while no lane was enabled");
      check_counters();
    end
    check_touched(24, 4);
  endtask

  function automatic longint sets_in_segment();
    return set_number - segment_start_sets;
  endfunction

  // The hazard patterns and the burst blocks, each with at most four words of one macro,
  // must not overflow the queue. Five and six words in turn and a sector stride of 7 may,
  // and then every lost set must be counted.
  task automatic run_merge();
    logic [31:0] drops;
    load_run("merge", "haze");
    setup();
    bring_up();
    begin_segment(0);
    map_bursts();
    while (set_number < loose_from)
      #20;
    reg_read(MAP_DROPS, drops);
    if (drops[15:0] != 0)
      fail($sformatf("%0d sets lost at the queue over the full-rate patterns (%0d sets)", drops[15:0],
                     loose_from));
    end_segment();
    check_counters();
    $display("%0d sets lost at the queue over the slower patterns", queue_drops - drops[15:0]);
    check_touched(CELLS, 16);
  endtask

  // Over the burst blocks of the positions, core_clk stops for a while at a time. The lanes'
  // FIFOs then empty at one word per core cycle, so the map gets one update in every cycle,
  // about 130 sets per burst, and must serve them at the full rate. Each block repeats one
  // order of words of one macro, where a dot is a word of another macro: four words taking
  // turns with the other macros, one word in a row, three and four words in turn, and five
  // orders of four words that the map pipeline meets in different ways. A stop, its burst and
  // the probe read after it take about 190 sets, which must all fall in the block. None of the
  // blocks may lose a set.
  function automatic string block_name(int block);
    case (block)
      0: return "a . b . c . d .";
      1: return "a a a";
      2: return "a b c";
      3: return "a b c d";
      4: return "a b . . c d";
      5: return "a b a c d b d";
      6: return ". a b d c";
      7: return "d a b c a";
      default: return "a d b a c";
    endcase
  endfunction

  function automatic int bursts_in(int block);
    case (block)
      0: return 6;
      4: return 6;
      5: return 7;
      6, 7, 8: return 5;
      default: return 3;
    endcase
  endfunction

  // Entry points of a block's order that its bursts start at in turn
  function automatic int entry_points(int block);
    case (block)
      0: return 2;
      4: return 6;
      5: return 7;
      6, 7, 8: return 5;
      default: return 1;
    endcase
  endfunction

  real drain_ns [BURST_BLOCKS][MAX_BURSTS];
  int  run_sets [BURST_BLOCKS][MAX_BURSTS];
  int  block_drops [BURST_BLOCKS];

  task automatic map_bursts();
    logic [31:0] data;
    int drops_seen;
    bit overflow_seen;
    int first;
    if (burst_blocks != BURST_BLOCKS)
      fail($sformatf("the merge vectors give %0d burst blocks, expected %0d", burst_blocks, BURST_BLOCKS));
    drops_seen = 0;
    overflow_seen = 0;
    for (int block = 0; block < burst_blocks; block++) begin
      first = block == 0 ? bursts_from : burst_ends[block - 1];
      while (set_number < first)
        #5;
      probe_cell = cell_index(positions[first % position_count][35:18], positions[first % position_count][17:0]);
      for (int burst = 0; burst < bursts_in(block); burst++) begin
        // The clock stops while it is low, half a cycle after the last set was taken, so the
        // burst starts exactly at the chosen point of the order.
        do begin
          @(negedge core_clk);
          #(core_period / 4.0);
        end while ((set_number - first) % entry_points(block) != burst % entry_points(block));
        core_stopped = 1;
        #(BURST_STOP * RX_PERIOD);
        core_stopped = 0;
        fork
          core_cycles(160);
          burst_probe(block, burst);
        join
        $display("burst %0d of %s: %0d sets in consecutive core cycles, snapshot answered %0.1f ns after the last", burst + 1,
                 block_name(block), run_sets[block][burst], drain_ns[block][burst]);
      end
      if (set_number > burst_ends[block])
        fail($sformatf("the bursts of %s ran %0d sets past their block", block_name(block),
                       set_number - burst_ends[block]));

      core_cycles(40);
      hclk_cycles(25);
      reg_read(MAP_DROPS, data);
      block_drops[block] = int'(data[15:0]) - drops_seen;
      drops_seen = data[15:0];
      if (block_drops[block] != 0)
        fail($sformatf("MAP_DROPS.queue rose by %0d over the bursts of %s", block_drops[block], block_name(block)));
      reg_read(STATUS, data);
      if (data[STATUS_QUEUE_OVERFLOW] && !overflow_seen)
        fail($sformatf("STATUS.queue_overflow set by the bursts of %s", block_name(block)));
      overflow_seen |= data[STATUS_QUEUE_OVERFLOW];
    end
    burst_rates();
  endtask

  // One cell of the block is read in every burst. Its snapshot enters the queue in the first
  // cycle without a new set, which ends the burst, and is answered once the queue ahead of it
  // has drained. The answer therefore holds every set of the burst, and its time gives the
  // queue that was left at the end of the burst.
  task automatic burst_probe(int block, int burst);
    logic [127:0] value;
    bit ok;
    bit matched;
    wait (burst_run >= 20);
    probe_armed = 1;
    read_cell(probe_cell, value, ok);
    probe_open = 0;
    if (probe_armed) begin
      probe_armed = 0;
      fail($sformatf("burst %0d of %s: snapshot of cell %03x answered during the burst", burst + 1,
                     block_name(block), probe_cell));
      return;
    end
    run_sets[block][burst] = probe_run;
    drain_ns[block][burst] = snapshot_answered - probe_gap_time;
    if (probe_run < BURST_MIN_SETS)
      fail($sformatf("burst %0d of %s: only %0d sets in consecutive core cycles", burst + 1, block_name(block),
                     probe_run));
    // A full queue keeps the snapshot out until it has room, so it may also hold later sets
    matched = value === probe_expected;
    foreach (probe_later[index])
      if (value === probe_later[index])
        matched = 1;
    if (ok && !matched)
      fail($sformatf("burst %0d of %s: cell %03x reads %032x after the burst, expected %032x", burst + 1,
                     block_name(block), probe_cell, value, probe_expected));
  endtask

  // A block's rate is its sets over the cycles they took: the bursts, and the queue left at
  // their ends, which is the snapshot's delay beyond the mean of the one-word bursts. The queue
  // cannot shrink while a set arrives in every cycle, so every cycle that the map fell behind
  // in a burst is still queued at its end. The answer crosses to hclk, so its time varies by up
  // to one hclk cycle, and a delay of more than that and two core cycles beyond the fastest
  // one-word burst is a stall. The same bound on each burst's delay gives the error of a
  // block's rate, which must reach one update per core cycle.
  function automatic void burst_rates();
    real reference_mean;
    real reference_min;
    real excess;
    real cycles;
    real served;
    real rate;
    real error;
    real delay_error;
    int  sets;
    delay_error = HCLK_PERIOD / core_period + 2.0;
    reference_mean = 0.0;
    reference_min = 1.0e9;
    for (int burst = 0; burst < bursts_in(1); burst++) begin
      reference_mean += drain_ns[1][burst] / bursts_in(1);
      if (drain_ns[1][burst] < reference_min)
        reference_min = drain_ns[1][burst];
    end
    for (int block = 0; block < BURST_BLOCKS; block++) begin
      sets = 0;
      excess = 0.0;
      for (int burst = 0; burst < bursts_in(block); burst++) begin
        sets += run_sets[block][burst];
        if (drain_ns[block][burst] > reference_mean)
          excess += (drain_ns[block][burst] - reference_mean) / core_period;
        if (drain_ns[block][burst] - reference_min > delay_error * core_period)
          fail($sformatf("burst %0d of %s: the queue drained %0.1f ns later than after one word in a row, so the map fell behind",
                         burst + 1, block_name(block), drain_ns[block][burst] - reference_min));
      end
      served = real'(sets - block_drops[block]);
      cycles = real'(sets) + excess;
      rate = cycles > 0.0 ? served / cycles : 0.0;
      error = 0.0;
      if (cycles > bursts_in(block) * delay_error)
        error = served / (cycles - bursts_in(block) * delay_error) - rate;
      $display("bursts of %s: %0d sets, %0d lost, %0.1f core cycles of queue at their ends, %0.3f +- %0.3f updates per core cycle",
               block_name(block), sets, block_drops[block], excess / bursts_in(block), rate, error);
      if (rate + error < 1.0)
        fail($sformatf("bursts of %s served at %0.3f +- %0.3f updates per core cycle, below one", block_name(block),
                       rate, error));
    end
  endfunction

  task automatic run_map_clear();
    load_run("map_clear", "haze");
    setup();
    bring_up();
    begin_segment(0);
    for (int clear = 0; clear < 3; clear++) begin
      while (set_number < 300 * clear + 250 + $urandom_range(40, 0))
        #20;
      map_clear(1, log_cell[log_count - 1]);
      check_scratch();
    end
    end_segment();
    check_counters();
    check_touched(CELLS, 8);
  endtask

  // A snapshot holds every update whose set left bl_* a few cycles before the read started,
  // none whose set came after the read ended, and its words come from one state. Reading
  // from word k covers words k to 3, because a read of word 0 always takes a new snapshot.
  task automatic snapshot_check(logic [11:0] map_cell, int first_word);
    logic [127:0] value;
    logic [127:0] state;
    real started;
    real ended;
    int required;
    int possible;
    int updates;
    bit found;
    logic [127:0] mask;
    started = $realtime;
    ended = 0;
    mask = '0;
    value = '0;
    for (int word = first_word; word < 4; word++) begin
      mask[32*word +: 32] = '1;
      ahb_transfer(0, word_address(map_cell, word), 0, 3'b010);
      if (ahb_error || ahb_aborted) begin
        fail($sformatf("snapshot read %05x: ERROR", word_address(map_cell, word)));
        return;
      end
      if (word == first_word && ahb_waits == 0)
        fail("a snapshot read had no wait state");
      if (word != first_word && ahb_waits != 0)
        fail("a read served from the snapshot had wait states");
      value[32*word +: 32] = ahb_data;
      if (word == first_word)
        ended = $realtime;
    end
    required = 0;
    possible = 0;
    for (int entry = 0; entry < log_count; entry++)
      if (log_cell[entry] == map_cell) begin
        if (log_time[entry] < started - 6 * core_period)
          required++;
        if (log_time[entry] <= ended)
          possible++;
      end
    state = '0;
    updates = 0;
    found = required == 0 && value == 0;
    for (int entry = 0; entry < log_count && !found && updates < possible; entry++)
      if (log_cell[entry] == map_cell) begin
        state = log_value[entry];
        updates++;
        found = updates >= required && value == (state & mask);
      end
    if (!found)
      fail($sformatf("snapshot of cell %03x from word %0d is %032x, not the cell after %0d to %0d updates",
                     map_cell, first_word, value, required, possible));
  endtask

  task automatic run_readout();
    logic [11:0] watched [3];
    load_run("readout", "haze");
    setup();
    bring_up();
    watched[0] = {3'd5, 8'h21, 1'b0};
    watched[1] = {3'd5, 8'h21, 1'b1};
    watched[2] = {3'd5, 8'h91, 1'b1};
    begin_segment(0);
    for (int read = 0; !lanes_done(); read++)
      snapshot_check(watched[read % 3], (read / 3) % 4);
    end_segment();
    check_counters();
    check_touched(40, 4);
  endtask

  task automatic run_saturate();
    load_run("saturate", "saturate");
    setup();
    bring_up();
    for (int segment = 0; segment < 4; segment++) begin
      skew = '{0, 1, 0, 1};
      play_segment();
    end
    check_counters();
    if (!sb_saturated)
      fail("no cell saturated");
    check_touched(CELLS, 4);
  endtask

  task automatic run_startup();
    logic [31:0] zone;
    load_run("startup", "startup");
    setup();
    bring_up();
    for (int k = 0; k < 15; k++) begin
      reg_read(ZONE + 17'(4 * k), zone);
      if (zone != shadow_zone[k])
        fail($sformatf("ZONE%0d reads %05x after the apply", k, zone));
    end
    for (int segment = 0; segment < 3; segment++) begin
      skew = '{1, 0, 2, 1};
      play_segment();
    end
    check_counters();
    check_touched(64, 8);
  endtask

  // Each reset alone in mid-traffic at its minimum length, then all together, then the status
  // registers around hresetn and core_rst_n
  task automatic run_resets();
    logic [31:0] data;
    load_run("resets", "resets");
    setup();
    bring_up();

    // rx_rst_n of each lane in turn
    skew = '{0, 1, 1, 0};
    begin_segment(0);
    for (int lane = 0; lane < LANES; lane++) begin
      while (lane_row[0] < segment_first + 100 + 120 * lane)
        #20;
      rx_reset_pulse(lane);
    end
    end_segment();
    for (int lane = 0; lane < LANES; lane++)
      if (rx_losses[lane] < RX_RESET_NS / RX_PERIOD)
        fail($sformatf("lane %0d lost %0d words over a reset of %0.0f ns", lane, rx_losses[lane], RX_RESET_NS));
    check_counters();

    // hresetn alone, cutting a register read, then a read in the first cycle after it
    begin_segment(segment_last);
    while (lane_row[0] < segment_first + 100)
      #20;
    fork
      reg_read(STATUS, data);
      begin
        @(posedge hclk);
        #1.0;
        hreset_begin();
      end
    join
    hreset_end();
    #0.3;
    first_cycle_id_read();
    for (int index = 0; index < 32; index++)
      if (index != STATUS / 4)
        reg_expect(17'(index * 4), reset_value(17'(index * 4)));
    program_config(shadow_mask, 0);
    end_segment();
    check_counters();

    // hresetn alone once more, then a map read in the first cycle after it, which must wait
    // for the slave's own reset to end and return the cell
    @(posedge hclk);
    #1.0;
    hreset_begin();
    hreset_end();
    #0.3;
    expect_cell(log_cell[log_count - 1], 1);
    program_config(shadow_mask, 0);

    // core_rst_n alone
    begin_segment(segment_last);
    while (lane_row[0] < segment_first + 100)
      #20;
    @(posedge hclk);
    #1.0;
    core_reset_begin();
    fork
      begin
        #20;
        core_side_in_reset_checks();
      end
      #(CORE_RESET_NS);
    join
    if ($realtime > core_reset_time + CORE_RESET_NS + 0.01)
      fail("the accesses during core_rst_n outlasted the reset");
    core_reset_end();
    core_reset_first_cycle_checks();
    end_segment();

    // Every reset together
    begin_segment(segment_last);
    while (lane_row[0] < segment_first + 100)
      #20;
    @(posedge hclk);
    #1.0;
    core_reset_begin();
    hreset_begin();
    rx_rst_n = '0;
    #(CORE_RESET_NS);
    rx_rst_n = '1;
    hresetn = 1;
    core_reset_end();
    hclk_registers_reset();
    #0.3;
    first_cycle_id_read();
    end_segment();

    // Recovery and clean traffic
    play_segment();
    check_counters();
    check_touched(64, 8);

    // hresetn in traffic, with SET_COUNT read from each of the first 16 hclk cycles after it
    begin_segment(segment_last);
    while (lane_row[0] < segment_first + 40)
      #20;
    for (int offset = 0; offset < 16; offset++) begin
      hclk_cycles($urandom_range(12, 1));
      #1.0;
      hreset_begin();
      hreset_end();
      set_count_after_hreset(offset);
    end
    if (lanes_done())
      fail("the traffic ended before the last hresetn pulse with SET_COUNT reads");
    end_segment();
    check_counters();
    program_config(shadow_mask, 0);

    // hresetn while a map clear runs
    for (int offset = 0; offset <= 5; offset++) begin
      clear_busy_after_hreset(offset);
      program_config(shadow_mask, 0);
    end

    // core_rst_n at random phases in traffic, with the status registers read during it. Every
    // segment but the last takes one reset, and the next segment recovers from it.
    for (int reset = 0; segment_end(segment_last) < run_rows; reset++) begin
      int rows;
      real phase;
      rows = 20 + $urandom_range(24, 0);
      phase = $urandom_range(4000, 0) / 1000.0;
      begin_segment(segment_last);
      while (lane_row[0] < segment_first + rows)
        #5;
      #(phase);
      core_reset_begin();
      status_reads_in_core_reset(reset);
      #(core_reset_time + CORE_RESET_NS - $realtime);
      core_reset_end();
      end_segment();
    end
    play_segment();
    check_counters();
    check_touched(64, 8);
  endtask

  // Starts offset hclk cycles after hresetn rose and reads SET_COUNT every other cycle until
  // 24 cycles after it. A read gives the reset value until the first copy has arrived, and
  // from then on a count that the bench had within the last 20 hclk cycles.
  task automatic set_count_after_hreset(int offset);
    real released;
    real ended;
    int cycle;
    longint oldest;
    longint newest;
    bit copied;
    bit reset_value;
    released = hreset_time + HRESET_NS;
    copied = 0;
    #0.3;
    repeat (offset) begin
      @(posedge hclk);
      #0.3;
    end
    while ($realtime < released + 24 * HCLK_PERIOD) begin
      cycle = $rtoi(($realtime - released + 1.0) / HCLK_PERIOD);
      ahb_transfer(0, SET_COUNT, 0, 3'b010, 1);
      ended = $realtime - 0.3;
      if (ahb_error || ahb_aborted) begin
        fail($sformatf("SET_COUNT read %0d hclk cycles after hresetn rose: ERROR", cycle));
        return;
      end
      oldest = sets_counted_at(ended - 20 * HCLK_PERIOD);
      newest = sets_counted;
      reset_value = ahb_data == 0 && !copied && ended < released + 20 * HCLK_PERIOD;
      if (!reset_value && (ahb_data < 32'(oldest) || ahb_data > 32'(newest)))
        fail($sformatf("SET_COUNT read %0d hclk cycles after hresetn rose: %0d, but the count was %0d to %0d over the last 20 hclk cycles",
                       cycle, ahb_data, oldest, newest));
      if (ahb_data != 0)
        copied = 1;
    end
  endtask

  // An apply with a map clear, hresetn from 4 hclk cycles after it has completed, and a STATUS
  // read offset cycles after the release. A later read that still sees clear_busy shows that
  // the clear ran at the first one.
  task automatic clear_busy_after_hreset(int offset);
    logic [31:0] status;
    logic [31:0] later;
    bit done;
    bit still_busy;
    reg_write(CTRL, hclk_reg[CTRL/4] | CTRL_MAP_CLEAR);
    reg_write(APPLY, 1);
    wait_apply(done);
    if (!done)
      return;
    scoreboard_clear();
    hclk_cycles(4);
    #1.0;
    hreset_begin();
    hreset_end();
    #0.3;
    repeat (offset) begin
      @(posedge hclk);
      #0.3;
    end
    ahb_transfer(0, STATUS, 0, 3'b010, 1);
    status = ahb_data;
    if (ahb_error || ahb_aborted) begin
      fail($sformatf("STATUS read %0d hclk cycles after hresetn rose: ERROR", offset));
      return;
    end
    still_busy = 0;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(STATUS, later);
      if (!later[STATUS_CLEAR_BUSY])
        break;
      still_busy = 1;
    end
    if (later[STATUS_CLEAR_BUSY])
      fail("map clear does not end after hresetn");
    if (!status[STATUS_CLEAR_BUSY] && still_busy)
      fail($sformatf("STATUS.clear_busy reads 0 %0d hclk cycles after hresetn rose, while the map clear runs (STATUS %08x)",
                     offset, status));
    if (!status[STATUS_CLEAR_BUSY] && !still_busy)
      fail($sformatf("the map clear ended before the STATUS read %0d hclk cycles after hresetn rose, so clear_busy went unchecked",
                     offset));
  endtask

  // Reads the status registers in turn, back to back from the one given, until the reset
  // ends. From 20 hclk cycles after the reset has acted, each must read its reset value.
  task automatic status_reads_in_core_reset(int first);
    logic [16:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    real judged_from;
    real sampled;
    judged_from = core_reset_time + RESET_EDGES * core_period + 20 * HCLK_PERIOD;
    for (int read = first; $realtime + 3 * HCLK_PERIOD < core_reset_time + CORE_RESET_NS; read++) begin
      expected = 0;
      case (read % 6)
        0: address = SET_COUNT;
        1: address = MAP_UPDATES;
        2: begin
          address = STATUS;
          expected[STATUS_CORE_IN_RESET] = 1;
        end
        3: address = ALIGN_DROPS;
        4: address = MAP_DROPS;
        default: begin
          address = FIFO_DROPS;
          expected = {fifo_lost[3][7:0], fifo_lost[2][7:0], fifo_lost[1][7:0], fifo_lost[0][7:0]};
        end
      endcase
      ahb_transfer(0, address, 0, 3'b010, read != first, REGISTER_READ);
      data = ahb_data;
      sampled = $realtime - 0.3 - HCLK_PERIOD / 2.0;
      if (sampled >= judged_from && data != expected)
        fail($sformatf("read %05x %0.0f hclk cycles into core_rst_n: %08x, expected %08x", address,
                       (sampled - core_reset_time) / HCLK_PERIOD, data, expected));
    end
  endtask

  // While the core is in reset, accesses that need it get ERROR at once and registers answer
  task automatic core_side_in_reset_checks();
    logic [31:0] data;
    reg_read(STATUS, data);
    if (!data[STATUS_CORE_IN_RESET])
      fail("STATUS.core_in_reset is 0 during core_rst_n");
    ahb_transfer(0, word_address(12'h123, 0), 0, 3'b010);
    if (!ahb_error || ahb_waits > 1)
      fail($sformatf("map read during core_rst_n: error %0d after %0d wait states", ahb_error, ahb_waits));
    reg_write(CTRL, hclk_reg[CTRL/4] & ~32'hF);
    ahb_transfer(1, APPLY, 1, 3'b010);
    if (!ahb_error || ahb_waits > 1)
      fail($sformatf("APPLY during core_rst_n: error %0d after %0d wait states", ahb_error, ahb_waits));
    reg_expect(ID, ID_VALUE);
  endtask

  // An apply in the first cycle after core_rst_n may get ERROR, for 4 hclk cycles at most.
  // The lane mask on hclk is 0 here, so an apply taken now enables nothing.
  task automatic core_reset_first_cycle_checks();
    bit done;
    #0.3;
    ahb_transfer(1, APPLY, 1, 3'b010, 1);
    if (!ahb_error)
      wait_apply(done);
    else
      hclk_cycles(5);
    reg_write(APPLY, 1);
    wait_apply(done);
    ahb_transfer(0, word_address(12'h321, 0), 0, 3'b010);
    if (ahb_error)
      fail("map read 5 or more hclk cycles after core_rst_n: ERROR");
  endtask

  // Called just after hresetn rises, between two hclk edges
  task automatic first_cycle_id_read();
    ahb_transfer(0, ID, 0, 3'b010, 1);
    if (ahb_error || ahb_data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after hresetn: error %0d, data %08x after %0d wait states",
                     ahb_error, ahb_data, ahb_waits));
  endtask

  task automatic measure_handshakes();
    logic [31:0] data;
    int polls;
    ahb_transfer(0, word_address(handshake_cell[0], 0), 0, 3'b010);
    handshake_read_cycles = ahb_waits + 2;
    reg_write(APPLY, 1);
    polls = 0;
    do begin
      reg_read(APPLY, data);
      polls++;
    end while (data[0] && polls < 100);
    handshake_apply_cycles = 2 * polls + 2;
    $display("a map read takes %0d hclk cycles, an apply about %0d", handshake_read_cycles, handshake_apply_cycles);
  endtask

  task automatic expect_cell(logic [11:0] map_cell, bit first_cycle = 0);
    logic [127:0] value;
    ahb_transfer(0, word_address(map_cell, 0), 0, 3'b010, first_cycle);
    if (ahb_error || ahb_aborted) begin
      fail($sformatf("read of cell %03x: ERROR", map_cell));
      return;
    end
    value[31:0] = ahb_data;
    for (int word = 1; word < 4; word++) begin
      ahb_transfer(0, word_address(map_cell, word), 0, 3'b010);
      value[32*word +: 32] = ahb_data;
    end
    if (sb_known[map_cell] && value !== sb_value[map_cell])
      fail($sformatf("cell %03x after a cut request: %032x, expected %032x", map_cell, value, sb_value[map_cell]));
  endtask

  // A reset in each cycle of a map read and of an apply handshake, then a new request. The
  // stimulus holds one segment of traffic, 24 that alternate lane 3's mask (segments 1 to
  // 24), 48 that each begin with a core reset (25 to 72) and a last one.
  task automatic run_handshake();
    real read_end;
    load_run("handshake", "handshake");
    setup();
    bring_up();
    handshake_cell[0] = {3'd1, 8'h10, 1'b0};
    handshake_cell[1] = {3'd4, 8'h80, 1'b1};
    handshake_cell[2] = {3'd6, 8'h33, 1'b0};
    handshake_cell[3] = {3'd0, 8'hEE, 1'b1};
    skew = '{0, 0, 1, 1};
    play_segment();
    measure_handshakes();

    // hresetn cutting a map read
    for (int offset = 0; offset <= handshake_read_cycles; offset++) begin
      fork
        ahb_transfer(0, word_address(handshake_cell[offset % 4], 0), 0, 3'b010);
        begin
          @(posedge hclk);
          hclk_cycles(offset);
          #1.0;
          hreset_begin();
        end
      join
      if (!ahb_aborted && (ahb_error || ahb_data !== sb_value[handshake_cell[offset % 4]][31:0]))
        fail($sformatf("map read cut by hresetn at cycle %0d: error %0d data %08x", offset, ahb_error, ahb_data));
      hreset_end();
      #0.3;
      first_cycle_id_read();
      expect_cell(handshake_cell[(offset + 1) % 4]);
      program_config(shadow_mask, 0);
    end

    // hresetn cutting an apply; the next apply changes the lane mask and must take effect
    for (int offset = 0; offset <= handshake_apply_cycles && segment_index < 25; offset++) begin
      fork
        reg_write(APPLY, 1);
        begin
          @(posedge hclk);
          hclk_cycles(offset + 1);
          #1.0;
          hreset_begin();
        end
      join
      hreset_end();
      #0.3;
      first_cycle_id_read();
      program_config(shadow_mask, 0);
      play_segment();
    end
    while (segment_index < 25)
      play_segment();

    // core_rst_n cutting a map read, then new reads after the recovery
    for (int offset = 0; offset <= handshake_read_cycles && segment_index < 49; offset++) begin
      read_end = 0;
      fork
        begin
          ahb_transfer(0, word_address(handshake_cell[0], 0), 0, 3'b010);
          read_end = $realtime;
        end
        begin
          @(posedge hclk);
          hclk_cycles(offset);
          #1.0;
          core_reset_begin();
          #(CORE_RESET_NS);
          core_reset_end();
        end
      join
      if (read_end > core_reset_time + CORE_RESET_NS)
        fail($sformatf("map read cut by core_rst_n at cycle %0d waited past the reset", offset));
      if (!ahb_error && read_end > core_reset_time + 8 * HCLK_PERIOD)
        fail($sformatf("map read cut by core_rst_n at cycle %0d ended OKAY during the reset", offset));
      if (!ahb_error && ahb_data !== sb_value[handshake_cell[0]][31:0])
        fail($sformatf("map read cut by core_rst_n at cycle %0d: data %08x", offset, ahb_data));
      play_segment();
      expect_cell(handshake_cell[1]);
      expect_cell(handshake_cell[0]);
    end
    while (segment_index < 49)
      play_segment();

    // core_rst_n cutting an apply; the recovery apply must take effect
    for (int offset = 0; offset <= handshake_apply_cycles && segment_index < 73; offset++) begin
      fork
        reg_write(APPLY, 1);
        begin
          @(posedge hclk);
          hclk_cycles(offset + 1);
          #1.0;
          core_reset_begin();
          #(CORE_RESET_NS);
          core_reset_end();
        end
      join
      play_segment();
      expect_cell(handshake_cell[0]);
    end
    while (segment_index < 73)
      play_segment();
    play_segment();
    check_counters();
    check_touched(16, 4);
  endtask

  // Ends an hresetn pulse, reads ID in the first cycle after it and writes the hclk registers again
  task automatic hreset_recover();
    hreset_end();
    #0.3;
    first_cycle_id_read();
    program_config(shadow_mask, 0);
  endtask

  // A map read while core_clk is stopped ends with ERROR at its time-out at the latest
  task automatic timed_out_read(logic [11:0] map_cell, string when);
    ahb_transfer(0, word_address(map_cell, 0), 0, 3'b010);
    if (!ahb_error || ahb_waits > SNAPSHOT_TIMEOUT + 8)
      fail($sformatf("map read %s: error %0d after %0d wait states", when, ahb_error, ahb_waits));
  endtask

  // Lets core_clk run again; the abandoned state and a pending apply must then clear
  task automatic restart_core_clock(string after);
    logic [31:0] data;
    int polls;
    core_stopped = 0;
    polls = 0;
    do begin
      reg_read(STATUS, data);
      polls++;
    end while (data[STATUS_ABANDONED] && polls < 50);
    if (data[STATUS_ABANDONED])
      fail($sformatf("STATUS.abandoned stays 1 after %s", after));
    reg_read(APPLY, data);
    if (data[0])
      fail($sformatf("APPLY[0] is 1 after %s", after));
  endtask

  // core_clk stopped without a reset during a map read, during an apply, and a core reset
  // while a request is abandoned
  task automatic run_clock_stop();
    logic [31:0] data;
    logic [11:0] map_cell [3];
    load_run("clock_stop", "clock_stop");
    setup();
    bring_up();
    map_cell[0] = {3'd2, 8'h44, 1'b0};
    map_cell[1] = {3'd7, 8'h01, 1'b1};
    map_cell[2] = {3'd3, 8'hC8, 1'b0};
    skew = '{1, 0, 0, 1};
    play_segment();

    for (int scenario = 0; scenario < 3; scenario++) begin
      if (scenario == 1) begin
        core_stopped = 1;
        reg_write(APPLY, 1);
        hclk_cycles(SNAPSHOT_TIMEOUT + 40);
      end else begin
        fork
          begin
            ahb_transfer(0, word_address(map_cell[scenario], 0), 0, 3'b010);
            if (!ahb_error)
              fail("map read with core_clk stopped did not end with ERROR");
            if (ahb_waits < SNAPSHOT_TIMEOUT - 2 || ahb_waits > SNAPSHOT_TIMEOUT + 8)
              fail($sformatf("map read with core_clk stopped ended after %0d wait states", ahb_waits));
          end
          begin
            hclk_cycles(2);
            core_stopped = 1;
          end
        join
      end
      reg_read(STATUS, data);
      if (!data[STATUS_ABANDONED])
        fail($sformatf("scenario %0d: STATUS.abandoned is 0 after the time-out", scenario));
      ahb_transfer(0, word_address(map_cell[1], 0), 0, 3'b010);
      if (!ahb_error || ahb_waits > 1)
        fail($sformatf("map read while abandoned: error %0d after %0d wait states", ahb_error, ahb_waits));
      ahb_transfer(1, APPLY, 1, 3'b010);
      if (!ahb_error)
        fail("APPLY while abandoned: OKAY");
      reg_expect(ID, ID_VALUE);
      if (scenario < 2) begin
        restart_core_clock("the abandoned request was answered");
        expect_cell(map_cell[(scenario + 1) % 3]);
        expect_cell(map_cell[scenario]);
      end else begin
        core_reset_begin();
        core_stopped = 0;
        #(CORE_RESET_NS);
        core_reset_end();
        hclk_cycles(8);
        reg_read(STATUS, data);
        if (data[STATUS_ABANDONED])
          fail("STATUS.abandoned stays 1 after a core reset");
      end
    end
    play_segment();
    check_counters();

    // hresetn while a map read waits on a stopped core_clk. With the clock still stopped, the
    // next read must end at its time-out, and hresetn must also end the abandoned state's hold
    // on the bus without a late answer being taken for a new read.
    fork
      begin
        ahb_transfer(0, word_address(map_cell[0], 0), 0, 3'b010);
        if (!ahb_aborted)
          fail($sformatf("map read cut by hresetn during its time-out ended first (error %0d)", ahb_error));
      end
      begin
        hclk_cycles(2);
        core_stopped = 1;
        hclk_cycles(300);
        #1.0;
        hreset_begin();
      end
    join
    hreset_recover();
    timed_out_read(map_cell[1], "after hresetn with core_clk stopped");
    @(posedge hclk);
    #1.0;
    hreset_begin();
    hreset_recover();
    timed_out_read(map_cell[2], "after hresetn in the abandoned state");
    restart_core_clock("hresetn and a restart of core_clk");
    expect_cell(map_cell[0]);
    expect_cell(map_cell[1]);
    expect_cell(map_cell[2]);

    // core_rst_n while a map read waits on a stopped core_clk; the clock restarts within the
    // reset, which needs every clock running
    fork
      begin
        real read_end;
        ahb_transfer(0, word_address(map_cell[1], 0), 0, 3'b010);
        read_end = $realtime;
        if (!ahb_error)
          fail("map read waiting on a stopped core_clk ended OKAY across a core reset");
        if (read_end > core_reset_time + 8 * HCLK_PERIOD)
          fail($sformatf("map read waiting on a stopped core_clk ended %0.1f ns after core_rst_n fell",
                         read_end - core_reset_time));
      end
      begin
        hclk_cycles(2);
        core_stopped = 1;
        hclk_cycles(200);
        #1.0;
        core_reset_begin();
        hclk_cycles(2);
        core_stopped = 0;
        #(CORE_RESET_NS);
        core_reset_end();
      end
    join
    reg_read(STATUS, data);
    if (data[STATUS_ABANDONED])
      fail("STATUS.abandoned is 1 after a core reset that cut a time-out");
    play_segment();
    check_counters();
    expect_cell(map_cell[0]);
    expect_cell(map_cell[1]);

    // Each lane alone, with core_clk stopped until its FIFO overflows. A single lane forms
    // every set itself, so the rows missing from bl_* are exactly the FIFO's drops. Shorter
    // stops follow until the count has been seen odd, because an even count hides a fault
    // in the counter's low bits.
    for (int lane = 0; lane < LANES; lane++) begin
      segment_fifo_lossy = 1;
      begin_segment(segment_last);
      while (lane_row[lane] < segment_first + 60)
        #20;
      for (int stop = 0; stop == 0 || (fifo_lost[lane] % 2 == 0 && lane_row[lane] + 200 < segment_last); stop++) begin
        int resume_row;
        core_stopped = 1;
        #((stop == 0 ? 150 : 70 + 7 * stop) * RX_PERIOD);
        core_stopped = 0;
        resume_row = lane_row[lane];
        while (lane_pointer[lane] <= resume_row)
          #20;
        hclk_cycles(30);
        reg_read(FIFO_DROPS, data);
        if (data[8*lane +: 8] != fifo_lost[lane][7:0])
          fail($sformatf("lane %0d: FIFO_DROPS field %0d after stop %0d, but %0d words were lost", lane,
                         data[8*lane +: 8], stop, fifo_lost[lane]));
        $display("lane %0d: %0d words lost after %0d stops", lane, fifo_lost[lane], stop + 1);
      end
      end_segment();
      segment_fifo_lossy = 0;
      if (fifo_lost[lane] < 150 - 64 - 4)
        fail($sformatf("lane %0d lost only %0d words over its core_clk stops", lane, fifo_lost[lane]));
      if (fifo_lost[lane] % 2 == 0)
        $display("note: lane %0d never showed an odd FIFO drop count", lane);
      check_counters();
    end

    // A core reset leaves the drop counts
    play_segment();
    check_counters();
    check_touched(8, 4);
  endtask

  // Register access, sizes, errors, apply rules and unlisted addresses
  task automatic run_ahb();
    logic [31:0] data;
    logic [16:0] address;
    logic [31:0] ctrl;
    load_run("ahb", "haze");
    setup();

    // Reset values and unlisted addresses
    for (int index = 0; index < 40; index++)
      reg_expect(17'(index * 4), reset_value(17'(index * 4)));
    foreach (unlisted[index])
      reg_expect(unlisted[index], 0);

    // Every writable bit, and read-only and unlisted writes ignored
    for (int index = 1; index < 32; index++) begin
      address = 17'(index * 4);
      if (address == APPLY)
        continue;
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, write_mask(address));
      reg_write(address, 32'h0);
      reg_expect(address, 0);
      reg_write(address, reset_value(address));
    end
    reg_write(ID, 0);
    reg_expect(ID, ID_VALUE);
    for (int index = 32; index < 38; index++) begin
      reg_write(17'(index * 4), 32'hFFFF_FFFF);
      reg_expect(17'(index * 4), 0);
    end
    foreach (unlisted[index]) begin
      reg_write(unlisted[index], 32'hFFFF_FFFF);
      reg_expect(unlisted[index], 0);
    end
    hclk_registers_reset();

    // Sizes and alignment: ERROR, and a failed write changes nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_transfer(1, GUARD, 32'h5, 3'(size));
      if (!ahb_error)
        fail($sformatf("write with hsize %0d: OKAY", size));
      ahb_transfer(0, ID, 0, 3'(size));
      if (!ahb_error)
        fail($sformatf("read with hsize %0d: OKAY", size));
      ahb_transfer(0, word_address(12'h0AB, 1), 0, 3'(size));
      if (!ahb_error)
        fail($sformatf("map read with hsize %0d: OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_transfer(1, GUARD + 17'(offset), 32'h5, 3'b010);
      if (!ahb_error)
        fail($sformatf("write to GUARD+%0d: OKAY", offset));
      ahb_transfer(0, ID + 17'(offset), 0, 3'b010);
      if (!ahb_error)
        fail($sformatf("read of ID+%0d: OKAY", offset));
      ahb_transfer(0, word_address(12'h0AB, 0) + 17'(offset), 0, 3'b010);
      if (!ahb_error)
        fail($sformatf("map read at offset %0d: OKAY", offset));
    end
    reg_expect(GUARD, 2);

    // A map window write is an error, and a transfer that is not selected does nothing
    ahb_transfer(1, word_address(12'h456, 2), 32'h1234, 3'b010);
    if (!ahb_error)
      fail("map window write: OKAY");
    @(posedge hclk);
    #0.3;
    hsel = 0;
    htrans = 2'b10;
    hwrite = 1;
    haddr = GUARD;
    hsize = 3'b010;
    @(posedge hclk);
    #0.3;
    bus_idle();
    hwdata = 32'h6;
    @(posedge hclk);
    reg_expect(GUARD, 2);

    // Apply rules, with core_clk held so that the apply stays pending
    program_config(4'hF, 1);
    ctrl = hclk_reg[CTRL/4];
    reg_write(CTRL, ctrl | CTRL_STATUS_CLEAR);
    core_stopped = 1;
    hclk_cycles(2);
    reg_write(APPLY, 1);
    reg_expect(APPLY, 1, 32'h1);
    reg_expect(CTRL, ctrl | CTRL_STATUS_CLEAR);
    reg_write(GUARD, 5, 1);
    reg_write(ZONE + 8, 5, 1);
    reg_write(CTRL, 0, 1);
    reg_write(APPLY, 1, 1);
    reg_expect(GUARD, hclk_reg[GUARD/4]);
    reg_expect(ZONE + 8, hclk_reg[ZONE/4 + 2]);
    reg_write(ID, 0);
    core_stopped = 0;
    wait_done_apply();
    reg_expect(CTRL, ctrl);
    hclk_reg[CTRL/4] = ctrl;
    map_clear();

    // Traffic, then a status clear
    play_segment();
    check_counters();
    reg_read(SET_COUNT, data);
    if (data == 0)
      fail("SET_COUNT is 0 after traffic");
    apply(CTRL_STATUS_CLEAR);
    hclk_cycles(30);
    reg_expect(SET_COUNT, 0);
    reg_expect(MAP_UPDATES, 0);
    reg_expect(ALIGN_DROPS, 0);
    reg_expect(MAP_DROPS, 0);
    reg_expect(STATUS, 0, 32'h7FF);
    reg_expect(CTRL, ctrl);

    // Snapshots: a new cell from any word, the last cell's other words without wait states
    check_touched(8, 2);
    for (int word = 3; word >= 0; word--) begin
      ahb_transfer(0, word_address(12'h7C2, word), 0, 3'b010);
      if (ahb_waits == 0)
        fail($sformatf("read of word %0d of a new cell without a wait state", word));
      ahb_transfer(0, word_address(12'h7C2, (word + 1) % 4), 0, 3'b010);
      if (ahb_waits != 0 && word != 3)
        fail("read of another word of the last cell with wait states");
      ahb_transfer(0, word_address(12'h7C3, word), 0, 3'b010);
    end
  endtask

  task automatic wait_done_apply();
    bit done;
    wait_apply(done);
    if (done) begin
      for (int index = 0; index < 64; index++)
        shadow_reg[index] = hclk_reg[index];
      shadow_take();
    end
  endtask

  // Main
  initial begin
    real period;
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.9434;
    core_period = period;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case (test_name)
      "workload": run_workload();
      "align": run_align();
      "merge": run_merge();
      "map_clear": run_map_clear();
      "readout": run_readout();
      "saturate": run_saturate();
      "resets": run_resets();
      "handshake": run_handshake();
      "clock_stop": run_clock_stop();
      "ahb": run_ahb();
      "startup": run_startup();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $error("unknown test %s", test_name);
        $finish;
      end
    endcase
    conclude();
  end

  initial begin
    #300us;
    fail("watchdog: the run did not finish in 300 us");
    conclude();
  end

endmodule
