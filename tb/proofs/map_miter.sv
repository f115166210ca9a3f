// The map pipeline before the M1 source decision (hbe_map_before, the RTL of commit
// f2130b0 that run_proofs.sh extracts and patches to the current write rule and its two
// pending registers with map_before_write.patch) against the current hbe_map. Both read the
// same free SRAM data.
// Every output is compared in every cycle, from a reset in the first cycle, except the
// address and write data of each macro. The address must match while the reference enables
// the macro, and the write data while it writes it.
module map_miter (
  input logic          clk,
  input logic          rst_n,
  input logic          set_valid,
  input logic          set_settled,
  input logic [223:0]  set_data,
  input logic [2:0]    set_macro,
  input logic [7:0]    set_address,
  input logic          set_half,
  input logic          map_enable,
  input logic [3:0]    decimate,
  input logic          clear_start,
  input logic          status_clear,
  input logic          snapshot_start,
  input logic [11:0]   snapshot_cell,
  input logic [2047:0] ram_read_data
);

  // Both versions, each with its own outputs
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic         snapshot_done;
    logic [127:0] snapshot_data;
    logic         clear_busy;
    logic         saturated;
    logic         queue_overflow;
    logic [15:0]  queue_drops;
    logic [15:0]  clear_drops;
    logic [31:0]  update_count;
    logic [7:0]   ram_enable;
    logic [7:0]   ram_write;
    logic [63:0]  ram_address;
    logic [2047:0] ram_write_data;

    if (copy == 0) begin : g_before
      hbe_map_before u_map (.*);
    end else begin : g_after
      hbe_map u_map (.*);
    end
  end

