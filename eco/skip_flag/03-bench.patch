diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -105,7 +105,7 @@
     ]
   },
   "goal": {
-    "figure": "bench_lock_held_cycles",
+    "figure": "bench_skip_flag_reads",
     "claimed": null
   },
   "lineage": {
diff -ruN a/tb/tb_pkg.sv b/tb/tb_pkg.sv
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -119,6 +119,7 @@
   localparam int STATUS_REFUSED  = 16'h0400;
   localparam int STATUS_BUSY_A   = 16'h0800;
   localparam int STATUS_BUSY_B   = 16'h1000;
+  localparam int STATUS_SKIPPED  = 16'h2000;
 
   // COEFFICIENT INDEX MAP
   localparam int INDEX_FFE   = 0;
diff -ruN a/tb/tb_top.sv b/tb/tb_top.sv
--- a/tb/tb_top.sv
+++ b/tb/tb_top.sv
@@ -163,6 +163,9 @@
   int     impulse_level = 160;           // ADC counts, clipped by the converter
   int     impulse_period = 60;           // symbols from burst to burst
   int     impulse_length = 6;            // symbols
+  int     flag_expected = 0;             // STATUS bit 13, or -1 while it is not judged
+  string  flag_label = "SKIP at its reset value";
+  int     flag_reads = 0;
 
   // REPORTING
   task automatic fail(input string message);
@@ -183,6 +186,7 @@
     $display("frames: MAC sent %0d (dropped %0d), partner received %0d; partner sent %0d, MII RX %0d",
              mac.frames_started, mac.frames_dropped, partner.frames_received, partner.frames_sent, mac.frames_received);
     $display("mean sysclk period %0.4f ns, ADC clipping %0d and %0d samples", clock.mean_period(), afe_a.clipped, afe_b.clipped);
+    $display("STATUS bit 13 as expected in %0d reads", flag_reads);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -250,6 +254,45 @@
     logic [15:0] word;
     spi.read(address, word);
     data = int'(word);
+    if (address == REG_STATUS)
+      judge_flag(data);
+  endtask
+
+  // Every STATUS read judges bit 13 against what the run expects of it. Only a drop by the skip
+  // rule sets it, so a run that leaves SKIP at 0x800 must read 0 there throughout. Verilator
+  // copies a task into each of its calls, so the message is formatted once, in a process of its
+  // own.
+  int    flag_wrong_status;
+  int    flag_wrong_expected;
+  string flag_wrong_label;
+  event  flag_wrong;
+
+  task automatic judge_flag(input int status);
+    if (flag_expected < 0)
+      return;
+    if (((status >> 13) & 1) == flag_expected)
+      flag_reads = flag_reads + 1;
+    else begin
+      flag_wrong_status = status;
+      flag_wrong_expected = flag_expected;
+      flag_wrong_label = flag_label;
+      ->flag_wrong;
+    end
+  endtask
+
+  always @(flag_wrong)
+    fail($sformatf("STATUS bit 13 reads %0d, expected %0d, %s (STATUS %h)", (flag_wrong_status >> 13) & 1,
+                   flag_wrong_expected, flag_wrong_label, flag_wrong_status));
+
+  task automatic expect_flag(input int value, input string label);
+    flag_expected = value;
+    flag_label = label;
+  endtask
+
+  task automatic check_flag(input int value, input string label);
+    int status;
+    expect_flag(value, label);
+    reg_read(REG_STATUS, status);
   endtask
 
   task automatic reg_expect(input logic [6:0] address, input int expected, input int mask, input string label);
@@ -1988,6 +2031,9 @@
   // rail and the lock is lost within the window. In the link the filter output swings by a few
   // hundred counts about its mean, so a rail during the bursts is a fault as well.
   localparam int IMPULSE_WINDOW = 50000;     // cycles of sysclk
+  // A clean symbol decided inside the PAM5 range errs by at most half the level spacing, and a
+  // clipped impulse by about 1,000 units, so a threshold of one level spacing skips bursts alone.
+  localparam int BURST_THRESHOLD = 16'h0200;
 
   int  cycle_count = 0;
   bit  bursts_on = 1'b0;
@@ -2052,6 +2098,8 @@
     reg_write(REG_CTRL, CTRL_MANUAL);
     wait_status(STATUS_TLOCK | 15, STATUS_TLOCK | STATE_MANUAL, 200.0, "slave lock before the bursts");
     reg_write(REG_SKIP, skip_setting);
+    // A quarter of the level spacing also drops about 1% of the clean phase errors.
+    expect_flag(-1, "");
     reg_expect(REG_SKIP, skip_setting, 16'h3fff, "skip threshold");
     wait_symbols(300);
     check_mse_below(1024, "slave before the bursts");
@@ -2087,11 +2135,14 @@
       fail($sformatf("STEER read at a rail %0d times during the bursts", rail_reads));
     wait_symbols(200);
     check_mse_below(1024, "slave after the bursts");
+    check_flag(1, "after the bursts");
+    flag_after_bursts();
 
     // History freeze on a loss of lock during capture
     reg_write(REG_LOCK, 0);
     wait_status(STATUS_TLOCK, 0, 40.0, "lock lost with LOCK at 0");
-    reg_expect(REG_SKIP, 16'h3000 | skip_setting, 16'hffff, "both histories frozen");
+    reg_expect(REG_SKIP, 16'h3000 | BURST_THRESHOLD, 16'hffff, "both histories frozen");
+    check_flag(1, "after the loss of lock and the history freeze");
     history_words(0, frozen_a);
     history_words(1, frozen_b);
     wait_symbols(300);
@@ -2103,8 +2154,8 @@
       fail("history of pair B moved while frozen");
 
     // Resume pair A alone, then pair B by a start of training
-    reg_write(REG_SKIP, 16'h1000 | skip_setting);
-    reg_expect(REG_SKIP, 16'h2000 | skip_setting, 16'hffff, "pair A resumed");
+    reg_write(REG_SKIP, 16'h1000 | BURST_THRESHOLD);
+    reg_expect(REG_SKIP, 16'h2000 | BURST_THRESHOLD, 16'hffff, "pair A resumed");
     wait_symbols(300);
     history_words(0, later);
     if (later == frozen_a)
@@ -2113,7 +2164,8 @@
     if (later != frozen_b)
       fail("history of pair B moved before its resume");
     reg_write(REG_CTRL, CTRL_MANUAL | CTRL_START);
-    reg_expect(REG_SKIP, skip_setting, 16'hffff, "pair B resumed by the start of training");
+    reg_expect(REG_SKIP, BURST_THRESHOLD, 16'hffff, "pair B resumed by the start of training");
+    check_flag(1, "after the resume and the start of training");
     wait_symbols(300);
     history_words(1, later);
     if (later == frozen_b)
@@ -2127,13 +2179,14 @@
     history_words(1, frozen_b);
     reg_write(REG_LOCK, 0);
     wait_status(STATUS_TLOCK, 0, 40.0, "lock lost without capture");
-    reg_expect(REG_SKIP, skip_setting, 16'hffff, "no freeze without capture");
+    reg_expect(REG_SKIP, BURST_THRESHOLD, 16'hffff, "no freeze without capture");
     history_words(0, later);
     if (later != frozen_a)
       fail("history of pair A moved with capture off");
     history_words(1, later);
     if (later != frozen_b)
       fail("history of pair B moved with capture off");
+    flag_datapath_reset();
 
     // Skip compare on both signs of the error
     reg_write(REG_ADAPT, 0);
@@ -2146,7 +2199,16 @@
     skip_case(28, 1'b0, "error -64");
     skip_case(40, 1'b0, "error +128");
     skip_case(44, 1'b1, "error +192");
+    flag_edges();
+    reg_write(REG_TIMERS, slave_timers);
+    flag_after_idle(16'h0800, 0, "acquire with an error of +1,008 held, compared at 0x800");
+    reg_write(REG_CTRL, CTRL_MANUAL);
+    reg_write(REG_ADAPT, 1 << 5);
+    flag_after_idle(600, 1, "acquire with the kept result of +1,008 over 600");
+    reg_expect(REG_SKIP, 600, 16'hffff, "SKIP through the datapath reset");
     afe_a.fixed_on = 1'b0;
+    flag_retrain();
+    $display("FIGURE skip_flag_reads %0d", flag_reads);
   endtask
 
   // After the datapath reset f_0 is 256 and every other tap 0, so a fixed code x gives y = 16 x,
@@ -2160,10 +2222,13 @@
     error = 16 * code - 512;
     afe_a.fixed_code = code;
     wait_symbols(20);
+    reg_write(REG_STATUS, STATUS_SKIPPED);
+    check_flag(0, $sformatf("skip compare, %s with the loop off", label));
     reg_write(REG_ADAPT, 1 << 5);
     wait_symbols(100);
     reg_read(REG_STEER, steer_value);
     reg_write(REG_ADAPT, 0);
+    check_flag(skipped, $sformatf("skip compare, %s with the loop on", label));
     note($sformatf("skip compare, %s: STEER %0d", label, steer_value));
     if (skipped && steer_value != 2048)
       fail($sformatf("skip compare, %s over the threshold 128: STEER %0d, expected 2048", label, steer_value));
@@ -2173,6 +2238,272 @@
       fail($sformatf("skip compare, %s within the threshold 128: STEER %0d, expected 2176 or more", label, steer_value));
   endtask
 
+  // SKIP FLAG
+  task automatic one_burst();
+    @(negedge conv_clk);
+    afe_a.start_impulse(impulse_length, real'(impulse_level));
+    bursts_sent = bursts_sent + 1;
+    wait_symbols(impulse_length + 4);
+  endtask
+
+  // Clear and set again, with SKIP at a threshold that only bursts exceed
+  task automatic flag_after_bursts();
+    reg_write(REG_SKIP, BURST_THRESHOLD);
+    wait_symbols(4);
+    reg_write(REG_STATUS, STATUS_SKIPPED);
+    check_flag(0, "after a write of 1 to STATUS bit 13");
+    for (int i = 0; i < 6; i++) begin
+      wait_symbols(50);
+      check_flag(0, "clean symbols at the burst threshold");
+    end
+    one_burst();
+    check_flag(1, "after one burst at the burst threshold");
+
+    // Writes that leave the flag set
+    reg_write(REG_STATUS, 0);
+    check_flag(1, "after a write of 0 to STATUS");
+    reg_write(REG_STATUS, STATUS_REFUSED);
+    check_flag(1, "after a write of 1 to STATUS bit 10 alone");
+    reg_write(REG_STATUS, 16'hdfff);
+    check_flag(1, "after a write of 1 to every STATUS bit but 13");
+    wait_symbols(100);
+    check_flag(1, "later, with no burst");
+
+    reg_write(REG_STATUS, STATUS_SKIPPED);
+    check_flag(0, "after a second write of 1 to STATUS bit 13");
+    wait_symbols(100);
+    check_flag(0, "clean symbols at the burst threshold");
+    one_burst();
+    check_flag(1, "after a later burst");
+  endtask
+
+  // Datapath reset in mid-burst with the loop on. The loop is switched off inside the reset,
+  // because the bench's first read after the release fetches about 50 cycles later and a drop
+  // in between would hide a flag that the reset never cleared.
+  task automatic flag_datapath_reset();
+    int value;
+    check_flag(1, "before the datapath reset");
+    bursts_on = 1'b1;
+    wait_symbols(impulse_period + impulse_period / 2);
+    reg_write(REG_CTRL, CTRL_MANUAL | CTRL_DATAPATH_RESET);
+    for (int i = 0; i < 3; i++) begin
+      check_flag(0, "in the datapath reset during bursts");
+      wait_symbols(impulse_period / 2);
+    end
+
+    // Bit 10 set by a refused access, beside a clear bit 13
+    coef_read(0, INDEX_FFE, value);
+    reg_expect(REG_STATUS, STATUS_REFUSED, STATUS_REFUSED | STATUS_SKIPPED, "refused access in the datapath reset");
+    reg_write(REG_STATUS, STATUS_SKIPPED);
+    reg_expect(REG_STATUS, STATUS_REFUSED, STATUS_REFUSED | STATUS_SKIPPED, "bit 10 after a write of 1 to bit 13 alone");
+    reg_write(REG_STATUS, STATUS_REFUSED);
+
+    reg_write(REG_ADAPT, 0);
+    spi.cs_lag_ns = 2.0;
+    spi.cs_gap_ns = 20.0;
+    reg_write(REG_CTRL, CTRL_MANUAL);
+    check_flag(0, "first read after the datapath reset");
+    spi.cs_lag_ns = 25.0;
+    spi.cs_gap_ns = 50.0;
+    bursts_on = 1'b0;
+    wait_symbols(100);
+    check_flag(0, "after the datapath reset, loop off");
+  endtask
+
+  // EXACT EDGES
+  // One symbol at code 20 (error -192) among symbols at code 28 (error -64), with the threshold
+  // at 128 and the loop on. Counting sysclk edges from a converter clock rise, the odd sample is
+  // taken at rise FLAG_SYMBOL. Its error reaches the error register (stage 5) at edge
+  // 5 x FLAG_SYMBOL + 9, so the block sum drops a phase error at the next edge and, through the
+  // kept compare result, one symbol later. An SPI edge placed 2 ns after edge k fetches a read
+  // (edge 8) or applies a write (edge 24) at edge k + 4, so the sysclk period must be fixed.
+  localparam int FLAG_SYMBOL = 32;
+  localparam int FIRST_DROP = 5 * FLAG_SYMBOL + 10;
+  localparam int LAST_DROP = FIRST_DROP + 5;
+
+  // The converter takes the code at a rise, so the code is set at the fall before it.
+  int odd_symbol = -1;
+
+  always @(negedge conv_clk)
+    if (odd_symbol >= 0)
+      afe_a.fixed_code = (afe_a.symbol_index == odd_symbol) ? 20 : 28;
+
+  task automatic flag_access_at(input bit write, input int edge_number, output int status);
+    real         period;
+    real         origin;
+    real         start;
+    logic [15:0] word;
+
+    period = clock.period_ns;
+    @(posedge conv_clk);
+    origin = $realtime;
+    #(1.0);
+    odd_symbol = afe_a.symbol_index - 1 + FLAG_SYMBOL;
+    start = origin + period * real'(edge_number - 4) + 2.0 - spi_edge_ns(write ? 24 : 8);
+    if ($realtime > start) begin
+      fail($sformatf("STATUS access planned at edge %0d started late", edge_number));
+      return;
+    end
+    #(start - $realtime);
+    word = 0;
+    if (write)
+      spi.write(REG_STATUS, 16'(STATUS_SKIPPED));
+    else
+      spi.read(REG_STATUS, word);
+    status = int'(word);
+    wait_symbols(FLAG_SYMBOL / 2);
+    odd_symbol = -1;
+  endtask
+
+  task automatic flag_edge_case(input bit write, input int edge_number, input int fetched, input int later,
+                                input string label);
+    int status;
+    reg_write(REG_STATUS, STATUS_SKIPPED);
+    check_flag(0, $sformatf("%s, before the odd symbol", label));
+    flag_access_at(write, edge_number, status);
+    if (!write) begin
+      expect_flag(fetched, label);
+      judge_flag(status);
+    end
+    check_flag(later, $sformatf("%s, next read", label));
+  endtask
+
+  task automatic flag_edges();
+    watchdog_us = $realtime / 1000.0 + 300.0;
+    clock.vcxo_on = 1'b0;
+    clock.offset_ppm = 0.0;
+    afe_a.fixed_code = 28;
+    reg_write(REG_ADAPT, 1 << 5);
+    wait_symbols(20);
+    flag_edge_case(1'b0, FIRST_DROP, 0, 1, "read fetched at the edge of the first drop");
+    flag_edge_case(1'b0, FIRST_DROP + 1, 1, 1, "read fetched one cycle after the first drop");
+    flag_edge_case(1'b1, FIRST_DROP - 1, -1, 1, "write of 1 one cycle before the first drop");
+    flag_edge_case(1'b1, LAST_DROP, -1, 1, "write of 1 at the edge of the last drop");
+    flag_edge_case(1'b1, LAST_DROP + 1, -1, 0, "write of 1 one cycle after the last drop");
+
+    // Set for the return to idle
+    afe_a.fixed_code = 20;
+    wait_symbols(10);
+    reg_write(REG_ADAPT, 0);
+    check_flag(1, "error -192 with the loop on");
+  endtask
+
+  // RETURN TO IDLE FROM MANUAL MODE
+  // The error register and the kept compare result hold through idle and wake, where no decision
+  // is valid, and the slave's loop runs again from its first symbol in acquire. The slave leaves
+  // manual mode holding an error of +1,008 (code 127, decided +2), and SKIP is then 600 with the
+  // converter at code 28, whose energy wakes the slave alone. The restarted partition decides
+  // the sign of y between 0 and 448 in acquire, so its own errors stay within 512.
+  // - Held error compared at 0x800: only a symbol without a valid decision could compare it
+  //   again, so the flag stays 0.
+  // - Held error compared at 600: the first phase error of acquire uses the kept result and
+  //   sets the flag.
+  task automatic flag_after_idle(input int compare_threshold, input int expected, input string label);
+    watchdog_us = $realtime / 1000.0 + 300.0;
+    reg_write(REG_SKIP, compare_threshold);
+    afe_a.fixed_code = 127;
+    wait_symbols(8);
+    reg_write(REG_ADAPT, 0);
+    check_flag(1, "before the return to idle from manual mode");
+    partner.set_state(partner.P_OFF);
+    reg_write(REG_CTRL, CTRL_START);
+    wait_status(15, STATE_IDLE, 20.0, "idle after manual mode");
+    check_flag(1, "after the return to idle from manual mode");
+    reg_write(REG_SKIP, 600);
+    afe_a.fixed_code = 28;
+    reg_write(REG_STATUS, STATUS_SKIPPED);
+    check_flag(0, "idle with an error of +1,008 held");
+    expect_flag(expected ? -1 : 0, label);
+    wait_status(15, STATE_ACQUIRE, 200.0, "acquire on the fixed code's energy");
+    check_flag(expected, label);
+    wait_symbols(100);
+    check_flag(expected, $sformatf("%s, later in acquire", label));
+
+    // Back to idle without the hold
+    reg_write(REG_CTRL, CTRL_DATAPATH_RESET);
+    reg_write(REG_CTRL, 0);
+  endtask
+
+  // RETRAIN
+  // SKIP goes back to 0x800 before each training, so nothing sets the flag there and a 1 must
+  // have survived from before.
+  task automatic flag_retrain();
+    int  expected [$];
+    int  count;
+    real waited;
+
+    // Clean training from the pin reset, started as in the slave's training run
+    watchdog_us = $realtime / 1000.0 + 1000.0;
+    clock.vcxo_on = 1'b1;
+    clock.offset_ppm = 40.0;
+    set_channel(20.0);
+    partner.set_state(partner.P_OFF);
+    partner.send_bursts = 1'b1;
+    partner.drop_on_loss = 1'b1;
+    partner_timers(slave_timers, 16'h0808, 16'h4008);
+    pin_reset();
+    expect_flag(0, "training with SKIP at its reset value");
+    reg_write(REG_STEP, training_step);
+    reg_write(REG_TIMERS, slave_timers);
+    reg_write(REG_BURST, 16'h0808);
+    clear_states();
+    reg_write(REG_CTRL, CTRL_START);
+    wait_status(15, STATE_IDLE, 20.0, "idle after the start");
+    count = partner.burst_end_count;
+    waited = $realtime;
+    while (partner.burst_end_count <= count && $realtime - waited < 150000.0)
+      @(posedge sysclk);
+    if (partner.burst_end_count <= count)
+      fail("no burst from the slave in idle");
+    wait_symbols(80);
+    partner.burst_phase = partner.burst_interval - 1;
+    partner.set_state(partner.P_IDLE);
+    wait_status(STATUS_LINK, STATUS_LINK, 1300.0, "clean slave training");
+    expected = '{STATE_IDLE, STATE_WAKE, STATE_ACQUIRE, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
+    check_state_order(expected, "clean slave training");
+    for (int i = 0; i < 4; i++) begin
+      wait_symbols(100);
+      check_flag(0, "link with SKIP at 0x800");
+    end
+
+    // Burst in the link, then a retrain from snapshot 0 on a loss of lock
+    reg_write(REG_SKIP, BURST_THRESHOLD);
+    wait_symbols(4);
+    one_burst();
+    check_flag(1, "after a burst in the link");
+    reg_write(REG_SKIP, 16'h0800);
+    partner.drop_on_loss = 1'b0;
+    reg_write(REG_CTRL, CTRL_RETRAIN);
+    expect_flag(1, "through the retrain from snapshot 0");
+    clear_states();
+    reg_write(REG_LOCK, 0);
+    wait_status(15, STATE_EQUALIZER, 40.0, "retrain on the loss of lock");
+    reg_write(REG_LOCK, 16'h0400);
+    wait_status(STATUS_LINK | 15, STATUS_LINK | STATE_LINK, 400.0, "link after the retrain");
+    expected = '{STATE_LINK, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
+    check_state_order(expected, "retrain from snapshot 0");
+    check_flag(1, "after the retrain from snapshot 0");
+    reg_write(REG_STATUS, STATUS_SKIPPED);
+    check_flag(0, "link after the retrain");
+
+    // Pin reset in mid-burst with the flag set, and a read in the first frame after it
+    reg_write(REG_SKIP, BURST_THRESHOLD);
+    wait_symbols(4);
+    one_burst();
+    check_flag(1, "before the pin reset");
+    bursts_on = 1'b1;
+    wait_symbols(impulse_period + 2);
+    rst_n = 1'b0;
+    #(300.0);
+    rst_n = 1'b1;
+    #(2.0);
+    check_flag(0, "first read after the pin reset");
+    bursts_on = 1'b0;
+    reg_expect(REG_SKIP, 16'h0800, 16'hffff, "SKIP after the pin reset");
+    wait_symbols(100);
+    check_flag(0, "after the pin reset");
+  endtask
+
   // The pin reset starts released and is asserted 1 ns later, with chip select low until 2 ns
   // (SCK low). With random start values a two-state simulator sees no falling edge on a reset
   // that starts low, and the SPI frame counter, which has no clock during reset, keeps its value.
