// Chip-side decision registers of both pairs ahead of the PCS receiver.
module decision_stage
  import phy_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          sym_phase,

  // PARTITION OUTPUTS
  input  logic [SYMBOL_W-1:0] dec_symbol_a,
  input  logic                dec_valid_a,
  input  logic [SYMBOL_W-1:0] dec_symbol_b,
  input  logic                dec_valid_b,
  input  logic [1:0]          precursor,         // pair's cursor on tap 3 or 4

  // REGISTERED DECISIONS
  output logic [SYMBOL_W-1:0] dec_a,
  output logic [SYMBOL_W-1:0] dec_b,
  output logic                dec_valid
);

  logic                load;
  logic [SYMBOL_W-1:0] late_a [3];
  logic [SYMBOL_W-1:0] late_b [3];
  logic [SYMBOL_W-1:0] aligned_a;
  logic [SYMBOL_W-1:0] aligned_b;

  // The partitions change their outputs at the end of phase 2 and this stage loads at the
  // end of phase 3, so the valid strobe is high in phase 4 only.
  assign load = (sym_phase == 3'd3);

  // CURSOR ALIGNMENT
  // A pair with its cursor on tap 0 decides three symbols earlier than one with its cursor on
  // tap 3. In a slave only one pair has it there, and its decisions are delayed here, so that
  // the deskew keeps its range.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        late_a[i] <= '0;
        late_b[i] <= '0;
      end
    end else if (load) begin
      late_a[0] <= dec_symbol_a;
      late_b[0] <= dec_symbol_b;
      for (int i = 1; i < 3; i++) begin
        late_a[i] <= late_a[i-1];
        late_b[i] <= late_b[i-1];
      end
    end
  end

  assign aligned_a = (precursor == 2'b10) ? late_a[2] : dec_symbol_a;
  assign aligned_b = (precursor == 2'b01) ? late_b[2] : dec_symbol_b;

  // DECISION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_a     <= '0;
      dec_b     <= '0;
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= load && dec_valid_a && dec_valid_b;
      if (load) begin
        dec_a <= aligned_a;
        dec_b <= aligned_b;
      end
    end
  end

endmodule
