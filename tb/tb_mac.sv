module tb_mac
  import tb_pkg::*;
(
  input  logic       sysclk,
  input  logic       tx_clk,
  output logic [3:0] txd,
  output logic       tx_en,
  output logic       tx_er,
  input  logic       rx_clk,
  input  logic [3:0] rxd,
  input  logic       rx_dv,
  input  logic       rx_er,
  input  logic       crs,
  input  logic       col
);

  // SETTINGS
  // The MAC launches on the rising edge of TX_CLK, its data is valid from 18 ns and a wrong
  // value is driven from 38 ns, so only a capture at 32 ns reads the nibble.
  real valid_from_ns = 18.0;
  real valid_to_ns   = 38.0;
  int  frame_gap     = 24;
  bit  tx_drop       = 1'b0;   // frames started now are expected to be dropped by the die
  bit  rx_quiet      = 1'b0;   // receive outputs must hold 0
  bit  rx_allow_cut  = 1'b0;   // one frame may end early, as when the link drops
  bit  rx_allow_loss = 1'b0;   // expected frames may be lost without a check
  bit  rx_ignore     = 1'b0;   // receive frames are not checked
  int  rx_cut_er_min = 0;      // the cut frame ends in this many RX_ER nibbles at RXD 0
  int  rx_cut_er_max = 0;

  // TRANSMIT STATE
  int  tx_length [$];
  int  tx_seed [$];
  int  tx_error [$];
  int  tx_extra [$];
  int  sent_length [$];
  int  sent_seed [$];
  int  sent_error [$];
  int  sent_extra [$];
  int  tx_gap = 100;
  int  tx_index = -1;
  int  cur_length = 0;
  int  cur_seed = 0;
  int  cur_error = -1;
  int  cur_extra = 0;
  bit  cur_dropped = 1'b0;
  bit  crs_suspect = 1'b0;
  string crs_message = "";
  int  crs_gaps = 0;
  int  link_periods = 0;
  bit  sending = 1'b0;
  logic [7:0] tx_enable_history = '0;
  logic [7:0] tx_dropped_history = '0;
  int  frames_started = 0;
  int  frames_dropped = 0;
  logic [31:0] random_state = 32'h0bad_cafe;

  // RECEIVE STATE
  int          expect_length [$];
  int          expect_seed [$];
  int          expect_error [$];
  int          expect_extra [$];
  logic [3:0]  rx_nibbles [$];
  bit          rx_error_flags [$];
  bit          rx_in_frame = 1'b0;
  int          frames_received = 0;
  int          frames_bad = 0;
  int          nibbles_wrong = 0;   // over every checked frame, beyond the first in each
  int          nibbles_rx_er = 0;
  longint      sysclk_edges = 0;
  longint      last_nibble_edge = 0;
  int          min_spacing = 1000;
  int          max_spacing = 0;
  real         frame_first_time = 0.0;
  real         frame_last_time = 0.0;
  real         min_mbps = 1.0e9;
  int          col_samples = 0;
  int          crs_samples = 0;
  bit          last_rx_dv = 1'b0;
  real         last_dv_fall = 0.0;
  int          cut_er_nibbles = -1;

  initial begin
    txd = 4'h0;
    tx_en = 1'b0;
    tx_er = 1'b0;
  end

  task automatic fail(input string message);
    tb_top.fail($sformatf("mac: %s", message));
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  always @(posedge sysclk)
    sysclk_edges = sysclk_edges + 1;

  // TRANSMIT
  // A frame may end in extra nibbles after its last whole byte (dribble), which MII carries
  // like any other nibble.
  task automatic queue_frame(input int length, input int seed, input int error_index, input int extra = 0);
    tx_length.push_back(length);
    tx_seed.push_back(seed);
    tx_error.push_back(error_index);
    tx_extra.push_back(extra);
  endtask

  function automatic bit tx_busy();
    return tx_length.size() > 0 || tx_index >= 0;
  endfunction

  function automatic bit pop_sent(output int length, output int seed, output int error_index, output int extra);
    if (sent_length.size() == 0)
      return 1'b0;
    length = sent_length.pop_front();
    seed = sent_seed.pop_front();
    error_index = sent_error.pop_front();
    extra = sent_extra.pop_front();
    return 1'b1;
  endfunction

  always @(posedge tx_clk) begin
    logic [3:0] data;
    logic       enable;
    logic       error;
    logic [5:0] wrong;

    enable = 1'b0;
    error = 1'b0;
    data = 4'h0;

    // Carrier sense and collision. CRS and COL seen at this edge were launched in the last
    // period. With the link up, CRS is RX_DV of that launch or TX_EN of any of the five periods
    // before it, and COL is both. Bit j of the history is TX_EN j periods before that launch.
    // A link that has not been up for the whole window is left out, and so are frames that the
    // die drops. The link LED falls up to one symbol after the link does, so a mismatch is
    // judged at the next edge, and only if the LED is still high then.
    if (crs_suspect && tb_top.led_link === 1'b1) begin
      crs_gaps = crs_gaps + 1;
      fail(crs_message);
    end
    sending = |tx_enable_history[5:1];
    crs_suspect = (link_periods >= 7 && !tx_drop && !(|tx_dropped_history[5:1])
                   && (crs !== (rx_dv | sending) || col !== (rx_dv & sending)));
    if (crs_suspect)
      crs_message = $sformatf("CRS %b COL %b with RX_DV %b and TX_EN in the five periods before %b, frame %0d nibble %0d",
                              crs, col, rx_dv, sending, cur_seed, tx_index);
    link_periods = (tb_top.led_link === 1'b1) ? link_periods + 1 : 0;

    if (tx_index < 0) begin
      tx_gap = tx_gap + 1;
      if (tx_gap >= frame_gap && tx_length.size() > 0) begin
        cur_length = tx_length.pop_front();
        cur_seed = tx_seed.pop_front();
        cur_error = tx_error.pop_front();
        cur_extra = tx_extra.pop_front();
        cur_dropped = tx_drop;
        tx_index = 0;
        frames_started = frames_started + 1;
        if (tx_drop)
          frames_dropped = frames_dropped + 1;
        else begin
          sent_length.push_back(cur_length);
          sent_seed.push_back(cur_seed);
          sent_error.push_back(cur_error);
          sent_extra.push_back(cur_extra);
        end
      end
    end
    if (tx_index >= 0) begin
      enable = 1'b1;
      data = frame_nibble(cur_seed, tx_index);
      error = (tx_index == cur_error);
      tx_index = tx_index + 1;
      if (tx_index == frame_nibbles(cur_length) + cur_extra) begin
        tx_index = -1;
        tx_gap = 0;
      end
    end
    tx_enable_history = {tx_enable_history[6:0], enable};
    tx_dropped_history = {tx_dropped_history[6:0], enable && cur_dropped};
    wrong = 6'(next_random());

    fork
      begin
        #(valid_from_ns);
        txd = data;
        tx_en = enable;
        tx_er = error;
        #(valid_to_ns - valid_from_ns);
        txd = data ^ wrong[3:0] ^ 4'h8;
        tx_en = wrong[4];
        tx_er = wrong[5];
      end
    join_none
  end

  // RECEIVE
  task automatic expect_frame(input int length, input int seed, input int error_index, input int extra);
    expect_length.push_back(length);
    expect_seed.push_back(seed);
    expect_error.push_back(error_index);
    expect_extra.push_back(extra);
  endtask

  task automatic check_frame();
    int length;
    int seed;
    int error_index;
    int extra;
    int nibbles;
    int checked;
    real mbps;

    frames_received = frames_received + 1;
    if (expect_length.size() == 0) begin
      frames_bad = frames_bad + 1;
      fail($sformatf("frame of %0d nibbles on MII RX with none sent", rx_nibbles.size()));
      return;
    end
    length = expect_length.pop_front();
    seed = expect_seed.pop_front();
    error_index = expect_error.pop_front();
    extra = expect_extra.pop_front();
    nibbles = frame_nibbles(length) + extra;

    // Error nibbles that end a frame cut by a dead line
    checked = rx_nibbles.size();
    if (rx_allow_cut && rx_cut_er_max > 0) begin
      cut_er_nibbles = 0;
      while (cut_er_nibbles < checked && rx_error_flags[checked - 1 - cut_er_nibbles] && rx_nibbles[checked - 1 - cut_er_nibbles] === 4'h0)
        cut_er_nibbles = cut_er_nibbles + 1;
      if (tb_top.verbose)
        $display("%t mac: frame %0d ends in %0d error nibbles", $realtime, seed, cut_er_nibbles);
      if (cut_er_nibbles < rx_cut_er_min || cut_er_nibbles > rx_cut_er_max)
        fail($sformatf("frame %0d cut after %0d nibbles with %0d RX_ER nibbles at its end, expected %0d to %0d",
                       seed, checked, cut_er_nibbles, rx_cut_er_min, rx_cut_er_max));
      rx_cut_er_min = 0;
      rx_cut_er_max = 0;
      checked = checked - cut_er_nibbles;
    end

    for (int i = 0; i < checked && i < nibbles; i++)
      if (i != error_index) begin
        if (rx_nibbles[i] !== frame_nibble(seed, i))
          nibbles_wrong = nibbles_wrong + 1;
        if (rx_error_flags[i])
          nibbles_rx_er = nibbles_rx_er + 1;
      end

    for (int i = 0; i < checked && i < nibbles; i++) begin
      if (i == error_index) begin
        if (!rx_error_flags[i]) begin
          frames_bad = frames_bad + 1;
          fail($sformatf("frame %0d nibble %0d: RX_ER expected", seed, i));
          return;
        end
      end else if (rx_error_flags[i] || rx_nibbles[i] !== frame_nibble(seed, i)) begin
        frames_bad = frames_bad + 1;
        fail($sformatf("frame %0d nibble %0d: expected %h, seen %h with RX_ER %0d", seed, i, frame_nibble(seed, i), rx_nibbles[i], rx_error_flags[i]));
        return;
      end
    end
    if (rx_nibbles.size() != nibbles) begin
      if (rx_allow_cut && rx_nibbles.size() < nibbles) begin
        rx_allow_cut = 1'b0;
        if (tb_top.verbose)
          $display("%t mac: frame %0d cut after %0d nibbles", $realtime, seed, rx_nibbles.size());
        return;
      end
      frames_bad = frames_bad + 1;
      fail($sformatf("frame %0d has %0d nibbles on MII RX, expected %0d", seed, rx_nibbles.size(), nibbles));
      return;
    end
    mbps = 4.0 * real'(rx_nibbles.size()) / (frame_last_time - frame_first_time + 40.0) * 1000.0;
    if (mbps < min_mbps)
      min_mbps = mbps;
  endtask

  always @(posedge rx_clk) begin
    longint spacing;

    if (rx_quiet && (rxd !== 4'h0 || rx_dv !== 1'b0 || rx_er !== 1'b0))
      fail($sformatf("MII RX not held at 0: RXD %h RX_DV %b RX_ER %b", rxd, rx_dv, rx_er));
    if (rx_dv === 1'b1 && crs !== 1'b1)
      fail("RX_DV high without CRS");
    if (col === 1'b1 && crs !== 1'b1)
      fail("COL high without CRS");
    if (col === 1'b1)
      col_samples = col_samples + 1;
    if (crs === 1'b1)
      crs_samples = crs_samples + 1;

    if (rx_dv === 1'b1) begin
      if (!rx_in_frame) begin
        rx_in_frame = 1'b1;
        rx_nibbles.delete();
        rx_error_flags.delete();
        frame_first_time = $realtime;
      end else begin
        spacing = sysclk_edges - last_nibble_edge;
        if (spacing < min_spacing)
          min_spacing = int'(spacing);
        if (spacing > max_spacing)
          max_spacing = int'(spacing);
      end
      last_nibble_edge = sysclk_edges;
      frame_last_time = $realtime;
      rx_nibbles.push_back(rxd);
      rx_error_flags.push_back(rx_er === 1'b1);
    end else begin
      if (rx_er === 1'b1)
        fail("RX_ER high outside a frame");
      if (rx_in_frame) begin
        rx_in_frame = 1'b0;
        last_dv_fall = $realtime;
        if (!rx_ignore && !(rx_allow_loss && expect_length.size() == 0))
          check_frame();
      end
    end
  end

endmodule
