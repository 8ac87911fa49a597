// Slave timing loop: pre-cursor phase detector, PI filter, PDM steer and lock detector.
module timing_recovery (
  input  logic        clk,
  input  logic        pin_rst_n,
  input  logic        rst_n,
  input  logic        restart,        // one-cycle partition restart
  input  logic [2:0]  sym_phase,
  input  logic        loop_enable,
  input  logic        pair_select,    // 0 pair A, 1 pair B
  input  logic [2:0]  kp,
  input  logic [2:0]  ki,
  input  logic [11:0] slicer_scale,
  input  logic [11:0] skip_threshold,
  input  logic [11:0] err_a,
  input  logic [2:0]  dec_a,
  input  logic [11:0] err_b,
  input  logic [2:0]  dec_b,
  input  logic        dec_valid,
  input  logic [15:0] mse_a,
  input  logic [15:0] mse_b,
  input  logic [15:0] lock_threshold,
  output logic        steer,
  output logic        locked,
  output logic        lock_lost,      // one cycle after the detector drops the lock
  output logic        skip_drop,      // the loop filter drops a phase error this cycle
  output logic [11:0] pdm_input
);

  localparam logic [11:0] MID_SCALE = 12'd2048;
  localparam logic signed [23:0] INTEGRAL_MAX = 24'sh7fffff;
  localparam logic signed [23:0] INTEGRAL_MIN = -24'sh800000;

  logic               sample_edge;
  logic signed [11:0] error_now;
  logic signed [11:0] error_last;
  logic signed [2:0]  symbol_now;
  logic               sample_valid;
  logic signed [10:0] target;
  logic signed [14:0] phase_error_next;
  logic [11:0]        error_magnitude;
  logic               error_over;     // this symbol's error above the skip threshold
  logic               error_over_last;
  logic               skip;
  logic signed [14:0] phase_error;    // kept phase error, 0 when skipped
  logic signed [14:0] phase_input;
  logic signed [19:0] phase_sum;      // running sum, gain 16
  logic               railed;         // output at a rail, error pushing further
  logic signed [22:0] proportional;
  logic signed [25:0] integral_step;
  logic signed [26:0] integral_sum;
  logic signed [23:0] integral_next;
  logic signed [23:0] integral;
  logic signed [23:0] control;
  logic [11:0]        control_clamped;
  logic [12:0]        accumulator_sum;
  logic [11:0]        accumulator;
  logic               pdm_carry;
  logic               steer_wire_1;
  logic               steer_wire_2;
  logic               mse_below;
  logic [7:0]         lock_count;

  assign sample_edge = (sym_phase == 3'd3);

  // STAGE 5 ERROR REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_now <= '0;
      error_last <= '0;
      symbol_now <= '0;
      sample_valid <= 1'b0;
    end else if (sample_edge) begin
      sample_valid <= dec_valid;
      if (dec_valid) begin
        error_now <= pair_select ? err_b : err_a;
        symbol_now <= pair_select ? dec_b : dec_a;
        error_last <= error_now;
      end
    end
  end

  // STAGE 6 PHASE ERROR
  // The previous error carries the first pre-cursor of this symbol, which no causal filter of
  // the partition removes, so the DFE cannot cancel what the detector looks at.
  function automatic logic signed [13:0] scale(input logic signed [11:0] error, input logic [2:0] symbol);
    case (symbol)
      3'b001:  scale = 14'(error);
      3'b010:  scale = 14'(error) <<< 1;
      3'b111:  scale = -14'(error);
      3'b110:  scale = -(14'(error) <<< 1);
      default: scale = '0;
    endcase
  endfunction

  // Target times the squared decision: 0, 1 or 4
  always_comb begin
    case (symbol_now)
      3'b001, 3'b111: target = 11'(slicer_scale >> 5);
      3'b010, 3'b110: target = 11'(slicer_scale >> 5) <<< 2;
      default:        target = '0;
    endcase
  end

  assign phase_error_next = 15'(scale(error_last, symbol_now)) - 15'(target);

  // SKIP COMPARE
  // A phase error holds the errors of two symbols, so it is skipped when either was over the
  // threshold. The compare reads the stage 5 register and only gates the loop filter's input, so
  // the loop keeps its length.
  // The magnitude is taken in one's complement with the sign below it as a half bit, which
  // compares exactly like the true magnitude and needs no incrementer.
  // The rule drops a phase error only while the timing is locked, so a retrain pulls in on every
  // phase error whatever SKIP holds. The compare and its kept result run as before.
  assign error_magnitude = error_now ^ {12{error_now[11]}};
  assign error_over = ({error_magnitude, error_now[11]} > {skip_threshold, 1'b0});
  assign skip = locked & (error_over | error_over_last);
  assign skip_drop = (sym_phase == 3'd4) && loop_enable && sample_valid && skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_over_last <= 1'b0;
    end else if (sym_phase == 3'd4 && sample_valid) begin
      error_over_last <= error_over;
    end
  end

  // STAGE 6 KEPT ERROR AND RUNNING SUM
  // The proportional term reads a first-order running sum with a gain of 16 and a time constant
  // of 16 symbols, updated every symbol. It keeps the swing of the term off the clamp while the
  // echo residue is still large.
  assign phase_input = (sample_valid && !skip) ? phase_error_next : 15'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= '0;
      phase_sum <= '0;
    end else if (sym_phase == 3'd4) begin
      if (!loop_enable) begin
        phase_error <= '0;
        phase_sum <= '0;
      end else begin
        phase_error <= phase_input;
        phase_sum <= phase_sum - (phase_sum >>> 4) + 20'(phase_input);
      end
    end
  end

  // STAGE 7 FILTER TERMS
  assign integral_step = 26'(phase_error) <<< ki;
  assign integral_sum = 27'(integral) + 27'(integral_step);

  always_comb begin
    if (integral_sum > 27'(INTEGRAL_MAX)) begin
      integral_next = INTEGRAL_MAX;
    end else if (integral_sum < 27'(INTEGRAL_MIN)) begin
      integral_next = INTEGRAL_MIN;
    end else begin
      integral_next = integral_sum[23:0];
    end
  end

  // The integrator holds while the output sits at a rail and the error pushes it further, so the
  // pull-in from the pre-cursor edge does not wind it up.
  assign railed = ((pdm_input == 12'd4095) & (phase_error > 15'sd0)) | ((pdm_input == 12'd0) & (phase_error < 15'sd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= '0;
      integral <= '0;
    end else if (sym_phase == 3'd0) begin
      if (!loop_enable) begin
        proportional <= '0;
        integral <= '0;
      end else begin
        proportional <= 23'(phase_sum >>> 3) <<< kp;
        if (!railed) begin
          integral <= integral_next;
        end
      end
    end
  end

  // STAGE 8 FILTER SUM
  // The proportional term is twice the mean error, not shifted down with the integrator, so it
  // holds the frequency at once and the integrator only trims the static phase offset.
  assign control = 24'(proportional) + 24'(integral >>> 10) + 24'sd2048;

  always_comb begin
    if (control < 24'sd0) begin
      control_clamped = 12'd0;
    end else if (control > 24'sd4095) begin
      control_clamped = 12'd4095;
    end else begin
      control_clamped = control[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pdm_input <= MID_SCALE;
    end else if (sym_phase == 3'd1) begin
      pdm_input <= loop_enable ? control_clamped : MID_SCALE;
    end
  end

  // STAGES 9 TO 12 PDM AND STEER
  // These run on the pin reset alone, so the VCXO keeps a 50% density through a datapath reset.
  assign accumulator_sum = {1'b0, accumulator} + {1'b0, pdm_input};

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      accumulator <= '0;
      pdm_carry <= 1'b0;
    end else if (sym_phase == 3'd2) begin
      accumulator <= accumulator_sum[11:0];
      pdm_carry <= accumulator_sum[12];
    end
  end

  // The two wire registers are placed along the route to the steer pad.
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      steer_wire_1 <= 1'b0;
      steer_wire_2 <= 1'b0;
      steer <= 1'b0;
    end else begin
      if (sym_phase == 3'd3) begin
        steer_wire_1 <= pdm_carry;
      end
      if (sym_phase == 3'd4) begin
        steer_wire_2 <= steer_wire_1;
      end
      if (sym_phase == 3'd0) begin
        steer <= steer_wire_2;
      end
    end
  end

  // LOCK DETECTOR
  // Both errors below the threshold is the larger of the two below it. The partition restart
  // clears the lock like the datapath reset, because the gates close in idle and would hold it.
  logic lock_drop;

  assign mse_below = (mse_a < lock_threshold) & (mse_b < lock_threshold);
  assign lock_drop = sample_edge && dec_valid && locked && !mse_below && (lock_count == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_count <= '0;
    end else if (restart) begin
      locked <= 1'b0;
      lock_count <= '0;
    end else if (sample_edge && dec_valid) begin
      if (mse_below == locked) begin
        lock_count <= '0;
      end else if (lock_count == 8'd255) begin
        locked <= mse_below;
        lock_count <= '0;
      end else begin
        lock_count <= lock_count + 8'd1;
      end
    end
  end

  // Only the detector's own drop counts as a loss of lock. A clear by the restart does not,
  // since training starts over there anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= lock_drop && !restart;
    end
  end

endmodule
