// Decision feedback equalizer, taps 2 to 8 summed ahead and tap 1 on the newest decision.
module dfe
  import phy_pkg::*;
#(
  parameter int LANES     = (DFE_TAPS + 4) / 5,
  parameter int SUM_WIDTH = COEF_W + 3 + $clog2(DFE_TAPS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [2:0]                  sym_phase,        // partition input register
  input  logic [SYMBOL_W-1:0]         decision,         // slicer register, d[n-1] during the slots
  input  logic                        error_negative,
  input  logic [2:0]                  step_shift,
  input  logic                        adapt,
  input  logic [LANES-1:0]            write_lane,
  input  logic signed [COEF_W-1:0]    write_data,
  input  logic                        preset,           // write preset_data to b_1 in this round
  input  logic signed [COEF_W-1:0]    preset_data,
  input  logic [LANES-1:0]            read_lane,
  output logic signed [COEF_W-1:0]    read_data,
  output logic signed [SUM_WIDTH-1:0] sum
);

  logic [SYMBOL_W-1:0]    history [DFE_TAPS];           // d[n-2-j] during the update slots
  logic [DFE_TAPS*3-1:0]  update_symbol;
  logic [DFE_TAPS*3-1:0]  next_update_symbol;
  logic [DFE_TAPS*3-1:0]  scale_symbol;

  // SCHEDULE
  // Own copy of the phase 2 decode, kept apart from the other units, which moves the history on.
  logic symbol_shift;                                   // high while the chip counter holds 2

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_shift <= 1'b0;
    end else begin
      symbol_shift <= (sym_phase == 3'd0);
    end
  end

  // DECISION HISTORY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < DFE_TAPS; j++) begin
        history[j] <= '0;
      end
    end else if (symbol_shift) begin
      history[0] <= decision;
      for (int j = 1; j < DFE_TAPS; j++) begin
        history[j] <= history[j-1];
      end
    end
  end

  // TAP SYMBOLS
  // Tap k holds b_(k+1). Tap 0 is scaled by the newest decision d[n], which the slicer
  // registers at the end of the update slot of that tap.
  always_comb begin
    for (int k = 0; k < DFE_TAPS; k++) begin
      update_symbol[k*3 +: 3] = history[k];
      if (k == 0) begin
        next_update_symbol[k*3 +: 3] = decision;
      end else begin
        next_update_symbol[k*3 +: 3] = history[k-1];
      end
      if (k == 0) begin
        scale_symbol[k*3 +: 3] = '0;
      end else if (k == 1) begin
        scale_symbol[k*3 +: 3] = decision;
      end else begin
        scale_symbol[k*3 +: 3] = history[k-2];
      end
    end
  end

  // PRESET
  // b_1 is updated in the cycle after the chip counter holds 0, when symbol_shift is high. A
  // preset writes it there through the port's write path, and a port write wins.
  logic [LANES-1:0]          filter_write_lane;
  logic signed [COEF_W-1:0]  filter_write_data;

  always_comb begin
    filter_write_lane = write_lane;
    filter_write_data = write_data;
    if (preset && symbol_shift && !(|write_lane)) begin
      filter_write_lane[0] = 1'b1;
      filter_write_data = preset_data;
    end
  end

  pam5_filter #(
    .TAPS       (DFE_TAPS),
    .WIDTH      (COEF_W),
    .STEP_WIDTH (10)
  ) u_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sym_phase      (sym_phase),
    .update_symbol  (update_symbol),
    .next_update_symbol (next_update_symbol),
    .scale_symbol   (scale_symbol),
    .error_negative (error_negative),
    .step_shift     (step_shift),
    .adapt          (adapt),
    .seed           (1'b0),
    .seed_minus2    (10'sd0),
    .seed_minus1    (10'sd0),
    .seed_plus1     (10'sd0),
    .seed_plus2     (10'sd0),
    .write_lane     (filter_write_lane),
    .write_data     (filter_write_data),
    .live_first_tap (1'b1),
    .live_symbol    (decision),
    .read_lane      (read_lane),
    .read_data      (read_data),
    .sum            (sum)
  );

endmodule