`ifdef DEEP
  always_comb begin
    assume (set_data == '0);
    assume (ram_read_data == '0);
  end
`endif

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Every output but the write data, in every cycle from the first on
  always_comb begin
    begin : g_outputs
      assert (g_copy[0].snapshot_done == g_copy[1].snapshot_done);
      assert (g_copy[0].clear_busy == g_copy[1].clear_busy);
      assert (g_copy[0].saturated == g_copy[1].saturated);
      assert (g_copy[0].queue_overflow == g_copy[1].queue_overflow);
      assert (g_copy[0].queue_drops == g_copy[1].queue_drops);
      assert (g_copy[0].clear_drops == g_copy[1].clear_drops);
      assert (g_copy[0].update_count == g_copy[1].update_count);
      assert (g_copy[0].ram_enable == g_copy[1].ram_enable);
      assert (g_copy[0].ram_write == g_copy[1].ram_write);
      assert (g_copy[0].snapshot_data == g_copy[1].snapshot_data);
    end
  end

  // Address of each macro while it is enabled, and its write data while it is written. An
  // idle macro shows the current map's second pending address, which loads whenever that
  // register is free and M4 holds a word, so the reference cannot track it.
  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    always_comb begin
      if (g_copy[0].ram_enable[macro]) begin
        assert (g_copy[1].ram_address[8*macro +: 8] == g_copy[0].ram_address[8*macro +: 8]);
      end
      if (g_copy[0].ram_write[macro]) begin
        assert (g_copy[1].ram_write_data[256*macro +: 256] == g_copy[0].ram_write_data[256*macro +: 256]);
      end
    end
  end

  // Write rule of the reference, one access per macro and cycle
  for (genvar macro = 0; macro < 8; macro++) begin : g_port_rule
    logic       m4_writes;
    logic [1:0] pending_writes;

    assign m4_writes      = g_copy[0].g_before.u_map.g_port[macro].m4_writes;
    assign pending_writes = g_copy[0].g_before.u_map.g_port[macro].pending_writes;

    always_comb begin
      assert (!(m4_writes && pending_writes != 2'b00));
      assert (pending_writes != 2'b11);
      assert (!(g_copy[0].g_before.u_map.g_port[macro].read_select
                && g_copy[0].g_before.u_map.g_port[macro].write_select));
    end
  end

  // One pending write per SRAM column
  always_comb begin
    assert (!(g_copy[0].g_before.u_map.pending_write == 2'b11
              && g_copy[0].g_before.u_map.pending_word[0][10] == g_copy[0].g_before.u_map.pending_word[1][10]));
  end

  // A live pending word is never overwritten, M4 never holds a pending word, and the two
  // pending registers never hold one word, so a pending write cannot land after a newer value
  // of its word. The first two assertions make this inductive: M3 merges exactly when its
  // word is the run's, so M4 never holds the run's word.
  always_comb begin
    assert (!g_copy[0].g_before.u_map.m3_valid || g_copy[0].g_before.u_map.m3_merge
            == (g_copy[0].g_before.u_map.run_valid && g_copy[0].g_before.u_map.run_word == g_copy[0].g_before.u_map.m3_word));
    assert (!(g_copy[0].g_before.u_map.m4_valid && g_copy[0].g_before.u_map.run_valid
              && g_copy[0].g_before.u_map.m4_word == g_copy[0].g_before.u_map.run_word));
    assert (!(g_copy[0].g_before.u_map.pending_valid == 2'b11
              && g_copy[0].g_before.u_map.pending_word[0] == g_copy[0].g_before.u_map.pending_word[1]));
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_pending_rule
    always_comb begin
      assert (!(g_copy[0].g_before.u_map.m4_to_pending && g_copy[0].g_before.u_map.pending_slot == 1'(slot)
                && g_copy[0].g_before.u_map.pending_valid[slot]
                && !g_copy[0].g_before.u_map.pending_write[slot] && !g_copy[0].g_before.u_map.pending_cancel[slot]));
      assert (!(g_copy[0].g_before.u_map.m4_valid && g_copy[0].g_before.u_map.pending_valid[slot]
                && g_copy[0].g_before.u_map.m4_word == g_copy[0].g_before.u_map.pending_word[slot]));
    end
  end

  // Lemmas: the state of the two versions corresponds, stage by stage. The queue and the
  // stages up to M1 are the same code in both, and the later stages hold the same word in
  // different forms. Together with the outputs these assertions are inductive.
  logic [255:0] new_run_data;
  logic [127:0] old_untouched;
  logic [127:0] old_m2_cell;
  logic [127:0] old_m2_other;

  assign new_run_data  = g_copy[1].g_after.u_map.run_half ? {g_copy[1].g_after.u_map.run_cell, g_copy[1].g_after.u_map.run_other} : {g_copy[1].g_after.u_map.run_other, g_copy[1].g_after.u_map.run_cell};
  assign old_untouched = g_copy[0].g_before.u_map.m3_half ? g_copy[0].g_before.u_map.m3_base[127:0] : g_copy[0].g_before.u_map.m3_base[255:128];
  assign old_m2_cell   = g_copy[0].g_before.u_map.m2_half ? g_copy[0].g_before.u_map.m2_base[255:128] : g_copy[0].g_before.u_map.m2_base[127:0];
  assign old_m2_other  = g_copy[0].g_before.u_map.m2_half ? g_copy[0].g_before.u_map.m2_base[127:0] : g_copy[0].g_before.u_map.m2_base[255:128];

  always_comb begin
    begin
      assert (g_copy[0].g_before.u_map.m0_valid == g_copy[1].g_after.u_map.m0_valid);
      assert (g_copy[0].g_before.u_map.queue_head_valid == g_copy[1].g_after.u_map.queue_head_valid);
      assert (g_copy[0].g_before.u_map.u_queue.level == g_copy[1].g_after.u_map.u_queue.level);
      assert (g_copy[0].g_before.u_map.snapshot_state == g_copy[1].g_after.u_map.snapshot_state);
      assert (g_copy[0].g_before.u_map.eligible_count == g_copy[1].g_after.u_map.eligible_count);
      assert (g_copy[0].g_before.u_map.m1_valid == g_copy[1].g_after.u_map.m1_valid);
      assert (g_copy[0].g_before.u_map.m2_valid == g_copy[1].g_after.u_map.m2_valid);
      assert (g_copy[0].g_before.u_map.m3_valid == g_copy[1].g_after.u_map.m3_valid);
      assert (g_copy[0].g_before.u_map.run_valid == g_copy[1].g_after.u_map.run_valid);
      assert (g_copy[0].g_before.u_map.m4_valid == g_copy[1].g_after.u_map.m4_valid);
      assert (g_copy[0].g_before.u_map.pending_valid == g_copy[1].g_after.u_map.pending_valid);
      assert (g_copy[0].g_before.u_map.clear_address == g_copy[1].g_after.u_map.clear_address);
      assert (g_copy[0].g_before.u_map.u_queue.write_pointer == g_copy[1].g_after.u_map.u_queue.write_pointer);
      assert (g_copy[0].g_before.u_map.u_queue.read_pointer == g_copy[1].g_after.u_map.u_queue.read_pointer);
      for (int i = 0; i < 16; i++) begin
        if (5'(4'(i - g_copy[0].g_before.u_map.u_queue.read_pointer)) < g_copy[0].g_before.u_map.u_queue.level) begin
          assert (g_copy[0].g_before.u_map.u_queue.entries[i] == g_copy[1].g_after.u_map.u_queue.entries[i]);
        end
      end
      assert (g_copy[0].g_before.u_map.m0_entry == g_copy[1].g_after.u_map.m0_entry);
      assert (g_copy[0].g_before.u_map.u_queue.level <= 5'd16);
      assert (4'(g_copy[0].g_before.u_map.u_queue.write_pointer - g_copy[0].g_before.u_map.u_queue.read_pointer) == g_copy[0].g_before.u_map.u_queue.level[3:0]);
      assert (!g_copy[0].g_before.u_map.m0_entry[68]);
      for (int i = 0; i < 16; i++) begin
        if (5'(4'(i - g_copy[0].g_before.u_map.u_queue.read_pointer)) < g_copy[0].g_before.u_map.u_queue.level) begin
          assert (!g_copy[0].g_before.u_map.u_queue.entries[i][68] || g_copy[0].g_before.u_map.u_queue.entries[i][55:0] == 56'd0);
        end
      end
      assert (!g_copy[0].g_before.u_map.m1_snapshot || g_copy[0].g_before.u_map.m1_means == 56'd0);
      assert (!g_copy[0].g_before.u_map.m2_snapshot || g_copy[0].g_before.u_map.m2_means == 56'd0);
      assert (!g_copy[0].g_before.u_map.m3_snapshot || g_copy[0].g_before.u_map.m3_means == 56'd0);
      assert (!g_copy[1].g_after.u_map.m2_snapshot || g_copy[1].g_after.u_map.m2_means == 56'd0);
      assert (!g_copy[1].g_after.u_map.m3_snapshot || g_copy[1].g_after.u_map.m3_means == 56'd0);
      if (g_copy[0].g_before.u_map.queue_head_valid) begin
        assert (g_copy[0].g_before.u_map.queue_head == g_copy[1].g_after.u_map.queue_head);
      end
      assert (g_copy[0].g_before.u_map.snapshot_key == g_copy[1].g_after.u_map.snapshot_key);
      assert (g_copy[0].g_before.u_map.m1_word == g_copy[1].g_after.u_map.m1_word);
      assert (g_copy[0].g_before.u_map.m1_half == g_copy[1].g_after.u_map.m1_half);
      assert (g_copy[0].g_before.u_map.m1_means == g_copy[1].g_after.u_map.m1_means);
      assert (g_copy[0].g_before.u_map.m1_snapshot == g_copy[1].g_after.u_map.m1_snapshot);
      if (g_copy[0].g_before.u_map.m2_valid) begin
        assert (g_copy[0].g_before.u_map.m2_word == g_copy[1].g_after.u_map.m2_word);
        assert (g_copy[0].g_before.u_map.m2_half == g_copy[1].g_after.u_map.m2_half);
        assert (g_copy[0].g_before.u_map.m2_means == g_copy[1].g_after.u_map.m2_means);
        assert (g_copy[0].g_before.u_map.m2_snapshot == g_copy[1].g_after.u_map.m2_snapshot);
      end
      if (g_copy[0].g_before.u_map.m2_valid) begin
        assert (g_copy[0].g_before.u_map.m3_merge_next == g_copy[1].g_after.u_map.m2_merge);
      end
      if (g_copy[0].g_before.u_map.m2_valid && g_copy[0].g_before.u_map.m2_forwarded) begin
        assert (g_copy[0].g_before.u_map.m2_forward_data == g_copy[1].g_after.u_map.m2_forward_data);
      end
      if (g_copy[0].g_before.u_map.m2_valid && !(g_copy[0].g_before.u_map.m3_valid && g_copy[0].g_before.u_map.m3_word == g_copy[0].g_before.u_map.m2_word)) begin
        assert (old_m2_cell == g_copy[1].g_after.u_map.m2_cell);
        assert (old_m2_other == g_copy[1].g_after.u_map.m2_other);
      end
      if (g_copy[0].g_before.u_map.m3_valid) begin
        assert (g_copy[0].g_before.u_map.m3_word == g_copy[1].g_after.u_map.m3_word);
        assert (g_copy[0].g_before.u_map.m3_half == g_copy[1].g_after.u_map.m3_half);
        assert (g_copy[0].g_before.u_map.m3_means == g_copy[1].g_after.u_map.m3_means);
        assert (g_copy[0].g_before.u_map.m3_snapshot == g_copy[1].g_after.u_map.m3_snapshot);
        assert (g_copy[0].g_before.u_map.m3_merge == g_copy[1].g_after.u_map.m3_merge);
        assert (g_copy[0].g_before.u_map.m3_cell == g_copy[1].g_after.u_map.m3_base);
        assert (old_untouched == g_copy[1].g_after.u_map.m3_untouched);
      end
      assert (g_copy[0].g_before.u_map.run_word == g_copy[1].g_after.u_map.run_word);
      assert (g_copy[0].g_before.u_map.run_data == new_run_data);
      assert (g_copy[0].g_before.u_map.m4_word == g_copy[1].g_after.u_map.m4_word);
      assert (g_copy[0].g_before.u_map.m4_data == g_copy[1].g_after.u_map.m4_data);
    end
  end

  // The current map loads a free pending register whenever M4 holds a word, so the pending
  // registers match only while they are valid.
  for (genvar slot = 0; slot < 2; slot++) begin : g_pending_state
    always_comb begin
      if (g_copy[0].g_before.u_map.pending_valid[slot]) begin
        assert (g_copy[0].g_before.u_map.pending_word[slot] == g_copy[1].g_after.u_map.pending_word[slot]);
        assert (g_copy[0].g_before.u_map.pending_data[slot] == g_copy[1].g_after.u_map.pending_data[slot]);
      end
    end
  end

endmodule
