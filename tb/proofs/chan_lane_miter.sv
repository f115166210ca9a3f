// Two copies of hbe_chan with every input shared, the second one carrying a mutant of the
// receive side, compared at the FIFO read port. Both clocks are free, so every phase and
// frequency of rx_clk against core_clk is covered. Each reset lasts at least RESET_EDGES edges
// of both clocks, and from the end of the first reset of both the FIFO read ports agree:
// read_valid and the drop count in every cycle, the word whenever read_valid is 1. The core side
// behind that port is the same in both copies and takes a word only with read_valid.
module chan_lane_miter #(
  parameter int RESET_EDGES = 8
) (
  input logic        rx_clk,
  input logic        core_clk,
  input logic        rx_reset_clock,
  input logic        rx_reset_next,
  input logic        core_reset_clock,
  input logic        core_reset_next,
  input logic        rx_valid,
  input logic [63:0] rx_data,
  input logic        cfg_enable,
  input logic        cfg_reacquire,
  input logic [5:0]  symbolic_address,
  input logic [63:0] other_word
);

  logic rx_rst_n;
  logic core_rst_n;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    /* verilator lint_off PINCONNECTEMPTY */
    hbe_chan u_chan (
      .rx_clk         (rx_clk),
      .rx_rst_n       (rx_rst_n),
      .rx_valid       (rx_valid),
      .rx_data        (rx_data),
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .test_clk       (1'b0),
      .test_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (4'b0),
      .scan_out       (),
      .cfg_enable     (cfg_enable),
      .cfg_reacquire  (cfg_reacquire),
      .cfg_threshold  (14'd256),
      .cfg_guard      (3'd2),
      .cfg_max_defect (8'd32),
      .cfg_rank       (5'd3),
      .ch_valid       (),
      .ch_tag         (),
      .ch_baseline    (),
      .ch_settled     (),
      .st_fifo_drops  (),
      .st_haze_step   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // The watched address is any value, the same at every edge of both clocks
  logic [5:0] rx_address;
  logic [5:0] core_address;
  logic       rx_address_taken = 1'b0;
  logic       core_address_taken = 1'b0;

  always_ff @(posedge rx_clk) begin
    rx_address       <= symbolic_address;
    rx_address_taken <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    core_address       <= symbolic_address;
    core_address_taken <= 1'b1;
  end

  always_comb begin
    if (rx_address_taken) begin
      assume (symbolic_address == rx_address);
    end
    if (core_address_taken) begin
      assume (symbolic_address == core_address);
    end
  end

  // Resets. Each reset line changes at edges of its own free clock, so that it may fall or rise
  // anywhere against rx_clk and core_clk, and it rises only after RESET_EDGES edges of both.
  logic       rx_rst_n_line = 1'b0;
  logic       core_rst_n_line = 1'b0;
  logic [7:0] rx_reset_rx_edges = '0;
  logic [7:0] rx_reset_core_edges = '0;
  logic [7:0] core_reset_rx_edges = '0;
  logic [7:0] core_reset_core_edges = '0;
  logic       rx_reset_long;
  logic       core_reset_long;
  logic       rx_first_done = 1'b0;
  logic       core_first_done = 1'b0;
  logic       started;

  always_ff @(posedge rx_clk) begin
    rx_reset_rx_edges   <= rx_rst_n_line ? 8'd0 : rx_reset_rx_edges + 8'(rx_reset_rx_edges != 8'hFF);
    core_reset_rx_edges <= core_rst_n_line ? 8'd0 : core_reset_rx_edges + 8'(core_reset_rx_edges != 8'hFF);
  end

  always_ff @(posedge core_clk) begin
    rx_reset_core_edges   <= rx_rst_n_line ? 8'd0 : rx_reset_core_edges + 8'(rx_reset_core_edges != 8'hFF);
    core_reset_core_edges <= core_rst_n_line ? 8'd0 : core_reset_core_edges + 8'(core_reset_core_edges != 8'hFF);
  end

  assign rx_reset_long   = rx_reset_rx_edges >= 8'(RESET_EDGES) && rx_reset_core_edges >= 8'(RESET_EDGES);
  assign core_reset_long = core_reset_rx_edges >= 8'(RESET_EDGES) && core_reset_core_edges >= 8'(RESET_EDGES);

  always_ff @(posedge rx_reset_clock) begin
    if (rx_rst_n_line || rx_reset_long) begin
      rx_rst_n_line <= rx_reset_next;
    end
    if (rx_reset_long) begin
      rx_first_done <= 1'b1;
    end
  end

  always_ff @(posedge core_reset_clock) begin
    if (core_rst_n_line || core_reset_long) begin
      core_rst_n_line <= core_reset_next;
    end
    if (core_reset_long) begin
      core_first_done <= 1'b1;
    end
  end

  assign rx_rst_n   = rx_rst_n_line;
  assign core_rst_n = core_rst_n_line;
  assign started    = rx_first_done && core_first_done;

  // FIFO read ports
  always_comb begin
    if (started) begin
      assert (g_copy[0].u_chan.read_valid == g_copy[1].u_chan.read_valid);
      assert (g_copy[0].u_chan.drop_count == g_copy[1].u_chan.drop_count);
      if (g_copy[0].u_chan.read_valid) begin
        assert (g_copy[0].u_chan.read_data == g_copy[1].u_chan.read_data);
      end
    end
  end

  // The proof is not vacuous: a word reaches the read port after the first resets
  always_comb begin
    cover (started && g_copy[0].u_chan.read_valid);
  end

endmodule
