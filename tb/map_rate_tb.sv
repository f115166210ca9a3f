`timescale 1ns/1ps
// Haze map alone at one set per core cycle, from a pattern file (lines "macro address half"; a
// macro of -1 is an idle cycle) repeated up to +total sets, or random updates with +random
module map_rate_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.4717 clk = !clk;

  logic          set_valid = 1'b0;
  logic          set_settled = 1'b1;
  logic [223:0]  set_data = '0;
  logic [2:0]    set_macro = '0;
  logic [7:0]    set_address = '0;
  logic          set_half = 1'b0;
  logic          map_enable = 1'b1;
  logic [3:0]    decimate = 4'd0;
  logic          clear_start = 1'b0;
  logic          status_clear = 1'b0;
  logic          snapshot_start = 1'b0;
  logic [11:0]   snapshot_cell = '0;
  logic          snapshot_done;
  logic [127:0]  snapshot_data;
  logic          clear_busy, saturated, queue_overflow;
  logic [15:0]   queue_drops, clear_drops;
  logic [31:0]   update_count;
  logic [7:0]    ram_enable, ram_write;
  logic [63:0]   ram_address;
  logic [2047:0] ram_write_data;
  logic [2047:0] ram_read_data;

  hbe_map dut (.*);

  for (genvar macro = 0; macro < 8; macro++) begin : g_ram
    hbe_map_ram u_ram (
      .clk          (clk),
      .chip_enable  (ram_enable[macro]),
      .write_enable (ram_write[macro]),
      .address      (ram_address[8*macro +: 8]),
      .write_data   (ram_write_data[256*macro +: 256]),
      .read_data    (ram_read_data[256*macro +: 256])
    );
  end

  int stall_cycles;
  int measuring;
  always @(posedge clk) begin
    if (rst_n && measuring && dut.stall) stall_cycles++;
  end

  logic [127:0] model [8][256][2];
  always @(posedge clk) begin
    if (rst_n && dut.queue_reject) begin
      automatic logic [68:0] entry = dut.m0_entry;
      automatic int macro = entry[67:65];
      automatic int address = entry[64:57];
      automatic int half = entry[56];
      for (int c = 0; c < 4; c++) model[macro][address][half][24*c +: 24] -= 24'(entry[14*c +: 14]);
      model[macro][address][half][126:96] -= 31'd1;
    end
  end

  int sets;
  int errors;

  task automatic send(input int macro, input int address, input int half, input int value);
    set_valid   <= 1'b1;
    set_macro   <= 3'(macro);
    set_address <= 8'(address);
    set_half    <= half[0];
    for (int p = 0; p < 16; p++) set_data[14*p +: 14] <= 14'(value);
    for (int c = 0; c < 4; c++) model[macro][address][half][24*c +: 24] += 24'(value);
    model[macro][address][half][126:96] += 31'd1;
    sets++;
    @(posedge clk);
    set_valid <= 1'b0;
  endtask

  function automatic logic [255:0] stored(input int macro, input int address);
    case (macro)
      0: return g_ram[0].u_ram.u_macro.memory[address];
      1: return g_ram[1].u_ram.u_macro.memory[address];
      2: return g_ram[2].u_ram.u_macro.memory[address];
      3: return g_ram[3].u_ram.u_macro.memory[address];
      4: return g_ram[4].u_ram.u_macro.memory[address];
      5: return g_ram[5].u_ram.u_macro.memory[address];
      6: return g_ram[6].u_ram.u_macro.memory[address];
      default: return g_ram[7].u_ram.u_macro.memory[address];
    endcase
  endfunction

  int pat_macro [$];
  int pat_address [$];
  int pat_half [$];

  initial begin
    string path;
    int total;
    int warm;
    int fd;
    int m, a, h;
    int seed;
    if (!$value$plusargs("total=%d", total)) total = 1000;
    if (!$value$plusargs("warm=%d", warm)) warm = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int mm = 0; mm < 8; mm++) for (int aa = 0; aa < 256; aa++) begin
      model[mm][aa][0] = '0;
      model[mm][aa][1] = '0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    clear_start <= 1'b1;
    @(posedge clk);
    clear_start <= 1'b0;
    @(posedge clk);
    while (clear_busy) @(posedge clk);
    repeat (4) @(posedge clk);

    if ($value$plusargs("pattern=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd == 0) begin
        $display("RATE FAIL: cannot open %s", path);
        $finish;
      end
      while ($fscanf(fd, "%d %d %d", m, a, h) == 3) begin
        pat_macro.push_back(m);
        pat_address.push_back(a);
        pat_half.push_back(h);
      end
      $fclose(fd);
      for (int k = 0; k < total; k++) begin
        int i;
        i = k % pat_macro.size();
        if (k == warm) measuring = 1;
        if (pat_macro[i] < 0) @(posedge clk);
        else send(pat_macro[i], pat_address[i], pat_half[i], 1 + ($urandom % 1000));
      end
      measuring = 0;
    end

    // Random updates over a few words of a few macros, with idle cycles
    if ($test$plusargs("random")) begin
      int span;
      int words;
      if (!$value$plusargs("macros=%d", span)) span = 3;
      if (!$value$plusargs("words=%d", words)) words = 5;
      for (int k = 0; k < total; k++) begin
        if ($urandom % 8 < 7) send($urandom % span, $urandom % words, $urandom % 2, 1 + ($urandom % 1000));
        else @(posedge clk);
      end
    end

    // The last run stays in the run register until another word comes, so a snapshot of an
    // unused cell pushes it out
    repeat (30) @(posedge clk);
    snapshot_cell  <= {3'd7, 8'd255, 1'b1};
    snapshot_start <= 1'b1;
    @(posedge clk);
    snapshot_start <= 1'b0;
    repeat (60) @(posedge clk);

    for (int mm = 0; mm < 8; mm++) for (int aa = 0; aa < 256; aa++) begin
      if (stored(mm, aa) !== {model[mm][aa][1], model[mm][aa][0]}) begin
        if (errors < 5) $display("macro %0d address %0d: stored %h expected %h", mm, aa, stored(mm, aa), {model[mm][aa][1], model[mm][aa][0]});
        errors++;
      end
    end
    $display("sets %0d stalls %0d rate %.4f drops %0d errors %0d updates %0d",
             sets, stall_cycles, real'(total - warm) / real'(total - warm + stall_cycles), queue_drops, errors, update_count);
    $finish;
  end
endmodule
