--- a/tb/iqf_tb.sv
+++ b/tb/iqf_tb.sv
@@ -167,6 +167,8 @@
   logic [72:0] loop_line [LINKS][LOOP_DEPTH];
   bit          loop_on [LINKS];
   int          corrupt_word0 [LINKS];
+  longint      lose_sync_at [LINKS];
+  longint      last_bad_word0 [LINKS];
   logic [63:0] rx_data_next [LINKS];
   logic [7:0]  rx_k_next [LINKS];
 
@@ -227,6 +229,8 @@
     for (int l = 0; l < LINKS; l++) begin
       loop_on[l] = 1'b1;
       corrupt_word0[l] = 0;
+      lose_sync_at[l] = -1;
+      last_bad_word0[l] = -1;
       rx_data_next[l] = '0;
       rx_k_next[l] = '0;
       sink_mode[l] = SINK_READY;
@@ -273,6 +277,7 @@
 
     // loop, with word 0 marked so that it can be corrupted on the way
     loop_line[l][t % LOOP_DEPTH] = {is_word0, tx_k, tx_data};
+    if (t == lose_sync_at[l]) corrupt_word0[l] = 4;
     if (loop_on[l] && lk[l].delay >= 1 && source_cycle >= 0) begin
       logic [72:0] word = loop_line[l][source_cycle % LOOP_DEPTH];
       if (word[72] && corrupt_word0[l] > 0) begin
@@ -282,6 +287,7 @@
           default: word[8] = ~word[8];
         endcase
         corrupt_word0[l]--;
+        last_bad_word0[l] = t;
       end
       rx_data_next[l] = word[63:0];
       rx_k_next[l] = word[71:64];
