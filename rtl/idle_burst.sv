// Idle burst source: scrambled idle symbols on both pairs at an interval or in answer.
module idle_burst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] sym_phase,
  input  logic       enable,
  input  logic       answer_mode,
  input  logic       energy,
  input  logic       master,
  input  logic [7:0] interval,        // units of 64 symbols
  input  logic [3:0] length,          // units of 4 symbols
  input  logic [7:0] ignore_window,
  output logic       burst_on,
  output logic [2:0] burst_a,
  output logic [2:0] burst_b
);

  logic        symbol_tick;
  logic [32:0] scrambler;
  logic [32:0] scrambler_next;
  logic        feedback;
  logic        noise_a;
  logic        noise_b;
  logic [13:0] period_count;
  logic        period_end;
  logic        energy_last;
  logic        answer_wait;
  logic [8:0]  wait_count;
  logic        answer_due;
  logic        burst_start;
  logic [5:0]  burst_left;
  logic        burst_next;

  // Symbols advance at the DAC launch edge, as in the PCS.
  assign symbol_tick = (sym_phase == 3'd0);

  // SCRAMBLER
  // The PCS clock is stopped in idle, so the burst source steps its own copy every symbol.
  assign feedback = master ? (scrambler[32] ^ scrambler[12]) : (scrambler[32] ^ scrambler[19]);
  assign scrambler_next = {scrambler[31:0], feedback};
  assign noise_a = scrambler_next[0];
  assign noise_b = scrambler_next[3] ^ scrambler_next[8];

  // INTERVAL AND ANSWER TIMING
  // An interval of 0 wraps to a period of 256 x 64 symbols. A count already past the end of a
  // shorter interval written meanwhile ends the period at once.
  assign period_end = (period_count >= {interval - 8'd1, 6'h3f});
  assign answer_due = answer_wait & (wait_count == 9'd0);
  assign burst_start = (length != 4'd0) & (answer_mode ? answer_due : period_end);
  assign burst_next = burst_start | (burst_on & (burst_left != 6'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler <= '1;
      period_count <= '0;
      energy_last <= 1'b0;
      answer_wait <= 1'b0;
      wait_count <= '0;
      burst_left <= '0;
      burst_on <= 1'b0;
      burst_a <= '0;
      burst_b <= '0;
    end else if (symbol_tick) begin
      scrambler <= scrambler_next;
      energy_last <= energy;

      if (!enable || answer_mode || period_end) begin
        period_count <= '0;
      end else begin
        period_count <= period_count + 14'd1;
      end

      // The answer waits twice the sender's echo-ignore window after its burst is no longer heard.
      if (!enable || !answer_mode) begin
        answer_wait <= 1'b0;
      end else if (energy_last && !energy) begin
        answer_wait <= 1'b1;
        wait_count <= {ignore_window, 1'b0};
      end else if (answer_due) begin
        answer_wait <= 1'b0;
      end else if (answer_wait) begin
        wait_count <= wait_count - 9'd1;
      end

      // burst length
      if (!enable) begin
        burst_on <= 1'b0;
      end else begin
        burst_on <= burst_next;
      end
      if (burst_start) begin
        burst_left <= {length, 2'b00} - 6'd1;
      end else if (burst_on && burst_left != 6'd0) begin
        burst_left <= burst_left - 6'd1;
      end
      if (enable && burst_next) begin
        burst_a <= noise_a ? 3'b001 : 3'b111;
        burst_b <= noise_b ? 3'b001 : 3'b111;
      end else begin
        burst_a <= '0;
        burst_b <= '0;
      end
    end
  end

endmodule
