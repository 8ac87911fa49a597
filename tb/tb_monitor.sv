module tb_monitor (
  input  logic       sysclk,
  input  logic       rst_n,
  input  logic       conv_clk,
  input  logic       mii_tx_clk,
  input  logic       mii_rx_clk,
  input  logic [2:0] dac_a,
  input  logic [2:0] dac_b,
  input  logic       steer,
  input  logic       led_link,
  input  logic       led_act,
  input  logic [3:0] rxd,
  input  logic       rx_dv,
  input  logic       rx_er,
  input  logic       crs,
  input  logic       col,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       miso
);

  // The launch edge of every output is counted in sysclk edges from the edge that raises the
  // forwarded clocks, so the check holds when the VCXO moves the period.
  localparam int DAC_EDGE = 1;
  localparam int MII_EDGE = 2;
  localparam real RESET_TO_SCK_NS = 25.0;

  longint edges = 0;
  longint rise_edge = -100;
  real    last_edge_time = -1.0;
  real    last_sck_rise = -1.0;
  real    last_cs_rise = -1.0;
  real    last_reset_rise = -1000.0;
  bit     armed = 1'b0;
  bit     reset_seen = 1'b0;    // no output is judged before the first pin reset
  int     rises_since_reset = 0;
  int     high_edges = 0;
  int     low_edges = 0;
  int     violations = 0;

  task automatic fail(input string message);
    violations = violations + 1;
    tb_top.fail($sformatf("monitor: %s", message));
  endtask

  always @(posedge sysclk) begin
    edges = edges + 1;
    last_edge_time = $realtime;
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    armed = 1'b0;
    rises_since_reset = 0;
  end

  // FORWARDED CLOCKS
  always @(posedge conv_clk) begin
    if (armed && edges - rise_edge != 5)
      fail($sformatf("converter clock rose %0d sysclk edges after the last rise", edges - rise_edge));
    rise_edge = edges;
    if (rst_n === 1'b1) begin
      rises_since_reset = rises_since_reset + 1;
      if (rises_since_reset >= 2)
        armed = 1'b1;
    end
  end

  // Every pulse that ends after a pin reset release lasts at least 95% of its nominal 16 ns
  // high or 24 ns low, the first one after the release included. The margin is for the VCXO.
  real clock_rise [3] = '{-1000.0, -1000.0, -1000.0};
  real clock_fall [3] = '{-1000.0, -1000.0, -1000.0};
  string clock_name [3] = '{"conv_clk_o", "mii_tx_clk_o", "mii_rx_clk_o"};

  task automatic clock_edge(input int index, input logic level);
    real now;
    now = $realtime;
    if (level === 1'b1) begin
      if (reset_seen && rst_n === 1'b1 && clock_fall[index] > last_reset_rise && now - clock_fall[index] < 22.8)
        fail($sformatf("%s low for %0.1f ns", clock_name[index], now - clock_fall[index]));
      clock_rise[index] = now;
    end else if (level === 1'b0) begin
      if (reset_seen && rst_n === 1'b1 && now - clock_rise[index] < 15.2)
        fail($sformatf("%s high for %0.1f ns", clock_name[index], now - clock_rise[index]));
      clock_fall[index] = now;
    end
  endtask

  always @(conv_clk)
    clock_edge(0, conv_clk);

  always @(mii_tx_clk)
    clock_edge(1, mii_tx_clk);

  always @(mii_rx_clk)
    clock_edge(2, mii_rx_clk);

  always @(negedge sysclk) begin
    if (armed) begin
      if (mii_tx_clk !== conv_clk || mii_rx_clk !== conv_clk)
        fail($sformatf("forwarded clocks differ: conv %b tx %b rx %b", conv_clk, mii_tx_clk, mii_rx_clk));
      if (conv_clk !== ((edges - rise_edge) < 2))
        fail($sformatf("converter clock %b at phase %0d", conv_clk, edges - rise_edge));
    end
  end

  function automatic bit at_edge(input int phase_edge);
    return $realtime == last_edge_time && (edges - rise_edge) == phase_edge;
  endfunction

  // LAUNCH PHASES
  always @(dac_a or dac_b or steer) begin
    if (armed && !at_edge(DAC_EDGE))
      fail($sformatf("DAC or steer changed %0d edges after the converter clock rise (dac_a %h dac_b %h steer %b)", edges - rise_edge, dac_a, dac_b, steer));
  end

  // The LEDs are timed as a five-cycle path, so they may change only at the DAC's launch edge.
  always @(led_link or led_act) begin
    if (armed && !at_edge(DAC_EDGE))
      fail($sformatf("LED changed %0d edges after the converter clock rise (link %b act %b)", edges - rise_edge, led_link, led_act));
  end

  always @(dac_a or dac_b) begin
    if (armed && (dac_a == 3'b011 || dac_a == 3'b100 || dac_a == 3'b101 || dac_b == 3'b011 || dac_b == 3'b100 || dac_b == 3'b101))
      fail($sformatf("DAC symbol outside -2 to 2: dac_a %b dac_b %b", dac_a, dac_b));
  end

  always @(rxd or rx_dv or rx_er or crs or col) begin
    if (armed && !at_edge(MII_EDGE))
      fail($sformatf("MII RX output changed %0d edges after the clock rise (rxd %h dv %b er %b crs %b col %b)", edges - rise_edge, rxd, rx_dv, rx_er, crs, col));
  end

  // SPI
  always @(posedge spi_sck) begin
    if (reset_seen && $realtime - last_reset_rise < RESET_TO_SCK_NS)
      fail($sformatf("SCK rose %0.1f ns after the pin reset was released, less than %0.0f ns", $realtime - last_reset_rise, RESET_TO_SCK_NS));
    last_sck_rise = $realtime;
  end

  always @(posedge spi_cs_n)
    last_cs_rise = $realtime;

  always @(miso) begin
    if (reset_seen && rst_n === 1'b1 && $realtime != last_sck_rise && $realtime != last_cs_rise)
      fail($sformatf("MISO changed to %b away from a rising SCK edge", miso));
  end

  // PIN RESET
  // The SPI registers take the pin reset without a synchronizer, so it may rise only while chip
  // select is high and SCK is low, and SCK must not rise within 25 ns after it.
  always @(posedge rst_n) begin
    if (reset_seen) begin
      last_reset_rise = $realtime;
      if (spi_cs_n !== 1'b1 || spi_sck !== 1'b0)
        fail($sformatf("pin reset released with chip select %b and SCK %b", spi_cs_n, spi_sck));
    end
  end

  always @(negedge sysclk) begin
    if (rst_n === 1'b0 && $realtime > 20.0) begin
      if (dac_a !== 3'b000 || dac_b !== 3'b000)
        fail($sformatf("DAC %h %h during the pin reset", dac_a, dac_b));
      if (rxd !== 4'h0 || rx_dv !== 1'b0 || rx_er !== 1'b0 || crs !== 1'b0 || col !== 1'b0)
        fail("MII RX outputs not 0 during the pin reset");
      if (miso !== 1'b0)
        fail("MISO not 0 during the pin reset");
    end
  end

endmodule
