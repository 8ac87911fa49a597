diff -ruN a/rtl/partinico_phy.sv b/rtl/partinico_phy.sv
--- a/rtl/partinico_phy.sv
+++ b/rtl/partinico_phy.sv
@@ -327,6 +327,7 @@
   logic [11:0]            skip_threshold;
   logic [1:0]             hist_resume;
   logic [1:0]             hist_frozen;
+  logic                   skip_drop;
   logic [3:0]             seq_state;
   logic                   link_up;
   logic                   timing_locked;
@@ -358,6 +359,7 @@
   regfile u_regfile (
     .clk                 (sysclk),
     .rst_n               (sys_rst_n),
+    .datapath_rst_n      (datapath_rst_n),
     .spi_toggle          (spi_toggle),
     .spi_write           (spi_write),
     .spi_address         (spi_address),
@@ -404,6 +406,7 @@
     .mse_b               (mse_b),
     .stat_busy           (stat_busy),
     .hist_frozen         (hist_frozen),
+    .skip_drop           (skip_drop),
     .coef_req            (coef_req),
     .coef_we             (coef_we),
     .coef_index          (coef_index),
@@ -687,6 +690,7 @@
     .steer          (vcxo_steer_pad),
     .locked         (timing_locked),
     .lock_lost      (lock_lost),
+    .skip_drop      (skip_drop),
     .pdm_input      (pdm_input)
   );
 
diff -ruN a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -4,6 +4,7 @@
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   datapath_rst_n,  // clears the skip flag too
 
   // SPI REQUEST
   input  logic                   spi_toggle,
@@ -58,6 +59,7 @@
   input  logic [15:0]            mse_b,
   input  logic [1:0]             stat_busy,
   input  logic [1:0]             hist_frozen,
+  input  logic                   skip_drop,
 
   // COEFFICIENT PORTS, INDEX 0 PAIR A, 1 PAIR B
   output logic [1:0]             coef_req,
@@ -391,6 +393,21 @@
     end
   end
 
+  // SKIP FLAG
+  // A drop in the cycle of the clearing write wins, so the write never hides a drop that the
+  // hardware sees at the same edge.
+  logic symbol_skipped;
+
+  always_ff @(posedge clk or negedge datapath_rst_n) begin
+    if (!datapath_rst_n) begin
+      symbol_skipped <= 1'b0;
+    end else if (skip_drop) begin
+      symbol_skipped <= 1'b1;
+    end else if (write_to(ADDR_STATUS) && command_wdata[13]) begin
+      symbol_skipped <= 1'b0;
+    end
+  end
+
   // READ DATA
   logic [15:0] register_table [REGISTER_COUNT];
   logic [15:0] register_value;
@@ -399,7 +416,7 @@
   assign register_table[ADDR_ID]        = DESIGN_CODE;
   assign register_table[ADDR_CTRL]      = {10'd0, ctrl_manual, ctrl_role_master, ctrl_role_override,
                                            ctrl_retrain, 1'b0, ctrl_datapath_reset};
-  assign register_table[ADDR_STATUS]    = {3'd0, pair_busy, refused, deskew_done, scrambler_locked,
+  assign register_table[ADDR_STATUS]    = {2'd0, symbol_skipped, pair_busy, refused, deskew_done, scrambler_locked,
                                            master, energy, timing_locked, link_up, seq_state};
   assign register_table[ADDR_STEP]      = {1'b0, mu_next, mu_fecho, mu_echo, mu_dfe, mu_ffe};
   assign register_table[ADDR_ADAPT]     = {7'd0, adapt};
diff -ruN a/rtl/timing_recovery.sv b/rtl/timing_recovery.sv
--- a/rtl/timing_recovery.sv
+++ b/rtl/timing_recovery.sv
@@ -22,6 +22,7 @@
   output logic        steer,
   output logic        locked,
   output logic        lock_lost,      // one cycle after the detector drops the lock
+  output logic        skip_drop,      // the block sum drops a phase error this cycle
   output logic [11:0] pdm_input
 );
 
@@ -111,6 +112,7 @@
   assign error_magnitude = error_now ^ {12{error_now[11]}};
   assign error_over = ({error_magnitude, error_now[11]} > {skip_threshold, 1'b0});
   assign skip = error_over | error_over_last;
+  assign skip_drop = (sym_phase == 3'd4) && loop_enable && sample_valid && skip;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
