// Symbol phase, forwarded clocks, root clock gates and the SPI clock mux.
module clkgen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       spi_sck,
  input  logic       test_mode,
  input  logic       scan_en,

  // GATE REQUESTS
  input  logic [1:0] pair_open,
  input  logic [1:0] pair_hold,
  input  logic       pcs_open,

  // SYMBOL PHASE AND FORWARDED CLOCKS
  output logic [2:0] sym_phase,
  output logic       conv_clk,
  output logic       mii_tx_clk,
  output logic       mii_rx_clk,

  // CLOCK BRANCHES
  output logic       clk_pair_a,
  output logic       clk_pair_b,
  output logic [1:0] pair_clocked,
  output logic       clk_pcs,
  output logic       clk_spi
);

  logic forward_high;
  logic pair_a_enable;
  logic pair_b_enable;
  logic pcs_enable;

  // SYMBOL PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_phase <= 3'd0;
    end else if (sym_phase == 3'd4) begin
      sym_phase <= 3'd0;
    end else begin
      sym_phase <= sym_phase + 3'd1;
    end
  end

  // FORWARDED CLOCKS
  // High in phases 0 and 1, so each register loads the value of the coming phase. Each pad
  // has its own register, kept apart from the others, because conv_clk_o leaves on the west
  // edge and the MII clocks on the east edge. The reset holds them high, as in phase 0, so the
  // first pulse after the release is a full one.
  assign forward_high = (sym_phase == 3'd4) || (sym_phase == 3'd0);

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conv_clk <= 1'b1;
    end else begin
      conv_clk <= forward_high;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mii_tx_clk <= 1'b1;
    end else begin
      mii_tx_clk <= forward_high;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mii_rx_clk <= 1'b1;
    end else begin
      mii_rx_clk <= forward_high;
    end
  end

  // ROOT GATE ENABLES
  // The gates stand open during the pin reset, so every gated flop also sees clock edges while
  // its reset is held. A simulation that starts in reset without an edge then still clears them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_a_enable <= 1'b1;
      pair_b_enable <= 1'b1;
      pcs_enable    <= 1'b1;
    end else begin
      pair_a_enable <= pair_open[0] || pair_hold[0];
      pair_b_enable <= pair_open[1] || pair_hold[1];
      pcs_enable    <= pcs_open;
    end
  end

  // An enable taken one cycle later tells whether the edge it allowed reached the pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_clocked <= 2'b11;
    end else begin
      pair_clocked <= {pair_b_enable, pair_a_enable};
    end
  end

  // ROOT GATES
  clk_gate u_gate_pair_a (
    .clk         (clk),
    .enable      (pair_a_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pair_a)
  );

  clk_gate u_gate_pair_b (
    .clk         (clk),
    .enable      (pair_b_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pair_b)
  );

  clk_gate u_gate_pcs (
    .clk         (clk),
    .enable      (pcs_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pcs)
  );

  // SPI CLOCK
  // Scan moves the SPI registers onto sysclk for the whole test mode.
  clk_mux u_spi_clock_mux (
    .clk0    (spi_sck),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_spi)
  );

endmodule
