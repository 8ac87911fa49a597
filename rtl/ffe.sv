// Feed-forward equalizer with taps 1 to 7 summed ahead and tap 0 on the newest sample.
module ffe
  import phy_pkg::*;
#(
  parameter int LANES     = (FFE_TAPS + 4) / 5,
  parameter int SUM_WIDTH = FFE_COEF_W + SAMPLE_W + 1 + $clog2(FFE_TAPS),
  parameter int STEP_WIDTH = 10
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [2:0]                       sym_phase,       // partition input register
  input  logic signed [SAMPLE_W-1:0]       sample,          // partition input register
  input  logic                             error_negative,
  input  logic [2:0]                       step_shift,
  input  logic                             adapt,
  input  logic                             training,        // decisions on idle symbols
  input  logic [11:0]                      level,           // slicer level spacing L
  input  logic                             precursor,       // cursor on tap 3 or 4, partition input register
  input  logic [LANES-1:0]                 write_lane,
  input  logic signed [FFE_COEF_W-1:0]     write_data,
  input  logic [LANES-1:0]                 read_lane,
  output logic signed [FFE_COEF_W-1:0]     read_data,
  output logic signed [SUM_WIDTH-1:0]      sum,
  output logic signed [FFE_COEF_W+SAMPLE_W-1:0] newest_product,
  output logic signed [SAMPLE_W-1:0]       cursor_sample,   // x[n-3] at the end of phase 3
  output logic                             aligning,        // round of the first reset taps of a setting
  output logic                             measuring,       // FFE and DFE held for the height measurement
  output logic                             start_round,     // aligning round of the measured start
  output logic signed [15:0]               start_preset     // b_1 of the measured start
);

  localparam int PRODUCT_W = FFE_COEF_W + SAMPLE_W;

  // Tap k sits in lane k % LANES and is updated in slot 4 - k / LANES, so tap 0 and tap 1
  // come last, when the sample register already holds the newest sample.
  function automatic int tap_of(input int bank, input int lane);
    return (4 - bank) * LANES + lane;
  endfunction

  logic signed [SAMPLE_W-1:0]    history [FFE_TAPS];    // x[n-1-j] during the update slots
  logic signed [FFE_COEF_W-1:0]  coefficient [FFE_TAPS];
  logic signed [FFE_COEF_W-1:0]  fetch_word [LANES];
  logic signed [SAMPLE_W-1:0]    fetch_sample [LANES];
  logic [SAMPLE_W:0]             magnitude [LANES];
  logic [SAMPLE_W:0]             rounded [LANES];             // |x| >> (7 - mu)
  logic signed [FFE_COEF_W-1:0]  fetched [LANES];
  logic signed [STEP_WIDTH-1:0]  fetched_step [LANES];        // step for a non-negative error
  logic signed [SAMPLE_W-1:0]    product_sample [LANES];
  logic signed [FFE_COEF_W-1:0]  updated [LANES];
  logic signed [FFE_COEF_W-1:0]  lane_coefficient [LANES];
  logic signed [SAMPLE_W-1:0]    lane_sample [LANES];
  logic signed [PRODUCT_W-1:0]   term [LANES];
  logic [2:0]                    rtz_shift;
  logic [SAMPLE_W:0]             half_step;             // 1 << (rtz_shift - 1)
  logic                          precursor_round;       // training with the cursor on tap 3 or 4, taken with the adapt bits
  logic                          precursor_hold;        // the setting, taken with the adapt bits
  logic                          updating;
  logic                          bank_open;
  logic [4:0]                    bank_clk;
  logic [4:0]                    slot;
  logic [4:0]                    fetch;                 // fetch[b] is high in the slot before slot b
  logic [4:0]                    fetched_bank;          // bank of the word in the lane registers
  logic [9:0]                    floor;                 // L >> 2, taken with the adapt bits
  logic                          moved;
  logic                          restart;
  logic                          align;                 // reset taps not yet checked for this setting
  logic                          align_round;           // round of that check
  logic                          precursor_seen;
  logic signed [FFE_COEF_W-1:0]  restart_word [LANES];

  // SCHEDULE
  // Own copy of the phase decode, kept apart from the copies of the other units so that no
  // phase flop drives more than this unit.
  localparam logic [4:0] PHASES = 5'b11111;             // phases used here

  logic [4:0] phase;                                    // high while the chip counter holds p

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 5; p++) begin
        if (PHASES[p]) begin
          phase[p] <= 1'b0;
        end
      end
    end else begin
      for (int p = 0; p < 5; p++) begin
        if (PHASES[p]) begin
          phase[p] <= (sym_phase == 3'((p + 3) % 5));
        end
      end
    end
  end

  assign slot = {phase[2], phase[1], phase[0], phase[4], phase[3]};

  // SAMPLE HISTORY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < FFE_TAPS; j++) begin
        history[j] <= '0;
      end
    end else if (phase[3]) begin
      history[0] <= sample;
      for (int j = 1; j < FFE_TAPS; j++) begin
        history[j] <= history[j-1];
      end
    end
  end

  // COEFFICIENT FETCH
  // Each lane fetches its bank and sample one slot ahead of the update, as in the PAM5
  // filters, with the step for a non-negative error, the sample rounded toward zero by
  // 7 - mu bits. A pair with its cursor on tap 3 or 4 rounds the magnitude to nearest while it
  // trains, because rounding toward zero drops every sample below 2^(7 - mu) from the updates
  // and leaves the pre-cursor taps biased towards 0. The history moves on at the end of slot 0,
  // so the bank of slot 1 takes its samples one place further along.
  assign fetch = {slot[3], slot[2], slot[1], slot[0], slot[4]};
  assign rtz_shift = 3'd7 - step_shift;
  assign half_step = (SAMPLE_W+1)'(1) << (3'd6 - step_shift);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fetch_word[lane] = '0;
      fetch_sample[lane] = '0;
      for (int bank = 0; bank < 5; bank++) begin
        if (tap_of(bank, lane) < FFE_TAPS) begin
          if (fetch[bank]) begin
            fetch_word[lane] = fetch_word[lane] | coefficient[tap_of(bank, lane)];
            if (bank != 1) begin
              fetch_sample[lane] = fetch_sample[lane] | history[tap_of(bank, lane)];
            end else if (tap_of(bank, lane) == 0) begin
              fetch_sample[lane] = fetch_sample[lane] | sample;
            end else begin
              fetch_sample[lane] = fetch_sample[lane] | history[tap_of(bank, lane) - 1];
            end
          end
        end
      end
      if (fetch_sample[lane] < 0) begin
        magnitude[lane] = -(SAMPLE_W+1)'(fetch_sample[lane]);
      end else begin
        magnitude[lane] = (SAMPLE_W+1)'(fetch_sample[lane]);
      end
      rounded[lane] = (magnitude[lane] + ((precursor_round && rtz_shift != 3'd0) ? half_step : '0)) >> rtz_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_bank <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        fetched[lane] <= '0;
        fetched_step[lane] <= '0;
      end
    end else begin
      fetched_bank <= fetch;
      for (int lane = 0; lane < LANES; lane++) begin
        fetched[lane] <= fetch_word[lane];
        if (fetch_sample[lane] < 0) begin
          fetched_step[lane] <= STEP_WIDTH'(rounded[lane]);
        end else begin
          fetched_step[lane] <= -STEP_WIDTH'(rounded[lane]);
        end
      end
    end
  end

  // PRODUCT SAMPLE SELECT
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_sample[lane] = '0;
      for (int bank = 0; bank < 5; bank++) begin
        if (tap_of(bank, lane) < FFE_TAPS) begin
          if (slot[bank]) begin
            if (tap_of(bank, lane) == 1) begin
              product_sample[lane] = product_sample[lane] | sample;
            end else if (tap_of(bank, lane) >= 2) begin
              product_sample[lane] = product_sample[lane] | history[tap_of(bank, lane) - 2];
            end
          end
        end
      end
    end
  end

  // MAIN TAP CHECK
  // The timing loop needs the main cursor on tap 0. A round that finds tap 0 below L / 4, which
  // no cursor within the converter range asks for, or a later tap as large as tap 0 in
  // magnitude, writes the reset taps instead of its updates. A pair that the loop does not
  // follow keeps its cursor on tap 3 or 4, so that taps 0 to 2 can cancel the pre-cursors of a
  // sample early on its own pulse. There the floor applies to the sum of taps 3 and 4, and the
  // other taps must stay below the larger of the two. The check reads the banks in slot 0,
  // after the last round's writes, and the floor is taken with the adapt bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor <= '0;
      precursor_round <= 1'b0;
      precursor_hold <= 1'b0;
    end else if (phase[2]) begin
      floor <= level[11:2];
      precursor_round <= precursor & training;
      precursor_hold <= precursor;
    end
  end

  logic signed [FFE_COEF_W+1:0] main_tap;
  logic signed [FFE_COEF_W+1:0] cursor_sum;
  logic signed [FFE_COEF_W+1:0] later_tap;
  logic signed [FFE_COEF_W+1:0] larger_tap;
  logic                         outside;

  always_comb begin
    cursor_sum = (FFE_COEF_W+2)'(coefficient[3]) + (FFE_COEF_W+2)'(coefficient[4]);
    if (coefficient[4] > coefficient[3]) begin
      larger_tap = (FFE_COEF_W+2)'(coefficient[4]);
    end else begin
      larger_tap = (FFE_COEF_W+2)'(coefficient[3]);
    end
    if (precursor) begin
      main_tap = larger_tap;
      moved = cursor_sum < $signed({4'b0000, floor});
    end else begin
      main_tap = (FFE_COEF_W+2)'(coefficient[0]);
      moved = main_tap < $signed({4'b0000, floor});
    end
    for (int k = 0; k < FFE_TAPS; k++) begin
      later_tap = (FFE_COEF_W+2)'(coefficient[k]);
      outside = precursor ? (k != 3 && k != 4) : (k != 0);
      if (outside && (later_tap >= main_tap || -later_tap >= main_tap)) begin
        moved = 1'b1;
      end
    end
  end

  // A datapath reset or a new setting checks the taps once in the next whole round, and writes
  // the reset taps there if they have moved, even while the FFE does not adapt. The master's
  // echo taps are trained in solo on the sample of the setting's cursor.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align <= 1'b1;
      precursor_seen <= 1'b0;
    end else begin
      precursor_seen <= precursor;
      if (precursor != precursor_seen) begin
        align <= 1'b1;
      end else if (slot[0]) begin
        align <= 1'b0;
      end
    end
  end

  logic start_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      align_round <= 1'b0;
      start_round <= 1'b0;
    end else if (slot[0]) begin
      restart <= moved | start_pending;
      align_round <= align | start_pending;
      start_round <= start_pending;
    end
  end

  // HEIGHT MEASUREMENT
  // A pair with its cursor on tap 3 or 4 starts training from a measurement of the received
  // signal instead of fixed taps, because a preset b_1 above the cursor makes the decision
  // follow the previous symbol. From its aligning round it sums |x[n-1]| and
  // s(x[n-1]) x[n] - x[n-1] s(x[n]) in windows of 64 rounds, which see the far end's idle
  // symbols before the FFE adapts. The second sum falls below 0 where the own pulse's next
  // sample is the larger. The first round that adapts writes the start of the last whole
  // window, and without one the FFE and DFE hold until a window is whole.
  logic              measure;
  logic              measure_now;
  logic              measure_fresh;
  logic              window_ready;
  logic              window_valid;
  logic [5:0]        measure_count;
  logic [12:0]       magnitude_sum;
  logic signed [15:0] order_sum;
  logic [SAMPLE_W-1:0] previous_magnitude;
  logic signed [SAMPLE_W:0] order_pair;
  logic              order_negative;
  logic [3:0]        quarters;                          // start gain of tap 3 in quarters of unity
  logic [8:0]        later_kept;                        // later sample of the last whole window
  logic [3:0]        start_quarters;
  logic [8:0]        start_later;

  // With equal signs the term is +-(x[n] - x[n-1]), with opposite signs +-(x[n] + x[n-1]),
  // negative where x[n-1] is.
  assign measure_now = measure | (aligning & precursor & !start_round);
  assign measure_fresh = !measure || measure_count == 6'd0;
  assign previous_magnitude = history[0][SAMPLE_W-1] ? SAMPLE_W'(-history[0]) : history[0];
  assign order_pair = (history[0][SAMPLE_W-1] == sample[SAMPLE_W-1]) ?
                      (SAMPLE_W+1)'(sample) - (SAMPLE_W+1)'(history[0]) :
                      (SAMPLE_W+1)'(sample) + (SAMPLE_W+1)'(history[0]);
  assign order_negative = history[0][SAMPLE_W-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure <= 1'b0;
      measuring <= 1'b0;
      start_pending <= 1'b0;
      window_ready <= 1'b0;
      window_valid <= 1'b0;
      quarters <= 4'd4;
      later_kept <= '0;
      measure_count <= '0;
      magnitude_sum <= '0;
      order_sum <= '0;
    end else if (slot[0]) begin
      start_pending <= 1'b0;
      measuring <= 1'b0;
      window_ready <= 1'b0;
      if (window_ready) begin
        quarters <= start_quarters;
        later_kept <= start_later;
        window_valid <= 1'b1;
      end
      if (!(measure_now & precursor)) begin
        measure <= 1'b0;
        window_valid <= 1'b0;
      end else if (measure && adapt && window_valid) begin
        measure <= 1'b0;
        start_pending <= 1'b1;
      end else begin
        measure <= 1'b1;
        measuring <= adapt;
        measure_count <= measure_fresh ? 6'd1 : measure_count + 6'd1;
        magnitude_sum <= (measure_fresh ? '0 : magnitude_sum) + 13'(previous_magnitude);
        if (order_negative) begin
          order_sum <= (measure_fresh ? '0 : order_sum) - 16'(order_pair);
        end else begin
          order_sum <= (measure_fresh ? '0 : order_sum) + 16'(order_pair);
        end
        window_ready <= !measure_fresh && measure_count == 6'd63;
        if (!measure) begin
          window_valid <= 1'b0;
        end
      end
    end
  end

  // MEASURED START
  // The early and later samples of the own pulse, in half counts, give tap 3 the gain in
  // quarters, 1 to 2, that brings the early sample to 32 counts, and b_1 the later sample
  // through that gain. Unless the later sample is the larger, it counts at most three quarters
  // of the early one, so that b_1 stays below the cursor.
  logic [7:0]        height;                            // mean |x| in half counts
  logic signed [10:0] order;
  logic              band;
  logic [8:0]        early;
  logic [8:0]        later;
  logic [8:0]        early_cap;
  logic [12:0]       later_times_quarters;

  assign height = magnitude_sum[12:5];
  assign order = order_sum[15:5];
  assign band = order_sum[15];
  assign early = band ? 9'(-order) : {1'b0, height};
  assign later = band ? {1'b0, height} : (order[10] ? '0 : order[8:0]);
  assign early_cap = early - {2'b00, early[8:2]};
  assign start_later = (!band && early_cap < later) ? early_cap : later;
  assign start_quarters = 4'd4 + 4'(early <= 9'd56) + 4'(early <= 9'd46) + 4'(early <= 9'd39) + 4'(early <= 9'd34);

  // 32 Q V as 128 V plus 32 (Q - 4) V, with Q - 4 from 0 to 4
  always_comb begin
    case (quarters[2:0])
      3'd5:    later_times_quarters = 13'({later_kept, 2'b00}) + 13'(later_kept);
      3'd6:    later_times_quarters = 13'({later_kept, 2'b00}) + 13'({later_kept, 1'b0});
      3'd7:    later_times_quarters = 13'({later_kept, 3'b000}) - 13'(later_kept);
      3'd0:    later_times_quarters = 13'({later_kept, 3'b000});
      default: later_times_quarters = 13'({later_kept, 2'b00});
    endcase
  end

  assign start_preset = (later_times_quarters > 13'd1023) ? 16'sd32767 : 16'({later_times_quarters[9:0], 5'b00000});

  // Reset taps: f_0 at 256, or with the cursor on tap 3 or 4 f_3 at the measured start gain.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      restart_word[lane] = '0;
      if (write_lane[lane]) begin
        restart_word[lane] = write_data;
      end else if (!precursor && lane == 0 && fetched_bank[4]) begin
        restart_word[lane] = FFE_COEF_W'(256);
      end else if (precursor && lane == 1 && fetched_bank[3]) begin
        restart_word[lane] = FFE_COEF_W'({quarters, 6'b000000});
      end
    end
  end

  // HELD TAPS
  // A pair with its cursor on tap 3 or 4 holds taps 5 to 7 at 0 while it adapts.
  logic [LANES-1:0] held;

  assign updating = adapt & !measuring;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      held[lane] = 1'b0;
      for (int bank = 0; bank < 5; bank++) begin
        if (tap_of(bank, lane) >= 5 && tap_of(bank, lane) < FFE_TAPS && fetched_bank[bank]) begin
          held[lane] = precursor_hold & updating & !write_lane[lane];
        end
      end
    end
  end

  // UPDATE LANES
  // A port write wins over a restart in its slot.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lms_update #(
      .WIDTH      (FFE_COEF_W),
      .STEP_WIDTH (STEP_WIDTH)
    ) u_update (
      .coefficient (fetched[lane]),
      .step        (fetched_step[lane]),
      .subtract    (error_negative),
      .enable      (updating),
      .write       (write_lane[lane] | (restart & (updating | align_round)) | held[lane]),
      .write_data  (restart_word[lane]),
      .updated     (updated[lane])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_coefficient[lane] <= '0;
        lane_sample[lane] <= '0;
      end else begin
        lane_coefficient[lane] <= updated[lane];
        lane_sample[lane] <= product_sample[lane];
      end
    end
  end

  // COEFFICIENT BANKS
  // Reset leaves unity gain, with f_0 at 256 and every other tap at 0. The gates also open
  // while the reset is held. A partition that leaves the pin reset with its root gate closed
  // sees no falling reset edge in a two-state simulation, and the banks then take their reset
  // values from the clock edges before release.
  assign bank_open = updating | align_round | (|write_lane);

  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    if (tap_of(bank, 0) < FFE_TAPS) begin : g_used
      clk_gate u_gate (
        .clk         (clk),
        .enable      ((fetched_bank[bank] & bank_open) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (bank_clk[bank])
      );

      for (genvar lane = 0; lane < LANES; lane++) begin : g_tap
        if (tap_of(bank, lane) < FFE_TAPS) begin : g_used
          always_ff @(posedge bank_clk[bank] or negedge rst_n) begin
            if (!rst_n) begin
              coefficient[tap_of(bank, lane)] <= (tap_of(bank, lane) == 0) ? FFE_COEF_W'(256) : '0;
            end else begin
              coefficient[tap_of(bank, lane)] <= updated[lane];
            end
          end
        end
      end
    end else begin : g_unused
      assign bank_clk[bank] = 1'b0;
    end
  end

  // LANE PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        term[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        term[lane] <= lane_coefficient[lane] * lane_sample[lane];
      end
    end
  end

  // LANE SUM AND ACCUMULATION
  logic signed [SUM_WIDTH-1:0] lane_total;

  always_comb begin
    lane_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_total = lane_total + SUM_WIDTH'(term[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (slot[2]) begin
      sum <= lane_total;
    end else begin
      sum <= sum + lane_total;
    end
  end

  // NEWEST PRODUCT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_product <= '0;
    end else if (phase[0]) begin
      newest_product <= coefficient[0] * sample;
    end
  end

  // CURSOR SAMPLE
  assign cursor_sample = history[2];

  // ALIGNING ROUND
  // High through the round that writes the reset taps after a datapath reset or a new setting,
  // which the DFE of a pair with the cursor on tap 3 or 4 takes to preset its first tap.
  assign aligning = restart & align_round;

  // READ ACCESS
  always_comb begin
    read_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_lane[lane]) begin
        read_data = read_data | lane_coefficient[lane];
      end
    end
  end

endmodule
