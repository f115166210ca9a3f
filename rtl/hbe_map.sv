// Haze map: each taken set adds its channel means to one 128-bit cell, held in eight
// single-port 256x256 SRAMs. Updates pass a 16-entry queue, then M1 checks whether the
// word is still in flight, reads the macro if it is not and decides where M2 takes the
// word from. M2 is a one-hot mux into the cell and its untouched half, M3 adds onto the
// cell in a one-cycle loop for runs of one word, and M4 writes the word back when its run
// ends. A write that meets a read of its macro waits in one of two pending-write registers.
module hbe_map (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          set_valid,
  input  logic          set_settled,
  input  logic [223:0]  set_data,
  input  logic [2:0]    set_macro,
  input  logic [7:0]    set_address,
  input  logic          set_half,

  input  logic          map_enable,
  input  logic [3:0]    decimate,
  input  logic          clear_start,
  input  logic          status_clear,

  input  logic          snapshot_start,
  input  logic [11:0]   snapshot_cell,
  output logic          snapshot_done,
  output logic [127:0]  snapshot_data,

  output logic          clear_busy,
  output logic          saturated,
  output logic          queue_overflow,
  output logic [15:0]   queue_drops,
  output logic [15:0]   clear_drops,
  output logic [31:0]   update_count,

  output logic [7:0]    ram_enable,
  output logic [7:0]    ram_write,
  output logic [63:0]   ram_address,
  output logic [2047:0] ram_write_data,
  input  logic [2047:0] ram_read_data
);

  localparam int ENTRY_WIDTH = 69;

  // Channel means
  logic [55:0] set_means;

  for (genvar channel = 0; channel < 4; channel++) begin : g_mean
    logic [15:0] pixel_sum;
    assign pixel_sum = {2'b00, set_data[56*channel +: 14]}
                     + {2'b00, set_data[56*channel + 14 +: 14]}
                     + {2'b00, set_data[56*channel + 28 +: 14]}
                     + {2'b00, set_data[56*channel + 42 +: 14]};
    assign set_means[14*channel +: 14] = 14'(pixel_sum >> 2);
  end

  // Eligibility and decimation
  logic        candidate;
  logic        eligible;
  logic        take;
  logic [14:0] eligible_count;
  logic [14:0] decimate_mask;

  assign candidate     = set_valid && map_enable && set_settled;
  assign eligible      = candidate && !clear_busy && !clear_start;
  assign decimate_mask = 15'((16'd1 << decimate) - 16'd1);
  assign take          = eligible && ((eligible_count & decimate_mask) == 15'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      eligible_count <= 15'd0;
    end else if (eligible) begin
      eligible_count <= eligible_count + 15'd1;
    end
  end

  // M0 register
  logic                   m0_valid;
  logic [ENTRY_WIDTH-1:0] m0_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      m0_valid <= 1'b0;
    end else begin
      m0_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    m0_entry <= {1'b0, set_macro, set_address, set_half, set_means};
  end

  // Snapshot request
  typedef enum logic [1:0] {
    SNAPSHOT_IDLE,
    SNAPSHOT_WAIT,
    SNAPSHOT_QUEUED
  } snapshot_state_t;

  snapshot_state_t snapshot_state;
  logic [11:0]     snapshot_key;
  logic            snapshot_push;
  logic            queue_full;
  logic            m3_snapshot_done;

  assign snapshot_push = snapshot_state == SNAPSHOT_WAIT && !m0_valid && !queue_full
                       && !clear_busy && !clear_start;

  // A clear drops a queued snapshot with everything else, so it is queued again after the
  // sweep and returns the cleared cell rather than no answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_state <= SNAPSHOT_IDLE;
    end else if (snapshot_start) begin
      snapshot_state <= SNAPSHOT_WAIT;
    end else if (clear_start && snapshot_state == SNAPSHOT_QUEUED) begin
      snapshot_state <= SNAPSHOT_WAIT;
    end else if (snapshot_push) begin
      snapshot_state <= SNAPSHOT_QUEUED;
    end else if (m3_snapshot_done) begin
      snapshot_state <= SNAPSHOT_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      snapshot_key <= snapshot_cell;
    end
  end

  // Update queue
  logic                   queue_push;
  logic [ENTRY_WIDTH-1:0] queue_push_entry;
  logic                   queue_pop;
  logic                   queue_head_valid;
  logic [ENTRY_WIDTH-1:0] queue_head;
  logic                   queue_reject;

  assign queue_reject     = m0_valid && !clear_start && queue_full;
  assign queue_push       = (m0_valid && !clear_start && !queue_full) || snapshot_push;
  assign queue_push_entry = m0_valid ? m0_entry : {1'b1, snapshot_key, 56'd0};

  hbe_map_queue #(
    .WIDTH (ENTRY_WIDTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (clear_start),
    .push       (queue_push),
    .push_entry (queue_push_entry),
    .pop        (queue_pop),
    .head_valid (queue_head_valid),
    .head_entry (queue_head),
    .full       (queue_full)
  );

  // Pipeline registers
  localparam int COPIES  = 4;
  localparam int SLICE   = 128 / COPIES;
  localparam int SOURCES = 24;

  // M2 sources, each giving the cell and its other half
  localparam int SOURCE_RAM       = 0;
  localparam int SOURCE_M4        = 16;
  localparam int SOURCE_FORWARD   = 18;
  localparam int SOURCE_RUN_SAME  = 20;
  localparam int SOURCE_RUN_CROSS = 21;
  localparam int SOURCE_CHAIN_RUN = 22;
  localparam int SOURCE_CHAIN_M3  = 23;

  logic         m1_valid;
  logic         m1_snapshot;
  logic [10:0]  m1_word;
  logic         m1_half;
  logic [55:0]  m1_means;

  logic               m2_valid;
  logic               m2_snapshot;
  logic [10:0]        m2_word;
  logic               m2_half;
  logic [55:0]        m2_means;
  logic               m2_merge;
  logic               m2_repeat;
  logic               m2_swap;
  logic [SOURCES-1:0] m2_select [COPIES];
  logic [255:0]       m2_forward_data;

  logic              m3_valid;
  logic              m3_snapshot;
  logic [10:0]       m3_word;
  logic              m3_half;
  logic [55:0]       m3_means;
  logic              m3_merge;
  logic [COPIES-1:0] m3_repeat;
  logic [COPIES-1:0] m3_swap;
  logic [127:0]      m3_cell;
  logic [127:0]      m3_other;

  logic         run_valid;
  logic [10:0]  run_word;
  logic         run_half;
  logic [127:0] run_cell;
  logic [127:0] run_other;

  logic         m4_valid;
  logic [10:0]  m4_word;
  logic [255:0] m4_data;

  logic [1:0]   pending_valid;
  logic [10:0]  pending_word [2];
  logic [255:0] pending_data [2];

  // M1 in-flight check and macro arbitration
  logic in_m2;
  logic in_m3;
  logic in_run;
  logic in_m4;
  logic [1:0] in_pending;
  logic read_needed;
  logic conflict;
  logic stall;
  logic read_now;
  logic m1_advance;
  logic m4_to_pending;
  logic [1:0] pending_blocked;
  logic [1:0] pending_free;
  logic pending_slot;
  logic [1:0] pending_idle_write;
  logic [1:0] pending_write;
  logic [1:0] pending_cancel;
  logic run_ends;

  assign in_m2      = m2_valid && m2_word == m1_word;
  assign in_m3      = m3_valid && m3_word == m1_word;
  assign in_run     = run_valid && run_word == m1_word;
  assign in_m4      = m4_valid && m4_word == m1_word;
  assign in_pending[0] = pending_valid[0] && pending_word[0] == m1_word;
  assign in_pending[1] = pending_valid[1] && pending_word[1] == m1_word;

  assign read_needed = m1_valid && !(in_m2 || in_m3 || in_run || in_m4 || (|in_pending));
  assign conflict    = read_needed && m4_valid && m4_word[10:8] == m1_word[10:8];
  assign stall       = conflict && !(|pending_free);
  assign read_now    = read_needed && !stall;
  assign m1_advance  = m1_valid && !stall;

  // A pending write drains in any cycle in which M4 does not target its macro and M1 does not
  // read it, one per SRAM column. The first register has its column whenever M4 leaves its
  // macro alone, and the second drains only in the other column then. A register is free when
  // it is empty or sure to drain whatever M1 decides: its macro is neither M4's nor that of
  // M1's word, and the first register does not hold its column. M4's word goes to the first
  // free register. Both terms come from registers, so the pending registers and the column
  // buses load and select from state alone, and only the valid flags wait for M1's compare.
  assign pending_blocked[0] = 1'b0;
  assign pending_blocked[1] = pending_idle_write[0] && pending_word[0][10] == pending_word[1][10];

  for (genvar slot = 0; slot < 2; slot++) begin : g_pending_write
    assign pending_free[slot] = !pending_valid[slot]
                              || (!pending_blocked[slot]
                                  && !(m4_valid && m4_word[10:8] == pending_word[slot][10:8])
                                  && !(m1_valid && m1_word[10:8] == pending_word[slot][10:8]));

    assign pending_idle_write[slot] = pending_valid[slot] && !pending_blocked[slot]
                                    && !(m4_valid && m4_word[10:8] == pending_word[slot][10:8]);
    assign pending_write[slot]      = pending_idle_write[slot]
                                    && !(read_now && pending_word[slot][10:8] == m1_word[10:8]);
  end

  assign m4_to_pending = conflict && !stall;
  assign pending_slot  = !pending_free[0];

  assign run_ends          = m3_valid && !m3_merge && run_valid;
  assign pending_cancel[0] = run_ends && pending_valid[0] && pending_word[0] == run_word;
  assign pending_cancel[1] = run_ends && pending_valid[1] && pending_word[1] == run_word;

  assign queue_pop = queue_head_valid && (!m1_valid || m1_advance) && !clear_start;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      m1_valid <= 1'b0;
    end else if (!m1_valid || m1_advance) begin
      m1_valid <= queue_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      m1_snapshot <= queue_head[68];
      m1_word     <= queue_head[67:57];
      m1_half     <= queue_head[56];
      m1_means    <= queue_head[55:0];
    end
  end

  // M1 source decision
  // We decide from where each copy of the word will be in the next cycle, when this
  // update is in M2, so that M2 has no compares. The youngest copy wins.
  logic               run_next_match;
  logic               run_next_half;
  logic               m4_next_match;
  logic               merge_next;
  logic [SOURCES-1:0] select_next;

  assign run_next_match     = in_m3 || (!m3_valid && in_run);
  assign run_next_half      = m3_valid ? m3_half : run_half;
  assign m4_next_match      = run_ends && in_run;
  assign merge_next         = in_m2 || (!m2_valid && run_next_match);

  always_comb begin
    select_next = '0;
    if (in_m2) begin
      if (m2_swap) begin
        select_next[SOURCE_CHAIN_RUN] = 1'b1;
      end else begin
        select_next[SOURCE_CHAIN_M3] = 1'b1;
      end
    end else if (run_next_match) begin
      if (run_next_half == m1_half) begin
        select_next[SOURCE_RUN_SAME] = 1'b1;
      end else begin
        select_next[SOURCE_RUN_CROSS] = 1'b1;
      end
    end else if (m4_next_match) begin
      select_next[SOURCE_M4 + m1_half] = 1'b1;
    end else if (in_m4 || (|in_pending)) begin
      select_next[SOURCE_FORWARD + m1_half] = 1'b1;
    end else begin
      select_next[SOURCE_RAM + 2*m1_word[10:8] + m1_half] = 1'b1;
    end
  end

  // M1 to M2
  // The M2 registers load every cycle, because M3 ignores them while m2_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_advance;
    end
  end

  always_ff @(posedge clk) begin
    m2_snapshot     <= m1_snapshot;
    m2_word         <= m1_word;
    m2_half         <= m1_half;
    m2_means        <= m1_means;
    m2_merge        <= merge_next;
    m2_repeat       <= in_m2 && m2_half == m1_half;
    m2_swap         <= in_m2 && m2_half != m1_half;
    m2_forward_data <= in_m4 ? m4_data : in_pending[1] ? pending_data[1] : pending_data[0];
  end

  // Each copy of the select drives 32 bits of the cell and 32 of the other half. Synthesis
  // merges identical flops, so every copy is cleared under its own mix of reset and clear.
  // The copies differ only in cycles after which M2 and M3 are empty.
  logic [COPIES-1:0] copy_enable;

  assign copy_enable = {rst_n && !clear_start, !clear_start, rst_n, 1'b1};

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      m2_select[copy] <= copy_enable[copy] ? select_next : '0;
    end
  end

  // M2 one-hot mux
  logic [127:0] cell_source  [SOURCES];
  logic [127:0] other_source [SOURCES];
  logic [127:0] m3_untouched;
  logic [127:0] m2_cell;
  logic [127:0] m2_other;

  for (genvar macro = 0; macro < 8; macro++) begin : g_ram_source
    assign cell_source[SOURCE_RAM + 2*macro]      = ram_read_data[256*macro +: 128];
    assign cell_source[SOURCE_RAM + 2*macro + 1]  = ram_read_data[256*macro + 128 +: 128];
    assign other_source[SOURCE_RAM + 2*macro]     = ram_read_data[256*macro + 128 +: 128];
    assign other_source[SOURCE_RAM + 2*macro + 1] = ram_read_data[256*macro +: 128];
  end

  assign cell_source[SOURCE_M4]            = m4_data[127:0];
  assign cell_source[SOURCE_M4 + 1]        = m4_data[255:128];
  assign cell_source[SOURCE_FORWARD]       = m2_forward_data[127:0];
  assign cell_source[SOURCE_FORWARD + 1]   = m2_forward_data[255:128];
  assign cell_source[SOURCE_RUN_SAME]      = run_cell;
  assign cell_source[SOURCE_RUN_CROSS]     = run_other;
  assign cell_source[SOURCE_CHAIN_RUN]     = run_cell;
  assign cell_source[SOURCE_CHAIN_M3]      = m3_other;

  assign other_source[SOURCE_M4]           = m4_data[255:128];
  assign other_source[SOURCE_M4 + 1]       = m4_data[127:0];
  assign other_source[SOURCE_FORWARD]      = m2_forward_data[255:128];
  assign other_source[SOURCE_FORWARD + 1]  = m2_forward_data[127:0];
  assign other_source[SOURCE_RUN_SAME]     = run_other;
  assign other_source[SOURCE_RUN_CROSS]    = run_cell;
  assign other_source[SOURCE_CHAIN_RUN]    = run_cell;
  assign other_source[SOURCE_CHAIN_M3]     = m3_other;

  // The sources of the east SRAMs 4 to 7 (8 to 15) are combined on their own, ahead of the
  // rest, so that their sum and not their 1,024 read-data nets crosses the SRAM columns. The
  // keep holds the boundary through synthesis.
  localparam int SOURCE_EAST = SOURCE_RAM + 8;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_m2_mux
    logic [SLICE-1:0] cell_part;
    logic [SLICE-1:0] other_part;
    (* keep *) logic [SLICE-1:0] east_cell_part;
    (* keep *) logic [SLICE-1:0] east_other_part;

    always_comb begin
      east_cell_part  = '0;
      east_other_part = '0;
      for (int source = SOURCE_EAST; source < SOURCE_EAST + 8; source++) begin
        east_cell_part  = east_cell_part | ({SLICE{m2_select[copy][source]}} & cell_source[source][SLICE*copy +: SLICE]);
        east_other_part = east_other_part | ({SLICE{m2_select[copy][source]}} & other_source[source][SLICE*copy +: SLICE]);
      end
    end

    always_comb begin
      cell_part  = east_cell_part;
      other_part = east_other_part;
      for (int source = 0; source < SOURCES; source++) begin
        if (source < SOURCE_EAST || source >= SOURCE_EAST + 8) begin
          cell_part  = cell_part | ({SLICE{m2_select[copy][source]}} & cell_source[source][SLICE*copy +: SLICE]);
          other_part = other_part | ({SLICE{m2_select[copy][source]}} & other_source[source][SLICE*copy +: SLICE]);
        end
      end
    end

    assign m2_cell[SLICE*copy +: SLICE]  = cell_part;
    assign m2_other[SLICE*copy +: SLICE] = other_part;
  end

  // M2 to M3
  // An update right behind one of its own word loads the untouched half of that update
  // into both m3_cell and m3_other. In M3, run_cell then stands in for the half that the
  // earlier update changed.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    m3_snapshot <= m2_snapshot;
    m3_word     <= m2_word;
    m3_half     <= m2_half;
    m3_means    <= m2_means;
    m3_merge    <= m2_merge;
    m3_cell     <= m2_cell;
    m3_other    <= m2_other;
  end

  always_ff @(posedge clk) begin
    m3_repeat <= {COPIES{m2_repeat}} & copy_enable;
    m3_swap   <= {COPIES{m2_swap}} & copy_enable;
  end

  // M3 merge loop
  logic [127:0] m3_base;
  logic [127:0] m3_updated;
  logic         m3_applied;
  logic         m3_saturating;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_m3_mux
    assign m3_base[SLICE*copy +: SLICE]      = m3_repeat[copy] ? run_cell[SLICE*copy +: SLICE] : m3_cell[SLICE*copy +: SLICE];
    assign m3_untouched[SLICE*copy +: SLICE] = m3_swap[copy] ? run_cell[SLICE*copy +: SLICE] : m3_other[SLICE*copy +: SLICE];
  end

  hbe_map_cell_add u_cell_add (
    .stored_cell     (m3_base),
    .means           (m3_means),
    .count_increment (!m3_snapshot),
    .updated_cell    (m3_updated),
    .applied         (m3_applied),
    .saturating      (m3_saturating)
  );

  assign m3_snapshot_done = m3_valid && m3_snapshot;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      run_valid <= 1'b0;
    end else if (m3_valid) begin
      run_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (m3_valid) begin
      run_word  <= m3_word;
      run_half  <= m3_half;
      run_cell  <= m3_updated;
      run_other <= m3_untouched;
    end
  end

  // M4 and the pending write
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      m4_valid <= 1'b0;
    end else begin
      m4_valid <= run_ends;
    end
  end

  always_ff @(posedge clk) begin
    if (run_ends) begin
      m4_word <= run_word;
      m4_data <= run_half ? {run_cell, run_other} : {run_other, run_cell};
    end
  end

  // One-hot macro of M4's word, zero while M4 is empty
  logic [7:0] m4_target;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      m4_target <= 8'd0;
    end else begin
      m4_target <= {8{run_ends}} & (8'd1 << run_word[10:8]);
    end
  end

  // Pending writes
  // A newer value of a pending word on its way into M4 cancels the pending write, which would
  // otherwise overwrite it later. The first free register loads M4's word and data in every
  // cycle, and only its valid flag waits for M1's compare, which keeps the compare off the
  // 256-bit load enables.
  logic [7:0]   pending_target [2];
  logic [7:0]   pending_drain_target;
  logic [255:0] pending_east_data [2];
  logic [1:0]   pending_load;

  assign pending_load = {!pending_free[0] && pending_free[1], pending_free[0]};

  for (genvar slot = 0; slot < 2; slot++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!rst_n || clear_start) begin
        pending_valid[slot] <= 1'b0;
      end else if (m4_to_pending && pending_slot == 1'(slot)) begin
        pending_valid[slot] <= 1'b1;
      end else if (pending_write[slot] || pending_cancel[slot]) begin
        pending_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (m4_valid && pending_load[slot]) begin
        pending_word[slot] <= m4_word;
        pending_data[slot] <= m4_data;
      end
    end

    assign pending_target[slot] = {8{pending_valid[slot]}} & (8'd1 << pending_word[slot][10:8]);

    // The east pin channel's macros (4 to 7) take the pending data from a copy of their own,
    // which loads only words of those macros, so that M4's data alone crosses the SRAM columns.
    always_ff @(posedge clk) begin
      if (m4_valid && pending_load[slot] && m4_word[10]) begin
        pending_east_data[slot] <= m4_data;
      end
    end

`ifdef FORMAL
    always_comb begin
      if (pending_valid[slot] && pending_word[slot][10]) begin
        assert (pending_east_data[slot] == pending_data[slot]);
      end
    end
`endif
  end

`ifdef FORMAL
  always_comb begin
    assert (m4_target == ({8{m4_valid}} & (8'd1 << m4_word[10:8])));
    if (&pending_valid) begin
      assert (pending_word[0] != pending_word[1]);
    end
  end
`endif

  assign pending_drain_target = {8{!pending_blocked[1]}} & pending_target[1];

  // Column write buses
  logic [255:0] column_data [2];

  assign column_data[0] = pending_idle_write[0] && !pending_word[0][10] ? pending_data[0] : pending_data[1];
  assign column_data[1] = pending_idle_write[0] && pending_word[0][10] ? pending_east_data[0]
                                                                      : pending_east_data[1];

  // Map clear
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy    <= 1'b0;
      clear_address <= 8'd0;
    end else if (clear_start) begin
      clear_busy    <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_busy) begin
      clear_busy    <= clear_address != 8'd255;
      clear_address <= clear_address + 8'd1;
    end
  end

  // Macro ports
  // M4 writes its macro unless M1 reads it, and a pending write takes a macro that neither
  // M1 nor M4 wants. Only the read select depends on M1's compare.
  for (genvar macro = 0; macro < 8; macro++) begin : g_port
    logic read_select;
    logic write_select;
    logic take_m4;
    logic take_pending;
    logic [7:0] write_address;

    assign read_select  = read_now && m1_word[10:8] == 3'(macro);
    assign write_select = (m4_target[macro] || pending_target[0][macro] || pending_drain_target[macro])
                        && !read_select;

    // The write data and address come from registered state alone. A pending write never
    // takes a macro that M4 targets, so M4's word is the right choice whenever M4 targets
    // this macro, and otherwise the column's bus holds the one pending write that may drain
    // into it. The AND-OR form maps each data bit to one gate beside its macro.
    assign take_m4      = !clear_busy && m4_target[macro];
    assign take_pending = !clear_busy && !m4_target[macro];
    assign write_address = m4_target[macro] ? m4_word[7:0]
                         : pending_target[0][macro] ? pending_word[0][7:0] : pending_word[1][7:0];
    assign ram_write_data[256*macro +: 256] = ({256{take_m4}} & m4_data)
                                            | ({256{take_pending}} & column_data[macro / 4]);

    assign ram_enable[macro] = clear_busy || read_select || m4_target[macro]
                             || pending_target[0][macro] || pending_drain_target[macro];
    assign ram_write[macro]  = clear_busy || write_select;

    always_comb begin
      if (clear_busy) begin
        ram_address[8*macro +: 8] = clear_address;
      end else if (read_select) begin
        ram_address[8*macro +: 8] = m1_word[7:0];
      end else begin
        ram_address[8*macro +: 8] = write_address;
      end
    end
  end

  // Snapshot answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_done <= 1'b0;
    end else begin
      snapshot_done <= m3_snapshot_done && snapshot_state == SNAPSHOT_QUEUED && !clear_start;
    end
  end

  // A snapshot carries zero means and no count increment, so the adder would return its
  // cell unchanged. We capture the cell ahead of the adder to keep the answer off the loop.
  always_ff @(posedge clk) begin
    if (m3_snapshot_done) begin
      snapshot_data <= m3_base;
    end
  end

  // Counters and sticky status
  logic counted_update;
  logic clear_drop;

  assign counted_update = m3_valid && !m3_snapshot && m3_applied;
  assign clear_drop     = candidate && (clear_busy || clear_start);

  always_ff @(posedge clk) begin
    if (!rst_n || status_clear) begin
      saturated      <= 1'b0;
      queue_overflow <= 1'b0;
      queue_drops    <= 16'd0;
      clear_drops    <= 16'd0;
      update_count   <= 32'd0;
    end else begin
      if (m3_valid && m3_saturating) begin
        saturated <= 1'b1;
      end
      if (queue_reject) begin
        queue_overflow <= 1'b1;
      end
      if (queue_reject && queue_drops != 16'hffff) begin
        queue_drops <= queue_drops + 16'd1;
      end
      if (clear_drop && clear_drops != 16'hffff) begin
        clear_drops <= clear_drops + 16'd1;
      end
      if (counted_update) begin
        update_count <= update_count + 32'd1;
      end
    end
  end

endmodule
