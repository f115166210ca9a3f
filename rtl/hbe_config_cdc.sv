// Request channel between the AHB registers and the core side, and the status return.
// An apply or a snapshot opens one request at a time, with its data held stable on hclk
// and a sequence bit that is the complement of the core's last answer. The core side
// returns its state as a 2-bit Gray code (sequence and busy), so hclk sees each step
// on its own, and it opens a request only while the core is idle. Status words cross
// continuously by a toggle handshake, which the hclk side acknowledges in every state so
// that neither reset can leave the two sides out of step.
module hbe_config_cdc #(
  parameter int                        CONFIG_WIDTH = 351,
  parameter logic [CONFIG_WIDTH-1:0]   CONFIG_RESET = '0,
  parameter int                        STATUS_WIDTH = 154
) (
  input  logic                    hclk,
  input  logic                    hclk_request_rst_n,
  input  logic                    hclk_rst_n,
  input  logic                    core_in_reset,
  input  logic                    apply_start,
  input  logic                    snapshot_start,
  input  logic [11:0]             snapshot_cell,
  input  logic [CONFIG_WIDTH-1:0] held_config,
  input  logic [2:0]              held_actions,
  output logic                    apply_pending,
  output logic                    apply_finished,
  output logic                    snapshot_done,
  output logic                    snapshot_failed,
  output logic [127:0]            snapshot_data,
  output logic                    channel_busy,
  output logic                    abandoned,
  output logic [STATUS_WIDTH-1:0] status_data,
  output logic                    clear_busy_hclk,

  input  logic                    core_clk,
  input  logic                    core_rst_n,
  output logic [CONFIG_WIDTH-1:0] shadow_config,
  output logic                    reacquire,
  output logic                    map_clear,
  output logic                    status_clear,
  output logic                    map_snapshot_start,
  output logic [11:0]             map_snapshot_cell,
  input  logic                    map_snapshot_done,
  input  logic [127:0]            map_snapshot_data,
  input  logic [STATUS_WIDTH-1:0] status_live,
  input  logic                    clear_busy
);

  logic         request;
  logic         request_sequence;
  logic         request_snapshot;
  logic [11:0]  request_cell;
  logic [1:0]   answer_state;
  logic [127:0] answer_data;
  logic         status_toggle;
  logic         status_ack;
  logic [STATUS_WIDTH-1:0] status_hold;

  // hclk side: core state
  // These synchronizers are not reset, so that the core state is already valid when
  // hresetn ends and a request cut off by that reset is still seen as busy.
  logic [1:0] core_state;
  logic       core_busy;
  logic       core_sequence;

  hbe_sync #(
    .WIDTH (2)
  ) u_answer_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (answer_state),
    .sync_out (core_state)
  );

  assign core_busy     = core_state[1] ^ core_state[0];
  assign core_sequence = core_state[1];

  // hclk side: request state
  logic       apply_want;
  logic       snapshot_want;
  logic       want;
  logic       open;
  logic       answered;
  logic       timeout;
  logic [9:0] wait_count;

  assign want     = apply_want || snapshot_want;
  assign open     = want && !request && !core_busy && !core_in_reset;
  assign answered = request && !core_busy && core_sequence == request_sequence && !core_in_reset;
  assign timeout  = want && !abandoned && wait_count == 10'd1023;

  always_ff @(posedge hclk) begin
    if (!hclk_request_rst_n || core_in_reset) begin
      apply_want    <= 1'b0;
      snapshot_want <= 1'b0;
      request       <= 1'b0;
      abandoned     <= 1'b0;
      wait_count    <= 10'd0;
    end else if (answered) begin
      apply_want    <= 1'b0;
      snapshot_want <= 1'b0;
      request       <= 1'b0;
      abandoned     <= 1'b0;
      wait_count    <= 10'd0;
    end else begin
      if (apply_start) begin
        apply_want <= 1'b1;
      end
      if (snapshot_start) begin
        snapshot_want <= 1'b1;
      end
      if (open) begin
        request <= 1'b1;
      end
      if (timeout) begin
        abandoned <= 1'b1;
      end
      if (want && !abandoned) begin
        wait_count <= wait_count + 10'd1;
      end
    end
  end

  // hclk side: held request data, on the later reset stage so that it stays stable for a
  // cycle after the request falls
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      request_sequence <= 1'b0;
      request_snapshot <= 1'b0;
      request_cell     <= 12'd0;
    end else begin
      if (open) begin
        request_sequence <= ~core_sequence;
        request_snapshot <= snapshot_want;
      end
      if (snapshot_start) begin
        request_cell <= snapshot_cell;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (answered && request_snapshot) begin
      snapshot_data <= answer_data;
    end
  end

  assign apply_pending   = apply_want;
  assign apply_finished  = (answered && !request_snapshot) || (core_in_reset && apply_want);
  assign snapshot_done   = answered && request_snapshot;
  assign snapshot_failed = snapshot_want && (timeout || core_in_reset);
  assign channel_busy    = want;

  // hclk side: status return
  // The toggle synchronizer, the acknowledge and clear_busy are not reset by hresetn. The
  // core side then keeps taking fresh copies through that reset instead of holding one for
  // the release, and clear_busy is valid in the first cycle after it.
  logic status_toggle_seen;
  logic status_arrived;

  hbe_sync u_status_toggle_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (status_toggle),
    .sync_out (status_toggle_seen)
  );

  always_ff @(posedge hclk) begin
    status_ack <= status_toggle_seen;
  end

  assign status_arrived = status_toggle_seen != status_ack;

  // Copies that arrive while either side is in reset are dropped, so the registers read
  // their reset values then.
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n || core_in_reset) begin
      status_data <= '0;
    end else if (status_arrived) begin
      status_data <= status_hold;
    end
  end

  hbe_sync u_clear_busy_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (clear_busy),
    .sync_out (clear_busy_hclk)
  );

  // Core side: request capture
  logic       request_seen;
  logic       busy;
  logic       capture;
  logic       serving_snapshot;
  logic [1:0] apply_countdown;
  logic       complete;

  hbe_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign busy     = answer_state[1] ^ answer_state[0];
  assign capture  = request_seen && !busy && request_sequence != answer_state[1];
  assign complete = busy && (serving_snapshot ? map_snapshot_done : apply_countdown == 2'd0);

  // The apply answer waits three cycles, so that a clear it starts is already visible on
  // the clear_busy synchronizer when hclk sees the apply complete.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      answer_state     <= 2'b00;
      serving_snapshot <= 1'b0;
      apply_countdown  <= 2'd0;
    end else if (capture) begin
      answer_state[0]  <= ~answer_state[0];
      serving_snapshot <= request_snapshot;
      apply_countdown  <= 2'd3;
    end else if (complete) begin
      answer_state[1]  <= ~answer_state[1];
    end else if (apply_countdown != 2'd0) begin
      apply_countdown  <= apply_countdown - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      shadow_config <= CONFIG_RESET;
    end else if (capture && !request_snapshot) begin
      shadow_config <= held_config;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reacquire          <= 1'b0;
      map_clear          <= 1'b0;
      status_clear       <= 1'b0;
      map_snapshot_start <= 1'b0;
    end else begin
      reacquire          <= capture && !request_snapshot && held_actions[0];
      map_clear          <= capture && !request_snapshot && held_actions[1];
      status_clear       <= capture && !request_snapshot && held_actions[2];
      map_snapshot_start <= capture && request_snapshot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture && request_snapshot) begin
      map_snapshot_cell <= request_cell;
    end
  end

  always_ff @(posedge core_clk) begin
    if (serving_snapshot && map_snapshot_done) begin
      answer_data <= map_snapshot_data;
    end
  end

  // Core side: status return
  // The acknowledge synchronizer is not reset, so that the first send after a core reset
  // compares the toggle with the acknowledge that the hclk side really holds.
  logic status_ack_seen;
  logic status_send;

  hbe_sync u_status_ack_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (status_ack),
    .sync_out (status_ack_seen)
  );

  assign status_send = core_rst_n && status_ack_seen == status_toggle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_toggle <= 1'b0;
    end else if (status_send) begin
      status_toggle <= ~status_toggle;
    end
  end

  // The copy has no reset and changes only with a send, so that a core reset never
  // changes it while the hclk side may be sampling it.
  always_ff @(posedge core_clk) begin
    if (status_send) begin
      status_hold <= status_live;
    end
  end

endmodule
