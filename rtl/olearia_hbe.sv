// Olearia-HBE top level: four channel partitions, lane aligner, baseline stream and haze map
module olearia_hbe (
  input  logic [3:0]   rx_clk,
  input  logic [3:0]   rx_rst_n,
  input  logic [3:0]   rx_valid,
  input  logic [255:0] rx_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [16:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic [17:0]  enc_angle,
  input  logic [17:0]  enc_radius,
  output logic         bl_valid,
  output logic [7:0]   bl_tag,
  output logic [223:0] bl_data,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  // The top's own chains (scan_in[23:16]) are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // Clock roots
  logic clk_core;
  logic clk_ahb;

  hbe_test_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  hbe_test_clock_mux u_hclk_clock_mux (
    .func_clk  (hclk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_ahb)
  );

  // Core reset
  logic core_reset_sync_n;
  logic core_reset_stage_n;
  logic core_reset_n;

  hbe_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_reset_stage_n <= core_reset_sync_n;
    core_reset_n       <= core_reset_stage_n;
  end

  // AHB reset
  // The request channel leaves reset one stage earlier than the rest of the hclk side, so
  // the data it holds stays stable for a cycle after a request is cut off by hresetn.
  logic ahb_reset_sync_n;
  logic ahb_request_reset_n;
  logic ahb_reset_n;

  hbe_reset_sync u_ahb_reset_sync (
    .clk         (clk_ahb),
    .async_rst_n (hresetn),
    .sync_rst_n  (ahb_reset_sync_n)
  );

  always_ff @(posedge clk_ahb) begin
    ahb_request_reset_n <= ahb_reset_sync_n;
    ahb_reset_n         <= ahb_request_reset_n;
  end

  // Core reset seen on hclk
  logic core_reset_hclk_n;
  logic core_in_reset;

  hbe_reset_sync u_core_reset_hclk_sync (
    .clk         (clk_ahb),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_hclk_n)
  );

  always_ff @(posedge clk_ahb) begin
    core_in_reset <= !core_reset_hclk_n;
  end

  // Shadow configuration, reset to the register reset values
  function automatic logic [350:0] config_reset_value();
    logic [350:0] value;
    value        = '0;
    value[7:5]   = 3'd2;
    value[15:8]  = 8'd32;
    value[20:16] = 5'd3;
    value[24:21] = 4'd8;
    for (int lane = 0; lane < 4; lane++) begin
      value[25 + 14*lane +: 14] = 14'd256;
    end
    for (int bound = 0; bound < 15; bound++) begin
      value[81 + 18*bound +: 18] = 18'(16384 * (bound + 1));
    end
    return value;
  endfunction

  localparam logic [350:0] CONFIG_RESET = config_reset_value();

  logic [350:0] shadow_config;
  logic [3:0]   lane_enable;
  logic         map_enable;
  logic [2:0]   guard;
  logic [7:0]   max_defect;
  logic [4:0]   rank;
  logic [3:0]   decimate;
  logic [55:0]  thresholds;
  logic [269:0] zone_bounds;
  logic         reacquire;
  logic         map_clear;
  logic         status_clear;

  assign lane_enable = shadow_config[3:0];
  assign map_enable  = shadow_config[4];
  assign guard       = shadow_config[7:5];
  assign max_defect  = shadow_config[15:8];
  assign rank        = shadow_config[20:16];
  assign decimate    = shadow_config[24:21];
  assign thresholds  = shadow_config[80:25];
  assign zone_bounds = shadow_config[350:81];

  // Partition configuration registers
  logic [3:0]  cfg_enable;
  logic [3:0]  cfg_reacquire;
  logic [55:0] cfg_threshold;
  logic [11:0] cfg_guard;
  logic [31:0] cfg_max_defect;
  logic [19:0] cfg_rank;

  always_ff @(posedge clk_core) begin
    cfg_enable     <= lane_enable;
    cfg_reacquire  <= {4{reacquire}};
    cfg_threshold  <= thresholds;
    cfg_guard      <= {4{guard}};
    cfg_max_defect <= {4{max_defect}};
    cfg_rank       <= {4{rank}};
  end

  // Channel partitions
  logic [3:0]   ch_valid;
  logic [31:0]  ch_tag;
  logic [223:0] ch_baseline;
  logic [3:0]   ch_settled;
  logic [31:0]  st_fifo_drops;
  logic [3:0]   st_haze_step;

  hbe_chan u_chan0 (
    .rx_clk         (rx_clk[0]),
    .rx_rst_n       (rx_rst_n[0]),
    .rx_valid       (rx_valid[0]),
    .rx_data        (rx_data[63:0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .cfg_enable     (cfg_enable[0]),
    .cfg_reacquire  (cfg_reacquire[0]),
    .cfg_threshold  (cfg_threshold[13:0]),
    .cfg_guard      (cfg_guard[2:0]),
    .cfg_max_defect (cfg_max_defect[7:0]),
    .cfg_rank       (cfg_rank[4:0]),
    .ch_valid       (ch_valid[0]),
    .ch_tag         (ch_tag[7:0]),
    .ch_baseline    (ch_baseline[55:0]),
    .ch_settled     (ch_settled[0]),
    .st_fifo_drops  (st_fifo_drops[7:0]),
    .st_haze_step   (st_haze_step[0])
  );

  hbe_chan u_chan1 (
    .rx_clk         (rx_clk[1]),
    .rx_rst_n       (rx_rst_n[1]),
    .rx_valid       (rx_valid[1]),
    .rx_data        (rx_data[127:64]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .cfg_enable     (cfg_enable[1]),
    .cfg_reacquire  (cfg_reacquire[1]),
    .cfg_threshold  (cfg_threshold[27:14]),
    .cfg_guard      (cfg_guard[5:3]),
    .cfg_max_defect (cfg_max_defect[15:8]),
    .cfg_rank       (cfg_rank[9:5]),
    .ch_valid       (ch_valid[1]),
    .ch_tag         (ch_tag[15:8]),
    .ch_baseline    (ch_baseline[111:56]),
    .ch_settled     (ch_settled[1]),
    .st_fifo_drops  (st_fifo_drops[15:8]),
    .st_haze_step   (st_haze_step[1])
  );

  hbe_chan u_chan2 (
    .rx_clk         (rx_clk[2]),
    .rx_rst_n       (rx_rst_n[2]),
    .rx_valid       (rx_valid[2]),
    .rx_data        (rx_data[191:128]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .cfg_enable     (cfg_enable[2]),
    .cfg_reacquire  (cfg_reacquire[2]),
    .cfg_threshold  (cfg_threshold[41:28]),
    .cfg_guard      (cfg_guard[8:6]),
    .cfg_max_defect (cfg_max_defect[23:16]),
    .cfg_rank       (cfg_rank[14:10]),
    .ch_valid       (ch_valid[2]),
    .ch_tag         (ch_tag[23:16]),
    .ch_baseline    (ch_baseline[167:112]),
    .ch_settled     (ch_settled[2]),
    .st_fifo_drops  (st_fifo_drops[23:16]),
    .st_haze_step   (st_haze_step[2])
  );

  hbe_chan u_chan3 (
    .rx_clk         (rx_clk[3]),
    .rx_rst_n       (rx_rst_n[3]),
    .rx_valid       (rx_valid[3]),
    .rx_data        (rx_data[255:192]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .cfg_enable     (cfg_enable[3]),
    .cfg_reacquire  (cfg_reacquire[3]),
    .cfg_threshold  (cfg_threshold[55:42]),
    .cfg_guard      (cfg_guard[11:9]),
    .cfg_max_defect (cfg_max_defect[31:24]),
    .cfg_rank       (cfg_rank[19:15]),
    .ch_valid       (ch_valid[3]),
    .ch_tag         (ch_tag[31:24]),
    .ch_baseline    (ch_baseline[223:168]),
    .ch_settled     (ch_settled[3]),
    .st_fifo_drops  (st_fifo_drops[31:24]),
    .st_haze_step   (st_haze_step[3])
  );

  assign scan_out[23:16] = 8'd0;

  // Partition status registers
  logic [31:0] fifo_drops;
  logic [3:0]  haze_step_pulse;
  logic [3:0]  haze_step;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      fifo_drops      <= 32'd0;
      haze_step_pulse <= 4'd0;
    end else begin
      fifo_drops      <= st_fifo_drops;
      haze_step_pulse <= st_haze_step;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || status_clear) begin
      haze_step <= 4'd0;
    end else begin
      haze_step <= haze_step | haze_step_pulse;
    end
  end

  // Stream stages, cycles 7 and 8
  logic [3:0]   stage_valid;
  logic [31:0]  stage_tag;
  logic [223:0] stage_baseline;
  logic [3:0]   stage_settled;
  logic [3:0]   align_valid;
  logic [31:0]  align_tag;
  logic [223:0] align_baseline;
  logic [3:0]   align_settled;

  for (genvar lane = 0; lane < 4; lane++) begin : g_stream
    hbe_stream_pipe u_first (
      .clk          (clk_core),
      .rst_n        (core_reset_n),
      .in_valid     (ch_valid[lane]),
      .in_tag       (ch_tag[8*lane +: 8]),
      .in_baseline  (ch_baseline[56*lane +: 56]),
      .in_settled   (ch_settled[lane]),
      .out_valid    (stage_valid[lane]),
      .out_tag      (stage_tag[8*lane +: 8]),
      .out_baseline (stage_baseline[56*lane +: 56]),
      .out_settled  (stage_settled[lane])
    );

    hbe_stream_pipe u_second (
      .clk          (clk_core),
      .rst_n        (core_reset_n),
      .in_valid     (stage_valid[lane]),
      .in_tag       (stage_tag[8*lane +: 8]),
      .in_baseline  (stage_baseline[56*lane +: 56]),
      .in_settled   (stage_settled[lane]),
      .out_valid    (align_valid[lane]),
      .out_tag      (align_tag[8*lane +: 8]),
      .out_baseline (align_baseline[56*lane +: 56]),
      .out_settled  (align_settled[lane])
    );
  end

  // Aligner, cycles 9 and 10
  logic         set_valid;
  logic [7:0]   set_tag;
  logic [223:0] set_data;
  logic         set_settled;
  logic [3:0]   misaligned;
  logic [15:0]  align_drops;
  logic         bl_settled;
  logic [31:0]  set_count;

  hbe_align u_align (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .lane_enable  (cfg_enable),
    .status_clear (status_clear),
    .in_valid     (align_valid),
    .in_tag       (align_tag),
    .in_baseline  (align_baseline),
    .in_settled   (align_settled),
    .set_valid    (set_valid),
    .set_tag      (set_tag),
    .set_data     (set_data),
    .set_settled  (set_settled),
    .misaligned   (misaligned),
    .drop_count   (align_drops)
  );

  hbe_baseline_out u_baseline_out (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .status_clear (status_clear),
    .set_valid    (set_valid),
    .set_tag      (set_tag),
    .set_data     (set_data),
    .set_settled  (set_settled),
    .bl_valid     (bl_valid),
    .bl_tag       (bl_tag),
    .bl_data      (bl_data),
    .bl_settled   (bl_settled),
    .set_count    (set_count)
  );

  // Haze map
  logic [2:0]    cell_macro;
  logic [7:0]    cell_address;
  logic          cell_half;
  logic          map_snapshot_start;
  logic [11:0]   map_snapshot_cell;
  logic          map_snapshot_done;
  logic [127:0]  map_snapshot_data;
  logic          clear_busy;
  logic          saturated;
  logic          queue_overflow;
  logic [15:0]   queue_drops;
  logic [15:0]   clear_drops;
  logic [31:0]   update_count;
  logic [7:0]    ram_enable;
  logic [7:0]    ram_write;
  logic [63:0]   ram_address;
  logic [2047:0] ram_write_data;
  logic [2047:0] ram_read_data;

  hbe_cell_index u_cell_index (
    .clk          (clk_core),
    .enc_angle    (enc_angle),
    .enc_radius   (enc_radius),
    .zone_bounds  (zone_bounds),
    .cell_macro   (cell_macro),
    .cell_address (cell_address),
    .cell_half    (cell_half)
  );

  hbe_map u_map (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .set_valid      (bl_valid),
    .set_settled    (bl_settled),
    .set_data       (bl_data),
    .set_macro      (cell_macro),
    .set_address    (cell_address),
    .set_half       (cell_half),
    .map_enable     (map_enable),
    .decimate       (decimate),
    .clear_start    (map_clear),
    .status_clear   (status_clear),
    .snapshot_start (map_snapshot_start),
    .snapshot_cell  (map_snapshot_cell),
    .snapshot_done  (map_snapshot_done),
    .snapshot_data  (map_snapshot_data),
    .clear_busy     (clear_busy),
    .saturated      (saturated),
    .queue_overflow (queue_overflow),
    .queue_drops    (queue_drops),
    .clear_drops    (clear_drops),
    .update_count   (update_count),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_write_data (ram_write_data),
    .ram_read_data  (ram_read_data)
  );

  hbe_map_ram u_map_ram0 (
    .clk          (clk_core),
    .chip_enable  (ram_enable[0]),
    .write_enable (ram_write[0]),
    .address      (ram_address[7:0]),
    .write_data   (ram_write_data[255:0]),
    .read_data    (ram_read_data[255:0])
  );

  hbe_map_ram u_map_ram1 (
    .clk          (clk_core),
    .chip_enable  (ram_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_address[15:8]),
    .write_data   (ram_write_data[511:256]),
    .read_data    (ram_read_data[511:256])
  );

  hbe_map_ram u_map_ram2 (
    .clk          (clk_core),
    .chip_enable  (ram_enable[2]),
    .write_enable (ram_write[2]),
    .address      (ram_address[23:16]),
    .write_data   (ram_write_data[767:512]),
    .read_data    (ram_read_data[767:512])
  );

  hbe_map_ram u_map_ram3 (
    .clk          (clk_core),
    .chip_enable  (ram_enable[3]),
    .write_enable (ram_write[3]),
    .address      (ram_address[31:24]),
    .write_data   (ram_write_data[1023:768]),
    .read_data    (ram_read_data[1023:768])
  );

  hbe_map_ram u_map_ram4 (
    .clk          (clk_core),
    .chip_enable  (ram_enable[4]),
    .write_enable (ram_write[4]),
    .address      (ram_address[39:32]),
    .write_data   (ram_write_data[1279:1024]),
    .read_data    (ram_read_data[1279:1024])
  );

  hbe_map_ram u_map_ram5 (
    .clk          (clk_core),
    .chip_enable  (ram_enable[5]),
    .write_enable (ram_write[5]),
    .address      (ram_address[47:40]),
    .write_data   (ram_write_data[1535:1280]),
    .read_data    (ram_read_data[1535:1280])
  );

  hbe_map_ram u_map_ram6 (
    .clk          (clk_core),
    .chip_enable  (ram_enable[6]),
    .write_enable (ram_write[6]),
    .address      (ram_address[55:48]),
    .write_data   (ram_write_data[1791:1536]),
    .read_data    (ram_read_data[1791:1536])
  );

  hbe_map_ram u_map_ram7 (
    .clk          (clk_core),
    .chip_enable  (ram_enable[7]),
    .write_enable (ram_write[7]),
    .address      (ram_address[63:56]),
    .write_data   (ram_write_data[2047:1792]),
    .read_data    (ram_read_data[2047:1792])
  );

  // Status sent to hclk
  logic [153:0] status_live;

  assign status_live = {update_count, set_count, clear_drops, queue_drops, fifo_drops,
                        align_drops, queue_overflow, saturated, haze_step, misaligned};

  // AHB slave, registers and the request channel
  logic [13:0]  access_index;
  logic         register_write;
  logic [31:0]  register_read_data;
  logic         is_config;
  logic         is_apply;
  logic         apply_start;
  logic         apply_pending;
  logic         apply_finished;
  logic         abandoned;
  logic         channel_busy;
  logic         snapshot_start;
  logic [11:0]  snapshot_cell;
  logic         snapshot_done;
  logic         snapshot_failed;
  logic [127:0] snapshot_data;
  logic [153:0] status_data;
  logic         clear_busy_hclk;
  logic [350:0] held_config;
  logic [2:0]   held_actions;

  hbe_ahb_slave u_ahb_slave (
    .clk                (clk_ahb),
    .async_rst_n        (hresetn),
    .rst_n              (ahb_reset_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .access_index       (access_index),
    .register_write     (register_write),
    .register_read_data (register_read_data),
    .is_config          (is_config),
    .is_apply           (is_apply),
    .apply_start        (apply_start),
    .apply_pending      (apply_pending),
    .core_in_reset      (core_in_reset),
    .abandoned          (abandoned),
    .channel_busy       (channel_busy),
    .snapshot_start     (snapshot_start),
    .snapshot_cell      (snapshot_cell),
    .snapshot_done      (snapshot_done),
    .snapshot_failed    (snapshot_failed),
    .snapshot_data      (snapshot_data)
  );

  hbe_regs u_regs (
    .clk            (clk_ahb),
    .rst_n          (ahb_reset_n),
    .access_index   (access_index),
    .write          (register_write),
    .write_data     (hwdata),
    .read_data      (register_read_data),
    .is_config      (is_config),
    .is_apply       (is_apply),
    .apply_pending  (apply_pending),
    .apply_finished (apply_finished),
    .status_data    (status_data),
    .clear_busy     (clear_busy_hclk),
    .core_in_reset  (core_in_reset),
    .abandoned      (abandoned),
    .held_config    (held_config),
    .held_actions   (held_actions)
  );

  hbe_config_cdc #(
    .CONFIG_WIDTH (351),
    .CONFIG_RESET (CONFIG_RESET),
    .STATUS_WIDTH (154)
  ) u_config_cdc (
    .hclk               (clk_ahb),
    .hclk_request_rst_n (ahb_request_reset_n),
    .hclk_rst_n         (ahb_reset_n),
    .core_in_reset      (core_in_reset),
    .apply_start        (apply_start),
    .snapshot_start     (snapshot_start),
    .snapshot_cell      (snapshot_cell),
    .held_config        (held_config),
    .held_actions       (held_actions),
    .apply_pending      (apply_pending),
    .apply_finished     (apply_finished),
    .snapshot_done      (snapshot_done),
    .snapshot_failed    (snapshot_failed),
    .snapshot_data      (snapshot_data),
    .channel_busy       (channel_busy),
    .abandoned          (abandoned),
    .status_data        (status_data),
    .clear_busy_hclk    (clear_busy_hclk),
    .core_clk           (clk_core),
    .core_rst_n         (core_reset_n),
    .shadow_config      (shadow_config),
    .reacquire          (reacquire),
    .map_clear          (map_clear),
    .status_clear       (status_clear),
    .map_snapshot_start (map_snapshot_start),
    .map_snapshot_cell  (map_snapshot_cell),
    .map_snapshot_done  (map_snapshot_done),
    .map_snapshot_data  (map_snapshot_data),
    .status_live        (status_live),
    .clear_busy         (clear_busy)
  );

endmodule
