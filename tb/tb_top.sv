module tb_top;
  import tb_pkg::*;

  // PINS
  logic [7:0] adc_a;
  logic [7:0] adc_b;
  logic [2:0] dac_a;
  logic [2:0] dac_b;
  logic       conv_clk;
  logic       sysclk;
  logic       steer;
  logic       mii_tx_clk;
  logic [3:0] mii_txd;
  logic       mii_tx_en;
  logic       mii_tx_er;
  logic       mii_rx_clk;
  logic [3:0] mii_rxd;
  logic       mii_rx_dv;
  logic       mii_rx_er;
  logic       mii_crs;
  logic       mii_col;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       rst_n;
  logic       strap_master;
  logic       strap_train;
  logic       led_link;
  logic       led_act;
  logic       test_mode;
  logic       scan_en;

  logic [2:0] line_a;
  logic [2:0] line_b;
  logic       line_strobe;

  // DESIGN
  partinico_phy dut (
    .adc_a_i        (adc_a),
    .adc_b_i        (adc_b),
    .dac_a_o        (dac_a),
    .dac_b_o        (dac_b),
    .conv_clk_o     (conv_clk),
    .sysclk_i       (sysclk),
    .vcxo_steer_o   (steer),
    .mii_tx_clk_o   (mii_tx_clk),
    .mii_txd_i      (mii_txd),
    .mii_tx_en_i    (mii_tx_en),
    .mii_tx_er_i    (mii_tx_er),
    .mii_rx_clk_o   (mii_rx_clk),
    .mii_rxd_o      (mii_rxd),
    .mii_rx_dv_o    (mii_rx_dv),
    .mii_rx_er_o    (mii_rx_er),
    .mii_crs_o      (mii_crs),
    .mii_col_o      (mii_col),
    .spi_sck_i      (spi_sck),
    .spi_cs_n_i     (spi_cs_n),
    .spi_mosi_i     (spi_mosi),
    .spi_miso_o     (spi_miso),
    .rst_n_i        (rst_n),
    .strap_master_i (strap_master),
    .strap_train_i  (strap_train),
    .led_link_o     (led_link),
    .led_act_o      (led_act),
    .test_mode_i    (test_mode),
    .scan_en_i      (scan_en)
  );

  // MODELS
  tb_clock clock (
    .steer  (steer),
    .sysclk (sysclk)
  );

  tb_afe afe_a (
    .conv_clk   (conv_clk),
    .dac_own    (dac_a),
    .dac_other  (dac_b),
    .far_in     (line_a),
    .far_strobe (line_strobe),
    .adc        (adc_a)
  );

  tb_afe afe_b (
    .conv_clk   (conv_clk),
    .dac_own    (dac_b),
    .dac_other  (dac_a),
    .far_in     (line_b),
    .far_strobe (line_strobe),
    .adc        (adc_b)
  );

  tb_partner partner (
    .conv_clk    (conv_clk),
    .dac_a       (dac_a),
    .dac_b       (dac_b),
    .line_a      (line_a),
    .line_b      (line_b),
    .line_strobe (line_strobe)
  );

  tb_mac mac (
    .sysclk (sysclk),
    .tx_clk (mii_tx_clk),
    .txd    (mii_txd),
    .tx_en  (mii_tx_en),
    .tx_er  (mii_tx_er),
    .rx_clk (mii_rx_clk),
    .rxd    (mii_rxd),
    .rx_dv  (mii_rx_dv),
    .rx_er  (mii_rx_er),
    .crs    (mii_crs),
    .col    (mii_col)
  );

  tb_spi spi (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  tb_monitor monitor (
    .sysclk     (sysclk),
    .rst_n      (rst_n),
    .conv_clk   (conv_clk),
    .mii_tx_clk (mii_tx_clk),
    .mii_rx_clk (mii_rx_clk),
    .dac_a      (dac_a),
    .dac_b      (dac_b),
    .steer      (steer),
    .led_link   (led_link),
    .led_act    (led_act),
    .rxd        (mii_rxd),
    .rx_dv      (mii_rx_dv),
    .rx_er      (mii_rx_er),
    .crs        (mii_crs),
    .col        (mii_col),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .miso       (spi_miso)
  );

  // RUN STATE
  string  test_name = "";
  bit     verbose = 1'b0;
  bit     check_partner_rx = 1'b1;
  int     errors = 0;
  real    watchdog_us = 400.0;
  int     state_seen [$];
  real    state_entry [$];       // time of the poll that first read each state
  real    state_before [$];      // time of the poll before it, still in the old state
  real    last_poll = 0.0;
  int     fecho_delay = 64;
  bit     role_master = 1'b1;
  int     step_setting = 16'h0000;   // smallest steps, so LMS stays close to loaded taps
  int     training_step = 16'h0001;  // link steps, raised by the sequencer while training
  int     master_timers = 16'h1113;  // solo one unit over the slave's acquire and equalizer
  int     slave_timers = 16'h1214;
  int     workload_adapt = 16'h001f;
  int     skip_setting = 16'h0080;       // a quarter of the reset level spacing
  int     impulse_level = 160;           // ADC counts, clipped by the converter
  int     impulse_period = 60;           // symbols from burst to burst
  int     impulse_length = 6;            // symbols
  int     flag_expected = 0;             // STATUS bit 13, or -1 while it is not judged
  string  flag_label = "SKIP at its reset value";
  int     flag_reads = 0;

  // REPORTING
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 30)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish();
    if (mac.expect_length.size() != 0 && !mac.rx_allow_loss)
      fail($sformatf("%0d frames from the partner never came out of MII RX", mac.expect_length.size()));
    if (mac.sent_length.size() != 0)
      fail($sformatf("%0d frames from the MAC never reached the partner", mac.sent_length.size()));
    $display("frames: MAC sent %0d (dropped %0d), partner received %0d; partner sent %0d, MII RX %0d",
             mac.frames_started, mac.frames_dropped, partner.frames_received, partner.frames_sent, mac.frames_received);
    $display("mean sysclk period %0.4f ns, ADC clipping %0d and %0d samples", clock.mean_period(), afe_a.clipped, afe_b.clipped);
    $display("STATUS bit 13 as expected in %0d reads", flag_reads);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    while ($realtime < watchdog_us * 1000.0)
      #(1000.0);
    fail($sformatf("watchdog at %0.0f us in %s", watchdog_us, test_name));
    finish();
  end

  // DAC ACTIVITY
  int symbols_zero = 0;
  int symbols_idle = 0;
  int symbols_other = 0;
  int steer_high = 0;
  int steer_count = 0;

  always @(posedge conv_clk) begin
    int a;
    int b;
    a = symbol_value(dac_a);
    b = symbol_value(dac_b);
    if (a == 0 && b == 0)
      symbols_zero = symbols_zero + 1;
    else if (a * a == 1 && b * b == 1)
      symbols_idle = symbols_idle + 1;
    else
      symbols_other = symbols_other + 1;
    steer_count = steer_count + 1;
    if (steer === 1'b1)
      steer_high = steer_high + 1;
  end

  task automatic clear_activity();
    symbols_zero = 0;
    symbols_idle = 0;
    symbols_other = 0;
    steer_high = 0;
    steer_count = 0;
  endtask

  task automatic wait_symbols(input int count);
    repeat (count) @(posedge conv_clk);
  endtask

  task automatic check_steer_half(input string label);
    real density;
    clear_activity();
    wait_symbols(400);
    density = real'(steer_high) / real'(steer_count);
    if (density < 0.49 || density > 0.51)
      fail($sformatf("steer density %0.3f in %s, expected 0.5", density, label));
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [6:0] address, input int data);
    spi.write(address, 16'(data));
  endtask

  task automatic reg_read(input logic [6:0] address, output int data);
    logic [15:0] word;
    spi.read(address, word);
    data = int'(word);
    if (address == REG_STATUS)
      judge_flag(data);
  endtask

  // Every STATUS read judges bit 13 against what the run expects of it. Only a drop by the skip
  // rule sets it, so a run that leaves SKIP at 0x800 must read 0 there throughout. Verilator
  // copies a task into each of its calls, so the message is formatted once, in a process of its
  // own.
  int    flag_wrong_status;
  int    flag_wrong_expected;
  string flag_wrong_label;
  event  flag_wrong;

  task automatic judge_flag(input int status);
    if (flag_expected < 0)
      return;
    if (((status >> 13) & 1) == flag_expected)
      flag_reads = flag_reads + 1;
    else begin
      flag_wrong_status = status;
      flag_wrong_expected = flag_expected;
      flag_wrong_label = flag_label;
      ->flag_wrong;
    end
  endtask

  always @(flag_wrong)
    fail($sformatf("STATUS bit 13 reads %0d, expected %0d, %s (STATUS %h)", (flag_wrong_status >> 13) & 1,
                   flag_wrong_expected, flag_wrong_label, flag_wrong_status));

  task automatic expect_flag(input int value, input string label);
    flag_expected = value;
    flag_label = label;
  endtask

  task automatic check_flag(input int value, input string label);
    int status;
    expect_flag(value, label);
    reg_read(REG_STATUS, status);
  endtask

  task automatic reg_expect(input logic [6:0] address, input int expected, input int mask, input string label);
    int data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", label, address, data, expected & mask, mask));
  endtask

  task automatic coef_write(input int pair, input int index, input int value);
    reg_write(REG_COEF_SEL, (pair << 8) | index);
    reg_write(REG_COEF_DATA, value & 16'hffff);
  endtask

  task automatic coef_read(input int pair, input int index, output int value);
    int data;
    reg_write(REG_COEF_SEL, (pair << 8) | index);
    reg_read(REG_COEF_DATA, data);
    value = int'($signed(16'(data)));
  endtask

  task automatic mem_read(input int pair, input int ram, input int address, output logic [31:0] word);
    int low;
    int high;
    reg_write(REG_MEM_SEL, (ram << 9) | (pair << 8) | address);
    reg_read(REG_MEM_LO, low);
    reg_read(REG_MEM_HI, high);
    word = {16'(high), 16'(low)};
  endtask

  task automatic read_status(output int status);
    int previous;
    reg_read(REG_STATUS, status);
    previous = (state_seen.size() == 0) ? -1 : state_seen[$];
    if ((status & 15) != previous) begin
      state_seen.push_back(status & 15);
      state_entry.push_back($realtime);
      state_before.push_back(last_poll);
      if (verbose)
        note($sformatf("die state %0d, STATUS %h", status & 15, status));
    end
    last_poll = $realtime;
  endtask

  task automatic clear_states();
    state_seen.delete();
    state_entry.delete();
    state_before.delete();
  endtask

  // Time in one state from the polls. A STATUS read takes about 41 symbols, so each entry is
  // seen up to one poll late and the tolerance is 48 symbols. The first visit is judged.
  task automatic check_state_length(input int state, input int symbols, input string label);
    int  first;
    real length;
    first = -1;
    foreach (state_seen[i])
      if (first < 0 && state_seen[i] == state)
        first = i;
    if (first < 0 || first + 1 >= state_seen.size()) begin
      fail($sformatf("%s: state %0d not seen with a successor", label, state));
      return;
    end
    length = (state_entry[first + 1] - state_entry[first]) / 40.0;
    note($sformatf("%s: state %0d lasted about %0.0f symbols, %0d expected", label, state, length, symbols));
    if (length < real'(symbols - 48) || length > real'(symbols + 48))
      fail($sformatf("%s: state %0d lasted about %0.0f symbols, expected %0d", label, state, length, symbols));
  endtask

  // Polls STATUS until the masked bits match, attributing DAC activity to the state in between.
  task automatic wait_status(input int mask, input int value, input real timeout_us, input string label);
    int  status;
    int  last_state;
    int  older_state;
    int  saved_zero;
    int  saved_idle;
    int  saved_other;
    real start;
    start = $realtime;
    last_state = -1;
    older_state = -1;
    saved_zero = 0;
    saved_idle = 0;
    saved_other = 0;
    forever begin
      clear_activity();
      read_status(status);
      // A poll's frame lies inside one state only when the polls on both sides of it read that state.
      if (older_state == last_state && last_state == (status & 15))
        check_state_activity(last_state, saved_zero, saved_idle, saved_other);
      saved_zero = symbols_zero;
      saved_idle = symbols_idle;
      saved_other = symbols_other;
      older_state = last_state;
      last_state = status & 15;
      if ((status & mask) == value)
        return;
      if ($realtime - start > timeout_us * 1000.0) begin
        int mse_a;
        int mse_b;
        reg_read(REG_MSE_A, mse_a);
        reg_read(REG_MSE_B, mse_b);
        fail($sformatf("%s: STATUS %h after %0.0f us, waiting for %h under mask %h (MSE_A %0d MSE_B %0d)",
                       label, status, timeout_us, value, mask, mse_a, mse_b));
        return;
      end
    end
  endtask

  // What the die may send in each state, from symbols seen during one poll's frame.
  task automatic check_state_activity(input int current, input int zero, input int idle, input int other);
    if (zero + idle + other < 8)
      return;
    case (current)
      STATE_SOLO, STATE_ECHO, STATE_NEXT:
        if (zero + other > 2)
          fail($sformatf("state %0d sends %0d zero and %0d other symbols, expected idle only", current, zero, other));
      STATE_ACQUIRE:
        if (idle + other > 2)
          fail($sformatf("acquire sends %0d symbols, expected none", idle + other));
      STATE_EQUALIZER:
        if (role_master && zero + other > 2)
          fail($sformatf("master sends %0d zero and %0d other symbols in equalizer training", zero, other));
        else if (!role_master && idle + other > 2)
          fail($sformatf("slave sends %0d idle and %0d other symbols in equalizer training", idle, other));
      STATE_IDLE, STATE_WAKE:
        if (other > 0)
          fail($sformatf("state %0d sends %0d symbols other than bursts", current, other));
      default: ;
    endcase
  endtask

  task automatic check_state_order(input int expected [$], input string label);
    int position;
    string seen;
    seen = "";
    foreach (state_seen[i])
      seen = {seen, $sformatf(" %0d", state_seen[i])};
    position = 0;
    foreach (state_seen[i]) begin
      if (position < expected.size() && state_seen[i] == expected[position])
        position = position + 1;
      else if (position > 0 && state_seen[i] == expected[position - 1])
        ;
      else begin
        fail($sformatf("%s: unexpected state %0d in the sequence%s", label, state_seen[i], seen));
        return;
      end
    end
    if (position != expected.size())
      fail($sformatf("%s: sequence%s stops short of the planned order", label, seen));
    else
      note($sformatf("%s: states%s", label, seen));
  endtask

  // CHANNEL
  // The main cursor of a pair sits at the first sample phase inside the flat top of the pulse.
  function automatic real main_phase(input real delay_ns);
    real phase;
    phase = -delay_ns;
    while (phase < 10.0)
      phase = phase + 40.0;
    return phase;
  endfunction

  task automatic set_channel(input real skew_ns);
    afe_a.reseed(11);
    afe_b.reseed(23);
    afe_a.far_delay_ns = 58.0;
    afe_b.far_delay_ns = 58.0 + skew_ns;
    afe_a.echo_taps[1] = 5;
    afe_a.echo_taps[2] = -3;
    afe_a.echo_taps[3] = 2;
    afe_a.echo_taps[5] = 1;
    afe_b.echo_taps[1] = 4;
    afe_b.echo_taps[2] = -3;
    afe_b.echo_taps[4] = 1;
    afe_a.next_taps[1] = 2;
    afe_a.next_taps[2] = -1;
    afe_b.next_taps[1] = -2;
    afe_b.next_taps[3] = 1;
    afe_a.fecho_delay = fecho_delay + 1;
    afe_b.fecho_delay = fecho_delay + 1;
    afe_a.fecho_taps[0] = 2;
    afe_a.fecho_taps[1] = -1;
    afe_b.fecho_taps[0] = -2;
    afe_b.fecho_taps[2] = 1;
  endtask

  function automatic int round_units(input real counts);
    real units;
    units = 256.0 * counts;
    return $rtoi(units + ((units < 0.0) ? -0.5 : 0.5));
  endfunction

  // Coefficients that cancel the modelled channel, with t_own[n] taken as the symbol that the
  // die launches in the period in which it captures x[n].
  task automatic coefficient_set(input int pair, input int register_delay, output int values [128]);
    real phase;
    int  delay;
    int  channel_delay;
    for (int i = 0; i < 128; i++)
      values[i] = 0;
    values[INDEX_FFE] = 256;
    delay = (register_delay < 16) ? 16 : register_delay;
    if (pair == 0) begin
      phase = main_phase(afe_a.far_delay_ns);
      for (int j = 1; j <= 8; j++)
        values[INDEX_DFE + j - 1] = round_units(afe_a.far_tap(phase, j));
      for (int k = 0; k < 9; k++) begin
        values[INDEX_ECHO + k] = 256 * afe_a.echo_taps[k];
        values[INDEX_NEXT + k] = 256 * afe_a.next_taps[k];
      end
      channel_delay = afe_a.fecho_delay;
      for (int k = 0; k < 4; k++)
        if (channel_delay + k - delay >= 0 && channel_delay + k - delay < 16)
          values[INDEX_FECHO + channel_delay + k - delay] = 256 * afe_a.fecho_taps[k];
    end else begin
      phase = main_phase(afe_b.far_delay_ns);
      for (int j = 1; j <= 8; j++)
        values[INDEX_DFE + j - 1] = round_units(afe_b.far_tap(phase, j));
      for (int k = 0; k < 9; k++) begin
        values[INDEX_ECHO + k] = 256 * afe_b.echo_taps[k];
        values[INDEX_NEXT + k] = 256 * afe_b.next_taps[k];
      end
      channel_delay = afe_b.fecho_delay;
      for (int k = 0; k < 4; k++)
        if (channel_delay + k - delay >= 0 && channel_delay + k - delay < 16)
          values[INDEX_FECHO + channel_delay + k - delay] = 256 * afe_b.fecho_taps[k];
    end
  endtask

  int loaded [2][128] = '{default: '{default: 0}};

  task automatic load_coefficients(input int pair, input int register_delay);
    int values [128];
    coefficient_set(pair, register_delay, values);
    for (int i = 0; i < 128; i++) begin
      loaded[pair][i] = values[i];
      if (values[i] != 0)
        coef_write(pair, i, values[i]);
    end
  endtask

  task automatic check_coefficients(input int pair, input int tolerance, input string label);
    int value;
    for (int i = 0; i < 128; i++)
      if (loaded[pair][i] != 0) begin
        coef_read(pair, i, value);
        if (value < loaded[pair][i] - tolerance || value > loaded[pair][i] + tolerance)
          fail($sformatf("%s: pair %0d coefficient %0d reads %0d, expected %0d within %0d", label, pair, i, value, loaded[pair][i], tolerance));
      end
  endtask

  // Coefficients after the sequencer returns to idle. The quick form reads only echo taps,
  // which no state before echo training adapts, so it holds while the slave trains its
  // equalizer. The full form also reads FFE and DFE taps, which acquire already moves to
  // f_3 = 256 and the preset b_1 in the pair that the slave's loop does not follow, so its
  // reads must end in idle or wake.
  task automatic check_reset_coefficients(input bit quick, input string label);
    int value;
    int status;
    int indices [$];
    int expected_value [$];
    if (quick) begin
      indices = '{INDEX_ECHO + 1, INDEX_ECHO + 2};
      expected_value = '{0, 0};
    end else begin
      indices = '{INDEX_FFE, INDEX_FFE + 1, INDEX_DFE, INDEX_NEXT + 1, INDEX_FECHO + 1, INDEX_ECHO + 1, INDEX_ECHO + 2};
      expected_value = '{256, 0, 0, 0, 0, 0, 0};
    end
    for (int pair = 0; pair < 2; pair++)
      foreach (indices[i]) begin
        coef_read(pair, indices[i], value);
        if (value != expected_value[i])
          fail($sformatf("%s: pair %0d coefficient %0d reads %0d, expected the reset value %0d",
                         label, pair, indices[i], value, expected_value[i]));
      end
    reg_read(REG_STATUS, status);
    if ((status & 15) != STATE_IDLE && (status & 15) != STATE_WAKE &&
        !(quick && ((status & 15) == STATE_ACQUIRE || (status & 15) == STATE_EQUALIZER)))
      fail($sformatf("%s: state %0d before the reads ended, so they prove nothing", label, status & 15));
  endtask

  // BRING-UP
  task automatic pin_reset();
    rst_n = 1'b0;
    #(203.0);
    rst_n = 1'b1;
    #(100.0);
  endtask

  task automatic partner_link(input bit die_is_master);
    partner.die_master = die_is_master;
    partner.follow_die = die_is_master;
    partner.drop_on_loss = 1'b0;
    partner.set_state(partner.P_LINK);
  endtask

  task automatic partner_timers(input int timers, input int burst, input int energy);
    partner.solo_time = 256 * (timers & 15);
    partner.acquire_time = 256 * ((timers >> 4) & 15);
    partner.equalizer_time = 256 * ((timers >> 8) & 15);
    partner.next_time = 256 * ((timers >> 12) & 15);
    partner.burst_interval = 64 * (burst & 255);
    partner.burst_length = 4 * ((burst >> 8) & 15);
    partner.echo_ignore = (energy >> 8) & 255;
  endtask

  // Manual mode with coefficients over SPI, the partner already in link.
  task automatic manual_link(input int adapt);
    partner_link(1'b1);
    reg_write(REG_STEP, step_setting);
    reg_write(REG_FECHO_A, fecho_delay);
    reg_write(REG_FECHO_B, fecho_delay);
    load_coefficients(0, fecho_delay);
    load_coefficients(1, fecho_delay);
    reg_write(REG_ADAPT, adapt);
    reg_write(REG_CTRL, CTRL_MANUAL);
    wait_status(STATUS_LINK | 15, STATUS_LINK | STATE_MANUAL, 60.0, "manual link");
    wait_symbols(150);
  endtask

  task automatic frames_both_ways(input int count, input int first_seed, input int length);
    for (int i = 0; i < count; i++) begin
      mac.queue_frame(length + 7 * i, first_seed + i, -1);
      partner.queue_frame(length + 5 * i, first_seed + 100 + i, -1);
    end
  endtask

  task automatic wait_frames_done(input real timeout_us, input string label);
    real start;
    start = $realtime;
    while (mac.tx_busy() || !partner.tx_idle() || mac.expect_length.size() != 0 || mac.sent_length.size() != 0 || mac.rx_in_frame) begin
      wait_symbols(20);
      if ($realtime - start > timeout_us * 1000.0) begin
        fail($sformatf("%s: frames still pending after %0.0f us (MAC %0d queued, %0d in flight; partner %0d expected at MII RX)",
                       label, timeout_us, mac.tx_length.size(), mac.sent_length.size(), mac.expect_length.size()));
        return;
      end
    end
    wait_symbols(40);
  endtask

  task automatic check_mse_below(input int limit, input string label);
    int mse_a;
    int mse_b;
    reg_read(REG_MSE_A, mse_a);
    reg_read(REG_MSE_B, mse_b);
    note($sformatf("%s: MSE_A %0d MSE_B %0d", label, mse_a, mse_b));
    if (mse_a >= limit || mse_b >= limit)
      fail($sformatf("%s: MSE_A %0d MSE_B %0d, expected below %0d", label, mse_a, mse_b, limit));
  endtask

  // TESTS
  // LED ACTIVITY
  bit led_act_seen = 1'b0;
  int led_link_rises = 0;

  always @(posedge led_act)
    if (rst_n === 1'b1)
      led_act_seen = 1'b1;

  always @(posedge led_link)
    led_link_rises = led_link_rises + 1;

  // DIE BURSTS AT THE PINS
  real burst_start [$];
  int  burst_symbols [$];
  int  burst_bad = 0;
  int  burst_run = 0;
  real dac_last_active = 0.0;

  always @(posedge conv_clk) begin
    int a;
    int b;
    a = symbol_value(dac_a);
    b = symbol_value(dac_b);
    if (a != 0 || b != 0) begin
      dac_last_active = $realtime;
      if (burst_run == 0)
        burst_start.push_back($realtime);
      burst_run = burst_run + 1;
      if (a * a != 1 || b * b != 1)
        burst_bad = burst_bad + 1;
    end else if (burst_run > 0) begin
      burst_symbols.push_back(burst_run);
      burst_run = 0;
    end
  end

  task automatic clear_bursts();
    burst_start.delete();
    burst_symbols.delete();
    burst_bad = 0;
  endtask

  task automatic check_bursts(input int interval, input int length, input string label);
    int gap;
    if (burst_symbols.size() < 2) begin
      fail($sformatf("%s: %0d bursts seen at the DAC pins", label, burst_symbols.size()));
      return;
    end
    if (burst_bad != 0)
      fail($sformatf("%s: %0d burst symbols other than idle", label, burst_bad));
    for (int i = 0; i < burst_symbols.size(); i++)
      if (burst_symbols[i] != length)
        fail($sformatf("%s: burst of %0d symbols, expected %0d", label, burst_symbols[i], length));
    for (int i = 1; i < burst_symbols.size(); i++) begin
      gap = $rtoi((burst_start[i] - burst_start[i - 1]) / 40.0 + 0.5);
      if (gap != interval)
        fail($sformatf("%s: bursts %0d symbols apart, expected %0d", label, gap, interval));
    end
  endtask

  task automatic wait_rx_frame(input int nibbles, input string label);
    real start;
    start = $realtime;
    while (!(mac.rx_in_frame && mac.tx_index >= nibbles)) begin
      @(posedge sysclk);
      if ($realtime - start > 100000.0) begin
        fail($sformatf("%s: no frames both ways within 100 us", label));
        return;
      end
    end
  endtask

  task automatic frames_figures();
    real mbps;
    if (mac.frames_received == 0 || partner.frames_received == 0) begin
      fail("no frames for the figures");
      return;
    end
    mbps = (mac.min_mbps < partner.min_mbps) ? mac.min_mbps : partner.min_mbps;
    $display("FIGURE symbol_cycles %0d", mac.max_spacing);
    $display("FIGURE mii_mbps %0.1f", mbps);
    if (mac.max_spacing != 5 || mac.min_spacing != 5)
      fail($sformatf("MII RX nibbles %0d to %0d cycles apart", mac.min_spacing, mac.max_spacing));
  endtask

  // WORKLOAD
  // Manual mode from coefficients over SPI, pair B 45 ns behind pair A, frames both ways at
  // the full rate with LMS running.
  task automatic test_workload();
    watchdog_us = 600.0;
    pin_reset();
    reg_expect(REG_ID, 16'h5031, 16'hffff, "ID");
    set_channel(45.0);
    manual_link(workload_adapt);
    reg_expect(REG_DESKEW, 16'h0001, 16'h000f, "deskew with pair B 45 ns late");
    reg_expect(REG_STATUS, STATUS_SCRLOCK | STATUS_DESKEW | STATUS_MASTER | STATUS_LINK, 16'h0390, "link status");
    check_steer_half("master in manual mode");

    for (int i = 0; i < 8; i++) begin
      mac.queue_frame(60 + 40 * i, 1 + i, (i == 3) ? 70 : -1);
      partner.queue_frame(64 + 36 * i, 101 + i, (i == 5) ? 90 : -1);
    end
    wait_frames_done(400.0, "workload");
    check_mse_below(256, "workload");
    if (led_link !== 1'b1)
      fail("LED link low with the link up");
    if (!led_act_seen)
      fail("LED activity never rose during traffic");
    if (mac.col_samples == 0)
      fail("COL never high with frames both ways at once");
    frames_figures();
  endtask

  // NEXT TAPS IN EQUALIZER TRAINING
  // Reads the 16 NEXT taps of both pairs and compares them with the values given. A refused
  // read returns 0, so STATUS bit 10 is cleared first and must still be clear at the end, and
  // the state must read equalizer training before and after the 64 frames (about 95 us).
  task automatic check_next_taps(input int expected [2][16], input string label);
    int    status;
    int    value;
    int    wrong;
    string shown;

    reg_write(REG_STATUS, STATUS_REFUSED);
    read_status(status);
    if ((status & 15) != STATE_EQUALIZER || (status & (STATUS_BUSY_A | STATUS_BUSY_B)) != 0) begin
      fail($sformatf("%s: NEXT taps not read, STATUS %h before the reads", label, status));
      return;
    end
    for (int pair = 0; pair < 2; pair++) begin
      wrong = 0;
      shown = "";
      for (int k = 0; k < 16; k++) begin
        coef_read(pair, INDEX_NEXT + k, value);
        shown = {shown, $sformatf(" %0d", value)};
        if (value != expected[pair][k])
          wrong = wrong + 1;
      end
      note($sformatf("%s: pair %0d NEXT taps%s", label, pair, shown));
      if (wrong != 0) begin
        shown = "";
        for (int k = 0; k < 16; k++)
          shown = {shown, $sformatf(" %0d", expected[pair][k])};
        fail($sformatf("%s: %0d of pair %0d's NEXT taps differ in equalizer training, expected%s", label, wrong,
                       pair, shown));
      end
    end
    read_status(status);
    if ((status & 15) != STATE_EQUALIZER || (status & STATUS_REFUSED) != 0)
      fail($sformatf("%s: STATUS %h after the NEXT tap reads, which needed equalizer training throughout", label,
                     status));
  endtask

  // NEXT taps of snapshot 0, words 8 to 15 of the slot
  task automatic snapshot_next_taps(output int taps [2][16]);
    logic [31:0] word;
    for (int pair = 0; pair < 2; pair++)
      for (int w = 0; w < 8; w++) begin
        mem_read(pair, 0, 8 + w, word);
        taps[pair][2 * w] = int'($signed(word[15:0]));
        taps[pair][2 * w + 1] = int'($signed(word[31:16]));
      end
  endtask

  // TRAINING AS MASTER
  // Strap start, partner as the slave with its own bursts. Solo is one unit over the slave's
  // acquire and equalizer times. The equalizer time of 12 units leaves room for 32 coefficient
  // reads over SPI in equalizer training, about 3 us each.
  localparam int TRAIN_MASTER_TIMERS = 16'h1c1e;

  task automatic test_train_master();
    int expected [$];
    logic [31:0] word;
    logic [31:0] next_word;
    int value;
    int next_value;
    int main_tap;
    int equalizer;
    int timers;
    int next_taps [2][16];
    real echo_start;

    watchdog_us = 1600.0;
    timers = TRAIN_MASTER_TIMERS;
    strap_train = 1'b1;
    strap_master = 1'b1;
    role_master = 1'b1;
    set_channel(45.0);
    partner.die_master = 1'b1;
    partner.follow_die = 1'b1;
    partner.send_bursts = 1'b1;
    partner.drop_on_loss = 1'b1;
    partner_timers(timers, 16'h0804, 16'h4008);
    pin_reset();
    reg_write(REG_STEP, training_step);
    reg_write(REG_TIMERS, timers);
    reg_write(REG_BURST, 16'h0804);
    reg_expect(REG_STATUS, STATUS_MASTER, STATUS_MASTER | STATUS_LINK, "master strap");
    wait_status(15, STATE_IDLE, 20.0, "idle after the strap start");
    partner.set_state(partner.P_IDLE);

    // NEXT taps held at their reset value of 0
    wait_status(15, STATE_EQUALIZER, 700.0, "master solo");
    next_taps = '{default: '{default: 0}};
    check_next_taps(next_taps, "master equalizer training");

    wait_status(STATUS_LINK, STATUS_LINK, 700.0, "master training");
    expected = '{STATE_IDLE, STATE_SOLO, STATE_EQUALIZER, STATE_NEXT, STATE_LINK};
    check_state_order(expected, "master training");
    check_state_length(STATE_EQUALIZER, 256 * ((timers >> 8) & 15), "master training");
    check_state_length(STATE_NEXT, 256 * ((timers >> 12) & 15), "master training");

    // The slave transmits before the master trains its equalizer
    equalizer = -1;
    foreach (state_seen[i])
      if (equalizer < 0 && state_seen[i] == STATE_EQUALIZER)
        equalizer = i;
    echo_start = -1.0;
    foreach (partner.state_log[i])
      if (echo_start < 0.0 && partner.state_log[i] == partner.P_ECHO)
        echo_start = partner.state_time_log[i];
    if (equalizer >= 0 && (echo_start < 0.0 || echo_start > state_before[equalizer]))
      fail($sformatf("master entered equalizer training between %0.0f and %0.0f ns, the slave transmitted from %0.0f ns",
                     state_before[equalizer], state_entry[equalizer], echo_start));
    reg_expect(REG_STATUS, STATUS_SCRLOCK | STATUS_DESKEW | STATUS_MASTER | STATUS_LINK | STATE_LINK,
               16'h039f, "master link status");
    reg_expect(REG_DESKEW, 16'h0001, 16'h000f, "deskew with pair B 45 ns late");
    if (led_link !== 1'b1)
      fail("LED link low with the link up");

    // Snapshot 0 was saved on entry to the link state. A master keeps the main cursor of both
    // pairs on FFE tap 3 or 4, the high half of word 1 and the low half of word 2.
    mem_read(0, 0, 1, word);
    mem_read(0, 0, 2, next_word);
    main_tap = int'($signed(word[31:16]));
    if ($signed(next_word[15:0]) > main_tap)
      main_tap = int'($signed(next_word[15:0]));
    coef_read(0, INDEX_FFE + 3, value);
    coef_read(0, INDEX_FFE + 4, next_value);
    note($sformatf("snapshot 0 words 1 and 2 %h %h, FFE taps 3 and 4 now %0d %0d", word, next_word, value, next_value));
    if (main_tap < 64 || main_tap > 1024)
      fail($sformatf("snapshot 0 of pair A holds FFE main tap %0d (taps 3 and 4 %0d %0d) after link entry",
                     main_tap, $signed(word[31:16]), $signed(next_word[15:0])));

    frames_both_ways(3, 20, 80);
    wait_frames_done(200.0, "after master training");

    // Retrain from snapshot 0 on a short cable pull. The master has no timing loop, so the
    // scrambler lock is what it loses. The partner stays in its link.
    snapshot_next_taps(next_taps);
    partner.drop_on_loss = 1'b0;
    reg_write(REG_CTRL, CTRL_RETRAIN);
    clear_states();
    plug(1'b0);
    wait_status(15, STATE_EQUALIZER, 50.0, "master retrain on the cable pull");
    plug(1'b1);
    wait_status(STATUS_BUSY_A | STATUS_BUSY_B | 15, STATE_EQUALIZER, 50.0, "restore of snapshot 0");
    check_next_taps(next_taps, "master retrain from snapshot 0");
    wait_status(STATUS_LINK | 15, STATUS_LINK | STATE_LINK, 400.0, "link after the master retrain");
    expected = '{STATE_LINK, STATE_EQUALIZER, STATE_NEXT, STATE_LINK};
    check_state_order(expected, "master retrain from snapshot 0");
    reg_write(REG_CTRL, 0);
    frames_both_ways(2, 30, 80);
    wait_frames_done(200.0, "after the master retrain");

    master_phase_cases();
  endtask

  // TRAINING AS SLAVE
  // Software start, VCXO steered by the die, pair B 20 ns behind pair A, the partner master on
  // its own clock. The partner's first burst follows the die's own so that the answer is timed.
  task automatic test_train_slave();
    int expected [$];
    int status;
    real burst_end;
    real answer;
    int delay;
    int count;

    watchdog_us = 1500.0;
    strap_train = 1'b0;
    strap_master = 1'b0;
    role_master = 1'b0;
    clock.vcxo_on = 1'b1;
    clock.offset_ppm = 40.0;
    set_channel(20.0);
    partner.die_master = 1'b0;
    partner.follow_die = 1'b0;
    partner.symbol_ns = 40.0;
    partner.send_bursts = 1'b1;
    partner.drop_on_loss = 1'b1;
    partner_timers(slave_timers, 16'h0808, 16'h4008);
    pin_reset();
    reg_write(REG_STEP, training_step);
    reg_write(REG_TIMERS, slave_timers);
    reg_write(REG_BURST, 16'h0808);
    check_steer_half("slave before training");
    reg_write(REG_CTRL, CTRL_START);
    reg_expect(REG_CTRL, 0, 16'h003f, "start bit reads 0");

    wait_status(15, STATE_IDLE, 20.0, "idle after the start");
    count = partner.burst_end_count;
    while (partner.burst_end_count <= count && $realtime < 200000.0)
      @(posedge sysclk);
    if (partner.burst_end_count <= count)
      fail("no burst from the slave in idle");
    wait_symbols(80);
    partner.burst_phase = partner.burst_interval - 1;
    partner.set_state(partner.P_IDLE);

    wait_status(STATUS_LINK, STATUS_LINK, 1300.0, "slave training");
    expected = '{STATE_IDLE, STATE_WAKE, STATE_ACQUIRE, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
    check_state_order(expected, "slave training");
    check_state_length(STATE_ACQUIRE, 256 * ((slave_timers >> 4) & 15), "slave training");
    check_state_length(STATE_EQUALIZER, 256 * ((slave_timers >> 8) & 15), "slave training");
    check_state_length(STATE_NEXT, 256 * ((slave_timers >> 12) & 15), "slave training");
    reg_expect(REG_STATUS, STATUS_SCRLOCK | STATUS_DESKEW | STATUS_TLOCK | STATUS_LINK | STATE_LINK,
               16'h03bf, "slave link status");

    // Answer to the partner's burst, after the echo-ignore window
    burst_end = partner.own_burst_last + 40.0;
    answer = -1.0;
    foreach (partner.die_energy_start[i])
      if (answer < 0.0 && partner.die_energy_start[i] > burst_end)
        answer = partner.die_energy_start[i];
    delay = $rtoi((answer - burst_end) / 40.0);
    note($sformatf("die answered %0d symbols after the partner's burst ended", delay));
    if (answer < 0.0 || delay < partner.echo_ignore || delay > partner.burst_interval - partner.burst_length)
      fail($sformatf("die answered the burst %0d symbols after it ended, expected %0d to %0d",
                     delay, partner.echo_ignore, partner.burst_interval - partner.burst_length));

    frames_both_ways(3, 40, 80);
    wait_frames_done(200.0, "after slave training");
    reg_read(REG_STEER, status);
    note($sformatf("STEER %h, mean sysclk period %0.5f ns", status, clock.mean_period()));

    fractional_skew(16'h0024, 33.0, 3);
    fractional_skew(16'h0064, 6.0, 5);
  endtask

  // SLAVE AT A FRACTIONAL PAIR SKEW
  // The far-end pulse is three quarters of its usual height and the pair that the loop does not
  // follow arrives a fraction of a symbol later or earlier, so that pair's sample sits where the
  // previous symbol's flat top still exceeds its own, nearly risen pulse. The slave starts from
  // the pin reset with the given TIMING and must reach a link-up that holds for SKEW_HOLD
  // symbols within SKEW_BOUND symbols of the start, and then pass frames both ways without error.
  localparam int SKEW_BOUND = 20000;
  localparam int SKEW_HOLD = 2048;
  localparam int SKEW_TIMERS = 16'h3226;

  task automatic fractional_skew(input int timing, input real skew_ns, input int seed);
    int  count;
    int  status;
    real start;
    real waited;
    string label;

    label = $sformatf("slave with TIMING %h, pair B %0.0f ns late", timing, skew_ns);
    watchdog_us = $realtime / 1000.0 + 1200.0;
    partner.set_state(partner.P_OFF);
    set_channel(skew_ns);
    afe_a.reseed(seed);
    afe_b.reseed(seed + 100);
    afe_a.far_gain = 24.0;
    afe_b.far_gain = 24.0;
    afe_a.tail_start = 3.75;
    afe_b.tail_start = 3.75;
    partner_timers(SKEW_TIMERS, 16'h0808, 16'h4008);
    wait_symbols(1);
    pin_reset();
    reg_write(REG_STEP, training_step);
    reg_write(REG_TIMERS, SKEW_TIMERS);
    reg_write(REG_BURST, 16'h0808);
    reg_write(REG_TIMING, timing);
    clear_states();
    reg_write(REG_CTRL, CTRL_START);
    start = $realtime;
    wait_status(15, STATE_IDLE, 20.0, "idle after the start");
    count = partner.burst_end_count;
    waited = $realtime;
    while (partner.burst_end_count <= count && $realtime - waited < 150000.0)
      @(posedge sysclk);
    if (partner.burst_end_count <= count)
      fail("no burst from the slave in idle");
    wait_symbols(80);
    partner.burst_phase = partner.burst_interval - 1;
    partner.set_state(partner.P_IDLE);

    forever begin
      wait_status(STATUS_LINK | STATUS_TLOCK, STATUS_LINK | STATUS_TLOCK,
                  real'(SKEW_BOUND - SKEW_HOLD) * 0.04 - ($realtime - start) / 1000.0, label);
      reg_read(REG_STATUS, status);
      if ((status & STATUS_LINK) == 0)
        break;
      note($sformatf("%s: link-up %0.0f symbols after the start, loop on pair %s",
                     label, ($realtime - start) / 40.0, (status & 16'h4000) ? "B" : "A"));
      wait_symbols(SKEW_HOLD);
      reg_read(REG_STATUS, status);
      if ((status & (STATUS_LINK | 15)) == (STATUS_LINK | STATE_LINK))
        break;
      note($sformatf("%s: link lost, STATUS %h", label, status));
    end
    if ((status & STATUS_LINK) != 0) begin
      frames_both_ways(3, 60 + seed, 80);
      wait_frames_done(200.0, label);
      check_mse_below(256, label);
    end

    afe_a.far_gain = 32.0;
    afe_b.far_gain = 32.0;
    afe_a.tail_start = 5.0;
    afe_b.tail_start = 5.0;
  endtask

  // MASTER RECEIVE PHASE
  // The master keeps its own clock, so the phase at which it samples the partner's pulse is
  // set by the cable alone and must not matter. TIMERS is the only register written.
  //
  // The partner follows the die, so it launches a symbol at a converter clock rise, and the
  // AFE samples at the rises 40 ns apart. A sample k periods after a launch sees that pulse at
  // 40 k - far_delay_ns, so the age of the newest pulse is -far_delay_ns modulo 40 and a delay
  // of 80 - age sets the age. Pair B is a whole number of symbols later or earlier, and the
  // earlier pair keeps the delay of 80 - age.
  //
  // Both MSEs must stay below PHASE_MSE_BOUND in the link, frames included. The unit is a
  // quarter of a count squared, so 100 is an error of 5 counts rms against 16 counts to the
  // slicer threshold. A trained link reads about 31 at a good phase, and an FFE that doubles a
  // main cursor of half height adds little to that. A pre-cursor of 4.7 counts left in the
  // sample (3 ns into the rise) adds about 220 with PAM5 data.
  localparam int  PHASE_TIMERS = 16'h3226;
  localparam int  PHASE_MSE_BOUND = 100;
  localparam int  PHASE_LINK_SYMBOLS = 6000;   // one training, too short for a second one
  localparam int  PHASE_FRAME_BYTES [6] = '{2, 300, 64, 240, 128, 180};
  localparam real PHASE_RANGE = 127.0;         // counts that the converter gives unclipped
  localparam real PULSE_L_HEIGHT = 31.95;
  localparam real PULSE_R_HEIGHT = 32.0;

  // CASES
  // Pulse R at full height with two cursors of PAM5 data and the echo passes the converter's
  // range by more than half a level at ages of about 10 to 14 ns, which no equalizer can
  // decide. Its cases therefore cover the whole symbol at three quarters of the height and the
  // ages of the rise at full height, and they keep the bench's channel with its range only
  // reported. Every other case is refused when a sample can pass PHASE_RANGE, with the noise
  // left out for a case that sets range_before_noise.
  localparam int  PHASE_CASES = 17;
  localparam real PHASE_AGES [PHASE_CASES] = '{0.5, 3.0, 4.6, 5.5, 7.0, 8.5, 9.5, 12.0, 16.0, 20.0, 30.0, 38.0,
                                               3.0, 4.6, 5.5, 7.0, 8.5};
  localparam int  PHASE_SKEWS [PHASE_CASES] = '{1, 2, 1, 2, 1, 2, 1, 2, 1, 0, 1, 2,
                                               2, 1, 2, 1, 2};
  localparam real PHASE_GAINS [PHASE_CASES] = '{24.0, 24.0, 24.0, 24.0, 24.0, 24.0, 24.0, 24.0, 24.0, 24.0, 24.0, 24.0,
                                               32.0, 32.0, 32.0, 32.0, 32.0};

  // Pulse L at 21.7 counts, 0.68 of its height, fits at every age with the bench's channel:
  // pair A's samples reach 126 counts at 20 ns, where the previous symbol has only begun to
  // decay.
  localparam int  LINEAR_CASES = 36;
  localparam real LINEAR_FIRST_NS = 0.5;
  localparam real LINEAR_SPACING_NS = 1.1;
  localparam real LINEAR_GAIN = 21.7;
  localparam int  LINEAR_SKEWS [7] = '{1, -2, 2, -1, 3, -3, 0};

  localparam int  MASTER_PHASE_CASES = 4;
  localparam real MASTER_PHASE_AGES [MASTER_PHASE_CASES] = '{3.0, 4.6, 4.6, 9.5};
  localparam int  MASTER_PHASE_SKEWS [MASTER_PHASE_CASES] = '{2, 1, 1, 1};
  localparam real MASTER_PHASE_GAINS [MASTER_PHASE_CASES] = '{32.0, 32.0, 24.0, 24.0};

  // Taps are lists of counts, echo and NEXT from the case's first lag of echo_taps and
  // next_taps, far echo from its first tap. An empty list keeps the bench's channel.
  localparam int TAPS_ECHO_A  = 0;
  localparam int TAPS_ECHO_B  = 1;
  localparam int TAPS_NEXT_A  = 2;
  localparam int TAPS_NEXT_B  = 3;
  localparam int TAPS_FECHO_A = 4;
  localparam int TAPS_FECHO_B = 5;

  typedef struct {
    real   age_ns;
    int    skew_symbols;   // pair B late, or early when negative
    real   far_gain;
    bit    linear_pulse;
    real   noise_rms;
    string taps [6];
    int    first_lag;            // lag of the first count of an echo or NEXT list
    bit    range_before_noise;   // the refusal leaves out the noise's bound
  } phase_case;

  real   phase_age_ns = -1.0;
  int    phase_skew_symbols = 1;
  real   phase_far_gain = 32.0;
  bit    phase_gain_given = 1'b0;
  string phase_pulse = "R";
  real   phase_noise_rms = 0.7;
  string phase_taps [6] = '{default: ""};
  int    phase_noise_seed = 0;                          // 0 keeps the noise running on

  function automatic string tap_list_name(input int list);
    case (list)
      TAPS_ECHO_A:  return "echo_a";
      TAPS_ECHO_B:  return "echo_b";
      TAPS_NEXT_A:  return "next_a";
      TAPS_NEXT_B:  return "next_b";
      TAPS_FECHO_A: return "fecho_a";
      default:      return "fecho_b";
    endcase
  endfunction

  function automatic phase_case bench_case(input real age_ns, input int skew_symbols, input real far_gain,
                                           input bit linear_pulse);
    phase_case c;
    c.age_ns = age_ns;
    c.skew_symbols = skew_symbols;
    c.far_gain = far_gain;
    c.linear_pulse = linear_pulse;
    c.noise_rms = 0.7;
    foreach (c.taps[i])
      c.taps[i] = "";
    c.first_lag = 1;
    c.range_before_noise = 1'b0;
    return c;
  endfunction

  // A failing case of a directed simulation, whose channel has echo and NEXT of the given lags
  // and no far echo. Its samples come within a count of the range before noise, so the noise is
  // cut to 0.1 count rms.
  function automatic phase_case directed_case(input real age_ns, input bit linear_pulse, input real height,
                                              input int skew_symbols, input string echo_a, input string echo_b,
                                              input string next_a, input string next_b);
    phase_case c;
    c = bench_case(age_ns, skew_symbols, height * (linear_pulse ? PULSE_L_HEIGHT : PULSE_R_HEIGHT), linear_pulse);
    c.noise_rms = 0.1;
    c.taps = '{echo_a, echo_b, next_a, next_b, "0,0,0,0", "0,0,0,0"};
    return c;
  endfunction

  function automatic bit bench_channel(input phase_case c);
    bit plain;
    plain = !c.linear_pulse && c.noise_rms == 0.7;
    foreach (c.taps[i])
      if (c.taps[i] != "")
        plain = 1'b0;
    return plain;
  endfunction

  // Comma-separated counts into taps[first] onwards
  task automatic parse_taps(input string text, input int first, input int size, output int taps [9], output bit good);
    int    position;
    int    count;
    int    value;
    string piece;
    taps = '{default: 0};
    good = 1'b1;
    position = 0;
    count = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == 8'h2c) begin
        piece = text.substr(position, i - 1);
        if (count >= size || $sscanf(piece, "%d", value) != 1)
          good = 1'b0;
        else
          taps[first + count] = value;
        count = count + 1;
        position = i + 1;
      end
  endtask

  task automatic phase_channel(input phase_case c, input string label, output bit good);
    int taps [9];
    bit parsed;
    good = 1'b1;
    for (int list = 0; list < 6; list++)
      if (c.taps[list] != "") begin
        if (list >= TAPS_FECHO_A)
          parse_taps(c.taps[list], 0, 4, taps, parsed);
        else
          parse_taps(c.taps[list], c.first_lag, 9 - c.first_lag, taps, parsed);
        if (!parsed) begin
          fail($sformatf("%s: %s taps '%s' are not a list of up to %0d counts", label, tap_list_name(list),
                         c.taps[list], (list >= TAPS_FECHO_A) ? 4 : 9 - c.first_lag));
          good = 1'b0;
        end
        for (int k = 0; k < 9; k++)
          case (list)
            TAPS_ECHO_A: afe_a.echo_taps[k] = taps[k];
            TAPS_ECHO_B: afe_b.echo_taps[k] = taps[k];
            TAPS_NEXT_A: afe_a.next_taps[k] = taps[k];
            TAPS_NEXT_B: afe_b.next_taps[k] = taps[k];
            TAPS_FECHO_A: if (k < 4) afe_a.fecho_taps[k] = taps[k];
            default: if (k < 4) afe_b.fecho_taps[k] = taps[k];
          endcase
      end
    note($sformatf("%s: echo lags 0 to 8 of pair A %s and B %s, NEXT %s and %s", label, tap_text(afe_a.echo_taps),
                   tap_text(afe_b.echo_taps), tap_text(afe_a.next_taps), tap_text(afe_b.next_taps)));
  endtask

  function automatic string tap_text(input int taps [9]);
    string text;
    text = $sformatf("%0d", taps[0]);
    for (int k = 1; k < 9; k++)
      text = $sformatf("%s,%0d", text, taps[k]);
    return text;
  endfunction

  // The sample age seen by both AFEs at a converter clock rise, against the age asked for.
  task automatic check_sample_age(input real age_ns, input int skew_symbols, input string label);
    real age_a;
    real age_b;
    @(posedge conv_clk);
    age_a = afe_a.pulse_age();
    age_b = afe_b.pulse_age();
    note($sformatf("%s: far delay %0.1f and %0.1f ns, pair B %0.2f symbols behind, sample age %0.3f and %0.3f ns, pulse %0.1f now and %0.1f one symbol back",
                   label, afe_a.far_delay_ns, afe_b.far_delay_ns, (afe_b.far_delay_ns - afe_a.far_delay_ns) / 40.0,
                   age_a, age_b, afe_a.pulse(age_a), afe_a.pulse(age_a + 40.0)));
    if (age_a < age_ns - 0.001 || age_a > age_ns + 0.001 || age_b < age_ns - 0.001 || age_b > age_ns + 0.001)
      fail($sformatf("%s: sample ages %0.3f and %0.3f ns, expected %0.3f", label, age_a, age_b, age_ns));
    if (afe_b.far_delay_ns - afe_a.far_delay_ns < 40.0 * real'(skew_symbols) - 0.001 ||
        afe_b.far_delay_ns - afe_a.far_delay_ns > 40.0 * real'(skew_symbols) + 0.001)
      fail($sformatf("%s: pair B %0.1f ns behind pair A, expected %0d symbols", label,
                     afe_b.far_delay_ns - afe_a.far_delay_ns, skew_symbols));
  endtask

  function automatic bit frames_pending();
    return mac.tx_busy() || !partner.tx_idle() || mac.expect_length.size() != 0 || mac.sent_length.size() != 0 || mac.rx_in_frame;
  endfunction

  // Stops the partner and drops frames left over from an earlier case. It counts sysclk, since
  // the converter clock stops in reset.
  task automatic clear_traffic();
    partner.set_state(partner.P_OFF);
    mac.tx_length.delete();
    mac.tx_seed.delete();
    mac.tx_error.delete();
    mac.tx_extra.delete();
    for (int i = 0; i < 5000 && (mac.tx_index >= 0 || mac.rx_in_frame); i++)
      @(posedge sysclk);
    repeat (200)
      @(posedge sysclk);
    partner.frame_length.delete();
    partner.frame_seed.delete();
    partner.frame_error.delete();
    partner.frame_extra.delete();
    partner.tx_step = 0;
    partner.tx_gap = 0;
    partner.rx_state = partner.R_IDLE;
    flush_expectations();
  endtask

  task automatic master_phase(input phase_case c, input int case_index, output bit passed);
    int    expected [$];
    int    status;
    int    deskew;
    int    mse_a;
    int    mse_b;
    int    mse_a_max;
    int    mse_b_max;
    int    errors_before;
    int    errors_frames;
    int    frames_bad_before;
    int    frames_before;
    int    wrong_before;
    int    rx_er_before;
    int    wrong;
    int    rx_er;
    int    clipped [2];
    int    clipped_deep [2];
    int    slips [2];
    real   reach [2];
    real   noise_bound;
    bit    linked;
    bit    kept;
    bit    good;
    string frames;
    string label;
    string side;
    string shape;
    string link_word;
    string result;
    real   start;
    real   frames_start;
    real   early_delay;

    side = (c.skew_symbols < 0) ? "early" : "late";
    shape = c.linear_pulse ? "L" : "R";
    label = $sformatf("master at sample age %0.1f ns, pair B %0d symbols %s, pulse %s at %0.2f counts", c.age_ns,
                      (c.skew_symbols < 0) ? -c.skew_symbols : c.skew_symbols, side, shape, c.far_gain);
    errors_before = errors;
    watchdog_us = $realtime / 1000.0 + real'(PHASE_LINK_SYMBOLS) * 0.04 + 400.0;

    // Channel and partner
    clear_traffic();
    strap_train = 1'b1;
    strap_master = 1'b1;
    role_master = 1'b1;
    set_channel(0.0);
    phase_channel(c, label, good);
    early_delay = 80.0 - c.age_ns;
    afe_a.far_delay_ns = early_delay + ((c.skew_symbols < 0) ? -40.0 * real'(c.skew_symbols) : 0.0);
    afe_b.far_delay_ns = afe_a.far_delay_ns + 40.0 * real'(c.skew_symbols);
    afe_a.linear_pulse = c.linear_pulse;
    afe_b.linear_pulse = c.linear_pulse;
    afe_a.far_gain = c.far_gain;
    afe_b.far_gain = c.far_gain;
    afe_a.tail_start = 5.0 * c.far_gain / 32.0;
    afe_b.tail_start = 5.0 * c.far_gain / 32.0;
    afe_a.noise_rms = c.noise_rms;
    afe_b.noise_rms = c.noise_rms;
    if (phase_noise_seed != 0) begin
      afe_a.reseed(phase_noise_seed);
      afe_b.reseed(phase_noise_seed + 100);
    end

    // Converter range
    reach[0] = afe_a.worst_sample(c.age_ns);
    reach[1] = afe_b.worst_sample(c.age_ns);
    noise_bound = 2.0 * 1.732 * c.noise_rms;
    note($sformatf("%s: samples of pairs A and B can reach %0.1f and %0.1f counts, %0.1f and %0.1f before noise", label,
                   reach[0], reach[1], reach[0] - noise_bound, reach[1] - noise_bound));
    if (!c.range_before_noise)
      noise_bound = 0.0;
    if (!bench_channel(c) && (reach[0] - noise_bound > PHASE_RANGE || reach[1] - noise_bound > PHASE_RANGE)) begin
      fail($sformatf("%s: case refused, samples of pairs A and B can reach %0.1f and %0.1f counts, beyond the converter's %0.0f",
                     label, reach[0] - noise_bound, reach[1] - noise_bound, PHASE_RANGE));
      good = 1'b0;
    end
    if (!good) begin
      passed = 1'b0;
      note($sformatf("master phase: pulse %s %0.2f age %0.1f ns skew %0d: refused, reach %0.1f %0.1f", shape,
                     c.far_gain, c.age_ns, c.skew_symbols, reach[0], reach[1]));
      return;
    end
    clipped = '{afe_a.clipped, afe_b.clipped};
    clipped_deep = '{afe_a.clipped_deep, afe_b.clipped_deep};
    partner.die_master = 1'b1;
    partner.follow_die = 1'b1;
    partner.send_bursts = 1'b1;
    partner.drop_on_loss = 1'b1;
    partner_timers(PHASE_TIMERS, 16'h0410, 16'h4008);

    // Training from the strap
    pin_reset();
    clear_states();
    slips = '{afe_a.lag_zero_slips, afe_b.lag_zero_slips};
    reg_write(REG_TIMERS, PHASE_TIMERS);
    wait_status(15, STATE_IDLE, 20.0, label);
    partner.set_state(partner.P_IDLE);
    start = $realtime;

    // Link-up, with the MSEs kept from the link state in case it never comes
    mse_a_max = 0;
    mse_b_max = 0;
    forever begin
      read_status(status);
      linked = (status & STATUS_LINK) != 0;
      if (linked)
        break;
      if ((status & 15) == STATE_LINK) begin
        reg_read(REG_MSE_A, mse_a);
        reg_read(REG_MSE_B, mse_b);
        if (mse_a > mse_a_max)
          mse_a_max = mse_a;
        if (mse_b > mse_b_max)
          mse_b_max = mse_b;
      end
      if ($realtime - start > real'(PHASE_LINK_SYMBOLS) * 40.0) begin
        fail($sformatf("%s: no link-up within %0d symbols, STATUS %h, MSE_A up to %0d and MSE_B up to %0d in the link state",
                       label, PHASE_LINK_SYMBOLS, status, mse_a_max, mse_b_max));
        break;
      end
    end
    expected = '{STATE_IDLE, STATE_SOLO, STATE_EQUALIZER, STATE_NEXT, STATE_LINK};
    check_state_order(expected, label);
    check_sample_age(c.age_ns, c.skew_symbols, label);

    // Link figures
    frames = "not run";
    wrong = 0;
    rx_er = 0;
    kept = 1'b0;
    if (linked) begin
      reg_read(REG_DESKEW, deskew);
      note($sformatf("%s: link-up %0.0f symbols after the partner started, DESKEW %h", label, ($realtime - start) / 40.0, deskew));
      wait_symbols(256);
      reg_read(REG_MSE_A, mse_a_max);
      reg_read(REG_MSE_B, mse_b_max);
      note($sformatf("%s: MSE_A %0d MSE_B %0d in idle", label, mse_a_max, mse_b_max));

      // Frames both ways, with the MSEs polled while they run
      errors_frames = errors;
      frames_bad_before = mac.frames_bad + partner.frames_bad;
      frames_before = mac.frames_received + partner.frames_received;
      wrong_before = mac.nibbles_wrong;
      rx_er_before = mac.nibbles_rx_er;
      frames_start = $realtime;
      for (int i = 0; i < 6; i++) begin
        mac.queue_frame(PHASE_FRAME_BYTES[i], 200 + 10 * case_index + i, -1);
        partner.queue_frame(PHASE_FRAME_BYTES[5 - i], 300 + 10 * case_index + i, -1);
      end
      while (frames_pending() && $realtime - frames_start < 200000.0) begin
        reg_read(REG_MSE_A, mse_a);
        reg_read(REG_MSE_B, mse_b);
        if (mse_a > mse_a_max)
          mse_a_max = mse_a;
        if (mse_b > mse_b_max)
          mse_b_max = mse_b;
      end
      wait_frames_done(200.0, label);
      read_status(status);
      kept = (status & (STATUS_LINK | 15)) == (STATUS_LINK | STATE_LINK);
      if (!kept)
        fail($sformatf("%s: link lost by the end of the frames, STATUS %h", label, status));
      wrong = mac.nibbles_wrong - wrong_before;
      rx_er = mac.nibbles_rx_er - rx_er_before;
      if (mac.frames_bad + partner.frames_bad == frames_bad_before && mac.frames_received + partner.frames_received == frames_before + 12
          && errors == errors_frames && wrong == 0 && rx_er == 0)
        frames = "good";
      else
        frames = "bad";
      if (mse_a_max >= PHASE_MSE_BOUND || mse_b_max >= PHASE_MSE_BOUND)
        fail($sformatf("%s: MSE_A up to %0d and MSE_B up to %0d in the link, expected below %0d",
                       label, mse_a_max, mse_b_max, PHASE_MSE_BOUND));
    end

    // Where the case passes the converter's range a clipped sample cannot be decided, so the
    // count is reported beside the result.
    clipped = '{afe_a.clipped - clipped[0], afe_b.clipped - clipped[1]};
    clipped_deep = '{afe_a.clipped_deep - clipped_deep[0], afe_b.clipped_deep - clipped_deep[1]};
    note($sformatf("%s: ADC clipping %0d and %0d samples, %0d and %0d of them by more than %0d counts",
                   label, clipped[0], clipped[1], clipped_deep[0], clipped_deep[1], afe_a.deep_clip));
    slips = '{afe_a.lag_zero_slips - slips[0], afe_b.lag_zero_slips - slips[1]};
    if (slips[0] != 0 || slips[1] != 0)
      fail($sformatf("%s: %0d and %0d samples took lag 0 from a symbol other than the one launched in their period",
                     label, slips[0], slips[1]));

    passed = errors == errors_before;
    result = "fail";
    if (passed)
      result = "pass";
    link_word = "down";
    if (linked && kept)
      link_word = "up";
    else if (linked)
      link_word = "lost";
    note($sformatf("master phase: pulse %s %0.2f age %0.1f ns skew %0d: link %s, MSE_A %0d MSE_B %0d, frames %s, wrong nibbles %0d, RX_ER %0d, clipped %0d %0d, reach %0.1f %0.1f, %s",
                   shape, c.far_gain, c.age_ns, c.skew_symbols, link_word, mse_a_max, mse_b_max, frames, wrong, rx_er,
                   clipped[0], clipped[1], reach[0], reach[1], result));
  endtask

  task automatic test_master_phase();
    phase_case c;
    bit passed;
    if (phase_age_ns < 0.0 || phase_age_ns >= 40.0) begin
      fail("master_phase needs +age_ns from 0 to 40");
      return;
    end
    if (phase_skew_symbols < -3 || phase_skew_symbols > 3) begin
      fail("master_phase needs +skew_symbols from -3 to 3");
      return;
    end
    if (phase_pulse != "R" && phase_pulse != "L") begin
      fail($sformatf("master_phase needs +pulse=R or +pulse=L, not %s", phase_pulse));
      return;
    end
    if (phase_pulse == "L" && !phase_gain_given)
      phase_far_gain = PULSE_L_HEIGHT;
    c = bench_case(phase_age_ns, phase_skew_symbols, phase_far_gain, phase_pulse == "L");
    c.noise_rms = phase_noise_rms;
    c.taps = phase_taps;
    master_phase(c, 0, passed);
  endtask

  // Four cases of the sweep, each a training from the straps, run by train_master. A causal FFE
  // with its cursor on tap 0 fails every one of them. The directed and low-height cases that
  // follow fail with a fixed start of the FFE and b_1.
  localparam int SIGNOFF_DIRECTED_CASES = 4;
  localparam int SIGNOFF_DIRECTED [SIGNOFF_DIRECTED_CASES] = '{1, 2, 4, 6};
  localparam int SIGNOFF_LOW_CASES = 9;
  localparam int SIGNOFF_LOW [SIGNOFF_LOW_CASES] = '{1, 2, 3, 4, 5, 6, 7, 8, 10};

  task automatic master_phase_cases();
    phase_case cases [$];
    phase_case low [$];
    bit passed;
    for (int i = 0; i < MASTER_PHASE_CASES; i++)
      master_phase(bench_case(MASTER_PHASE_AGES[i], MASTER_PHASE_SKEWS[i], MASTER_PHASE_GAINS[i], 1'b0), i + 1, passed);
    directed_cases(cases);
    low_cases(low);
    foreach (SIGNOFF_DIRECTED[i])
      master_phase(cases[SIGNOFF_DIRECTED[i] - 1], MASTER_PHASE_CASES + i + 1, passed);
    foreach (SIGNOFF_LOW[i])
      master_phase(low[SIGNOFF_LOW[i] - 1], MASTER_PHASE_CASES + SIGNOFF_DIRECTED_CASES + i + 1, passed);
  endtask

  task automatic test_master_phase_sweep();
    phase_case cases [$];
    bit passed;
    int failed;

    // Pulse R on the bench's channel
    for (int i = 0; i < PHASE_CASES; i++)
      cases.push_back(bench_case(PHASE_AGES[i], PHASE_SKEWS[i], PHASE_GAINS[i], 1'b0));

    // Pulse L over the whole symbol
    for (int i = 0; i < LINEAR_CASES; i++)
      cases.push_back(bench_case(LINEAR_FIRST_NS + LINEAR_SPACING_NS * real'(i), LINEAR_SKEWS[i % 7], LINEAR_GAIN, 1'b1));

    // Failing cases of a directed simulation, echo from lag 1 and NEXT from lag 1
    cases.push_back(directed_case(10.5, 1'b1, 0.75, 2, "0,-2,0,0", "-7,3,1,0", "-3,-1", "2,-1"));
    cases.push_back(directed_case(12.4, 1'b1, 0.74, -2, "-8,4,2,-2", "0,-5,2,0", "3,2", "-1,0"));
    cases.push_back(directed_case(13.3, 1'b1, 0.78, -1, "-8,3,-1,-2", "-8,-1,-3,-2", "3,-1", "-1,0"));
    cases.push_back(directed_case(13.7, 1'b1, 0.70, 2, "-8,2,-2,2", "8,5,-3,-2", "3,1", "2,2"));
    cases.push_back(directed_case(9.7, 1'b0, 0.71, -2, "3,2,-1,2", "-6,3,2,2", "-2,1", "-3,1"));
    cases.push_back(directed_case(5.9, 1'b0, 0.98, 2, "-5,-3,1,-1", "-2,0,-2,-1", "-2,0", "3,1"));

    failed = 0;
    foreach (cases[i]) begin
      master_phase(cases[i], i + 1, passed);
      if (!passed)
        failed = failed + 1;
    end
    note($sformatf("master phase sweep: %0d of %0d cases failed", failed, cases.size()));
  endtask

  // DIRECTED CASES FROM LAG 0
  // Echo at lags 0 to 3 and NEXT at lags 0 and 1, far echo off and 1 count rms of noise. The
  // channels reach up to 126.2 counts before noise, and the noise's bound of 3.5 counts would
  // take three of them past the range, so these cases are judged before noise and the clipping
  // of the run is reported instead.
  function automatic phase_case lag_zero_case(input real age_ns, input bit linear_pulse, input real height,
                                              input int skew_symbols, input string echo_a, input string echo_b,
                                              input string next_a, input string next_b);
    phase_case c;
    c = directed_case(age_ns, linear_pulse, height, skew_symbols, echo_a, echo_b, next_a, next_b);
    c.noise_rms = 1.0;
    c.first_lag = 0;
    c.range_before_noise = 1'b1;
    return c;
  endfunction

  // LAGS SEEN BY THE DIE
  // A trained canceller holds the channel's echo or NEXT filtered by the pair's FFE, so its taps
  // are read back and compared with that product at the case's lags and one lag later. The
  // closer fit shows the lag at which the die took the stimulus. A master's FFE keeps its main
  // cursor on tap 3 or 4, which spreads the product over taps 3 to 11. The 32 reads of a pair
  // take about 100 us, and they prove nothing outside the link, where the taps are reset.
  localparam int FIT_TAPS = 12;

  task automatic lag_fit(input int pair, input string label);
    int    ffe [FIT_TAPS];
    int    echo [FIT_TAPS];
    int    next [FIT_TAPS];
    int    own [9];
    int    other [9];
    int    status;
    int    lag;
    real   echo_expected;
    real   next_expected;
    real   misfit [2][2];

    for (int k = 0; k < 9; k++) begin
      own[k] = (pair == 0) ? afe_a.echo_taps[k] : afe_b.echo_taps[k];
      other[k] = (pair == 0) ? afe_a.next_taps[k] : afe_b.next_taps[k];
    end
    reg_write(REG_STATUS, STATUS_REFUSED);
    read_status(status);
    if ((status & (STATUS_LINK | 15)) != (STATUS_LINK | STATE_LINK)) begin
      note($sformatf("%s: pair %s taps not read, STATUS %h", label, (pair == 0) ? "A" : "B", status));
      return;
    end
    for (int k = 0; k < 8; k++)
      coef_read(pair, INDEX_FFE + k, ffe[k]);
    for (int m = 0; m < FIT_TAPS; m++) begin
      coef_read(pair, INDEX_ECHO + m, echo[m]);
      coef_read(pair, INDEX_NEXT + m, next[m]);
    end
    read_status(status);
    if ((status & (STATUS_LINK | 15)) != (STATUS_LINK | STATE_LINK) || (status & STATUS_REFUSED) != 0) begin
      note($sformatf("%s: pair %s taps not fitted, STATUS %h after the reads", label, (pair == 0) ? "A" : "B", status));
      return;
    end

    misfit = '{default: '{default: 0.0}};
    for (int shift = 0; shift < 2; shift++)
      for (int m = 0; m < FIT_TAPS; m++) begin
        echo_expected = 0.0;
        next_expected = 0.0;
        for (int k = 0; k < 8; k++) begin
          lag = m - k - shift;
          if (lag >= 0 && lag < 9) begin
            echo_expected = echo_expected + real'(ffe[k] * own[lag]);
            next_expected = next_expected + real'(ffe[k] * other[lag]);
          end
        end
        misfit[0][shift] = misfit[0][shift] + (real'(echo[m]) - echo_expected) ** 2;
        misfit[1][shift] = misfit[1][shift] + (real'(next[m]) - next_expected) ** 2;
      end
    foreach (misfit[i, j])
      misfit[i][j] = $sqrt(misfit[i][j] / real'(FIT_TAPS)) / 256.0;
    note($sformatf("%s: pair %s FFE %s, echo %s, NEXT %s", label, (pair == 0) ? "A" : "B", list_text(ffe, 8),
                   list_text(echo, FIT_TAPS), list_text(next, FIT_TAPS)));
    note($sformatf("%s: pair %s taps against the FFE times the case's channel, rms misfit in counts: echo %0.2f at the case's lags and %0.2f one lag later, NEXT %0.2f and %0.2f",
                   label, (pair == 0) ? "A" : "B", misfit[0][0], misfit[0][1], misfit[1][0], misfit[1][1]));
  endtask

  function automatic string list_text(input int values [FIT_TAPS], input int count);
    string text;
    text = $sformatf("%0d", values[0]);
    for (int i = 1; i < count; i++)
      text = $sformatf("%s,%0d", text, values[i]);
    return text;
  endfunction

  function automatic void directed_cases(ref phase_case cases [$]);
    cases.push_back(lag_zero_case(10.5, 1'b1, 0.75, 2, "0,-2,0,0", "-7,3,1,0", "-3,-1", "2,-1"));
    cases.push_back(lag_zero_case(13.3, 1'b1, 0.78, -1, "-8,3,-1,-2", "-8,-1,-3,-2", "3,-1", "-1,0"));
    cases.push_back(lag_zero_case(13.7, 1'b1, 0.70, 2, "-8,2,-2,2", "8,5,-3,-2", "3,1", "2,2"));
    cases.push_back(lag_zero_case(16.6, 1'b1, 0.75, 1, "3,-4,2,1", "0,1,2,0", "-2,-2", "3,-1"));
    cases.push_back(lag_zero_case(12.4, 1'b1, 0.74, -2, "-8,4,2,-2", "0,-5,2,0", "3,2", "-1,0"));
    cases.push_back(lag_zero_case(1.5, 1'b0, 0.75, -3, "-2,-2,-2,-2", "8,5,2,0", "-2,-2", "0,1"));
  endfunction

  task automatic test_master_phase_directed();
    phase_case cases [$];
    bit    passed;
    string failed;
    string label;
    int    count;

    directed_cases(cases);
    count = 0;
    failed = "";
    foreach (cases[i]) begin
      master_phase(cases[i], i + 1, passed);
      label = $sformatf("directed case %0d", i + 1);
      watchdog_us = $realtime / 1000.0 + 400.0;
      lag_fit(0, label);
      lag_fit(1, label);
      if (!passed) begin
        count = count + 1;
        failed = $sformatf("%s %0d", failed, i + 1);
      end
    end
    note($sformatf("master phase directed: %0d of %0d cases failed%s", count, cases.size(),
                   (count == 0) ? "" : {", cases", failed}));
  endtask

  // LOW PULSE HEIGHT
  // Channels from lag 0 with the pulse at 0.6 of its height, where the b_1 preset of 12 L lies
  // above the cursor at unity gain.
  function automatic void low_cases(ref phase_case cases [$]);
    // Pulse R
    cases.push_back(lag_zero_case(20.7, 1'b0, 0.60, 2, "6,-5,-2,2", "-4,3,0,2", "-3,0", "1,2"));
    cases.push_back(lag_zero_case(23.8, 1'b0, 0.60, 0, "8,1,0,2", "-3,2,-2,0", "-1,1", "1,0"));
    cases.push_back(lag_zero_case(24.6, 1'b0, 0.60, 0, "4,0,-2,0", "6,-5,1,0", "2,0", "-1,-2"));
    cases.push_back(lag_zero_case(28.2, 1'b0, 0.60, -2, "4,-1,3,-2", "6,-2,0,-1", "0,2", "-1,2"));
    cases.push_back(lag_zero_case(35.0, 1'b0, 0.60, -1, "-6,-3,3,2", "-3,-2,-2,-1", "1,-1", "-3,-1"));
    cases.push_back(lag_zero_case(37.9, 1'b0, 0.60, 0, "-1,-1,2,2", "-4,-2,0,1", "-2,-2", "0,-2"));
    cases.push_back(lag_zero_case(1.0, 1'b0, 0.60, -2, "3,5,2,2", "-7,0,1,-1", "-2,-1", "-1,2"));
    cases.push_back(lag_zero_case(1.2, 1'b0, 0.60, 1, "2,3,3,2", "-6,-3,3,0", "-1,-2", "0,2"));
    cases.push_back(lag_zero_case(3.4, 1'b0, 0.60, 2, "-6,-5,1,0", "-4,5,-1,1", "3,2", "3,-1"));

    // Pulse L
    cases.push_back(lag_zero_case(7.7, 1'b1, 0.60, 0, "-3,-4,3,-1", "2,0,-1,-1", "1,-2", "-3,0"));
    cases.push_back(lag_zero_case(9.7, 1'b1, 0.60, 0, "-1,-3,-3,0", "5,-2,2,2", "0,-1", "-2,-1"));
    cases.push_back(lag_zero_case(10.7, 1'b1, 0.60, 2, "8,1,1,1", "5,3,3,1", "1,0", "-1,0"));
    cases.push_back(lag_zero_case(12.1, 1'b1, 0.60, -3, "-4,2,1,0", "2,4,-1,-1", "0,-1", "3,0"));
  endfunction

  task automatic test_master_phase_low();
    phase_case cases [$];
    bit    passed;
    string failed;
    int    count;

    low_cases(cases);
    count = 0;
    failed = "";
    foreach (cases[i]) begin
      master_phase(cases[i], i + 1, passed);
      if (!passed) begin
        count = count + 1;
        failed = $sformatf("%s %0d", failed, i + 1);
      end
    end
    note($sformatf("master phase low: %0d of %0d cases failed%s", count, cases.size(),
                   (count == 0) ? "" : {", cases", failed}));
  endtask

  // ENERGY-DETECT IDLE, PULL AND REPLUG
  // The partner is idle itself and sends no burst, so only the die's bursts can wake it.
  task automatic plug(input bit connected);
    partner.cable = connected;
    afe_a.far_on = connected;
    afe_b.far_on = connected;
  endtask

  // A shorter interval written 150 symbols after a burst began, when the period count is
  // already past the new interval's end, takes effect within the new interval.
  task automatic shorter_interval();
    int   seen;
    real  written;
    int   delay;
    seen = burst_start.size();
    while (burst_start.size() == seen)
      wait_symbols(1);
    wait_symbols(150);
    reg_write(REG_BURST, 16'h0801);
    written = $realtime;
    clear_bursts();
    while (burst_start.size() == 0 && $realtime - written < 40.0 * 400.0)
      wait_symbols(4);
    if (burst_start.size() == 0) begin
      fail("no burst within 400 symbols of a write of BURST 0x0801 150 symbols after a burst");
    end else begin
      delay = $rtoi((burst_start[0] - written) / 40.0 + 0.5);
      note($sformatf("first burst %0d symbols after BURST 0x0801 was written", delay));
      if (delay > 64)
        fail($sformatf("first burst %0d symbols after BURST 0x0801 was written, expected within 64", delay));
    end
    wait_symbols(200);
    check_bursts(64, 32, "bursts at the shorter interval");
    reg_write(REG_BURST, 16'h0804);
    seen = burst_symbols.size();
    while (burst_symbols.size() == seen)
      wait_symbols(1);
    clear_bursts();
    wait_symbols(600);
    check_bursts(256, 32, "bursts after the interval was set back");
  endtask

  task automatic test_idle_wake();
    int expected [$];
    real pulled;
    int rises;
    watchdog_us = 2000.0;
    strap_train = 1'b0;
    strap_master = 1'b1;
    role_master = 1'b1;
    set_channel(0.0);
    partner.die_master = 1'b1;
    partner.follow_die = 1'b1;
    partner.send_bursts = 1'b0;
    partner.drop_on_loss = 1'b1;
    partner_timers(master_timers, 16'h0804, 16'h4008);
    plug(1'b0);
    pin_reset();
    reg_write(REG_STEP, training_step);
    reg_write(REG_TIMERS, master_timers);
    reg_write(REG_BURST, 16'h0804);
    reg_write(REG_CTRL, CTRL_START);
    mac.rx_quiet = 1'b1;

    // Idle with nothing on the line
    clear_bursts();
    wait_symbols(900);
    reg_expect(REG_STATUS, STATE_IDLE | STATUS_MASTER, 16'h00ff, "idle without energy");
    check_bursts(256, 32, "bursts in idle");
    check_steer_half("master in idle");
    shorter_interval();
    partner.set_state(partner.P_IDLE);

    // Plug in: the partner wakes on the die's burst
    plug(1'b1);
    wait_status(STATUS_LINK, STATUS_LINK, 500.0, "first link");
    expected = '{STATE_IDLE, STATE_SOLO, STATE_EQUALIZER, STATE_NEXT, STATE_LINK};
    check_state_order(expected, "first link");
    mac.rx_quiet = 1'b0;
    frames_both_ways(2, 60, 60);
    wait_frames_done(100.0, "first link");

    // Pull the cable inside a frame from the partner. Eight symbols with a 0 coordinate end
    // the stream, and the scrambler lock goes with it.
    partner.queue_frame(400, 65, -1);
    wait_rx_frame(-1, "frame before the pull");
    wait_symbols(40);
    mac.rx_allow_cut = 1'b1;
    mac.rx_cut_er_min = 7;
    mac.rx_cut_er_max = 8;
    clear_states();
    plug(1'b0);
    pulled = $realtime;
    while (mac.rx_in_frame && $realtime - pulled < 4000.0)
      @(posedge sysclk);
    note($sformatf("RX_DV fell %0.0f symbols after the pull, the frame ending in %0d error nibbles",
                   ($realtime - pulled) / 40.0, mac.cut_er_nibbles));
    if (mac.rx_in_frame)
      fail("RX_DV still high 100 symbols after the cable was pulled inside a frame");
    if (mac.rx_allow_cut)
      fail("frame was not cut by the pull");
    wait_status(15, STATE_IDLE, 100.0, "cable pulled");
    wait_symbols(8);
    mac.rx_quiet = 1'b1;
    reg_expect(REG_STATUS, 0, STATUS_LINK | STATUS_SCRLOCK | STATUS_TLOCK, "link, scrambler and timing lock after the pull");
    wait_symbols(4);
    if (led_link !== 1'b0)
      fail("LED link high with the cable pulled");
    mac.rx_allow_cut = 1'b0;
    mac.rx_cut_er_max = 0;
    check_reset_coefficients(0, "idle after the pull");
    clear_bursts();
    wait_symbols(700);
    check_bursts(256, 32, "bursts after the pull");
    if (partner.state != partner.P_IDLE)
      fail($sformatf("partner in state %0d after the pull", partner.state));

    // Replug
    plug(1'b1);
    wait_status(STATUS_LINK, STATUS_LINK, 500.0, "replug");
    expected = '{STATE_IDLE, STATE_SOLO, STATE_EQUALIZER, STATE_NEXT, STATE_LINK};
    check_state_order(expected, "replug");
    mac.rx_quiet = 1'b0;
    frames_both_ways(2, 70, 60);
    wait_frames_done(100.0, "after the replug");

    // Pull between frames, where the idle stream stops matching
    plug(1'b0);
    clear_states();
    wait_status(15, STATE_IDLE, 100.0, "cable pulled between frames");
    wait_symbols(8);
    mac.rx_quiet = 1'b1;

    // Pull again during NEXT training. The link state then never reaches link-up and
    // returns to idle after the NEXT time, which clears the coefficients.
    plug(1'b1);
    wait_status(15, STATE_NEXT, 500.0, "training before the timeout");
    plug(1'b0);
    rises = led_link_rises;
    clear_states();
    wait_status(15, STATE_IDLE, 20.0 + 0.08 * real'(((master_timers >> 12) & 15) * 256), "link state without link-up");
    expected = '{STATE_NEXT, STATE_LINK, STATE_IDLE};
    check_state_order(expected, "link timeout");
    check_state_length(STATE_LINK, 256 * ((master_timers >> 12) & 15), "link timeout");
    if (led_link_rises != rises)
      fail("LED link rose with no partner on the line");
    check_reset_coefficients(0, "idle after the link timeout");
  endtask

  // LOCK LOST IN MID-FRAME
  // LOCK at 0 makes every MSE count as too high, so the slave drops timing lock 256 symbols
  // later, inside a long frame from the partner.
  task automatic test_drop_lock();
    int expected [$];
    real written;
    real cut;
    watchdog_us = 2500.0;
    strap_train = 1'b0;
    strap_master = 1'b0;
    role_master = 1'b0;
    clock.vcxo_on = 1'b1;
    clock.offset_ppm = -30.0;
    set_channel(0.0);
    partner.die_master = 1'b0;
    partner.follow_die = 1'b0;
    partner.symbol_ns = 40.0;
    partner.send_bursts = 1'b1;
    partner.drop_on_loss = 1'b1;
    partner_timers(slave_timers, 16'h0404, 16'h4008);
    pin_reset();
    reg_write(REG_STEP, training_step);
    reg_write(REG_TIMERS, slave_timers);
    reg_write(REG_BURST, 16'h0404);
    reg_write(REG_CTRL, CTRL_START);
    wait_status(15, STATE_IDLE, 20.0, "idle after the start");
    partner.set_state(partner.P_IDLE);
    wait_status(STATUS_LINK, STATUS_LINK, 1300.0, "first link");
    frames_both_ways(1, 80, 60);
    wait_frames_done(100.0, "first link");

    // Long frame, then lock lost inside it
    partner.queue_frame(700, 90, -1);
    wait_rx_frame(-1, "long frame");
    wait_symbols(40);
    mac.rx_allow_cut = 1'b1;
    reg_write(REG_LOCK, 0);
    written = $realtime;
    while (mac.rx_in_frame && $realtime - written < 30000.0)
      @(posedge sysclk);
    cut = $realtime;
    note($sformatf("RX_DV fell %0.0f symbols after LOCK was cleared", (cut - written) / 40.0));
    if (mac.rx_in_frame)
      fail("RX_DV still high 750 symbols after lock was lost");
    if (mac.rx_allow_cut)
      fail("frame was not cut by the loss of lock");
    wait_symbols(2);
    mac.rx_quiet = 1'b1;
    clear_states();
    wait_status(15, STATE_IDLE, 50.0, "lock lost");
    check_reset_coefficients(1, "idle after the loss of lock");
    reg_write(REG_LOCK, 16'h0400);
    wait_symbols(50);
    if (mac.frames_received == 0)
      fail("no frame before the loss of lock");

    // Wake and relink; the first frame after it must be whole and new
    wait_status(STATUS_LINK, STATUS_LINK, 1300.0, "relink after the loss");
    expected = '{STATE_IDLE, STATE_WAKE, STATE_ACQUIRE, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
    check_state_order(expected, "relink");
    mac.rx_quiet = 1'b0;
    frames_both_ways(2, 95, 64);
    wait_frames_done(100.0, "first frames after wake");
  endtask

  // RESETS
  task automatic flush_expectations();
    mac.sent_length.delete();
    mac.sent_seed.delete();
    mac.sent_error.delete();
    mac.sent_extra.delete();
    mac.expect_length.delete();
    mac.expect_seed.delete();
    mac.expect_error.delete();
    mac.expect_extra.delete();
  endtask

  task automatic check_reset_values(input string label);
    reg_expect(REG_ID, 16'h5031, 16'hffff, label);
    reg_expect(REG_CTRL, 16'h0000, 16'hffff, label);
    reg_expect(REG_STEP, 16'h0001, 16'hffff, label);
    reg_expect(REG_ADAPT, 16'h0000, 16'hffff, label);
    reg_expect(REG_SLICER, 16'h0200, 16'hffff, label);
    reg_expect(REG_FECHO_A, 16'h0040, 16'hffff, label);
    reg_expect(REG_FECHO_B, 16'h0040, 16'hffff, label);
    reg_expect(REG_CORR, 16'h0000, 16'hffff, label);
    reg_expect(REG_TIMING, 16'h0024, 16'hffff, label);
    reg_expect(REG_ENERGY, 16'h4008, 16'hffff, label);
    reg_expect(REG_BURST, 16'h0410, 16'hffff, label);
    reg_expect(REG_TIMERS, 16'h444c, 16'hffff, label);
    reg_expect(REG_DESKEW, 16'h0000, 16'hffff, label);
    reg_expect(REG_COEF_SEL, 16'h0000, 16'hffff, label);
    reg_expect(REG_MEM_SEL, 16'h0000, 16'hffff, label);
  endtask

  task automatic test_resets();
    int value;
    int status;
    logic [15:0] unused;

    watchdog_us = 900.0;

    // Short pin resets of 3 to 12 cycles at varied phases. The monitor judges the forwarded
    // clocks' first pulses after each release.
    for (int cycles = 3; cycles <= 12; cycles++) begin
      repeat (cycles) @(posedge sysclk);
      #(1.0 + 0.5 * real'(cycles));
      rst_n = 1'b0;
      repeat (cycles) @(posedge sysclk);
      #(2.0);
      rst_n = 1'b1;
      repeat (10) @(posedge sysclk);
    end
    pin_reset();
    set_channel(0.0);
    manual_link(0);

    // Chip select alone, in mid-traffic
    frames_both_ways(3, 200, 120);
    wait_rx_frame(0, "chip select resets");
    reg_expect(REG_LOCK, 16'h0400, 16'hffff, "LOCK before the cut writes");
    spi.frame({1'b0, REG_LOCK}, 16'h1111, 12, unused);
    spi.cs_gap_ns = 25.0;
    spi.frame({1'b0, REG_LOCK}, 16'h2222, 23, unused);
    spi.frame({1'b1, REG_ID}, 16'h0000, 20, unused);
    spi.write(REG_LOCK, 16'h0401);
    spi.cs_gap_ns = 50.0;
    reg_expect(REG_LOCK, 16'h0401, 16'hffff, "write after the cut frames");
    reg_expect(REG_ID, 16'h5031, 16'hffff, "read after the cut frames");
    wait_frames_done(200.0, "chip select resets");

    // Datapath reset, in mid-traffic
    frames_both_ways(2, 210, 200);
    wait_rx_frame(20, "datapath reset");
    partner.hold_frames = 1'b1;
    mac.rx_allow_cut = 1'b1;
    mac.rx_allow_loss = 1'b1;
    reg_write(REG_CTRL, CTRL_MANUAL | CTRL_DATAPATH_RESET);
    mac.tx_drop = 1'b1;
    flush_expectations();
    partner.start_restart_search();
    wait_symbols(3);
    mac.rx_quiet = 1'b1;
    clear_activity();
    mac.queue_frame(64, 220, -1);
    coef_read(0, INDEX_DFE, value);
    if (value != 0)
      fail($sformatf("coefficient read during the datapath reset returned %0d", value));
    reg_expect(REG_STATUS, STATUS_REFUSED, STATUS_REFUSED | STATUS_LINK, "refused access");
    reg_write(REG_STATUS, STATUS_REFUSED);
    reg_expect(REG_STATUS, 0, STATUS_REFUSED, "refused bit after write 1 to clear");
    coef_write(1, INDEX_ECHO + 1, 16'h0777);
    reg_expect(REG_STATUS, STATUS_REFUSED, STATUS_REFUSED, "refused write");
    reg_write(REG_SLICER, 16'h0201);
    reg_expect(REG_SLICER, 16'h0201, 16'hffff, "register write during the datapath reset");
    reg_write(REG_SLICER, 16'h0200);
    while (mac.tx_busy())
      @(posedge sysclk);
    if (symbols_idle + symbols_other != 0)
      fail($sformatf("%0d symbols on the DAC during the datapath reset", symbols_idle + symbols_other));
    mac.tx_drop = 1'b0;

    // Release, with a frame from the MAC at once
    reg_write(REG_CTRL, CTRL_MANUAL);
    mac.queue_frame(64, 221, -1);
    coef_read(0, INDEX_FFE, value);
    if (value != 256)
      fail($sformatf("FFE tap 0 of pair A is %0d after the datapath reset", value));
    coef_read(1, INDEX_ECHO + 1, value);
    if (value != 0)
      fail($sformatf("echo tap 1 of pair B is %0d after the datapath reset", value));
    reg_expect(REG_STATUS, STATE_MANUAL, 15, "manual state after the datapath reset");
    load_coefficients(0, fecho_delay);
    load_coefficients(1, fecho_delay);
    mac.rx_quiet = 1'b0;
    wait_status(STATUS_LINK, STATUS_LINK, 100.0, "link after the datapath reset");
    wait_symbols(20);
    mac.rx_allow_loss = 1'b0;
    partner.frame_length.delete();
    partner.frame_seed.delete();
    partner.frame_error.delete();
    partner.frame_extra.delete();
    partner.hold_frames = 1'b0;
    frames_both_ways(2, 240, 80);
    wait_frames_done(200.0, "after the datapath reset");

    // Pin reset, in mid-traffic, and a frame in the first SCK cycle after it
    frames_both_ways(2, 250, 200);
    wait_rx_frame(20, "pin reset");
    check_partner_rx = 1'b0;
    rst_n = 1'b0;
    mac.tx_drop = 1'b1;
    mac.rx_allow_cut = 1'b1;
    mac.rx_allow_loss = 1'b1;
    flush_expectations();
    #(300.0);
    rst_n = 1'b1;
    #(2.0);
    spi.write(REG_LOCK, 16'h0abc);
    reg_expect(REG_LOCK, 16'h0abc, 16'hffff, "first frame after the pin reset");
    mac.rx_quiet = 1'b1;
    reg_write(REG_LOCK, 16'h0400);
    check_reset_values("after the pin reset");
    reg_expect(REG_STATUS, 0, STATUS_LINK | STATUS_REFUSED | 15, "status after the pin reset");
    while (mac.tx_busy())
      @(posedge sysclk);
    wait_symbols(20);
    flush_expectations();
    mac.tx_drop = 1'b0;
  endtask

  // SPI
  task automatic test_spi();
    int addresses [$];
    int masks [$];
    int patterns [3];
    int value;
    logic [31:0] word;

    watchdog_us = 2000.0;
    strap_train = 1'b0;

    // A write inside the pin reset is ignored, and the first frame after it keeps every bit
    rst_n = 1'b0;
    #(100.0);
    spi.write(REG_TIMERS, 16'h1234);
    #(20.0);
    rst_n = 1'b1;
    #(2.0);
    spi.write(REG_LOCK, 16'h0abc);
    reg_expect(REG_LOCK, 16'h0abc, 16'hffff, "first frame after the pin reset");
    reg_expect(REG_TIMERS, 16'h444c, 16'hffff, "write during the pin reset");
    reg_write(REG_LOCK, 16'h0400);
    check_reset_values("pin reset values");
    reg_expect(REG_STEER, 16'h0800, 16'hffff, "steer input in master idle");

    // Back-to-back writes, chip select rising 2 ns after the last edge
    spi.cs_lag_ns = 2.0;
    spi.cs_gap_ns = 20.0;
    addresses = '{REG_STEP, REG_SLICER, REG_FECHO_A, REG_FECHO_B, REG_CORR, REG_TIMING, REG_LOCK,
                  REG_ENERGY, REG_BURST, REG_TIMERS, REG_COEF_SEL, REG_MEM_SEL, REG_ADAPT};
    masks = '{16'h7fff, 16'h0fff, 16'h00ff, 16'h00ff, 16'h0007, 16'h007f, 16'hffff,
              16'hffff, 16'h0fff, 16'hffff, 16'h017f, 16'h03ff, 16'h01ff};
    patterns = '{16'hffff, 16'ha5a5, 16'h5a5a};
    foreach (patterns[p]) begin
      foreach (addresses[i])
        spi.write(7'(addresses[i]), 16'(patterns[p] ^ i));
      foreach (addresses[i])
        reg_expect(7'(addresses[i]), (patterns[p] ^ i) & masks[i], 16'hffff, "back-to-back write");
    end
    reg_write(REG_ADAPT, 0);

    // Read-only and reserved addresses
    spi.write(REG_ID, 16'h0000);
    spi.write(REG_DESKEW, 16'hffff);
    spi.write(REG_STEER, 16'h0000);
    spi.write(7'h18, 16'hffff);
    spi.write(7'h3f, 16'hffff);
    spi.write(7'h7f, 16'hffff);
    reg_expect(REG_ID, 16'h5031, 16'hffff, "ID after a write");
    reg_expect(REG_DESKEW, 16'h0000, 16'hffff, "DESKEW after a write");
    reg_expect(REG_STEER, 16'h0800, 16'hffff, "STEER after a write");
    reg_expect(7'h18, 0, 16'hffff, "reserved address");
    reg_expect(7'h3f, 0, 16'hffff, "reserved address");
    reg_expect(7'h7f, 0, 16'hffff, "reserved address");
    reg_write(REG_CTRL, CTRL_RETRAIN | CTRL_ROLE_OVERRIDE | CTRL_ROLE_MASTER);
    reg_expect(REG_CTRL, CTRL_RETRAIN | CTRL_ROLE_OVERRIDE | CTRL_ROLE_MASTER, 16'hffff, "CTRL");
    reg_write(REG_CTRL, 0);

    // Indirect coefficient access with the link idle and the root gates closed
    coef_read(0, INDEX_FFE, value);
    if (value != 256)
      fail($sformatf("FFE tap 0 of pair A reads %0d after reset", value));
    coef_read(1, INDEX_FFE, value);
    if (value != 256)
      fail($sformatf("FFE tap 0 of pair B reads %0d after reset", value));
    coef_write(0, 2, 16'h0000);
    coef_write(0, 3, 16'hf800);
    coef_write(0, 5, 16'h1fff);
    coef_write(0, 9, 16'h8001);
    coef_write(0, 20, 16'h1234);
    coef_write(0, 40, 16'hfedc);
    coef_write(0, INDEX_ECHO + 5, 16'h0005);
    coef_write(0, INDEX_ECHO + 23, 16'h7fff);
    coef_write(1, 3, 16'h07ff);
    coef_write(1, 9, 16'h4321);
    coef_write(1, INDEX_ECHO + 5, 16'hfff0);
    coef_write(0, 100, 16'h1234);
    coef_write(0, 127, 16'h1234);
    begin
      int expected_value [$];
      int expected_pair [$];
      int expected_index [$];
      expected_pair = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 0, 0};
      expected_index = '{3, 5, 9, 20, 40, INDEX_ECHO + 5, INDEX_ECHO + 23, 3, 9, INDEX_ECHO + 5, 100, 127};
      expected_value = '{-2048, -1, -32767, 16'h1234, -292, 5, 32767, 2047, 16'h4321, -16, 0, 0};
      foreach (expected_index[i]) begin
        coef_read(expected_pair[i], expected_index[i], value);
        if (value != expected_value[i])
          fail($sformatf("coefficient %0d of pair %0d reads %0d, expected %0d", expected_index[i], expected_pair[i], value, expected_value[i]));
      end
    end
    spi.cs_lag_ns = 25.0;
    spi.cs_gap_ns = 50.0;

    // Snapshot save in idle and its word layout
    reg_write(REG_SNAP_CTRL, (1 << 2));
    wait_snapshot(0, "save in idle");
    mem_read(0, 0, 64 + 1, word);
    if (word != 32'hf8000000)
      fail($sformatf("snapshot word 1 of slot 1 is %h, expected f8000000", word));
    mem_read(0, 0, 64 + 2, word);
    if (word != 32'hffff0000)
      fail($sformatf("snapshot word 2 of slot 1 is %h, expected ffff0000", word));
    mem_read(0, 0, 64 + 4, word);
    if (word != 32'h80010000)
      fail($sformatf("snapshot word 4 of slot 1 is %h, expected 80010000", word));
    mem_read(0, 0, 64 + 0, word);
    if (word != 32'h00000100)
      fail($sformatf("snapshot word 0 of slot 1 is %h, expected 00000100", word));
    reg_expect(REG_MEM_HI, 16'h0000, 16'hffff, "MEM_HI repeats the last fetch");

    // Indirect access during the datapath reset is refused
    reg_expect(REG_STATUS, 0, STATUS_REFUSED, "no refusal yet");
    reg_write(REG_CTRL, CTRL_DATAPATH_RESET);
    reg_write(REG_SLICER, 16'h0123);
    coef_read(0, 9, value);
    if (value != 0)
      fail($sformatf("coefficient read in the datapath reset returned %0d", value));
    reg_expect(REG_STATUS, STATUS_REFUSED, STATUS_REFUSED, "refused read");
    reg_write(REG_STATUS, STATUS_REFUSED);
    reg_expect(REG_STATUS, 0, STATUS_REFUSED, "refused bit cleared");
    mem_read(0, 0, 64 + 1, word);
    if (word != 0)
      fail($sformatf("memory read in the datapath reset returned %h", word));
    reg_expect(REG_STATUS, STATUS_REFUSED, STATUS_REFUSED, "refused memory read");
    reg_write(REG_SNAP_CTRL, 1 | (1 << 2));
    reg_expect(REG_STATUS, STATUS_REFUSED, STATUS_REFUSED, "refused restore");
    reg_write(REG_CTRL, 0);
    reg_expect(REG_SLICER, 16'h0123, 16'hffff, "register write during the datapath reset");
    coef_read(0, 9, value);
    if (value != 0)
      fail($sformatf("DFE tap 2 of pair A is %0d after the datapath reset", value));
    mem_read(0, 0, 64 + 4, word);
    if (word != 32'h80010000)
      fail($sformatf("snapshot word 4 of slot 1 is %h after the refused restore and reset", word));
    reg_write(REG_STATUS, STATUS_REFUSED);
    reg_expect(REG_STATUS, 0, STATUS_REFUSED, "refused bit cleared");

    // Every coefficient of both pairs, all written before any is read back
    for (int pair = 0; pair < 2; pair++)
      for (int index = 0; index < INDEX_ECHO + phy_pkg::ECHO_TAPS; index++)
        coef_write(pair, index, coefficient_pattern(pair, index));
    for (int pair = 0; pair < 2; pair++)
      for (int index = 0; index < INDEX_ECHO + phy_pkg::ECHO_TAPS; index++) begin
        coef_read(pair, index, value);
        if (value != coefficient_pattern(pair, index))
          fail($sformatf("coefficient %0d of pair %0d reads %0d after the write of %0d", index, pair, value,
                         coefficient_pattern(pair, index)));
      end

    coef_read_at_correlation();
  endtask

  // SOLO START AT THE DAC
  // Start of the symbol period that launched the first symbol of the current nonzero run on
  // pair A. A converter clock rise shows the symbol launched in the period that it ends.
  real dac_period_start = 0.0;
  real dac_run_start = 0.0;
  int  dac_run_symbols = 0;

  always @(posedge conv_clk) begin
    if (symbol_value(dac_a) == 0)
      dac_run_symbols = 0;
    else begin
      if (dac_run_symbols == 0)
        dac_run_start = dac_period_start;
      dac_run_symbols = dac_run_symbols + 1;
    end
    dac_period_start = $realtime;
  end

  // COEFFICIENT READ AGAINST THE CORRELATION START
  // Pin reset with both straps high and the partner's signal on the line, so the die enters
  // solo at once and requests the correlation after the two-unit capture step. P is the edge
  // that starts the period of the first solo symbol at the DAC. A COEF_DATA read of FFE tap 3
  // of pair A, where a master's reset taps put the main cursor (256, and solo leaves it alone),
  // is fetched at P + offset for each offset of the sweep, which spans the correlation start.
  // The read must return the tap or be refused, and the ID reads of the next 20 us must return
  // the design code.
  // The ID reads stretch their turnaround byte to 2 us, about 60% of a 3.25 us frame, and start
  // 1.6 us later on odd offsets. A word loaded at any time of the 20 us then lands between the
  // fetch and edge 16 of an ID read for one of two neighbouring offsets.
  localparam int  CORR_FIRST_FETCH = 2525;
  localparam int  CORR_LAST_FETCH = 2575;
  localparam real ID_TURN_HALF_NS = 125.0;
  localparam real ID_SHIFT_NS = 1600.0;

  task automatic coef_read_at_correlation();
    string outcome;
    int    taps;
    int    refusals;
    real   period;
    real   start;
    int    status;
    logic [15:0] word;

    if (clock.vcxo_on || clock.offset_ppm != 0.0) begin
      fail("coefficient read against the correlation start needs a fixed sysclk period");
      return;
    end
    watchdog_us = $realtime / 1000.0 + 65.0 * real'(CORR_LAST_FETCH - CORR_FIRST_FETCH + 1) + 100.0;
    period = clock.period_ns;
    strap_master = 1'b1;
    strap_train = 1'b1;
    set_channel(0.0);
    partner_link(1'b1);
    outcome = "";
    taps = 0;
    refusals = 0;

    for (int offset = CORR_FIRST_FETCH; offset <= CORR_LAST_FETCH; offset++) begin
      pin_reset();
      dac_run_symbols = 0;
      reg_write(REG_COEF_SEL, INDEX_FFE + 3);
      while (dac_run_symbols < 64)
        @(posedge conv_clk);
      start = dac_run_start + period * real'(offset - 4) + 2.0 - spi_edge_ns(8);
      if ($realtime > start) begin
        fail($sformatf("COEF_DATA read planned at P + %0d started late", offset));
        continue;
      end
      #(start - $realtime);
      spi.read(REG_COEF_DATA, word);
      reg_read(REG_STATUS, status);
      if (word == 16'h0100 && (status & STATUS_REFUSED) == 0) begin
        taps = taps + 1;
        outcome = {outcome, "t"};
      end else if (word == 16'h0000 && (status & STATUS_REFUSED) != 0) begin
        refusals = refusals + 1;
        outcome = {outcome, "r"};
      end else begin
        outcome = {outcome, "x"};
        fail($sformatf("COEF_DATA read fetched at P + %0d returned %h with STATUS bit 10 at %0d, expected 0100, or 0000 refused",
                       offset, word, (status & STATUS_REFUSED) != 0));
      end

      start = $realtime;
      if (offset % 2 != 0)
        #(ID_SHIFT_NS);
      spi.turn_half_ns = ID_TURN_HALF_NS;
      while ($realtime < start + 20000.0) begin
        spi.read(REG_ID, word);
        if (word != 16'h5031)
          fail($sformatf("ID read ending %0.0f ns after the STATUS read that followed the COEF_DATA read fetched at P + %0d returned %h",
                         $realtime - start, offset, word));
      end
      spi.turn_half_ns = spi.half_ns;
    end

    note($sformatf("COEF_DATA fetched at P + %0d to P + %0d against the correlation start: %s (t tap, r refused, x wrong)",
                   CORR_FIRST_FETCH, CORR_LAST_FETCH, outcome));
    if (taps == 0 || refusals == 0)
      fail($sformatf("COEF_DATA sweep around the correlation start gave %0d taps and %0d refusals, so it missed the start",
                     taps, refusals));
    strap_train = 1'b0;
  endtask

  // A distinct value for each coefficient, as the pair reads it back (FFE taps sign-extended
  // from 12 bits)
  function automatic int coefficient_pattern(input int pair, input int index);
    logic [15:0] value;
    value = 16'(index * 16'h0391 + pair * 16'h1c07 + 16'h2a4b);
    if (index < INDEX_DFE)
      return int'($signed(value[11:0]));
    return int'($signed(value));
  endfunction

  task automatic wait_snapshot(input int pair, input string label);
    int value;
    real start;
    start = $realtime;
    forever begin
      reg_read(REG_SNAP_CTRL, value);
      if ((value & 1) == 0)
        return;
      if ($realtime - start > 50000.0) begin
        fail($sformatf("%s: snapshot busy for 50 us", label));
        return;
      end
    end
  endtask

  // FAR ECHO AT ONE DELAY
  task automatic test_fecho();
    int mse_before;
    int mse_after;
    int value;

    watchdog_us = $realtime / 1000.0 + 900.0;
    pin_reset();
    set_channel(0.0);
    afe_a.echo_taps[5] = 0;
    afe_a.fecho_taps[0] = 7;
    afe_a.fecho_taps[1] = -5;
    afe_a.fecho_taps[2] = 3;
    afe_b.fecho_taps[0] = -6;
    afe_b.fecho_taps[1] = 4;
    afe_b.fecho_taps[2] = 2;
    // Pair B sets a delay below 16 when the run is at 16, which must act as 16
    if (fecho_delay == 16) begin
      reg_write(REG_FECHO_B, 9);
      partner_link(1'b1);
      reg_write(REG_FECHO_A, fecho_delay);
      load_coefficients(0, fecho_delay);
      load_coefficients(1, 9);
      reg_write(REG_ADAPT, 0);
      reg_write(REG_CTRL, CTRL_MANUAL);
      wait_status(STATUS_LINK | 15, STATUS_LINK | STATE_MANUAL, 60.0, "manual link");
      wait_symbols(150);
    end else
      manual_link(0);
    frames_both_ways(3, 300, 100);
    wait_frames_done(200.0, "far echo cancelled");
    reg_read(REG_MSE_A, mse_before);

    // Without the far-echo taps of pair A the error must rise
    mac.rx_ignore = 1'b1;
    for (int k = 0; k < 16; k++)
      if (loaded[0][INDEX_FECHO + k] != 0)
        coef_write(0, INDEX_FECHO + k, 0);
    wait_symbols(400);
    reg_read(REG_MSE_A, mse_after);
    note($sformatf("far echo %0d: MSE_A %0d cancelled, %0d without the taps", fecho_delay, mse_before, mse_after));
    if (mse_after < 2 * mse_before + 16)
      fail($sformatf("MSE_A %0d without far-echo taps against %0d with them", mse_after, mse_before));

    // Far-echo LMS alone brings the taps back. A step of 16 (one count over 16) lets it cover
    // seven counts within the run, and the tolerance is 40 such steps.
    reg_write(REG_STEP, 4 << 9);
    reg_write(REG_ADAPT, 1 << 3);
    wait_symbols(2500);
    reg_write(REG_ADAPT, 0);
    reg_write(REG_STEP, step_setting);
    check_mse_below(mse_before * 4 + 64, "far echo after LMS");
    for (int k = 0; k < 16; k++) begin
      coef_read(0, INDEX_FECHO + k, value);
      if (value < loaded[0][INDEX_FECHO + k] - 640 || value > loaded[0][INDEX_FECHO + k] + 640)
        fail($sformatf("far-echo tap %0d of pair A at %0d after LMS, channel gives %0d", k, value, loaded[0][INDEX_FECHO + k]));
    end
    wait_symbols(200);
    mac.rx_ignore = 1'b0;
    frames_both_ways(2, 320, 100);
    wait_frames_done(200.0, "far echo after LMS");
  endtask

  // EQUALIZED SUM FROM THE HISTORY
  // With adaptation off, every captured error and decision must follow from the captured
  // samples, symbols and decisions and the coefficients read back, by the sums of the
  // specification. A symbol is judged once the window holds every tap it reaches.
  localparam int HISTORY_WORDS = 96;

  function automatic int saturated(input longint value, input int width);
    longint high;
    high = (longint'(1) <<< (width - 1)) - 1;
    if (value > high)
      return int'(high);
    if (value < -high - 1)
      return int'(-high - 1);
    return int'(value);
  endfunction

  function automatic int slice(input int y, input int spacing);
    if (y >= spacing + (spacing >> 1))
      return 2;
    if (y >= (spacing >> 1))
      return 1;
    if (y > -(spacing >> 1))
      return 0;
    if (y > -(spacing + (spacing >> 1)))
      return -1;
    return -2;
  endfunction

  task automatic check_history_sums(input int spacing, input int delay, input string label);
    int          coefficient [128];
    int          sample [HISTORY_WORDS];
    int          own [HISTORY_WORDS];
    int          other [HISTORY_WORDS];
    int          error [HISTORY_WORDS];
    int          decision [HISTORY_WORDS];
    logic [31:0] word;
    longint      total;
    int          y;
    int          expected_decision;
    int          expected_error;
    int          first;
    int          judged;

    for (int index = 0; index < INDEX_ECHO + phy_pkg::ECHO_TAPS; index++)
      coef_read(0, index, coefficient[index]);
    for (int i = 0; i < HISTORY_WORDS; i++) begin
      mem_read(0, 1, 256 - HISTORY_WORDS + i, word);
      sample[i] = int'($signed(word[7:0]));
      own[i] = int'($signed(word[10:8]));
      other[i] = int'($signed(word[13:11]));
      error[i] = int'($signed(word[25:14]));
      decision[i] = int'($signed(word[28:26]));
    end

    first = delay + 15;
    if (first < phy_pkg::ECHO_TAPS - 1)
      first = phy_pkg::ECHO_TAPS - 1;
    judged = 0;
    for (int n = first; n < HISTORY_WORDS; n++) begin
      total = 0;
      for (int k = 0; k < 8; k++)
        total += longint'(coefficient[INDEX_FFE + k]) * sample[n - k];
      for (int k = 0; k < phy_pkg::ECHO_TAPS; k++)
        total -= longint'(coefficient[INDEX_ECHO + k]) * own[n - k];
      for (int k = 0; k < 16; k++) begin
        total -= longint'(coefficient[INDEX_FECHO + k]) * own[n - delay - k];
        total -= longint'(coefficient[INDEX_NEXT + k]) * other[n - k];
      end
      for (int j = 1; j <= 8; j++)
        total -= longint'(coefficient[INDEX_DFE + j - 1]) * decision[n - j];
      y = saturated(total >>> 4, 16);
      expected_decision = slice(y, spacing);
      expected_error = saturated(saturated(longint'(y) - expected_decision * spacing, 16), 12);
      judged++;
      if (decision[n] != expected_decision || error[n] != expected_error)
        fail($sformatf("%s: history word %0d holds d %0d e %0d, the sums give y %0d, d %0d e %0d", label,
                       256 - HISTORY_WORDS + n, decision[n], error[n], y, expected_decision, expected_error));
    end
    note($sformatf("%s: %0d symbols judged from the history", label, judged));
  endtask

  // A canceller tap from LMS alone, or its limit when the FFE gain asks for more than 16 bits
  task automatic expect_coefficient(input int index, input int low, input int high, input string label);
    int value;
    coef_read(0, index, value);
    if (value < low || value > high)
      fail($sformatf("%s: coefficient %0d of pair A is %0d, expected %0d to %0d", label, index, value, low, high));
  endtask

  localparam int FFE_RESTART_DRIFT = 24;     // LMS steps of at most 1 a symbol over one SPI write

  task automatic test_taps();
    watchdog_us = 2500.0;
    fecho_delay = 16;
    pin_reset();
    set_channel(0.0);
    afe_a.fecho_taps[0] = 7;
    afe_a.fecho_taps[1] = -5;
    afe_a.fecho_taps[2] = 3;
    afe_a.fecho_taps[3] = 2;
    afe_a.next_taps[4] = 3;
    afe_a.next_taps[8] = -2;
    manual_link(0);

    // Every FFE product counts in the sum, and the far-echo taps carry bits below one count
    for (int k = 0; k < 16; k++)
      coef_write(0, INDEX_FECHO + k, loaded[0][INDEX_FECHO + k] + ((k * 29 + 33) & 127) - 64);
    coef_write(0, INDEX_FFE + 1, 6);
    coef_write(0, INDEX_FFE + 2, -4);
    coef_write(0, INDEX_FFE + 3, 3);
    coef_write(0, INDEX_FFE + 4, -3);
    coef_write(0, INDEX_FFE + 5, 2);
    coef_write(0, INDEX_FFE + 6, -2);
    coef_write(0, INDEX_FFE + 7, 4);
    reg_write(REG_ADAPT, 1 << 7);
    wait_symbols(300);
    reg_write(REG_ADAPT, 0);
    check_history_sums(16'h0200, fecho_delay, "fixed taps");

    // Every NEXT product counts with data on the other pair: a frame from the MAC puts +-2 and
    // the start code's 0 on pair B, where idle has only +-1. Each NEXT tap of pair A is moved
    // by a small amount, and the history is captured inside the frame.
    for (int k = 0; k < 16; k++)
      coef_write(0, INDEX_NEXT + k, loaded[0][INDEX_NEXT + k] + ((k % 2 == 1) ? -1 : 1) * (40 + 3 * k));
    mac.queue_frame(700, 160, -1);
    while (!(mac.tx_index >= 60))
      @(posedge sysclk);
    reg_write(REG_ADAPT, 1 << 7);
    wait_symbols(200);
    reg_write(REG_ADAPT, 0);
    if (mac.tx_index < 0)
      fail("NEXT products in data: the frame ended before the history capture did");
    check_history_sums(16'h0200, fecho_delay, "NEXT products in data");
    wait_frames_done(100.0, "NEXT products in data");
    for (int k = 0; k < 16; k++)
      coef_write(0, INDEX_NEXT + k, loaded[0][INDEX_NEXT + k]);

    // An FFE restart writes the reset taps into every bank. With FFE LMS on at the smallest
    // step, tap 0 at 400, taps 2 and 3 at +-150 and tap 6 at 300, tap 0 is written to 280, below
    // tap 6. The round that follows the check in slot 0 clears tap 6 first and taps 2 and 3 after
    // it, where the cause is already gone, and sets tap 0 to 256.
    coef_write(0, INDEX_FFE, 400);
    coef_write(0, INDEX_FFE + 2, 150);
    coef_write(0, INDEX_FFE + 3, -150);
    coef_write(0, INDEX_FFE + 6, 300);
    reg_write(REG_COEF_SEL, INDEX_FFE);
    reg_write(REG_ADAPT, 1 << 0);
    reg_write(REG_COEF_DATA, 280);
    reg_write(REG_ADAPT, 0);
    begin
      int    taps [8];
      string shown;
      shown = "";
      for (int k = 0; k < 8; k++) begin
        coef_read(0, INDEX_FFE + k, taps[k]);
        shown = {shown, $sformatf(" %0d", taps[k])};
      end
      note($sformatf("FFE restart: taps of pair A%s", shown));
      for (int k = 0; k < 8; k++)
        if (taps[k] < ((k == 0) ? 256 : 0) - FFE_RESTART_DRIFT || taps[k] > ((k == 0) ? 256 : 0) + FFE_RESTART_DRIFT)
          fail($sformatf("FFE restart: tap %0d of pair A is %0d, the reset value is %0d (taps%s)",
                         k, taps[k], (k == 0) ? 256 : 0, shown));
    end
    coef_write(0, INDEX_FFE, 256);
    coef_write(0, INDEX_FFE + 1, 6);
    coef_write(0, INDEX_FFE + 2, -4);
    coef_write(0, INDEX_FFE + 3, 3);
    coef_write(0, INDEX_FFE + 4, -3);
    coef_write(0, INDEX_FFE + 5, 2);
    coef_write(0, INDEX_FFE + 6, -2);
    coef_write(0, INDEX_FFE + 7, 4);

    // NEXT LMS alone brings its taps back, in every lane
    for (int k = 1; k < 9; k++)
      coef_write(0, INDEX_NEXT + k, 0);
    reg_write(REG_STEP, 4 << 12);
    reg_write(REG_ADAPT, 1 << 4);
    wait_symbols(1500);
    reg_write(REG_ADAPT, 0);
    for (int k = 1; k < 9; k++)
      expect_coefficient(INDEX_NEXT + k, loaded[0][INDEX_NEXT + k] - 320, loaded[0][INDEX_NEXT + k] + 320,
                         "NEXT after LMS");

    // Limits: at an FFE gain of 2047/256 with the partner's signal off, the far-echo tap at
    // window position 4 needs 2047 * 20 and the NEXT tap 4 needs -2047 * 20, beyond 16 bits.
    afe_a.far_on = 1'b0;
    for (int j = 1; j < 9; j++) begin
      afe_a.echo_taps[j] = 0;
      afe_a.next_taps[j] = 0;
    end
    afe_a.fecho_taps[0] = 0;
    afe_a.fecho_taps[1] = 0;
    afe_a.fecho_taps[2] = 0;
    afe_a.fecho_taps[3] = 20;
    afe_a.next_taps[4] = -20;
    coef_write(0, INDEX_FFE, 16'h07ff);
    coef_write(0, INDEX_FECHO + 4, 16'h7e00);
    coef_write(0, INDEX_NEXT + 4, 16'h8200);
    reg_write(REG_STEP, (4 << 12) | (4 << 9) | (4 << 6));
    reg_write(REG_ADAPT, (1 << 6) | (1 << 4) | (1 << 3) | (1 << 2));
    wait_symbols(600);
    reg_write(REG_ADAPT, 1 << 6);
    expect_coefficient(INDEX_FECHO + 4, 32767 - 512, 32767, "far echo at its limit");
    expect_coefficient(INDEX_NEXT + 4, -32768, -32768 + 512, "NEXT at its limit");
    reg_write(REG_STEP, step_setting);
    check_mse_rise();
  endtask

  // The mean-square error takes one step a symbol. After the datapath reset f_0 is 256 and
  // every other tap 0, so a fixed code of 8 with decisions forced to 0 gives e = 128 and
  // q >> 5 = 8 in every symbol, and m rises from 0 toward 256. Two reads a known time apart
  // must land on that sequence the same number of symbols apart.
  task automatic check_mse_rise();
    int  rise [400];
    int  first;
    int  second;
    real first_ns;
    real second_ns;
    int  symbols_apart;
    int  start;
    bit  found;

    rise[0] = 0;
    for (int n = 1; n < 400; n++)
      rise[n] = rise[n - 1] - (rise[n - 1] >> 5) + 8;
    afe_a.fixed_code = 8;
    afe_a.fixed_on = 1'b1;
    reg_write(REG_ADAPT, 1 << 6);
    reg_write(REG_CTRL, CTRL_MANUAL | CTRL_DATAPATH_RESET);
    reg_write(REG_CTRL, CTRL_MANUAL);
    first_ns = $realtime;
    reg_read(REG_MSE_A, first);
    second_ns = $realtime;
    reg_read(REG_MSE_A, second);
    symbols_apart = $rtoi((second_ns - first_ns) / 40.0 + 0.5);
    start = -1;
    for (int n = 0; n < 200; n++)
      if (rise[n] == first && first < 256)
        start = n;
    found = 1'b0;
    if (start >= 0)
      for (int slip = -2; slip <= 2; slip++)
        if (rise[start + symbols_apart + slip] == second)
          found = 1'b1;
    note($sformatf("MSE_A %0d, then %0d after %0d symbols", first, second, symbols_apart));
    if (!found)
      fail($sformatf("MSE_A reads %0d and %0d %0d symbols later, which one step a symbol from 0 with q >> 5 = 8 does not give",
                     first, second, symbols_apart));
    afe_a.fixed_on = 1'b0;
    reg_write(REG_ADAPT, 0);
  endtask

  // LMS UPDATES FROM THE HISTORY
  // Every coefficient of pair A must move by exactly the updates of the specification, summed
  // over the symbols whose errors were formed with the adapt bits set. Capture starts before
  // the adapt bits are written and stops after they are cleared, and the adapted symbols are
  // found as the one window of the captured words that explains every tap.
  localparam int LMS_COEFFICIENTS = INDEX_ECHO + phy_pkg::ECHO_TAPS;
  localparam int LMS_WORDS = 176;
  localparam int LMS_SHOWN = 8;

  function automatic int rtz(input int value, input int shift);
    return (value < 0) ? -((-value) >>> shift) : (value >>> shift);
  endfunction

  task automatic read_taps_a(output int values [LMS_COEFFICIENTS]);
    for (int i = 0; i < LMS_COEFFICIENTS; i++)
      coef_read(0, i, values[i]);
  endtask

  task automatic lms_from_history(input int step, input int symbols, input string label);
    int          start_value [LMS_COEFFICIENTS];
    int          end_value [LMS_COEFFICIENTS];
    int          sample [LMS_WORDS];
    int          own [LMS_WORDS];
    int          other [LMS_WORDS];
    int          sign [LMS_WORDS];
    int          decision [LMS_WORDS];
    int          total [LMS_COEFFICIENTS][LMS_WORDS + 1];
    logic [31:0] word;
    int          delay;
    int          lead;
    int          update;
    int          matched;
    int          best_matched;
    int          best_first;
    int          best_last;
    int          shown;

    // Taps, adaptation inside the capture, taps again
    reg_write(REG_STEP, step);
    read_taps_a(start_value);
    reg_write(REG_ADAPT, 1 << 7);
    wait_symbols(16);
    reg_write(REG_ADAPT, (1 << 7) | 5'b11111);
    mac.queue_frame(64, 170, 30);
    wait_symbols(symbols);
    reg_write(REG_ADAPT, 1 << 7);
    wait_symbols(4);
    reg_write(REG_ADAPT, 0);
    read_taps_a(end_value);
    for (int n = 0; n < LMS_WORDS; n++) begin
      mem_read(0, 1, 256 - LMS_WORDS + n, word);
      sample[n] = int'($signed(word[7:0]));
      own[n] = int'($signed(word[10:8]));
      other[n] = int'($signed(word[13:11]));
      sign[n] = word[25] ? -1 : 1;
      decision[n] = int'($signed(word[28:26]));
    end

    // Running sums of each tap's updates
    delay = (fecho_delay < 16) ? 16 : fecho_delay;
    lead = delay + 15;
    if (lead < phy_pkg::ECHO_TAPS - 1)
      lead = phy_pkg::ECHO_TAPS - 1;
    for (int i = 0; i < LMS_COEFFICIENTS; i++) begin
      total[i][0] = 0;
      for (int n = 0; n < LMS_WORDS; n++) begin
        update = 0;
        if (n >= lead) begin
          if (i < INDEX_DFE)
            update = -sign[n] * rtz(sample[n - i], 7 - (step & 7));
          else if (i < INDEX_NEXT)
            update = sign[n] * decision[n - (i - INDEX_DFE + 1)] * (1 << ((step >> 3) & 7));
          else if (i < INDEX_FECHO)
            update = sign[n] * other[n - (i - INDEX_NEXT)] * (1 << ((step >> 12) & 7));
          else if (i < INDEX_ECHO)
            update = sign[n] * own[n - delay - (i - INDEX_FECHO)] * (1 << ((step >> 9) & 7));
          else
            update = sign[n] * own[n - (i - INDEX_ECHO)] * (1 << ((step >> 6) & 7));
        end
        total[i][n + 1] = total[i][n] + update;
      end
    end

    // Window that explains the most taps
    best_matched = -1;
    best_first = lead;
    best_last = lead;
    for (int first = lead; first < LMS_WORDS; first++)
      for (int last = first + symbols - 1; last < LMS_WORDS; last++) begin
        matched = 0;
        for (int i = 0; i < LMS_COEFFICIENTS; i++)
          if (total[i][last + 1] - total[i][first] == end_value[i] - start_value[i])
            matched++;
        if (matched > best_matched) begin
          best_matched = matched;
          best_first = first;
          best_last = last;
        end
      end
    note($sformatf("%s: %0d of %0d coefficients follow the updates of history words %0d to %0d", label,
                   best_matched, LMS_COEFFICIENTS, 256 - LMS_WORDS + best_first, 256 - LMS_WORDS + best_last));
    if (best_matched == LMS_COEFFICIENTS)
      return;
    shown = 0;
    for (int i = 0; i < LMS_COEFFICIENTS; i++) begin
      update = total[i][best_last + 1] - total[i][best_first];
      if (update != end_value[i] - start_value[i] && shown < LMS_SHOWN) begin
        fail($sformatf("%s: pair A coefficient %0d moved from %0d to %0d, the updates of history words %0d to %0d give %0d",
                       label, i, start_value[i], end_value[i], 256 - LMS_WORDS + best_first, 256 - LMS_WORDS + best_last,
                       start_value[i] + update));
        shown++;
      end
    end
  endtask

  // CORRELATION LENGTH
  // The correlator reads the 256 history words one per symbol, so STATUS bit 11 reads busy for
  // at least 256 symbols. Each probe is a master start from the pin reset, as in the
  // coefficient read against the correlation start, with one STATUS read fetched at P + offset.
  // Halving finds the first and the last busy fetch.
  localparam int CORR_WORD_CYCLES = 256 * 5;
  localparam int CORR_END_FIRST = CORR_FIRST_FETCH + 1000;
  localparam int CORR_END_LAST = CORR_LAST_FETCH + 1500;

  task automatic busy_at(input int offset, output bit busy);
    int  status;
    real start;

    pin_reset();
    dac_run_symbols = 0;
    while (dac_run_symbols < 64)
      @(posedge conv_clk);
    start = dac_run_start + clock.period_ns * real'(offset - 4) + 2.0 - spi_edge_ns(8);
    if ($realtime > start)
      fail($sformatf("STATUS read planned at P + %0d started late", offset));
    else
      #(start - $realtime);
    reg_read(REG_STATUS, status);
    busy = (status & STATUS_BUSY_A) != 0;
  endtask

  // First offset after low whose read differs from the read at low
  task automatic busy_change(input int low, input int high, input bit initial_busy, input string label,
                             output int change);
    bit busy;
    int middle;

    busy_at(low, busy);
    if (busy != initial_busy)
      fail($sformatf("correlation length: STATUS bit 11 at P + %0d reads %0d before the %s", low, busy, label));
    busy_at(high, busy);
    if (busy == initial_busy)
      fail($sformatf("correlation length: STATUS bit 11 at P + %0d reads %0d after the %s", high, busy, label));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      busy_at(middle, busy);
      if (busy == initial_busy)
        low = middle;
      else
        high = middle;
    end
    change = high;
  endtask

  task automatic check_correlation_length();
    int first;
    int after_last;

    if (clock.vcxo_on || clock.offset_ppm != 0.0) begin
      fail("correlation length needs a fixed sysclk period");
      return;
    end
    watchdog_us = $realtime / 1000.0 + 1200.0;
    strap_master = 1'b1;
    strap_train = 1'b1;
    set_channel(0.0);
    partner_link(1'b1);
    busy_change(CORR_FIRST_FETCH, CORR_LAST_FETCH, 1'b0, "correlation start", first);
    busy_change(CORR_END_FIRST, CORR_END_LAST, 1'b1, "correlation end", after_last);
    note($sformatf("correlation length: STATUS bit 11 busy from P + %0d to P + %0d, %0d cycles", first,
                   after_last - 1, after_last - first));
    if (after_last - first < CORR_WORD_CYCLES)
      fail($sformatf("correlation length: STATUS bit 11 busy for %0d cycles, 256 history words take at least %0d",
                     after_last - first, CORR_WORD_CYCLES));
    strap_train = 1'b0;
  endtask

  task automatic test_adaptation();
    watchdog_us = 2500.0;
    fecho_delay = 16;
    pin_reset();
    set_channel(0.0);
    manual_link(0);

    // Idle carries only +-1. The frame from the MAC starts inside the adapted symbols, so the
    // lanes also see +-2 in its data and 0 in its start code and in the nibble sent as an error.
    lms_from_history((2 << 12) | (1 << 9) | (3 << 6) | (2 << 3) | 4, 60, "LMS in a frame");
    wait_frames_done(100.0, "LMS in a frame");
    reg_write(REG_STEP, step_setting);
    check_correlation_length();
  endtask

  // SNAPSHOTS, HISTORY AND COEFFICIENT LOAD
  task automatic snapshot_op(input int pair, input int operation, input int slot, input string label);
    reg_write(REG_SNAP_CTRL, (pair << 8) | (slot << 2) | operation);
    wait_snapshot(pair, label);
  endtask

  function automatic logic [15:0] half_word(input int pair, input int index);
    return 16'(loaded[pair][index]);
  endfunction

  task automatic test_snapshot();
    logic [31:0] word;
    logic [31:0] history [8];
    int value;
    int words [$];
    int match;
    int offset;
    real written;

    watchdog_us = 900.0;
    pin_reset();
    set_channel(0.0);
    manual_link(0);

    // Save and check the layout of both pairs
    snapshot_op(0, 0, 1, "save pair A");
    snapshot_op(1, 0, 2, "save pair B");
    words = '{0, 4, 5, 8, 9, 16, 17, 24, 25, 26, 47};
    foreach (words[i]) begin
      mem_read(0, 0, 64 + words[i], word);
      if (word != {half_word(0, 2 * words[i] + 1), half_word(0, 2 * words[i])})
        fail($sformatf("slot 1 word %0d of pair A is %h, expected %h", words[i], word, {half_word(0, 2 * words[i] + 1), half_word(0, 2 * words[i])}));
    end
    words = '{0, 4, 8, 24};
    foreach (words[i]) begin
      mem_read(1, 0, 128 + words[i], word);
      if (word != {half_word(1, 2 * words[i] + 1), half_word(1, 2 * words[i])})
        fail($sformatf("slot 2 word %0d of pair B is %h, expected %h", words[i], word, {half_word(1, 2 * words[i] + 1), half_word(1, 2 * words[i])}));
    end

    // Restore over written coefficients, LMS off
    coef_write(0, INDEX_DFE, 3000);
    coef_write(0, INDEX_ECHO + 1, -2000);
    coef_write(0, INDEX_FFE, 300);
    snapshot_op(0, 1, 1, "restore pair A");
    check_coefficients(0, 0, "restore with LMS off");
    coef_read(0, INDEX_FFE, value);
    if (value != 256)
      fail($sformatf("FFE tap 0 of pair A is %0d after the restore", value));
    frames_both_ways(2, 400, 80);
    wait_frames_done(100.0, "after the restore");

    // Coefficient write while LMS runs. The wrong tap (about 120 counts too high) upsets the
    // decisions until the restore, so MII RX is not checked in between.
    reg_write(REG_ADAPT, 1 << 2);
    wait_symbols(200);
    mac.rx_ignore = 1'b1;
    reg_write(REG_COEF_SEL, INDEX_ECHO + 1);
    reg_write(REG_COEF_DATA, 32000);
    written = $realtime;
    reg_read(REG_COEF_DATA, value);
    value = int'($signed(16'(value)));
    note($sformatf("echo tap 1 of pair A reads %0d %0.0f symbols after the write of 32000", value, ($realtime - written) / 40.0));
    if (value >= 32000 || value < 32000 - 10 * $rtoi(($realtime - written) / 40.0) - 16)
      fail($sformatf("echo tap 1 of pair A reads %0d after the write of 32000 with LMS on", value));

    // The error pushes every idle symbol past the outer threshold, so no wrong decision fed
    // back through the DFE can turn the sign of the slicer error, and each symbol lowers the
    // tap by one step.
    begin
      int later;
      real first;
      first = $realtime;
      wait_symbols(100);
      reg_read(REG_COEF_DATA, later);
      later = int'($signed(16'(later)));
      note($sformatf("echo tap 1 of pair A reads %0d %0.0f symbols later", later, ($realtime - first) / 40.0));
      if (later > value - 100)
        fail($sformatf("echo tap 1 of pair A moved from %0d to %0d in %0.0f symbols of echo LMS, expected at least 100 steps down",
                       value, later, ($realtime - first) / 40.0));
    end

    // Restore during adaptation
    snapshot_op(0, 1, 1, "restore pair A with LMS on");
    written = $realtime;
    coef_read(0, INDEX_ECHO + 1, value);
    note($sformatf("echo tap 1 of pair A reads %0d after the restore with LMS on", value));
    if (value > loaded[0][INDEX_ECHO + 1] + 10 * $rtoi(($realtime - written) / 40.0 + 20.0) ||
        value < loaded[0][INDEX_ECHO + 1] - 10 * $rtoi(($realtime - written) / 40.0 + 20.0))
      fail($sformatf("echo tap 1 of pair A reads %0d after the restore with LMS on, slot holds %0d", value, loaded[0][INDEX_ECHO + 1]));
    wait_symbols(300);
    wait_status(STATUS_LINK, STATUS_LINK, 100.0, "link after the restore");
    wait_symbols(200);
    mac.rx_ignore = 1'b0;
    frames_both_ways(2, 410, 80);
    wait_frames_done(100.0, "after the restore with LMS on");

    // History words against the samples and symbols at the pins
    reg_write(REG_ADAPT, 16'h0080);
    wait_symbols(300);
    reg_write(REG_ADAPT, 0);
    for (int i = 0; i < 8; i++) begin
      mem_read(0, 1, 255 - i, word);
      history[i] = word;
    end
    match = -1;
    for (int n = afe_a.symbol_index - 1; n > afe_a.symbol_index - 1000 && match < 0; n--) begin
      bit ok;
      ok = 1'b1;
      for (int i = 0; i < 8; i++)
        if (afe_a.sample_history[((n - i) % 1024 + 1024) % 1024] != history[i][7:0])
          ok = 1'b0;
      if (ok)
        match = n;
    end
    if (match >= 0)
      note($sformatf("history words match the samples of symbol %0d", match));
    if (match < 0)
      fail($sformatf("newest history words (x %h %h %h ...) match no sample driven in the last 1000 symbols",
                     history[0][7:0], history[1][7:0], history[2][7:0]));
    else begin
      for (int i = 0; i < 8; i++) begin
        if (history[i][31:29] != 3'b000)
          fail($sformatf("history word %h has spare bits set", history[i]));
        if (symbol_value(history[i][10:8]) != afe_a.own_symbol(match - i) ||
            symbol_value(history[i][13:11]) != afe_a.other_symbol(match - i)) begin
          offset = 99;
          for (int shift = -3; shift <= 3; shift++)
            if (symbol_value(history[i][10:8]) == afe_a.own_symbol(match - i + shift))
              offset = (offset == 99) ? shift : offset;
          fail($sformatf("history word %0d: t_own %0d t_other %0d, DAC of the same period %0d %0d (own symbol matches at offset %0d)",
                         255 - i, symbol_value(history[i][10:8]), symbol_value(history[i][13:11]),
                         afe_a.own_symbol(match - i), afe_a.other_symbol(match - i), offset));
          break;
        end
      end
    end

    // FFE steps on a fixed sample
    mac.rx_ignore = 1'b1;
    afe_a.fixed_on = 1'b1;
    afe_b.fixed_on = 1'b1;
    afe_a.fixed_code = -1;
    afe_b.fixed_code = -1;
    reg_write(REG_CTRL, CTRL_MANUAL | CTRL_DATAPATH_RESET);
    reg_write(REG_SLICER, 16'h0200);
    reg_write(REG_ADAPT, 16'h0100);
    reg_write(REG_CTRL, CTRL_MANUAL);
    ffe_steps(6, -1, 0, "x = -1 at mu 6");
    ffe_steps(6, -3, 1, "x = -3 at mu 6");
    ffe_steps(7, 3, 3, "x = 3 at mu 7");
  endtask

  // After the datapath reset only f_0 is set, so y is 16 x and sign decisions leave an error
  // of one sign as long as |y| stays below L. LMS then moves every FFE tap by the same
  // |x| >> (7 - mu) in each symbol of the adapt window.
  task automatic ffe_steps(input int mu, input int code, input int step, input string label);
    int  start_value [2][8];
    int  value;
    int  delta;
    int  first;
    real opened;
    real closed;
    int  symbols;

    reg_write(REG_STEP, mu);
    afe_a.fixed_code = code;
    afe_b.fixed_code = code;
    wait_symbols(16);
    for (int pair = 0; pair < 2; pair++)
      for (int k = 0; k < 8; k++)
        coef_read(pair, INDEX_FFE + k, start_value[pair][k]);
    reg_write(REG_ADAPT, 16'h0101);
    opened = $realtime;
    reg_write(REG_ADAPT, 16'h0100);
    closed = $realtime;
    symbols = $rtoi((closed - opened) / 40.0 + 0.5);

    first = 0;
    for (int pair = 0; pair < 2; pair++)
      for (int k = 0; k < 8; k++) begin
        coef_read(pair, INDEX_FFE + k, value);
        delta = value - start_value[pair][k];
        if (pair == 0 && k == 0) begin
          first = delta;
          note($sformatf("FFE %s: tap 0 of pair A moved by %0d over about %0d symbols", label, delta, symbols));
        end
        if (delta != first)
          fail($sformatf("FFE %s: tap %0d of pair %0d moved by %0d, tap 0 of pair A by %0d", label, k, pair, delta, first));
      end
    if (step == 0 && first != 0)
      fail($sformatf("FFE %s: taps moved by %0d, expected no step", label, first));
    if (step != 0 && (first % step != 0 || first / step < symbols - 2 || first / step > symbols + 2))
      fail($sformatf("FFE %s: taps moved by %0d, expected %0d per symbol over about %0d symbols", label, first, step, symbols));
  endtask

  // DESKEW, LOCK DETECTOR AND DRIBBLE NIBBLES
  // Manual master link. The master's link flag does not need timing lock, so LOCK moves the
  // lock bit alone.
  task automatic status_at(input real reference, input int symbols, output int status);
    real start;
    start = reference + 40.0 * real'(symbols);
    if ($realtime > start)
      fail($sformatf("STATUS read planned %0d symbols after %0.0f ns started late", symbols, reference));
    else
      #(start - $realtime);
    reg_read(REG_STATUS, status);
  endtask

  // LOCK write latency, to the sysclk edge. The write starts so that SCK edge 24 comes 2 ns
  // after sysclk edge 148 counted from a phase 0 start, so the register takes LOCK at edge 152
  // and the first comparison with it is at edge 154, the next end of phase 3. Timing lock then
  // changes at the 256th comparison in a row, edge 154 + 255 x 5. A STATUS read samples the bit
  // as it stands before the fourth sysclk edge after its SCK edge 8, so a read placed at the
  // change edge still sees the old value and one placed a cycle later sees the new one. A second
  // write that keeps every comparison on the same side must not restart the count.
  localparam int LOCK_WRITE_EDGE = 148;
  localparam int LOCK_CHANGE_EDGE = 154 + 255 * 5;

  function automatic real spi_edge_ns(input int edge_number);
    return spi.cs_lead_ns + 2.0 * spi.half_ns * real'(edge_number - 1);
  endfunction

  task automatic lock_after_write(input int threshold, input int second, input bit locked, input int late,
                                  input string label);
    real         period;
    real         phase_zero;
    real         read_at;
    int          status;
    logic [15:0] word;
    bit          expected;

    // Edge counts become times only while the VCXO model stands still
    if (clock.vcxo_on || clock.offset_ppm != 0.0) begin
      fail($sformatf("%s: the LOCK latency check needs a fixed sysclk period", label));
      return;
    end
    period = clock.period_ns;
    @(posedge conv_clk);
    @(posedge sysclk);
    phase_zero = $realtime - period;
    #(phase_zero + period * real'(LOCK_WRITE_EDGE) + 2.0 - spi_edge_ns(24) - $realtime);
    spi.write(REG_LOCK, 16'(threshold));
    if (second >= 0) begin
      wait_symbols(100);
      spi.write(REG_LOCK, 16'(second));
    end

    read_at = phase_zero + period * real'(LOCK_CHANGE_EDGE + late - 4) + 2.0 - spi_edge_ns(8);
    if ($realtime > read_at) begin
      fail($sformatf("%s: STATUS read after the LOCK write started late", label));
      return;
    end
    #(read_at - $realtime);
    spi.read(REG_STATUS, word);
    expected = (late > 0) ? !locked : locked;
    if (((int'(word) & STATUS_TLOCK) != 0) != expected)
      fail($sformatf("%s: timing lock %0d at %0d cycles from the change edge after LOCK %h, expected %0d",
                     label, !expected, late, threshold, expected));
    reg_read(REG_STATUS, status);
    if (((status & STATUS_TLOCK) != 0) == locked)
      fail($sformatf("%s: timing lock %0d after the change edge, LOCK %h, expected %0d", label, locked, threshold, !locked));
  endtask

  task automatic lock_short_run(input int threshold, input int restore, input bit held, input string label);
    real written;
    int  status;
    reg_write(REG_LOCK, threshold);
    written = $realtime;
    #(40.0 * 150.0);
    reg_write(REG_LOCK, restore);
    status_at(written, 190, status);
    if (((status & STATUS_TLOCK) != 0) != held)
      fail($sformatf("%s: timing lock %0d after LOCK %h for about 180 symbols", label, !held, threshold));
    status_at(written, 560, status);
    if (((status & STATUS_TLOCK) != 0) != held)
      fail($sformatf("%s: timing lock %0d 380 symbols after LOCK went back to %h", label, !held, restore));
  endtask

  task automatic test_pcs_lock();
    watchdog_us = 600.0;
    pin_reset();
    set_channel(45.0);

    // Pair B at +1 throughout matches n1 at no delay, so the deskew never completes
    partner.force_b = 1;
    partner_link(1'b1);
    reg_write(REG_STEP, step_setting);
    reg_write(REG_FECHO_A, fecho_delay);
    reg_write(REG_FECHO_B, fecho_delay);
    load_coefficients(0, fecho_delay);
    load_coefficients(1, fecho_delay);
    reg_write(REG_ADAPT, 0);
    reg_write(REG_CTRL, CTRL_MANUAL);
    wait_status(STATUS_SCRLOCK, STATUS_SCRLOCK, 60.0, "scrambler lock on pair A");
    wait_symbols(500);
    reg_expect(REG_STATUS, STATUS_SCRLOCK | STATE_MANUAL, STATUS_SCRLOCK | STATUS_DESKEW | STATUS_LINK | 15,
               "pair B held at +1");
    reg_expect(REG_DESKEW, 16'h0000, 16'hffff, "pair B held at +1");
    partner.force_b = 0;
    wait_status(STATUS_LINK, STATUS_LINK, 60.0, "link once pair B sends idle");
    reg_expect(REG_DESKEW, 16'h0001, 16'h000f, "deskew with pair B 45 ns late");

    // Timing lock in both directions, and runs shorter than 256 symbols
    wait_status(STATUS_TLOCK, STATUS_TLOCK, 40.0, "timing lock in manual mode");
    lock_short_run(16'h0000, 16'h0400, 1'b1, "locked");
    lock_after_write(16'h0000, 16'h0001, 1'b1, 0, "clear, second write");
    lock_short_run(16'h0400, 16'h0000, 1'b0, "unlocked");
    lock_after_write(16'h0400, -1, 1'b0, 1, "set");
    lock_after_write(16'h0000, -1, 1'b1, 1, "clear");
    lock_after_write(16'h0400, -1, 1'b0, 0, "set");
    reg_expect(REG_STATUS, STATUS_LINK | STATE_MANUAL, STATUS_LINK | 15, "link through the LOCK changes");

    // Frames ending in a dribble nibble, with whole frames behind them
    mac.queue_frame(64, 501, -1, 1);
    partner.queue_frame(70, 601, -1, 1);
    mac.queue_frame(61, 502, -1);
    partner.queue_frame(67, 602, -1);
    mac.queue_frame(90, 503, 41, 1);
    partner.queue_frame(95, 603, -1, 1);
    wait_frames_done(100.0, "dribble nibbles");
  endtask

  // LONG TIMERS
  // Solo time of 15 units, so a hold of 16, and a burst interval of 33 x 64 symbols. The
  // cable is pulled once the die is in solo, so the link state times out back to idle.
  task automatic test_long_timers();
    int  expected [$];
    int  timers;
    int  burst;
    int  gap;
    int  hold;
    int  interval;
    real silent_from;
    real start;

    watchdog_us = 900.0;
    timers = 16'h111f;
    burst = 16'h0421;
    hold = 256 * ((timers & 15) + 1);
    interval = 64 * (burst & 255);
    strap_train = 1'b0;
    strap_master = 1'b1;
    role_master = 1'b1;
    set_channel(0.0);
    partner.die_master = 1'b1;
    partner.follow_die = 1'b1;
    partner.send_bursts = 1'b1;
    partner.drop_on_loss = 1'b1;
    partner_timers(timers, 16'h0804, 16'h4008);
    pin_reset();
    reg_write(REG_STEP, training_step);
    reg_write(REG_TIMERS, timers);
    reg_write(REG_BURST, burst);
    reg_write(REG_CTRL, CTRL_START);
    partner.set_state(partner.P_IDLE);
    wait_status(15, STATE_SOLO, 60.0, "solo on the partner's burst");
    plug(1'b0);
    clear_states();
    wait_status(15, STATE_IDLE, 250.0, "link state without a partner");
    expected = '{STATE_SOLO, STATE_EQUALIZER, STATE_NEXT, STATE_LINK, STATE_IDLE};
    check_state_order(expected, "training into a pulled cable");

    // Silent hold, then bursts at the long interval
    wait_symbols(8);
    silent_from = dac_last_active;
    clear_bursts();
    wait_symbols(hold / 2);
    reg_expect(REG_STATUS, STATE_IDLE, 15, "idle during the hold");
    start = $realtime;
    while (burst_symbols.size() < 2 && $realtime - start < 40.0 * real'(hold + 3 * interval))
      wait_symbols(16);
    if (burst_start.size() == 0) begin
      fail($sformatf("no burst within %0d symbols of the return to idle", hold + 3 * interval));
      return;
    end
    gap = $rtoi((burst_start[0] - silent_from) / 40.0 + 0.5);
    note($sformatf("first burst %0d symbols after the die fell silent, hold %0d, interval %0d", gap, hold, interval));
    if (gap < hold - 8 || gap > hold + interval + 16)
      fail($sformatf("first burst %0d symbols after the return to idle, expected a hold of %0d and then at most one interval of %0d",
                     gap, hold, interval));
    check_bursts(interval, 4 * ((burst >> 8) & 15), "bursts after the hold");
  endtask

  // IMPULSE NOISE ON THE SLAVE
  // Manual slave from coefficients over SPI, with its loop and history capture on. Bursts of six
  // clipped impulses of alternating sign every 60 symbols on pair A, the pair that the loop
  // follows, give phase errors of about -2000 each. Taken in, they drive the loop filter to a
  // rail and the lock is lost within the window. In the link the filter output swings by a few
  // hundred counts about its mean, so a rail during the bursts is a fault as well.
  localparam int IMPULSE_WINDOW = 50000;     // cycles of sysclk
  // A clean symbol decided inside the PAM5 range errs by at most half the level spacing, and a
  // clipped impulse by about 1,000 units, so a threshold of one level spacing skips bursts alone.
  localparam int BURST_THRESHOLD = 16'h0200;

  int  cycle_count = 0;
  bit  bursts_on = 1'b0;
  int  bursts_sent = 0;

  always @(posedge sysclk)
    cycle_count = cycle_count + 1;

  always @(posedge conv_clk) begin
    if (bursts_on && afe_a.symbol_index % impulse_period == 0) begin
      afe_a.start_impulse(impulse_length, real'(impulse_level));
      bursts_sent = bursts_sent + 1;
    end
  end

  task automatic history_words(input int pair, output logic [31:0] words [3]);
    mem_read(pair, 1, 255, words[0]);
    mem_read(pair, 1, 128, words[1]);
    mem_read(pair, 1, 0, words[2]);
  endtask

  task automatic test_impulse();
    int status;
    int start;
    int held;
    int lost_cycle;
    int steer_value;
    int steer_low;
    int steer_high;
    int rail_reads;
    logic [31:0] frozen_a [3];
    logic [31:0] frozen_b [3];
    logic [31:0] later [3];

    watchdog_us = 1200.0;
    strap_master = 1'b0;
    role_master = 1'b0;
    clock.vcxo_on = 1'b1;
    clock.offset_ppm = 40.0;
    set_channel(20.0);
    // Pair A's main cursor at the loop's lock point, 41.4 ns into the pulse, so that the loaded
    // coefficients fit the slave's sampling phase.
    afe_a.far_delay_ns = 78.6;
    afe_b.far_delay_ns = 98.6;
    partner.die_master = 1'b0;
    partner.follow_die = 1'b0;
    partner.symbol_ns = 40.0;
    partner.drop_on_loss = 1'b0;
    partner.set_state(partner.P_LINK);
    pin_reset();
    reg_expect(REG_SKIP, 16'h0800, 16'hffff, "SKIP after the pin reset");

    // Slave in manual mode from loaded coefficients
    reg_write(REG_STEP, step_setting);
    reg_write(REG_FECHO_A, fecho_delay);
    reg_write(REG_FECHO_B, fecho_delay);
    load_coefficients(0, fecho_delay);
    load_coefficients(1, fecho_delay);
    // The FFE holds its loaded taps. At the least step it moves only on samples of -128, so the
    // clipped bursts alone would walk it off.
    reg_write(REG_ADAPT, 16'h00be);
    reg_write(REG_CTRL, CTRL_MANUAL);
    wait_status(STATUS_TLOCK | 15, STATUS_TLOCK | STATE_MANUAL, 200.0, "slave lock before the bursts");
    reg_write(REG_SKIP, skip_setting);
    // A quarter of the level spacing also drops about 1% of the clean phase errors.
    expect_flag(-1, "");
    reg_expect(REG_SKIP, skip_setting, 16'h3fff, "skip threshold");
    wait_symbols(300);
    check_mse_below(1024, "slave before the bursts");

    // Bursts for the window, lock and filter output polled
    start = cycle_count;
    lost_cycle = -1;
    steer_low = 4095;
    steer_high = 0;
    rail_reads = 0;
    bursts_on = 1'b1;
    while (cycle_count - start < IMPULSE_WINDOW && lost_cycle < 0) begin
      reg_read(REG_STATUS, status);
      if ((status & STATUS_TLOCK) == 0)
        lost_cycle = cycle_count;
      reg_read(REG_STEER, steer_value);
      if (steer_value < steer_low)
        steer_low = steer_value;
      if (steer_value > steer_high)
        steer_high = steer_value;
      if (steer_value == 0 || steer_value == 4095)
        rail_reads = rail_reads + 1;
    end
    bursts_on = 1'b0;
    held = (lost_cycle < 0) ? IMPULSE_WINDOW : lost_cycle - start;
    note($sformatf("%0d bursts of %0d symbols at %0d counts, threshold %h: lock held %0d cycles, STEER %0d to %0d",
                   bursts_sent, impulse_length, impulse_level, skip_setting, held, steer_low, steer_high));
    $display("FIGURE lock_held_cycles %0d", held);
    $display("FIGURE steer_swing %0d", steer_high - steer_low);
    if (lost_cycle >= 0)
      fail($sformatf("timing lock lost %0d cycles after the first burst", held));
    if (rail_reads != 0)
      fail($sformatf("STEER read at a rail %0d times during the bursts", rail_reads));
    wait_symbols(200);
    check_mse_below(1024, "slave after the bursts");
    check_flag(1, "after the bursts");
    flag_after_bursts();

    // History freeze on a loss of lock during capture
    reg_write(REG_LOCK, 0);
    wait_status(STATUS_TLOCK, 0, 40.0, "lock lost with LOCK at 0");
    reg_expect(REG_SKIP, 16'h3000 | BURST_THRESHOLD, 16'hffff, "both histories frozen");
    check_flag(1, "after the loss of lock and the history freeze");
    history_words(0, frozen_a);
    history_words(1, frozen_b);
    wait_symbols(300);
    history_words(0, later);
    if (later != frozen_a)
      fail("history of pair A moved while frozen");
    history_words(1, later);
    if (later != frozen_b)
      fail("history of pair B moved while frozen");

    // Resume pair A alone, then pair B by a start of training
    reg_write(REG_SKIP, 16'h1000 | BURST_THRESHOLD);
    reg_expect(REG_SKIP, 16'h2000 | BURST_THRESHOLD, 16'hffff, "pair A resumed");
    wait_symbols(300);
    history_words(0, later);
    if (later == frozen_a)
      fail("history of pair A still frozen after the resume");
    history_words(1, later);
    if (later != frozen_b)
      fail("history of pair B moved before its resume");
    reg_write(REG_CTRL, CTRL_MANUAL | CTRL_START);
    reg_expect(REG_SKIP, BURST_THRESHOLD, 16'hffff, "pair B resumed by the start of training");
    check_flag(1, "after the resume and the start of training");
    wait_symbols(300);
    history_words(1, later);
    if (later == frozen_b)
      fail("history of pair B still frozen after the start of training");

    // A loss of lock outside capture freezes nothing, and the history holds still
    reg_write(REG_LOCK, 16'h0400);
    wait_status(STATUS_TLOCK, STATUS_TLOCK, 100.0, "lock regained");
    reg_write(REG_ADAPT, 16'h003e);
    history_words(0, frozen_a);
    history_words(1, frozen_b);
    reg_write(REG_LOCK, 0);
    wait_status(STATUS_TLOCK, 0, 40.0, "lock lost without capture");
    reg_expect(REG_SKIP, BURST_THRESHOLD, 16'hffff, "no freeze without capture");
    history_words(0, later);
    if (later != frozen_a)
      fail("history of pair A moved with capture off");
    history_words(1, later);
    if (later != frozen_b)
      fail("history of pair B moved with capture off");
    flag_datapath_reset();

    // Skip compare on both signs of the error. The rule drops nothing without the timing lock,
    // which the datapath reset clears and LOCK at 0 keeps clear. LOCK at 0xffff then sets it,
    // since no mean-square error here comes near that value, and the compare is judged with it.
    reg_write(REG_ADAPT, 0);
    reg_write(REG_CTRL, CTRL_MANUAL | CTRL_DATAPATH_RESET);
    reg_write(REG_LOCK, 0);
    reg_write(REG_CTRL, CTRL_MANUAL);
    reg_write(REG_SKIP, 16'h0080);
    afe_a.fixed_on = 1'b1;
    skip_case(20, 1'b0, "error -192 with the lock clear");
    reg_write(REG_LOCK, 16'hffff);
    wait_status(STATUS_TLOCK, STATUS_TLOCK, 40.0, "lock in manual mode with LOCK at 0xffff");
    skip_case(20, 1'b1, "error -192");
    skip_case(24, 1'b0, "error -128");
    skip_case(28, 1'b0, "error -64");
    skip_case(40, 1'b0, "error +128");
    skip_case(44, 1'b1, "error +192");
    flag_edges();
    reg_write(REG_TIMERS, slave_timers);
    flag_after_idle(16'h0800, 0, "acquire with an error of +1,008 held, compared at 0x800");
    reg_write(REG_CTRL, CTRL_MANUAL);
    reg_write(REG_ADAPT, 1 << 5);
    flag_after_idle(600, 0, "acquire after the restart cleared the lock, kept result of +1,008 over 600");
    reg_expect(REG_SKIP, 600, 16'hffff, "SKIP through the datapath reset");
    afe_a.fixed_on = 1'b0;
    flag_retrain();
    $display("FIGURE skip_flag_reads %0d", flag_reads);
  endtask

  // After the datapath reset f_0 is 256 and every other tap 0, so a fixed code x gives y = 16 x,
  // a decision of +1 and an error of 16 x - 512 in every symbol, and each phase error is that
  // error less 16. With the threshold at 128 a skipped symbol adds nothing, so STEER stays at
  // 0x800. A block that is taken in moves it by at least 128 toward the sign of the error.
  task automatic skip_case(input int code, input bit skipped, input string label);
    int steer_value;
    int error;

    error = 16 * code - 512;
    afe_a.fixed_code = code;
    wait_symbols(20);
    reg_write(REG_STATUS, STATUS_SKIPPED);
    check_flag(0, $sformatf("skip compare, %s with the loop off", label));
    reg_write(REG_ADAPT, 1 << 5);
    wait_symbols(100);
    reg_read(REG_STEER, steer_value);
    reg_write(REG_ADAPT, 0);
    check_flag(skipped, $sformatf("skip compare, %s with the loop on", label));
    note($sformatf("skip compare, %s: STEER %0d", label, steer_value));
    if (skipped && steer_value != 2048)
      fail($sformatf("skip compare, %s over the threshold 128: STEER %0d, expected 2048", label, steer_value));
    if (!skipped && error < 0 && steer_value > 2048 - 128)
      fail($sformatf("skip compare, %s within the threshold 128: STEER %0d, expected 1920 or less", label, steer_value));
    if (!skipped && error > 0 && steer_value < 2048 + 128)
      fail($sformatf("skip compare, %s within the threshold 128: STEER %0d, expected 2176 or more", label, steer_value));
  endtask

  // SKIP FLAG
  task automatic one_burst();
    @(negedge conv_clk);
    afe_a.start_impulse(impulse_length, real'(impulse_level));
    bursts_sent = bursts_sent + 1;
    wait_symbols(impulse_length + 4);
  endtask

  // Clear and set again, with SKIP at a threshold that only bursts exceed
  task automatic flag_after_bursts();
    reg_write(REG_SKIP, BURST_THRESHOLD);
    wait_symbols(4);
    reg_write(REG_STATUS, STATUS_SKIPPED);
    check_flag(0, "after a write of 1 to STATUS bit 13");
    for (int i = 0; i < 6; i++) begin
      wait_symbols(50);
      check_flag(0, "clean symbols at the burst threshold");
    end
    one_burst();
    check_flag(1, "after one burst at the burst threshold");

    // Writes that leave the flag set
    reg_write(REG_STATUS, 0);
    check_flag(1, "after a write of 0 to STATUS");
    reg_write(REG_STATUS, STATUS_REFUSED);
    check_flag(1, "after a write of 1 to STATUS bit 10 alone");
    reg_write(REG_STATUS, 16'hdfff);
    check_flag(1, "after a write of 1 to every STATUS bit but 13");
    wait_symbols(100);
    check_flag(1, "later, with no burst");

    reg_write(REG_STATUS, STATUS_SKIPPED);
    check_flag(0, "after a second write of 1 to STATUS bit 13");
    wait_symbols(100);
    check_flag(0, "clean symbols at the burst threshold");
    one_burst();
    check_flag(1, "after a later burst");
  endtask

  // Datapath reset in mid-burst with the loop on. The loop is switched off inside the reset,
  // because the bench's first read after the release fetches about 50 cycles later and a drop
  // in between would hide a flag that the reset never cleared.
  task automatic flag_datapath_reset();
    int value;
    check_flag(1, "before the datapath reset");
    bursts_on = 1'b1;
    wait_symbols(impulse_period + impulse_period / 2);
    reg_write(REG_CTRL, CTRL_MANUAL | CTRL_DATAPATH_RESET);
    for (int i = 0; i < 3; i++) begin
      check_flag(0, "in the datapath reset during bursts");
      wait_symbols(impulse_period / 2);
    end

    // Bit 10 set by a refused access, beside a clear bit 13
    coef_read(0, INDEX_FFE, value);
    reg_expect(REG_STATUS, STATUS_REFUSED, STATUS_REFUSED | STATUS_SKIPPED, "refused access in the datapath reset");
    reg_write(REG_STATUS, STATUS_SKIPPED);
    reg_expect(REG_STATUS, STATUS_REFUSED, STATUS_REFUSED | STATUS_SKIPPED, "bit 10 after a write of 1 to bit 13 alone");
    reg_write(REG_STATUS, STATUS_REFUSED);

    reg_write(REG_ADAPT, 0);
    spi.cs_lag_ns = 2.0;
    spi.cs_gap_ns = 20.0;
    reg_write(REG_CTRL, CTRL_MANUAL);
    check_flag(0, "first read after the datapath reset");
    spi.cs_lag_ns = 25.0;
    spi.cs_gap_ns = 50.0;
    bursts_on = 1'b0;
    wait_symbols(100);
    check_flag(0, "after the datapath reset, loop off");
  endtask

  // EXACT EDGES
  // One symbol at code 20 (error -192) among symbols at code 28 (error -64), with the threshold
  // at 128 and the loop on. Counting sysclk edges from a converter clock rise, the odd sample is
  // taken at rise FLAG_SYMBOL. Its error reaches the error register (stage 5) at edge
  // 5 x FLAG_SYMBOL + 9, so the block sum drops a phase error at the next edge and, through the
  // kept compare result, one symbol later. An SPI edge placed 2 ns after edge k fetches a read
  // (edge 8) or applies a write (edge 24) at edge k + 4, so the sysclk period must be fixed.
  localparam int FLAG_SYMBOL = 32;
  localparam int FIRST_DROP = 5 * FLAG_SYMBOL + 10;
  localparam int LAST_DROP = FIRST_DROP + 5;

  // The converter takes the code at a rise, so the code is set at the fall before it.
  int odd_symbol = -1;

  always @(negedge conv_clk)
    if (odd_symbol >= 0)
      afe_a.fixed_code = (afe_a.symbol_index == odd_symbol) ? 20 : 28;

  task automatic flag_access_at(input bit write, input int edge_number, output int status);
    real         period;
    real         origin;
    real         start;
    logic [15:0] word;

    period = clock.period_ns;
    @(posedge conv_clk);
    origin = $realtime;
    #(1.0);
    odd_symbol = afe_a.symbol_index - 1 + FLAG_SYMBOL;
    start = origin + period * real'(edge_number - 4) + 2.0 - spi_edge_ns(write ? 24 : 8);
    if ($realtime > start) begin
      fail($sformatf("STATUS access planned at edge %0d started late", edge_number));
      return;
    end
    #(start - $realtime);
    word = 0;
    if (write)
      spi.write(REG_STATUS, 16'(STATUS_SKIPPED));
    else
      spi.read(REG_STATUS, word);
    status = int'(word);
    wait_symbols(FLAG_SYMBOL / 2);
    odd_symbol = -1;
  endtask

  task automatic flag_edge_case(input bit write, input int edge_number, input int fetched, input int later,
                                input string label);
    int status;
    reg_write(REG_STATUS, STATUS_SKIPPED);
    check_flag(0, $sformatf("%s, before the odd symbol", label));
    flag_access_at(write, edge_number, status);
    if (!write) begin
      expect_flag(fetched, label);
      judge_flag(status);
    end
    check_flag(later, $sformatf("%s, next read", label));
  endtask

  task automatic flag_edges();
    watchdog_us = $realtime / 1000.0 + 300.0;
    clock.vcxo_on = 1'b0;
    clock.offset_ppm = 0.0;
    afe_a.fixed_code = 28;
    reg_write(REG_ADAPT, 1 << 5);
    wait_symbols(20);
    flag_edge_case(1'b0, FIRST_DROP, 0, 1, "read fetched at the edge of the first drop");
    flag_edge_case(1'b0, FIRST_DROP + 1, 1, 1, "read fetched one cycle after the first drop");
    flag_edge_case(1'b1, FIRST_DROP - 1, -1, 1, "write of 1 one cycle before the first drop");
    flag_edge_case(1'b1, LAST_DROP, -1, 1, "write of 1 at the edge of the last drop");
    flag_edge_case(1'b1, LAST_DROP + 1, -1, 0, "write of 1 one cycle after the last drop");

    // Set for the return to idle
    afe_a.fixed_code = 20;
    wait_symbols(10);
    reg_write(REG_ADAPT, 0);
    check_flag(1, "error -192 with the loop on");
  endtask

  // RETURN TO IDLE FROM MANUAL MODE
  // The error register and the kept compare result hold through idle and wake, where no decision
  // is valid, and the slave's loop runs again from its first symbol in acquire. The slave leaves
  // manual mode holding an error of +1,008 (code 127, decided +2), and SKIP is then 600 with the
  // converter at code 28, whose energy wakes the slave alone. The restarted partition decides
  // the sign of y between 0 and 448 in acquire, so its own errors stay within 512.
  // - Held error compared at 0x800: only a symbol without a valid decision could compare it
  //   again, so the flag stays 0.
  // - Held error compared at 600: the first phase error of acquire uses the kept result, but the
  //   restart has cleared the lock, so nothing is dropped and the flag stays 0.
  // The drop before the return needs the lock, so LOCK is at 0xffff until then.
  task automatic flag_after_idle(input int compare_threshold, input int expected, input string label);
    watchdog_us = $realtime / 1000.0 + 300.0;
    reg_write(REG_SKIP, compare_threshold);
    reg_write(REG_LOCK, 16'hffff);
    wait_status(STATUS_TLOCK, STATUS_TLOCK, 40.0, "lock in manual mode before the return to idle");
    afe_a.fixed_code = 127;
    wait_symbols(8);
    reg_write(REG_ADAPT, 0);
    check_flag(1, "before the return to idle from manual mode");
    reg_write(REG_LOCK, 16'h0400);
    partner.set_state(partner.P_OFF);
    reg_write(REG_CTRL, CTRL_START);
    wait_status(15, STATE_IDLE, 20.0, "idle after manual mode");
    check_flag(1, "after the return to idle from manual mode");
    reg_write(REG_SKIP, 600);
    afe_a.fixed_code = 28;
    reg_write(REG_STATUS, STATUS_SKIPPED);
    check_flag(0, "idle with an error of +1,008 held");
    expect_flag(expected ? -1 : 0, label);
    wait_status(15, STATE_ACQUIRE, 200.0, "acquire on the fixed code's energy");
    check_flag(expected, label);
    reg_expect(REG_STATUS, 0, STATUS_TLOCK, "timing lock in acquire after the return to idle");
    wait_symbols(100);
    check_flag(expected, $sformatf("%s, later in acquire", label));

    // Back to idle without the hold
    reg_write(REG_CTRL, CTRL_DATAPATH_RESET);
    reg_write(REG_CTRL, 0);
  endtask

  // RETRAIN
  // SKIP goes back to 0x800 before each training, so nothing sets the flag there and a 1 must
  // have survived from before.
  task automatic flag_retrain();
    int  expected [$];
    int  count;
    real waited;

    // Clean training from the pin reset, started as in the slave's training run
    watchdog_us = $realtime / 1000.0 + 1000.0;
    clock.vcxo_on = 1'b1;
    clock.offset_ppm = 40.0;
    set_channel(20.0);
    partner.set_state(partner.P_OFF);
    partner.send_bursts = 1'b1;
    partner.drop_on_loss = 1'b1;
    partner_timers(slave_timers, 16'h0808, 16'h4008);
    pin_reset();
    expect_flag(0, "training with SKIP at its reset value");
    reg_write(REG_STEP, training_step);
    reg_write(REG_TIMERS, slave_timers);
    reg_write(REG_BURST, 16'h0808);
    clear_states();
    reg_write(REG_CTRL, CTRL_START);
    wait_status(15, STATE_IDLE, 20.0, "idle after the start");
    count = partner.burst_end_count;
    waited = $realtime;
    while (partner.burst_end_count <= count && $realtime - waited < 150000.0)
      @(posedge sysclk);
    if (partner.burst_end_count <= count)
      fail("no burst from the slave in idle");
    wait_symbols(80);
    partner.burst_phase = partner.burst_interval - 1;
    partner.set_state(partner.P_IDLE);
    wait_status(STATUS_LINK, STATUS_LINK, 1300.0, "clean slave training");
    expected = '{STATE_IDLE, STATE_WAKE, STATE_ACQUIRE, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
    check_state_order(expected, "clean slave training");
    for (int i = 0; i < 4; i++) begin
      wait_symbols(100);
      check_flag(0, "link with SKIP at 0x800");
    end

    // Burst in the link, then a retrain from snapshot 0 on a loss of lock
    reg_write(REG_SKIP, BURST_THRESHOLD);
    wait_symbols(4);
    one_burst();
    check_flag(1, "after a burst in the link");
    reg_write(REG_SKIP, 16'h0800);
    partner.drop_on_loss = 1'b0;
    reg_write(REG_CTRL, CTRL_RETRAIN);
    expect_flag(1, "through the retrain from snapshot 0");
    clear_states();
    reg_write(REG_LOCK, 0);
    wait_status(15, STATE_EQUALIZER, 40.0, "retrain on the loss of lock");
    reg_write(REG_LOCK, 16'h0400);
    wait_status(STATUS_LINK | 15, STATUS_LINK | STATE_LINK, 400.0, "link after the retrain");
    expected = '{STATE_LINK, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
    check_state_order(expected, "retrain from snapshot 0");
    check_flag(1, "after the retrain from snapshot 0");
    reg_write(REG_STATUS, STATUS_SKIPPED);
    check_flag(0, "link after the retrain");

    // Pin reset in mid-burst with the flag set, and a read in the first frame after it
    reg_write(REG_SKIP, BURST_THRESHOLD);
    wait_symbols(4);
    one_burst();
    check_flag(1, "before the pin reset");
    bursts_on = 1'b1;
    wait_symbols(impulse_period + 2);
    rst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    #(2.0);
    check_flag(0, "first read after the pin reset");
    bursts_on = 1'b0;
    reg_expect(REG_SKIP, 16'h0800, 16'hffff, "SKIP after the pin reset");
    wait_symbols(100);
    check_flag(0, "after the pin reset");
  endtask

  // RETRAIN WITH THE THRESHOLD LEFT SET
  // The slave trains once, SKIP is set to a quarter of the level spacing, and the slave then
  // retrains by each route in turn with SKIP left there. Before each pull-in the far-end pulses
  // of both pairs move 6 ns earlier, so the loop starts about 7.4 ns into the pre-cursor edge,
  // where idle symbols give errors of about 350 rms and nearly every phase error is over the
  // threshold. The sysclk offset is 0, so the sampling point stands still while the loop is off.
  // A smaller step is not enough: the FFE, adapting in equalizer training, lowers its gain until
  // the mean-square error at the displaced point falls below LOCK, and the errors of half the
  // symbols fall below the threshold. The acquire time is the reset one of 4 units, in which the
  // FFE holds.
  localparam int  RETRAIN_BOUND = 15360;          // cycles of sysclk, 3,072 symbols
  localparam int  RETRAIN_THRESHOLD = 16'h0080;
  localparam int  RETRAIN_TIMERS = 16'h1247;      // solo one unit over acquire and equalizer
  localparam real RETRAIN_STEP_NS = 6.0;

  int retrain_slowest = 0;

  task automatic displace_sampling();
    afe_a.far_delay_ns = afe_a.far_delay_ns - RETRAIN_STEP_NS;
    afe_b.far_delay_ns = afe_b.far_delay_ns - RETRAIN_STEP_NS;
  endtask

  // Polls STATUS from a retrain's trigger until timing lock. The pull-in starts after the last
  // poll that reads a state other than enable_state, or for the retrain from snapshot 0
  // (enable_state -1) the last poll that reads the lock still set. The lock rises before the
  // first poll that reads it, so the count between those two polls is never short of the true
  // one and exceeds it by two polls at most. The flag is cleared once the lock reads 0, and every
  // later read without the lock must find it clear. Reads with the lock are not judged, because
  // clean symbols over the threshold may be dropped as soon as the lock is set.
  task automatic retrain_lock(input string route, input int enable_state, input bit restore_lock,
                              input bit step_in_idle, output int cycles);
    int  status;
    int  start_cycle;
    int  poll_cycle;
    int  previous_cycle;
    int  enable_cycle;
    int  limit;
    int  errors_before;
    bit  unlocked;
    bit  judged;
    bit  stepped;
    bit  early;

    errors_before = errors;
    start_cycle = cycle_count;
    previous_cycle = cycle_count;
    enable_cycle = -1;
    limit = 2 * RETRAIN_BOUND;
    unlocked = 1'b0;
    judged = 1'b0;
    stepped = 1'b0;
    early = 1'b0;
    cycles = -1;
    expect_flag(-1, "");
    forever begin
      read_status(status);
      poll_cycle = cycle_count;

      // Pull-in before the lock
      if (judged && (status & STATUS_TLOCK) == 0) begin
        if ((status & STATUS_SKIPPED) == 0)
          flag_reads = flag_reads + 1;
        else begin
          fail($sformatf("retrain by %s: STATUS bit 13 set before the lock (STATUS %h)", route, status));
          judged = 1'b0;
        end
      end

      // Lock cleared
      if (!unlocked && (status & STATUS_TLOCK) == 0) begin
        unlocked = 1'b1;
        if (enable_state < 0)
          enable_cycle = previous_cycle;
        if (restore_lock)
          reg_write(REG_LOCK, 16'h0400);
        reg_write(REG_STATUS, STATUS_SKIPPED);
        judged = 1'b1;
      end
      if (step_in_idle && !stepped && unlocked && (status & 15) == STATE_IDLE) begin
        displace_sampling();
        stepped = 1'b1;
      end

      // Loop enable and lock. The restart or the reset cleared the lock, and no decision in idle
      // or wake can set it again before acquire.
      if (unlocked && enable_cycle < 0 && (status & 15) == enable_state) begin
        enable_cycle = previous_cycle;
        if ((status & STATUS_TLOCK) != 0)
          fail($sformatf("retrain by %s: timing lock set at the entry to state %0d (STATUS %h)", route,
                         enable_state, status));
      end
      if (unlocked && enable_cycle < 0 && (status & STATUS_TLOCK) != 0 && !early) begin
        fail($sformatf("retrain by %s: timing lock set again before state %0d (STATUS %h)", route, enable_state,
                       status));
        early = 1'b1;
      end
      if (enable_cycle >= 0 && (status & STATUS_TLOCK) != 0) begin
        cycles = poll_cycle - enable_cycle;
        break;
      end
      if (enable_cycle < 0 && poll_cycle - start_cycle > 100000) begin
        fail($sformatf("retrain by %s: state %0d not reached within 100,000 cycles (STATUS %h)", route,
                       enable_state, status));
        return;
      end
      if (enable_cycle >= 0 && poll_cycle - enable_cycle > limit) begin
        int mse_a;
        int mse_b;
        reg_read(REG_MSE_A, mse_a);
        reg_read(REG_MSE_B, mse_b);
        fail($sformatf("retrain by %s: no timing lock within %0d cycles of the start of the pull-in (STATUS %h, MSE_A %0d MSE_B %0d)",
                       route, limit, status, mse_a, mse_b));
        cycles = limit;
        break;
      end
      previous_cycle = poll_cycle;
    end

    note($sformatf("retrain by %s: timing lock at most %0d cycles after the pull-in started, STATUS %h", route,
                   cycles, status));
    if (cycles > retrain_slowest)
      retrain_slowest = cycles;
    if (cycles > RETRAIN_BOUND && cycles < limit)
      fail($sformatf("retrain by %s: timing lock %0d cycles after the pull-in started, beyond the bound of %0d", route,
                     cycles, RETRAIN_BOUND));

    // Release 1.1 software turns the rule off until the lock, so the next route starts clean
    if (errors != errors_before) begin
      reg_write(REG_SKIP, 16'h0800);
      wait_status(STATUS_TLOCK, STATUS_TLOCK, 200.0, $sformatf("lock after %s at the reset SKIP", route));
      reg_write(REG_SKIP, RETRAIN_THRESHOLD);
    end
  endtask

  task automatic retrain_link(input int expected [$], input string route);
    wait_status(STATUS_LINK | 15, STATUS_LINK | STATE_LINK, 400.0, $sformatf("link after the retrain by %s", route));
    check_state_order(expected, $sformatf("retrain by %s", route));
    reg_expect(REG_SKIP, RETRAIN_THRESHOLD, 16'hffff, $sformatf("SKIP after the retrain by %s", route));
  endtask

  // MAIN TAP MOVED IN EQUALIZER TRAINING
  // A loss of lock with CTRL bit 2 restores snapshot 0 and retrains. Once the restore is done,
  // both FFEs are loaded with the main tap moved, as a noise burst in equalizer training can
  // leave them (pair A at tap 5 with taps 0, 3 and 4 collapsed, pair B at tap 2), and training
  // goes on from there. Only the taps that move are written, so that the load ends inside
  // equalizer training. After the relink the FFE of the pair that the loop follows must have
  // tap 0 at or above a quarter of the level spacing and every later tap smaller in magnitude.
  // The other pair, and both pairs of a master, must have taps 3 and 4 summing to at least a
  // quarter of the level spacing and every other tap smaller in magnitude than the larger of
  // them. Pair A's sampling point, which the loop follows, must settle within MOVED_PHASE_NS of
  // the lock point.
  localparam int  MOVED_TAPS [2][8] = '{'{59, 0, 0, 0, -45, 274, 0, 0}, '{59, 0, 269, 0, 0, 0, 0, 0}};
  localparam real LOCK_PHASE_NS = 1.4;       // first pre-cursor sample after the pulse starts
  localparam real MOVED_PHASE_NS = 1.0;
  localparam int  MOVED_SETTLE = 3000;       // symbols from the relink to the measurement

  // Mean offset of pair A's sampling point from the lock point
  task automatic sampling_offset(input int symbols, output real offset_ns);
    real total;
    real phase;
    total = 0.0;
    for (int i = 0; i < symbols; i++) begin
      @(posedge conv_clk);
      phase = $realtime - afe_a.far_time[(afe_a.far_head + afe_a.FAR_DEPTH - 1) % afe_a.FAR_DEPTH]
              - afe_a.far_delay_ns - LOCK_PHASE_NS;
      while (phase >= 20.0)
        phase = phase - 40.0;
      while (phase < -20.0)
        phase = phase + 40.0;
      total = total + phase;
    end
    offset_ns = total / real'(symbols);
  endtask

  localparam int STATUS_LOOP_PAIR = 16'h4000;

  task automatic check_main_tap(input int pair, input string label);
    int  taps [8];
    int  level;
    int  status;
    int  main_tap;
    bit  precursor;
    bit  moved;
    string place;
    string shown;
    reg_read(REG_SLICER, level);
    level = level & 16'h0fff;
    reg_read(REG_STATUS, status);
    precursor = (status & STATUS_MASTER) != 0 || ((status & STATUS_LOOP_PAIR) != 0) != (pair == 1);
    shown = "";
    for (int k = 0; k < 8; k++) begin
      coef_read(pair, INDEX_FFE + k, taps[k]);
      shown = {shown, $sformatf(" %0d", taps[k])};
    end

    // Main tap and its neighbours
    if (precursor) begin
      place = "tap 3 or 4";
      main_tap = (taps[3] > taps[4]) ? taps[3] : taps[4];
      moved = taps[3] + taps[4] < (level >> 2);
    end else begin
      place = "tap 0";
      main_tap = taps[0];
      moved = taps[0] < (level >> 2);
    end
    for (int k = 0; k < 8; k++)
      if ((precursor ? (k != 3 && k != 4) : k != 0) && (taps[k] >= main_tap || -taps[k] >= main_tap))
        moved = 1'b1;
    note($sformatf("%s: FFE taps of pair %0d, main cursor on %s:%s", label, pair, place, shown));
    if (moved)
      fail($sformatf("%s: pair %0d FFE main tap not at %s (taps%s, level %0d, STATUS %h)", label, pair, place, shown,
                     level, status));
  endtask

  task automatic retrain_moved_taps();
    real offset;
    int  expected [$];
    int  status;

    sampling_offset(256, offset);
    note($sformatf("main tap moved: sampling point %0.2f ns from the lock point before the retrain", offset));
    reg_write(REG_CTRL, CTRL_RETRAIN);
    clear_states();
    reg_write(REG_LOCK, 0);
    wait_status(STATUS_TLOCK, 0, 100.0, "loss of lock before the moved taps");
    reg_write(REG_LOCK, 16'h0400);
    wait_status(STATUS_BUSY_A | STATUS_BUSY_B | 15, STATE_EQUALIZER, 100.0, "restore of snapshot 0");
    for (int pair = 0; pair < 2; pair++)
      for (int k = 7; k >= 0; k--)
        if (MOVED_TAPS[pair][k] != 0)
          coef_write(pair, INDEX_FFE + k, MOVED_TAPS[pair][k]);
    read_status(status);
    note($sformatf("main tap moved: taps loaded in state %0d", status & 15));
    wait_status(STATUS_LINK | 15, STATUS_LINK | STATE_LINK, 400.0, "link after the retrain from the moved taps");
    expected = '{STATE_LINK, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
    check_state_order(expected, "retrain from the moved taps");
    check_main_tap(0, "relink from the moved taps");
    check_main_tap(1, "relink from the moved taps");
    wait_symbols(MOVED_SETTLE);
    sampling_offset(512, offset);
    read_status(status);
    note($sformatf("main tap moved: sampling point %0.2f ns from the lock point %0d symbols after the relink (STATUS %h)",
                   offset, MOVED_SETTLE, status));
    if (offset > MOVED_PHASE_NS || offset < -MOVED_PHASE_NS)
      fail($sformatf("main tap moved: sampling point %0.2f ns from the lock point after the relink, beyond %0.1f ns",
                     offset, MOVED_PHASE_NS));
    if ((status & (STATUS_LINK | STATUS_TLOCK)) != (STATUS_LINK | STATUS_TLOCK))
      fail($sformatf("main tap moved: link or timing lock lost after the relink (STATUS %h)", status));
    check_main_tap(0, "settled after the moved taps");
    check_main_tap(1, "settled after the moved taps");
  endtask

  task automatic test_retrain();
    int expected [$];
    int cycles;

    watchdog_us = 2500.0;
    strap_train = 1'b0;
    strap_master = 1'b0;
    role_master = 1'b0;
    clock.vcxo_on = 1'b1;
    clock.offset_ppm = 0.0;
    set_channel(20.0);
    partner.die_master = 1'b0;
    partner.follow_die = 1'b0;
    partner.symbol_ns = 40.0;
    partner.send_bursts = 1'b1;
    partner.drop_on_loss = 1'b1;
    partner_timers(RETRAIN_TIMERS, 16'h0808, 16'h4008);
    pin_reset();
    reg_write(REG_STEP, training_step);
    reg_write(REG_TIMERS, RETRAIN_TIMERS);
    reg_write(REG_BURST, 16'h0808);
    reg_write(REG_CTRL, CTRL_START);
    wait_status(15, STATE_IDLE, 20.0, "idle after the start");
    partner.set_state(partner.P_IDLE);
    wait_status(STATUS_LINK | STATUS_TLOCK, STATUS_LINK | STATUS_TLOCK, 1300.0, "first training");
    reg_write(REG_SKIP, RETRAIN_THRESHOLD);
    expect_flag(-1, "");
    wait_symbols(100);

    // Loss of lock in the link with CTRL bit 2
    partner.drop_on_loss = 1'b0;
    reg_write(REG_CTRL, CTRL_RETRAIN);
    clear_states();
    displace_sampling();
    reg_write(REG_LOCK, 0);
    retrain_lock("loss of lock with CTRL bit 2", -1, 1'b1, 1'b0, cycles);
    expected = '{STATE_LINK, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
    retrain_link(expected, "loss of lock with CTRL bit 2");

    // Return to idle on a loss of lock in the link
    partner.drop_on_loss = 1'b1;
    reg_write(REG_CTRL, 0);
    clear_states();
    reg_write(REG_LOCK, 0);
    retrain_lock("return to idle", STATE_ACQUIRE, 1'b1, 1'b1, cycles);
    expected = '{STATE_LINK, STATE_IDLE, STATE_WAKE, STATE_ACQUIRE, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
    retrain_link(expected, "return to idle");

    // Start of training from the idle state that a datapath reset leaves without the strap
    clear_states();
    reg_write(REG_CTRL, CTRL_DATAPATH_RESET);
    displace_sampling();
    reg_write(REG_CTRL, 0);

    // The partner sends a burst every 512 symbols, which must not wake the die before the start
    wait_symbols(600);
    reg_expect(REG_STATUS, STATE_IDLE, STATUS_TLOCK | 15, "idle after the datapath reset, before the start");
    reg_write(REG_CTRL, CTRL_START);
    retrain_lock("start of training", STATE_ACQUIRE, 1'b0, 1'b0, cycles);
    expected = '{STATE_IDLE, STATE_WAKE, STATE_ACQUIRE, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
    retrain_link(expected, "start of training");

    // Datapath reset pulse, with the strap starting training at its end
    strap_train = 1'b1;
    clear_states();
    reg_write(REG_CTRL, CTRL_DATAPATH_RESET);
    displace_sampling();
    reg_write(REG_CTRL, 0);
    retrain_lock("datapath reset pulse", STATE_ACQUIRE, 1'b0, 1'b0, cycles);
    expected = '{STATE_IDLE, STATE_WAKE, STATE_ACQUIRE, STATE_EQUALIZER, STATE_ECHO, STATE_NEXT, STATE_LINK};
    retrain_link(expected, "datapath reset pulse");
    $display("FIGURE retrain_lock_cycles %0d", retrain_slowest);

    // Main tap moved off tap 0 in equalizer training
    strap_train = 1'b0;
    partner.drop_on_loss = 1'b0;
    retrain_moved_taps();
  endtask

  // SKIP AND FREEZE EDGES
  // Manual slave with the converter of pair A at fixed codes, the sysclk period fixed, and
  // LOCK at 0xffff so that the detector holds the lock until LOCK is written 0. The adapt bits
  // stay 0, so y is 16 times the code, as in the skip compare above.
  localparam int EDGES_ADAPT = (1 << 5) | (1 << 7);     // timing loop and history capture

  task automatic edges_lock();
    reg_write(REG_LOCK, 16'hffff);
    wait_status(STATUS_TLOCK, STATUS_TLOCK, 40.0, "lock with LOCK at 0xffff");
  endtask

  // Start of a symbol period, as a time from which sysclk edges are counted
  task automatic phase_origin(output real origin);
    @(posedge conv_clk);
    @(posedge sysclk);
    origin = $realtime - clock.period_ns;
  endtask

  // A write whose SCK edge 24 comes 2 ns after sysclk edge k - 4 from the origin reaches its
  // register at edge k.
  task automatic write_at(input real origin, input int edge_number, input logic [6:0] address, input int data,
                          input string label);
    real start;
    start = origin + clock.period_ns * real'(edge_number - 4) + 2.0 - spi_edge_ns(24);
    if ($realtime > start) begin
      fail($sformatf("%s: write planned at edge %0d started late", label, edge_number));
      return;
    end
    #(start - $realtime);
    spi.write(address, 16'(data));
  endtask

  // RESUME AT THE LOSS OF LOCK
  // LOCK written 0 at edge 152 clears the lock at LOCK_CHANGE_EDGE, and a loss of lock during
  // capture freezes both histories. A resume of pair A that reaches SKIP at that edge plus offset
  // either comes first, and the freeze then stands, or meets or follows the loss and leaves pair
  // A capturing. Pair B, never resumed, shows that the freeze came. The resume wins in the cycle
  // of the loss-of-lock pulse, which the documents place only inside the chip, so the offset at
  // which the outcome turns is pinned where the silicon puts it: a resume that reaches SKIP at
  // the edge at which STATUS bit 5 falls wins.
  localparam int RESUME_FIRST_WIN = 0;     // offset from LOCK_CHANGE_EDGE

  task automatic resume_at_loss(input int offset);
    real origin;
    int  skip_value;
    bit  frozen;
    string label;

    label = $sformatf("resume of pair A at %0d cycles from the loss of lock", offset);
    reg_write(REG_SKIP, 16'h3000 | 16'h0800);
    reg_expect(REG_SKIP, 16'h0800, 16'hffff, $sformatf("%s, before", label));
    edges_lock();
    phase_origin(origin);
    write_at(origin, LOCK_WRITE_EDGE + 4, REG_LOCK, 0, label);
    write_at(origin, LOCK_CHANGE_EDGE + offset, REG_SKIP, 16'h1000 | 16'h0800, label);
    wait_symbols(4);
    reg_read(REG_SKIP, skip_value);
    reg_expect(REG_STATUS, 0, STATUS_TLOCK, label);
    frozen = (skip_value & 16'h1000) != 0;
    note($sformatf("%s: SKIP %h", label, skip_value));
    if ((skip_value & 16'h2000) == 0)
      fail($sformatf("%s: pair B not frozen by the loss of lock (SKIP %h)", label, skip_value));
    if (frozen && offset >= RESUME_FIRST_WIN)
      fail($sformatf("%s: pair A frozen, expected the resume to win (SKIP %h)", label, skip_value));
    if (!frozen && offset < RESUME_FIRST_WIN)
      fail($sformatf("%s: pair A capturing, expected the freeze after the resume (SKIP %h)", label, skip_value));
  endtask

  // SKIP WRITE AT A COMPARE
  // The odd symbol of the exact edges above, with error -192, is compared at FIRST_DROP and its
  // kept result at LAST_DROP. A compare at edge E uses the threshold held before E, so a write
  // that reaches SKIP at E is not seen by that compare, and one at E - 1 is. A kept result keeps
  // the value that it was compared with.
  task automatic skip_write_at(input int held, input int written, input int edge_number, input int expected,
                               input string label);
    real origin;
    reg_write(REG_SKIP, held);
    wait_symbols(4);
    reg_write(REG_STATUS, STATUS_SKIPPED);
    check_flag(0, $sformatf("%s, before the odd symbol", label));
    @(posedge conv_clk);
    origin = $realtime;
    #(1.0);
    odd_symbol = afe_a.symbol_index - 1 + FLAG_SYMBOL;
    write_at(origin, edge_number, REG_SKIP, written, label);
    wait_symbols(FLAG_SYMBOL / 2);
    odd_symbol = -1;
    check_flag(expected, label);
  endtask

  // HISTORY AFTER THE DATAPATH RESET
  // The converter of pair A gives the symbol index as its code, so RAM row r holds the code
  // c + r for one c once 256 symbols are captured. A frozen read at address a returns row
  // P + a for the stopped write pointer P. After the datapath reset the pointer is 0 and
  // address A returns row A, so the frozen word of address a reads at address P + a.
  bit ramp_on = 1'b0;

  always @(negedge conv_clk)
    if (ramp_on)
      afe_a.fixed_code = afe_a.symbol_index & 255;

  task automatic history_after_reset();
    int          addresses [5];
    logic [31:0] frozen [5];
    logic [31:0] word;
    int          pointer;
    int          skip_value;

    addresses = '{0, 1, 127, 254, 255};
    ramp_on = 1'b1;
    reg_write(REG_SKIP, 16'h3000 | 16'h0800);
    edges_lock();
    wait_symbols(300);
    reg_write(REG_LOCK, 0);
    wait_status(STATUS_TLOCK, 0, 40.0, "loss of lock during capture");
    ramp_on = 1'b0;
    reg_expect(REG_SKIP, 16'h3800, 16'hffff, "both histories frozen before the datapath reset");
    foreach (addresses[i])
      mem_read(0, 1, addresses[i], frozen[i]);
    foreach (addresses[i])
      if (frozen[i][7:0] != 8'(frozen[0][7:0] + addresses[i]))
        fail($sformatf("frozen history word %0d holds code %0d, word 0 code %0d, so the ramp was not captured",
                       addresses[i], frozen[i][7:0], frozen[0][7:0]));

    // Capture off through the reset, so that nothing writes the RAM before the reads
    reg_write(REG_ADAPT, 0);
    reg_write(REG_CTRL, CTRL_MANUAL | CTRL_DATAPATH_RESET);
    reg_write(REG_CTRL, CTRL_MANUAL);
    reg_read(REG_SKIP, skip_value);
    if ((skip_value & 16'h3000) != 0)
      fail($sformatf("freeze not ended by the datapath reset (SKIP %h)", skip_value));
    mem_read(0, 1, 0, word);
    pointer = int'(8'(frozen[0][7:0] - word[7:0]));
    note($sformatf("history after the datapath reset: stopped write pointer %0d", pointer));
    foreach (addresses[i]) begin
      mem_read(0, 1, (pointer + addresses[i]) & 255, word);
      if (word != frozen[i])
        fail($sformatf("history word %0d after the datapath reset is %h, expected the frozen word %0d, %h",
                       (pointer + addresses[i]) & 255, word, addresses[i], frozen[i]));
    end
    if (pointer != 0) begin
      mem_read(0, 1, 255, word);
      if (word == frozen[4])
        fail("history word 255 after the datapath reset is still the last word before the loss of lock");
    end
  endtask

  task automatic test_skip_edges();
    watchdog_us = $realtime / 1000.0 + 400.0;
    strap_master = 1'b0;
    role_master = 1'b0;
    clock.vcxo_on = 1'b0;
    clock.offset_ppm = 0.0;
    set_channel(0.0);
    partner.set_state(partner.P_OFF);
    pin_reset();
    afe_a.fixed_on = 1'b1;
    afe_a.fixed_code = 28;
    reg_write(REG_ADAPT, EDGES_ADAPT);
    reg_write(REG_CTRL, CTRL_MANUAL);
    wait_status(15, STATE_MANUAL, 20.0, "manual mode");

    // Resume at the loss of lock
    for (int offset = -2; offset <= 2; offset++)
      resume_at_loss(offset);

    // SKIP write at a compare
    edges_lock();
    skip_write_at(16'h0800, 16'h0080, FIRST_DROP - 1, 1, "SKIP 0x080 from the edge before the odd compare");
    skip_write_at(16'h0800, 16'h0080, FIRST_DROP, 0, "SKIP 0x080 from the edge of the odd compare");
    skip_write_at(16'h0080, 16'h0800, FIRST_DROP - 1, 0, "SKIP 0x800 from the edge before the odd compare");
    skip_write_at(16'h0080, 16'h0800, FIRST_DROP, 1, "SKIP 0x800 from the edge of the odd compare");
    skip_write_at(16'h0800, 16'h0080, LAST_DROP - 1, 0, "SKIP 0x080 from the edge before the kept compare");

    // History after the datapath reset
    reg_write(REG_SKIP, 16'h0800);
    history_after_reset();

    loop_latency();
    afe_a.fixed_on = 1'b0;
  endtask

  // LOOP LATENCY
  // Code 66 gives a decision of +2 and an error of +32, so every phase error is 0, STEER stays
  // at 2048 and the steer pad alternates. One sample of code -64 (decision -2) then gives a
  // phase error of -128, which takes the filter output to 0 at TIMING 0x27, so the pad reads 0
  // from the first launch that carries that sample. The step is placed where the pad would read
  // 1 at the launch 12 cycles after its capture, the last launch within the specification's
  // 16 cycles. An output of 0 gives no carry whatever the accumulator holds, so a 1 there means
  // that the step has not reached the pad.
  localparam int LOOP_BOUND = 16;                 // cycles from the ADC capture to the steer pad
  localparam int LOOP_TRIALS = 8;
  localparam int LOOP_WATCH = 24;                 // symbols watched after the step

  task automatic loop_latency();
    int cycles;
    int worst;
    bit expected;
    int steer_value;

    watchdog_us = $realtime / 1000.0 + 150.0;
    worst = 0;
    reg_write(REG_ADAPT, 0);
    reg_write(REG_CTRL, CTRL_MANUAL | CTRL_DATAPATH_RESET);
    reg_write(REG_CTRL, CTRL_MANUAL);
    reg_write(REG_TIMING, 16'h0027);
    for (int trial = 0; trial < LOOP_TRIALS; trial++) begin
      afe_a.fixed_code = 66;
      wait_symbols(4);
      reg_write(REG_ADAPT, 1 << 5);
      wait_symbols(3 + trial);

      // Step two converter edges after a pad read of 1
      do
        @(posedge conv_clk);
      while (steer !== 1'b1);
      @(posedge conv_clk);
      @(negedge conv_clk);
      afe_a.fixed_code = -64;
      @(posedge conv_clk);

      // Launch k - 1 symbols later, 5 k - 8 cycles after the capture at 32 ns
      cycles = -1;
      expected = 1'b1;
      for (int k = 1; k <= LOOP_WATCH && cycles < 0; k++) begin
        @(posedge conv_clk);
        expected = !expected;
        if (expected && steer !== 1'b1)
          cycles = 5 * k - 8;
      end
      reg_write(REG_ADAPT, 0);
      note($sformatf("loop latency, step %0d: steer pad follows %0d cycles after the capture", trial, cycles));
      if (cycles < 0)
        fail($sformatf("loop latency, step %0d: steer pad unchanged %0d symbols after the step", trial, LOOP_WATCH));
      else if (cycles > worst)
        worst = cycles;
      if (cycles < 0 || cycles > LOOP_BOUND)
        fail($sformatf("loop latency, step %0d: steer pad follows %0d cycles after the capture, bound %0d",
                       trial, cycles, LOOP_BOUND));
    end
    $display("FIGURE loop_step_cycles %0d", worst);

    // Integrator hold at the lower rail
    // The first error of -128 leaves the integrator at -2048 and the output at 0. The errors of
    // -64 that follow push further and must not reach it, so STEER settles at 2046 once the
    // errors are back at 0 and the running sum has decayed.
    afe_a.fixed_code = 66;
    wait_symbols(4);
    reg_write(REG_ADAPT, 1 << 5);
    wait_symbols(4);
    afe_a.fixed_code = -64;
    wait_symbols(100);
    afe_a.fixed_code = 66;
    wait_symbols(300);
    reg_read(REG_STEER, steer_value);
    reg_write(REG_ADAPT, 0);
    note($sformatf("integrator hold at the lower rail: STEER %0d", steer_value));
    if (steer_value != 2046)
      fail($sformatf("integrator hold at the lower rail: STEER %0d, expected 2046", steer_value));
    reg_write(REG_TIMING, 16'h0024);
  endtask

  // The pin reset starts released and is asserted 1 ns later, with chip select low until 2 ns
  // (SCK low). With random start values a two-state simulator sees no falling edge on a reset
  // that starts low, and the SPI frame counter, which has no clock during reset, keeps its value.
  // A random RX_DV can open a frame in the MAC's receiver before that reset, and the forwarded
  // receive clock then stops until the reset ends, so the receiver drops any frame it holds.
  initial begin
    rst_n = 1'b1;
    strap_master = 1'b1;
    strap_train = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fecho_delay=%d", fecho_delay));
    void'($value$plusargs("step=%h", step_setting));
    void'($value$plusargs("adapt=%h", workload_adapt));
    void'($value$plusargs("training_step=%h", training_step));
    void'($value$plusargs("skip=%h", skip_setting));
    void'($value$plusargs("impulse_level=%d", impulse_level));
    void'($value$plusargs("impulse_period=%d", impulse_period));
    void'($value$plusargs("impulse_length=%d", impulse_length));
    void'($value$plusargs("age_ns=%f", phase_age_ns));
    void'($value$plusargs("skew_symbols=%d", phase_skew_symbols));
    phase_gain_given = $value$plusargs("far_gain=%f", phase_far_gain);
    void'($value$plusargs("pulse=%s", phase_pulse));
    void'($value$plusargs("noise_rms=%f", phase_noise_rms));
    for (int list = 0; list < 6; list++)
      void'($value$plusargs({tap_list_name(list), "=%s"}, phase_taps[list]));
    void'($value$plusargs("noise_seed=%d", phase_noise_seed));
    if ($value$plusargs("timers=%h", master_timers))
      slave_timers = master_timers;
    verbose = $test$plusargs("verbose");
    #(1.0);
    rst_n = 1'b0;
    mac.rx_in_frame = 1'b0;
    #(49.0);

    if (test_name == "workload")
      test_workload();
    else if (test_name == "train_master")
      test_train_master();
    else if (test_name == "train_slave")
      test_train_slave();
    else if (test_name == "idle_wake")
      test_idle_wake();
    else if (test_name == "drop_lock")
      test_drop_lock();
    else if (test_name == "resets")
      test_resets();
    else if (test_name == "spi")
      test_spi();
    else if (test_name == "fecho")
      test_fecho();
    else if (test_name == "fecho_both") begin
      fecho_delay = 16;
      test_fecho();
      fecho_delay = 255;
      test_fecho();
    end
    else if (test_name == "snapshot")
      test_snapshot();
    else if (test_name == "pcs_lock")
      test_pcs_lock();
    else if (test_name == "long_timers")
      test_long_timers();
    else if (test_name == "taps")
      test_taps();
    else if (test_name == "adaptation")
      test_adaptation();
    else if (test_name == "impulse")
      test_impulse();
    else if (test_name == "retrain")
      test_retrain();
    else if (test_name == "skip_edges")
      test_skip_edges();
    else if (test_name == "master_phase")
      test_master_phase();
    else if (test_name == "master_phase_sweep")
      test_master_phase_sweep();
    else if (test_name == "master_phase_directed")
      test_master_phase_directed();
    else if (test_name == "master_phase_low")
      test_master_phase_low();
    else if (test_name == "lock_resets") begin
      test_pcs_lock();
      test_resets();
      test_skip_edges();
    end

    else
      fail($sformatf("unknown test '%s'", test_name));
    finish();
  end

endmodule
