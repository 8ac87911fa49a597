--- a/design.json
+++ b/design.json
@@ -80,13 +80,13 @@
       "+test=train_slave",
       "+test=idle_wake",
       "+test=drop_lock",
-      "+test=resets",
       "+test=spi",
       "+test=fecho_both",
       "+test=snapshot",
-      "+test=pcs_lock",
+      "+test=lock_resets",
       "+test=long_timers",
-      "+test=impulse"
+      "+test=impulse",
+      "+test=retrain"
     ],
     "timescale": "1ns/1ps"
   },
@@ -105,7 +105,7 @@
     ]
   },
   "goal": {
-    "figure": "bench_skip_flag_reads",
+    "figure": "bench_retrain_lock_cycles",
     "claimed": null
   },
   "lineage": {
diff -ruN a/tb/tb_top.sv b/tb/tb_top.sv
--- a/tb/tb_top.sv
+++ b/tb/tb_top.sv
@@ -2188,12 +2188,18 @@
       fail("history of pair B moved with capture off");
     flag_datapath_reset();
 
-    // Skip compare on both signs of the error
+    // Skip compare on both signs of the error. The rule drops nothing without the timing lock,
+    // which the datapath reset clears and LOCK at 0 keeps clear. LOCK at 0xffff then sets it,
+    // since no mean-square error here comes near that value, and the compare is judged with it.
     reg_write(REG_ADAPT, 0);
     reg_write(REG_CTRL, CTRL_MANUAL | CTRL_DATAPATH_RESET);
+    reg_write(REG_LOCK, 0);
     reg_write(REG_CTRL, CTRL_MANUAL);
     reg_write(REG_SKIP, 16'h0080);
     afe_a.fixed_on = 1'b1;
+    skip_case(20, 1'b0, "error -192 with the lock clear");
+    reg_write(REG_LOCK, 16'hffff);
+    wait_status(STATUS_TLOCK, STATUS_TLOCK, 40.0, "lock in manual mode with LOCK at 0xffff");
     skip_case(20, 1'b1, "error -192");
     skip_case(24, 1'b0, "error -128");
     skip_case(28, 1'b0, "error -64");
@@ -2204,7 +2210,7 @@
     flag_after_idle(16'h0800, 0, "acquire with an error of +1,008 held, compared at 0x800");
     reg_write(REG_CTRL, CTRL_MANUAL);
     reg_write(REG_ADAPT, 1 << 5);
-    flag_after_idle(600, 1, "acquire with the kept result of +1,008 over 600");
+    flag_after_idle(600, 0, "acquire after the restart cleared the lock, kept result of +1,008 over 600");
     reg_expect(REG_SKIP, 600, 16'hffff, "SKIP through the datapath reset");
     afe_a.fixed_on = 1'b0;
     flag_retrain();
@@ -2396,15 +2402,19 @@
   // the sign of y between 0 and 448 in acquire, so its own errors stay within 512.
   // - Held error compared at 0x800: only a symbol without a valid decision could compare it
   //   again, so the flag stays 0.
-  // - Held error compared at 600: the first phase error of acquire uses the kept result and
-  //   sets the flag.
+  // - Held error compared at 600: the first phase error of acquire uses the kept result, but the
+  //   restart has cleared the lock, so nothing is dropped and the flag stays 0.
+  // The drop before the return needs the lock, so LOCK is at 0xffff until then.
   task automatic flag_after_idle(input int compare_threshold, input int expected, input string label);
     watchdog_us = $realtime / 1000.0 + 300.0;
     reg_write(REG_SKIP, compare_threshold);
+    reg_write(REG_LOCK, 16'hffff);
+    wait_status(STATUS_TLOCK, STATUS_TLOCK, 40.0, "lock in manual mode before the return to idle");
     afe_a.fixed_code = 127;
     wait_symbols(8);
     reg_write(REG_ADAPT, 0);
     check_flag(1, "before the return to idle from manual mode");
+    reg_write(REG_LOCK, 16'h0400);
     partner.set_state(partner.P_OFF);
     reg_write(REG_CTRL, CTRL_START);
     wait_status(15, STATE_IDLE, 20.0, "idle after manual mode");
@@ -2416,6 +2426,7 @@
     expect_flag(expected ? -1 : 0, label);
     wait_status(15, STATE_ACQUIRE, 200.0, "acquire on the fixed code's energy");
     check_flag(expected, label);
+    reg_expect(REG_STATUS, 0, STATUS_TLOCK, "timing lock in acquire after the return to idle");
     wait_symbols(100);
     check_flag(expected, $sformatf("%s, later in acquire", label));
 
@@ -2504,6 +2515,400 @@
     check_flag(0, "after the pin reset");
   endtask
 
+  // RETRAIN WITH THE THRESHOLD LEFT SET
+  // The slave trains once, SKIP is set to a quarter of the level spacing, and the slave then
+  // retrains by each route in turn with SKIP left there. Before each pull-in the far-end pulses
+  // of both pairs move 6 ns earlier, so the loop starts about 7.4 ns into the pre-cursor edge,
+  // where idle symbols give errors of about 350 rms and nearly every phase error is over the
+  // threshold. The sysclk offset is 0, so the sampling point stands still while the loop is off.
+  // A smaller step is not enough: the FFE, adapting in equalizer training, lowers its gain until
+  // the mean-square error at the displaced point falls below LOCK, and the errors of half the
+  // symbols fall below the threshold. The acquire time is the reset one of 4 units, in which the
+  // FFE holds.
+  localparam int  RETRAIN_BOUND = 15360;          // cycles of sysclk, 3,072 symbols
+  localparam int  RETRAIN_THRESHOLD = 16'h0080;
+  localparam int  RETRAIN_TIMERS = 16'h1247;      // solo one unit over acquire and equalizer
+  localparam real RETRAIN_STEP_NS = 6.0;
+
+  int retrain_slowest = 0;
+
+  task automatic displace_sampling();
+    afe_a.far_delay_ns = afe_a.far_delay_ns - RETRAIN_STEP_NS;
+    afe_b.far_delay_ns = afe_b.far_delay_ns - RETRAIN_STEP_NS;
+  endtask
+
+  // Polls STATUS from a retrain's trigger until timing lock. The pull-in starts after the last
+  // poll that reads a state other than enable_state, or for the retrain from snapshot 0
+  // (enable_state -1) the last poll that reads the lock still set. The lock rises before the
+  // first poll that reads it, so the count between those two polls is never short of the true
+  // one and exceeds it by two polls at most. The flag is cleared once the lock reads 0, and every
+  // later read without the lock must find it clear. Reads with the lock are not judged, because
+  // clean symbols over the threshold may be dropped as soon as the lock is set.
+  task automatic retrain_lock(input string route, input int enable_state, input bit restore_lock,
+                              input bit step_in_idle, output int cycles);
+    int  status;
+    int  start_cycle;
+    int  poll_cycle;
+    int  previous_cycle;
+    int  enable_cycle;
+    int  limit;
+    int  errors_before;
+    bit  unlocked;
+    bit  judged;
+    bit  stepped;
+    bit  early;
+
+    errors_before = errors;
+    start_cycle = cycle_count;
+    previous_cycle = cycle_count;
+    enable_cycle = -1;
+    limit = 2 * RETRAIN_BOUND;
+    unlocked = 1'b0;
+    judged = 1'b0;
+    stepped = 1'b0;
+    early = 1'b0;
+    cycles = -1;
+    expect_flag(-1, "");
+    forever begin
+      read_status(status);
+      poll_cycle = cycle_count;
+
+      // Pull-in before the lock
+      if (judged && (status & STATUS_TLOCK) == 0) begin
+        if ((status & STATUS_SKIPPED) == 0)
+          flag_reads = flag_reads + 1;
+        else begin
+          fail($sformatf("retrain by %s: STATUS bit 13 set before the lock (STATUS %h)", route, status));
+          judged = 1'b0;
+        end
+      end
+
+      // Lock cleared
+      if (!unlocked && (status & STATUS_TLOCK) == 0) begin
+        unlocked = 1'b1;
+        if (enable_state < 0)
+          enable_cycle = previous_cycle;
+        if (restore_lock)
+          reg_write(REG_LOCK, 16'h0400);
+        reg_write(REG_STATUS, STATUS_SKIPPED);
+        judged = 1'b1;
+      end
+      if (step_in_idle && !stepped && unlocked && (status & 15) == STATE_IDLE) begin
+        displace_sampling();
+        stepped = 1'b1;
+      end
+
+      // Loop enable and lock. The restart or the reset cleared the lock, and no decision in idle
+      // or wake can set it again before acquire.
+      if (unlocked && enable_cycle < 0 && (status & 15) == enable_state) begin
+        enable_cycle = previous_cycle;
+        if ((status & STATUS_TLOCK) != 0)
+          fail($sformatf("retrain by %s: timing lock set at the entry to state %0d (STATUS %h)", route,
+                         enable_state, status));
+      end
+      if (unlocked && enable_cycle < 0 && (status & STATUS_TLOCK) != 0 && !early) begin
+        fail($sformatf("retrain by %s: timing lock set again before state %0d (STATUS %h)", route, enable_state,
+                       status));
+        early = 1'b1;
+      end
+      if (enable_cycle >= 0 && (status & STATUS_TLOCK) != 0) begin
+        cycles = poll_cycle - enable_cycle;
+        break;
+      end
+      if (enable_cycle < 0 && poll_cycle - start_cycle > 100000) begin
+        fail($sformatf("retrain by %s: state %0d not reached within 100,000 cycles (STATUS %h)", route,
+                       enable_state, status));
+        return;
+      end
+      if (enable_cycle >= 0 && poll_cycle - enable_cycle > limit) begin
+        int mse_a;
+        int mse_b;
+        reg_read(REG_MSE_A, mse_a);
+        reg_read(REG_MSE_B, mse_b);
+        fail($sformatf("retrain by %s: no timing lock within %0d cycles of the start of the pull-in (STATUS %h, MSE_A %0d MSE_B %0d)",
+                       route, limit, status, mse_a, mse_b));
+        cycles = limit;
+        break;
+      end
+      previous_cycle = poll_cycle;
+    end
+
+    note($sformatf("retrain by %s: timing lock at most %0d cycles after the pull-in started, STATUS %h", route,
+                   cycles, status));
+    if (cycles > retrain_slowest)
+      retrain_slowest = cycles;
+    if (cycles > RETRAIN_BOUND && cycles < limit)
+      fail($sformatf("retrain by %s: timing lock %0d cycles after the pull-in started, beyond the bound of %0d", route,
+                     cycles, RETRAIN_BOUND));
+
+    // Release 1.1 software turns the rule off until the lock, so the next route starts clean
+    if (errors != errors_before) begin
+      reg_write(REG_SKIP, 16'h0800);
+      wait_status(STATUS_TLOCK, STATUS_TLOCK, 200.0, $sformatf("lock after %s at the reset SKIP", route));
+      reg_write(REG_SKIP, RETRAIN_THRESHOLD);
+    end
+  endtask
+
+  task automatic retrain_link(input int expected [$], input string route);
+    wait_status(STATUS_LINK | 15, STATUS_LINK | STATE_LINK, 400.0, $sformatf("link after the retrain by %s", route));
+    check_state_order(expected, $sformatf("retrain by %s", route));
+    reg_expect(REG_SKIP, RETRAIN_THRESHOLD, 16'hffff, $sformatf("SKIP after the retrain by %s", route));
+  endtask
+
+  task automatic test_retrain();
+    int expected [$];
+    int cycles;
+
+    watchdog_us = 2500.0;
+    strap_train = 1'b0;
+    strap_master = 1'b0;
+    role_master = 1'b0;
+    clock.vcxo_on = 1'b1;
+    clock.offset_ppm = 0.0;
+    set_channel(20.0);
+    partner.die_master = 1'b0;
+    partner.follow_die = 1'b0;
+    partner.symbol_ns = 40.0;
+    partner.send_bursts = 1'b1;
+    partner.drop_on_loss = 1'b1;
+    partner_timers(RETRAIN_TIMERS, 16'h0808, 16'h4008);
+    pin_reset();
+    reg_write(REG_STEP, training_step);
+    reg_write(REG_TIMERS, RETRAIN_TIMERS);
+    reg_write(REG_BURST, 16'h0808);
+    reg_write(REG_CTRL, CTRL_START);
+    wait_status(15, STATE_IDLE, 20.0, "idle after the start");
+    partner.set_state(partner.P_IDLE);
+    wait_status(STATUS_LINK | STATUS_TLOCK, STATUS_LINK | STATUS_TLOCK, 1300.0, "first training");
+    reg_write(REG_SKIP, RETRAIN_THRESHOLD);
+    expect_flag(-1, "");
+    wait_symbols(100);
+
+    // Loss of lock in the link with CTRL bit 2
+    partner.drop_on_loss = 1'b0;
+    reg_write(REG_CTRL, CTRL_RETRAIN);
+    clear_states();
+    displace_sampling();
+    reg_write(REG_LOCK, 0);
+    retrain_lock("loss of lock with CTRL bit 2", -1, 1'b1, 1'b0, cycles);
+    expected = '{STATE_LINK, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
+    retrain_link(expected, "loss of lock with CTRL bit 2");
+
+    // Return to idle on a loss of lock in the link
+    partner.drop_on_loss = 1'b1;
+    reg_write(REG_CTRL, 0);
+    clear_states();
+    reg_write(REG_LOCK, 0);
+    retrain_lock("return to idle", STATE_ACQUIRE, 1'b1, 1'b1, cycles);
+    expected = '{STATE_LINK, STATE_IDLE, STATE_WAKE, STATE_ACQUIRE, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
+    retrain_link(expected, "return to idle");
+
+    // Start of training from the idle state that a datapath reset leaves without the strap
+    clear_states();
+    reg_write(REG_CTRL, CTRL_DATAPATH_RESET);
+    displace_sampling();
+    reg_write(REG_CTRL, 0);
+
+    // The partner sends a burst every 512 symbols, which must not wake the die before the start
+    wait_symbols(600);
+    reg_expect(REG_STATUS, STATE_IDLE, STATUS_TLOCK | 15, "idle after the datapath reset, before the start");
+    reg_write(REG_CTRL, CTRL_START);
+    retrain_lock("start of training", STATE_ACQUIRE, 1'b0, 1'b0, cycles);
+    expected = '{STATE_IDLE, STATE_WAKE, STATE_ACQUIRE, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
+    retrain_link(expected, "start of training");
+
+    // Datapath reset pulse, with the strap starting training at its end
+    strap_train = 1'b1;
+    clear_states();
+    reg_write(REG_CTRL, CTRL_DATAPATH_RESET);
+    displace_sampling();
+    reg_write(REG_CTRL, 0);
+    retrain_lock("datapath reset pulse", STATE_ACQUIRE, 1'b0, 1'b0, cycles);
+    expected = '{STATE_IDLE, STATE_WAKE, STATE_ACQUIRE, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
+    retrain_link(expected, "datapath reset pulse");
+    $display("FIGURE retrain_lock_cycles %0d", retrain_slowest);
+  endtask
+
+  // SKIP AND FREEZE EDGES
+  // Manual slave with the converter of pair A at fixed codes, the sysclk period fixed, and
+  // LOCK at 0xffff so that the detector holds the lock until LOCK is written 0. The adapt bits
+  // stay 0, so y is 16 times the code, as in the skip compare above.
+  localparam int EDGES_ADAPT = (1 << 5) | (1 << 7);     // timing loop and history capture
+
+  task automatic edges_lock();
+    reg_write(REG_LOCK, 16'hffff);
+    wait_status(STATUS_TLOCK, STATUS_TLOCK, 40.0, "lock with LOCK at 0xffff");
+  endtask
+
+  // Start of a symbol period, as a time from which sysclk edges are counted
+  task automatic phase_origin(output real origin);
+    @(posedge conv_clk);
+    @(posedge sysclk);
+    origin = $realtime - clock.period_ns;
+  endtask
+
+  // A write whose SCK edge 24 comes 2 ns after sysclk edge k - 4 from the origin reaches its
+  // register at edge k.
+  task automatic write_at(input real origin, input int edge_number, input logic [6:0] address, input int data,
+                          input string label);
+    real start;
+    start = origin + clock.period_ns * real'(edge_number - 4) + 2.0 - spi_edge_ns(24);
+    if ($realtime > start) begin
+      fail($sformatf("%s: write planned at edge %0d started late", label, edge_number));
+      return;
+    end
+    #(start - $realtime);
+    spi.write(address, 16'(data));
+  endtask
+
+  // RESUME AT THE LOSS OF LOCK
+  // LOCK written 0 at edge 152 clears the lock at LOCK_CHANGE_EDGE, and a loss of lock during
+  // capture freezes both histories. A resume of pair A that reaches SKIP at that edge plus offset
+  // either comes first, and the freeze then stands, or meets or follows the loss and leaves pair
+  // A capturing. Pair B, never resumed, shows that the freeze came. The resume wins in the cycle
+  // of the loss-of-lock pulse, which the documents place only inside the chip, so the offset at
+  // which the outcome turns is pinned where the silicon puts it: a resume that reaches SKIP at
+  // the edge at which STATUS bit 5 falls wins.
+  localparam int RESUME_FIRST_WIN = 0;     // offset from LOCK_CHANGE_EDGE
+
+  task automatic resume_at_loss(input int offset);
+    real origin;
+    int  skip_value;
+    bit  frozen;
+    string label;
+
+    label = $sformatf("resume of pair A at %0d cycles from the loss of lock", offset);
+    reg_write(REG_SKIP, 16'h3000 | 16'h0800);
+    reg_expect(REG_SKIP, 16'h0800, 16'hffff, $sformatf("%s, before", label));
+    edges_lock();
+    phase_origin(origin);
+    write_at(origin, LOCK_WRITE_EDGE + 4, REG_LOCK, 0, label);
+    write_at(origin, LOCK_CHANGE_EDGE + offset, REG_SKIP, 16'h1000 | 16'h0800, label);
+    wait_symbols(4);
+    reg_read(REG_SKIP, skip_value);
+    reg_expect(REG_STATUS, 0, STATUS_TLOCK, label);
+    frozen = (skip_value & 16'h1000) != 0;
+    note($sformatf("%s: SKIP %h", label, skip_value));
+    if ((skip_value & 16'h2000) == 0)
+      fail($sformatf("%s: pair B not frozen by the loss of lock (SKIP %h)", label, skip_value));
+    if (frozen && offset >= RESUME_FIRST_WIN)
+      fail($sformatf("%s: pair A frozen, expected the resume to win (SKIP %h)", label, skip_value));
+    if (!frozen && offset < RESUME_FIRST_WIN)
+      fail($sformatf("%s: pair A capturing, expected the freeze after the resume (SKIP %h)", label, skip_value));
+  endtask
+
+  // SKIP WRITE AT A COMPARE
+  // The odd symbol of the exact edges above, with error -192, is compared at FIRST_DROP and its
+  // kept result at LAST_DROP. A compare at edge E uses the threshold held before E, so a write
+  // that reaches SKIP at E is not seen by that compare, and one at E - 1 is. A kept result keeps
+  // the value that it was compared with.
+  task automatic skip_write_at(input int held, input int written, input int edge_number, input int expected,
+                               input string label);
+    real origin;
+    reg_write(REG_SKIP, held);
+    wait_symbols(4);
+    reg_write(REG_STATUS, STATUS_SKIPPED);
+    check_flag(0, $sformatf("%s, before the odd symbol", label));
+    @(posedge conv_clk);
+    origin = $realtime;
+    #(1.0);
+    odd_symbol = afe_a.symbol_index - 1 + FLAG_SYMBOL;
+    write_at(origin, edge_number, REG_SKIP, written, label);
+    wait_symbols(FLAG_SYMBOL / 2);
+    odd_symbol = -1;
+    check_flag(expected, label);
+  endtask
+
+  // HISTORY AFTER THE DATAPATH RESET
+  // The converter of pair A gives the symbol index as its code, so RAM row r holds the code
+  // c + r for one c once 256 symbols are captured. A frozen read at address a returns row
+  // P + a for the stopped write pointer P. After the datapath reset the pointer is 0 and
+  // address A returns row A, so the frozen word of address a reads at address P + a.
+  bit ramp_on = 1'b0;
+
+  always @(negedge conv_clk)
+    if (ramp_on)
+      afe_a.fixed_code = afe_a.symbol_index & 255;
+
+  task automatic history_after_reset();
+    int          addresses [5];
+    logic [31:0] frozen [5];
+    logic [31:0] word;
+    int          pointer;
+    int          skip_value;
+
+    addresses = '{0, 1, 127, 254, 255};
+    ramp_on = 1'b1;
+    reg_write(REG_SKIP, 16'h3000 | 16'h0800);
+    edges_lock();
+    wait_symbols(300);
+    reg_write(REG_LOCK, 0);
+    wait_status(STATUS_TLOCK, 0, 40.0, "loss of lock during capture");
+    ramp_on = 1'b0;
+    reg_expect(REG_SKIP, 16'h3800, 16'hffff, "both histories frozen before the datapath reset");
+    foreach (addresses[i])
+      mem_read(0, 1, addresses[i], frozen[i]);
+    foreach (addresses[i])
+      if (frozen[i][7:0] != 8'(frozen[0][7:0] + addresses[i]))
+        fail($sformatf("frozen history word %0d holds code %0d, word 0 code %0d, so the ramp was not captured",
+                       addresses[i], frozen[i][7:0], frozen[0][7:0]));
+
+    // Capture off through the reset, so that nothing writes the RAM before the reads
+    reg_write(REG_ADAPT, 0);
+    reg_write(REG_CTRL, CTRL_MANUAL | CTRL_DATAPATH_RESET);
+    reg_write(REG_CTRL, CTRL_MANUAL);
+    reg_read(REG_SKIP, skip_value);
+    if ((skip_value & 16'h3000) != 0)
+      fail($sformatf("freeze not ended by the datapath reset (SKIP %h)", skip_value));
+    mem_read(0, 1, 0, word);
+    pointer = int'(8'(frozen[0][7:0] - word[7:0]));
+    note($sformatf("history after the datapath reset: stopped write pointer %0d", pointer));
+    foreach (addresses[i]) begin
+      mem_read(0, 1, (pointer + addresses[i]) & 255, word);
+      if (word != frozen[i])
+        fail($sformatf("history word %0d after the datapath reset is %h, expected the frozen word %0d, %h",
+                       (pointer + addresses[i]) & 255, word, addresses[i], frozen[i]));
+    end
+    if (pointer != 0) begin
+      mem_read(0, 1, 255, word);
+      if (word == frozen[4])
+        fail("history word 255 after the datapath reset is still the last word before the loss of lock");
+    end
+  endtask
+
+  task automatic test_skip_edges();
+    watchdog_us = $realtime / 1000.0 + 400.0;
+    strap_master = 1'b0;
+    role_master = 1'b0;
+    clock.vcxo_on = 1'b0;
+    clock.offset_ppm = 0.0;
+    set_channel(0.0);
+    partner.set_state(partner.P_OFF);
+    pin_reset();
+    afe_a.fixed_on = 1'b1;
+    afe_a.fixed_code = 28;
+    reg_write(REG_ADAPT, EDGES_ADAPT);
+    reg_write(REG_CTRL, CTRL_MANUAL);
+    wait_status(15, STATE_MANUAL, 20.0, "manual mode");
+
+    // Resume at the loss of lock
+    for (int offset = -2; offset <= 2; offset++)
+      resume_at_loss(offset);
+
+    // SKIP write at a compare
+    edges_lock();
+    skip_write_at(16'h0800, 16'h0080, FIRST_DROP - 1, 1, "SKIP 0x080 from the edge before the odd compare");
+    skip_write_at(16'h0800, 16'h0080, FIRST_DROP, 0, "SKIP 0x080 from the edge of the odd compare");
+    skip_write_at(16'h0080, 16'h0800, FIRST_DROP - 1, 0, "SKIP 0x800 from the edge before the odd compare");
+    skip_write_at(16'h0080, 16'h0800, FIRST_DROP, 1, "SKIP 0x800 from the edge of the odd compare");
+    skip_write_at(16'h0800, 16'h0080, LAST_DROP - 1, 0, "SKIP 0x080 from the edge before the kept compare");
+
+    // History after the datapath reset
+    reg_write(REG_SKIP, 16'h0800);
+    history_after_reset();
+    afe_a.fixed_on = 1'b0;
+  endtask
+
   // The pin reset starts released and is asserted 1 ns later, with chip select low until 2 ns
   // (SCK low). With random start values a two-state simulator sees no falling edge on a reset
   // that starts low, and the SPI frame counter, which has no clock during reset, keeps its value.
@@ -2561,6 +2966,15 @@
       test_taps();
     else if (test_name == "impulse")
       test_impulse();
+    else if (test_name == "retrain")
+      test_retrain();
+    else if (test_name == "skip_edges")
+      test_skip_edges();
+    else if (test_name == "lock_resets") begin
+      test_pcs_lock();
+      test_resets();
+      test_skip_edges();
+    end
 
     else
       fail($sformatf("unknown test '%s'", test_name));