@@ -1645,6 +1651,7 @@
     if (lk[0].rx_beats != beats) fail("link 0: RX beats after loss of sync");
     reg_expect(link_reg(0, REG_COMMIT), 32'h0, 32'h10);
     reg_expect(link_reg(0, REG_RX_SYNC_LOSS), 32'h1);
+    reg_expect(link_reg(0, REG_RTD), 32'(lk[0].delay));
     reg_expect(link_reg(2, REG_RX_SYNC_LOSS), 32'h0);
     check_rtd(2, lk[2].delay);
     check_received(2, 4);
@@ -1652,6 +1659,229 @@
     wait_sync(4'b0010, 4000);
   endtask
 
+  // round-trip delay and sync
+
+  // core cycles kept for each register read
+  localparam int READ_CYCLES = 32;
+  localparam longint EDGE_MARGIN_PS = 1000;
+
+  longint core_reference_cycle;
+  longint core_reference_ps;
+  longint core_period_ps;
+  longint reg_reference_ps;
+  longint reg_period_ps;
+
+  // $realtime goes through a variable: cast within an expression, Verilator drops its fraction
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // release edge and clock phases
+  task automatic take_clock_references(output longint release_cycle);
+    @(negedge clk_core);
+    release_cycle = cycle - 1 - edge_index;
+    core_reference_cycle = cycle;
+    @(posedge clk_core);
+    core_reference_ps = now_ps();
+    @(posedge clk_core);
+    core_period_ps = now_ps() - core_reference_ps;
+    @(posedge clk_reg);
+    reg_reference_ps = now_ps();
+    @(posedge clk_reg);
+    reg_period_ps = now_ps() - reg_reference_ps;
+  endtask
+
+  function automatic longint core_edge_ps(longint t);
+    return core_reference_ps + (t - core_reference_cycle) * core_period_ps;
+  endfunction
+
+  // word 0 out of the loop
+  function automatic longint rx_word0_cycle(longint release_cycle, int h, int x, int delay);
+    return release_cycle + FIRST_WORD0_EDGE + longint'(h) * CYCLES_PER_HYPERFRAME + longint'(x) * WORD0_PERIOD + delay;
+  endfunction
+
+  // The port takes a read's status word at the fourth core edge after the first one that follows
+  // the clk_reg edge taking reg_req: two synchronizer stages, then IDLE, DECODE and ACT. Returns
+  // that clk_reg edge for a word taken from first to last, a margin away from the core edges.
+  function automatic longint request_edge_ps(longint first, longint last);
+    longint request = reg_reference_ps;
+    longint start;
+    if (core_edge_ps(first - 5) > request)
+      request += (core_edge_ps(first - 5) - request) / reg_period_ps * reg_period_ps;
+    while (1) begin
+      start = core_reference_cycle + (request - core_reference_ps) / core_period_ps + 1;
+      if (start + 4 > last) return -1;
+      if (start + 4 >= first && core_edge_ps(start) - request >= EDGE_MARGIN_PS
+          && request - core_edge_ps(start - 1) >= EDGE_MARGIN_PS)
+        return request;
+      request += reg_period_ps;
+    end
+  endfunction
+
+  // The bench also runs on netlists and reaches nothing inside dut, so taken, the core edge at
+  // which the status word was taken, is counted from the clocks it drives.
+  task automatic read_rtd_taken(int l, longint first, longint last, output logic [31:0] value,
+                                output longint taken);
+    longint request = request_edge_ps(first, last);
+    longint start = -1;
+    value = 'x;
+    taken = -1;
+    if (request < 0) begin
+      fail($sformatf("link %0d: no clk_reg edge for an RTD read taken at cycles %0d to %0d", l, first, last));
+      return;
+    end
+    if (now_ps() > request - 4 * reg_period_ps) begin
+      fail($sformatf("link %0d: register port busy at %0t, RTD read planned for cycle %0d", l, $realtime, first));
+      return;
+    end
+    while (now_ps() < request - reg_period_ps * 3 / 2 - EDGE_MARGIN_PS) @(negedge clk_reg);
+    fork
+      reg_read(link_reg(l, REG_RTD), value);
+      begin
+        @(posedge reg_req);
+        @(posedge clk_reg);
+        start = cycle;
+      end
+    join
+    taken = start + 4;
+  endtask
+
+  // stat_rx_sync_loss pulses in the cycle that ends three edges after the fourth bad word 0 leaves
+  // the loop, so a read taken at lost + 4 is the first that must see valid 0
+  task automatic expect_rtd_after_loss(int l, longint lost, int delay);
+    logic [31:0] value;
+    longint taken;
+    read_rtd_taken(l, lost + 4, lost + 4, value, taken);
+    if (last_bad_word0[l] != lost)
+      fail($sformatf("link %0d: fourth bad word 0 left the loop at cycle %0d, planned for %0d", l, last_bad_word0[l],
+                     lost));
+    if (taken != lost + 4)
+      fail($sformatf("link %0d: RTD read taken at cycle %0d, not in the cycle after the loss pulse (%0d)", l, taken,
+                     lost + 4));
+    if (value !== 32'(delay))
+      fail($sformatf("link %0d: RTD reads %h in the cycle after the loss of sync, expected valid 0 and %0d cycles", l,
+                     value, delay));
+  endtask
+
+  // each link in turn loses sync in mid-traffic, then at a hyperframe's word 0; then a core reset
+  task automatic run_rtd_sync();
+    int first_delays [LINKS] = '{40, 64, 88, 112};
+    int reset_delays [LINKS] = '{21, 34, 47, 60};
+    int delays [LINKS];
+    int new_delays [LINKS];
+    int lost_frames [LINKS];
+    table_t tables [LINKS];
+    longint release_cycle;
+    longint ready;
+    longint lost;
+    longint regained;
+    longint taken;
+    longint beats;
+    logic [31:0] value;
+    int x;
+    deadline = 600us;
+    for (int l = 0; l < LINKS; l++) begin
+      lk[l].delay = first_delays[l];
+      use_round_robin(l, 8);
+      tables[l] = design_point();
+    end
+    power_on_reset();
+    take_clock_references(release_cycle);
+
+    // Link l loses sync in hyperframe l + 1 once the link before it has regained, its delay moved
+    // by a few cycles until a clk_reg edge fits the read into the cycle after the loss pulse. The
+    // new delay replays the hyperframe's word 0 96 cycles after the loss, to regain within one.
+    ready = rx_word0_cycle(release_cycle, 1, 0, first_delays[LINKS - 1] + 3) + 5 * READ_CYCLES;
+    for (int l = 0; l < LINKS; l++) begin
+      x = 8;
+      delays[l] = first_delays[l];
+      while (rx_word0_cycle(release_cycle, l + 1, x, delays[l]) < ready) x++;
+      while (request_edge_ps(rx_word0_cycle(release_cycle, l + 1, x, delays[l]) + 4,
+                             rx_word0_cycle(release_cycle, l + 1, x, delays[l]) + 4) < 0)
+        delays[l]++;
+      lost_frames[l] = x;
+      new_delays[l] = delays[l] + x * WORD0_PERIOD + 96;
+      if (l > 0 && new_delays[l] < new_delays[l - 1] + 8 * READ_CYCLES)
+        new_delays[l] = new_delays[l - 1] + 8 * READ_CYCLES;
+      while (request_edge_ps(rx_word0_cycle(release_cycle, LINKS + 2, 0, new_delays[l]) + 4,
+                             rx_word0_cycle(release_cycle, LINKS + 2, 0, new_delays[l]) + 4) < 0)
+        new_delays[l]++;
+      ready = rx_word0_cycle(release_cycle, l + 2, 0, new_delays[l]) + 4 * READ_CYCLES;
+      lk[l].delay = delays[l];
+      lose_sync_at[l] = rx_word0_cycle(release_cycle, l + 1, x - 3, delays[l]) - WORD0_PERIOD / 2;
+      note($sformatf("link %0d: delay %0d, loses sync at frame %0d of hyperframe %0d, then delay %0d", l, delays[l], x,
+                     l + 1, new_delays[l]));
+    end
+    check_identity();
+    require_design_point();
+    start_traffic(4'b1111, tables, tables);
+
+    // first delays
+    wait_until(rx_word0_cycle(release_cycle, 1, 0, delays[LINKS - 1]) + 8);
+    for (int l = 0; l < LINKS; l++) check_rtd(l, delays[l]);
+
+    for (int l = 0; l < LINKS; l++) begin
+      // loss in mid-traffic
+      lost = rx_word0_cycle(release_cycle, l + 1, lost_frames[l], delays[l]);
+      regained = rx_word0_cycle(release_cycle, l + 2, 0, new_delays[l]);
+      beats = lk[l].rx_beats;
+      wait_until(lost - WORD0_PERIOD);
+      if (lk[l].rx_beats == beats) fail($sformatf("link %0d: no RX beats before the loss of sync", l));
+      expect_rtd_after_loss(l, lost, delays[l]);
+      lk[l].delay = new_delays[l];
+      reg_expect(link_reg(l, REG_RTD), 32'(delays[l]));
+      reg_expect(link_reg(l, REG_COMMIT), 32'h0, 32'h10);
+      reg_expect(link_reg(l, REG_RX_SYNC_LOSS), 32'h1);
+      for (int o = 0; o < LINKS; o++)
+        if (o != l) check_rtd(o, o < l ? new_delays[o] : delays[o]);
+
+      // clear until the first hyperframe
+      for (int p = 1; p < 8; p++) begin
+        wait_until(lost + p * CYCLES_PER_HYPERFRAME / 8);
+        reg_expect(link_reg(l, REG_RTD), 32'(delays[l]));
+        reg_expect(link_reg(l, REG_COMMIT), 32'h0, 32'h10);
+      end
+      read_rtd_taken(l, regained - 20, regained, value, taken);
+      if (value !== 32'(delays[l]))
+        fail($sformatf("link %0d: RTD reads %h in sync before the first hyperframe, taken at cycle %0d", l, value,
+                       taken));
+
+      // first hyperframe, new delay
+      wait_until(regained + 8);
+      check_rtd(l, new_delays[l]);
+      reg_expect(link_reg(l, REG_COMMIT), 32'h10, 32'h10);
+    end
+
+    // loss at a hyperframe's word 0
+    for (int l = 0; l < LINKS; l++)
+      lose_sync_at[l] = rx_word0_cycle(release_cycle, LINKS + 2, -3, new_delays[l]) - WORD0_PERIOD / 2;
+    for (int l = 0; l < LINKS; l++) begin
+      lost = rx_word0_cycle(release_cycle, LINKS + 2, 0, new_delays[l]);
+      expect_rtd_after_loss(l, lost, new_delays[l]);
+      reg_expect(link_reg(l, REG_RTD), 32'(new_delays[l]));
+      reg_expect(link_reg(l, REG_RX_SYNC_LOSS), 32'h2);
+      for (int o = 0; o < LINKS; o++)
+        if (o < l) reg_expect(link_reg(o, REG_RTD), 32'(new_delays[o]));
+        else if (o > l) check_rtd(o, new_delays[o]);
+    end
+
+    // core reset out of sync
+    for (int l = 0; l < LINKS; l++) lk[l].delay = reset_delays[l];
+    pulse_reset(RESET_CORE, RESET_CORE_CYCLES);
+    read_after_core_reset(link_reg(0, REG_RTD), 32'h0);
+    for (int l = 1; l < LINKS; l++) reg_expect(link_reg(l, REG_RTD), 32'h0);
+    take_clock_references(release_cycle);
+    wait_until(rx_word0_cycle(release_cycle, 0, FRAMES_PER_HYPERFRAME / 2, 0));
+    for (int l = 0; l < LINKS; l++) reg_expect(link_reg(l, REG_RTD), 32'h0);
+    wait_until(rx_word0_cycle(release_cycle, 1, 0, reset_delays[LINKS - 1]) + 8);
+    for (int l = 0; l < LINKS; l++) begin
+      check_rtd(l, reset_delays[l]);
+      reg_expect(link_reg(l, REG_COMMIT), 32'h10, 32'h10);
+    end
+  endtask
+
   // random legal tables, at most the given samples a frame
 
   function automatic table_t random_table(int max_samples);
@@ -2036,6 +2266,7 @@
       "resets":       run_resets();
       "shift":        run_shift();
       "sync":         run_sync();
+      "rtd_sync":     run_rtd_sync();
       "random":       run_random();
       "corners":      run_corners();
       default:        fail($sformatf("unknown run %s", test_name));
