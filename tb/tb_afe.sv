module tb_afe
  import tb_pkg::*;
(
  input  logic       conv_clk,
  input  logic [2:0] dac_own,
  input  logic [2:0] dac_other,
  input  logic [2:0] far_in,
  input  logic       far_strobe,
  output logic [7:0] adc
);

  localparam int HISTORY = 1024;
  localparam int FAR_DEPTH = 16;
  localparam real PI = 3.14159265358979;

  // CHANNEL SETTINGS
  // Echo and NEXT taps are in ADC counts per symbol level, indexed by symbols of delay. Tap k
  // takes the symbol that the die launched k periods before the one in which it captures the
  // sample, the lag of c_echo_k and c_next_k.
  real far_gain      = 32.0;   // main cursor in ADC counts per level
  real far_delay_ns  = 58.0;   // flight time plus pair skew
  real rise_ns       = 12.0;
  real top_end_ns    = 50.0;
  real fall_end_ns   = 62.0;
  real tail_start    = 5.0;
  real tail_ns       = 40.0;
  bit  linear_pulse  = 1'b0;   // pulse L in place of the raised-cosine pulse R
  bit  far_on        = 1'b1;
  int  echo_taps [9];
  int  next_taps [9];
  int  fecho_delay   = 64;
  int  fecho_taps [4];
  real noise_rms     = 0.7;
  bit  fixed_on      = 1'b0;   // the converter gives fixed_code whatever the line carries
  int  fixed_code    = 0;
  int  seed          = 1;
  int  deep_clip     = 16;     // half the reset level spacing, in ADC counts

  // DRIVE WINDOW
  // The sample is valid from 18 ns after the converter clock rises until 38 ns, and a wrong
  // value is driven outside, so a capture at the wrong sysclk edge reads garbage.
  real valid_from_ns = 18.0;
  real valid_to_ns   = 38.0;

  // STATE
  int          symbol_index = 0;
  int          own_history   [HISTORY];
  int          other_history [HISTORY];
  logic [7:0]  sample_history[HISTORY];
  int          far_symbol [FAR_DEPTH];
  real         far_time   [FAR_DEPTH];
  int          far_head = 0;
  logic [31:0] random_state;
  int          impulse_left = 0;
  real         impulse_level = 0.0;
  int          clipped = 0;
  int          clipped_deep = 0;   // beyond the range by more than deep_clip
  int          lag_zero_own = 0;
  int          lag_zero_slips = 0; // lag-0 symbols other than the one taken at the next rise
  bit          lag_zero_pending = 1'b0;

  initial begin
    adc = 8'h00;
    random_state = 32'h1234_5678;
    for (int i = 0; i < HISTORY; i++) begin
      own_history[i] = 0;
      other_history[i] = 0;
      sample_history[i] = 8'h00;
    end
    for (int i = 0; i < FAR_DEPTH; i++) begin
      far_symbol[i] = 0;
      far_time[i] = -1.0e9;
    end
    for (int i = 0; i < 9; i++) begin
      echo_taps[i] = 0;
      next_taps[i] = 0;
    end
    for (int i = 0; i < 4; i++)
      fecho_taps[i] = 0;
  end

  // RANDOM NUMBERS
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real uniform();
    return real'(next_random() >> 8) / 16777216.0 - 0.5;
  endfunction

  task automatic reseed(input int value);
    seed = value;
    random_state = 32'(value) * 32'h9e3779b1 + 32'h1;
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  // FAR-END PULSE
  // Pulse L, at the far_gain of 31.95 counts, rises by 1.5 counts per ns from 0.7 to 22 ns.
  localparam real LINEAR_START_NS = 0.7;
  localparam real LINEAR_TOP_NS   = 22.0;
  localparam real LINEAR_FALL_NS  = 60.0;
  localparam real LINEAR_DECAY_NS = 20.0;

  function automatic real pulse_l(input real t);
    if (t < LINEAR_START_NS)
      return 0.0;
    if (t < LINEAR_TOP_NS)
      return far_gain * (t - LINEAR_START_NS) / (LINEAR_TOP_NS - LINEAR_START_NS);
    if (t < LINEAR_FALL_NS)
      return far_gain;
    if (t > LINEAR_FALL_NS + 8.0 * LINEAR_DECAY_NS)
      return 0.0;
    return far_gain * $exp(-(t - LINEAR_FALL_NS) / LINEAR_DECAY_NS);
  endfunction

  function automatic real pulse(input real t);
    if (linear_pulse)
      return pulse_l(t);
    if (t < 0.0)
      return 0.0;
    if (t < rise_ns)
      return far_gain * (1.0 - $cos(PI * t / rise_ns)) / 2.0;
    if (t < top_end_ns)
      return far_gain;
    if (t < fall_end_ns)
      return far_gain - (far_gain - tail_start) * (1.0 - $cos(PI * (t - top_end_ns) / (fall_end_ns - top_end_ns))) / 2.0;
    if (t > fall_end_ns + 8.0 * tail_ns)
      return 0.0;
    return tail_start * $exp(-(t - fall_end_ns) / tail_ns);
  endfunction

  // Tap of the far-end pulse seen by a sample at phase offset into the main cursor.
  function automatic real far_tap(input real phase_ns, input int symbols);
    return pulse(phase_ns + 40.0 * real'(symbols));
  endfunction

  // Time since the newest far-end pulse began, taken from the recorded launches, or -1 when
  // no pulse has begun. Called at a converter clock rise it is the age of that sample.
  function automatic real pulse_age();
    real age;
    real since;
    age = -1.0;
    for (int i = 0; i < FAR_DEPTH; i++) begin
      since = $realtime - far_time[i] - far_delay_ns;
      if (since >= 0.0 && (age < 0.0 || since < age))
        age = since;
    end
    return age;
  endfunction

  // Largest magnitude that a sample can take at this age of the newest pulse: symbols of 2
  // levels on every cursor and on every echo, far-echo and NEXT tap, each with the sign of its
  // tap, and the noise at the generator's bound of 2 x 1.732 rms. Impulses are left out.
  function automatic real worst_sample(input real age_ns);
    real total;
    total = 2.0 * 1.732 * noise_rms;
    for (int k = 0; k < FAR_DEPTH; k++)
      total = total + 2.0 * pulse(age_ns + 40.0 * real'(k));
    for (int j = 0; j < 9; j++)
      total = total + 2.0 * real'(magnitude(echo_taps[j]) + magnitude(next_taps[j]));
    for (int k = 0; k < 4; k++)
      total = total + 2.0 * real'(magnitude(fecho_taps[k]));
    return total;
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  task automatic push_far(input int symbol, input real launch_time);
    far_symbol[far_head] = symbol;
    far_time[far_head] = launch_time;
    far_head = (far_head + 1) % FAR_DEPTH;
  endtask

  task automatic start_impulse(input int symbols, input real level);
    impulse_left = symbols;
    impulse_level = level;
  endtask

  function automatic int own_symbol(input int index);
    return own_history[((index % HISTORY) + HISTORY) % HISTORY];
  endfunction

  function automatic int other_symbol(input int index);
    return other_history[((index % HISTORY) + HISTORY) % HISTORY];
  endfunction

  always @(far_strobe)
    push_far(symbol_value(far_in), $realtime);

  // Rounds, clips and records the sample with index n
  function automatic logic [7:0] finish_sample(input real value, input int index);
    int rounded;
    logic [7:0] sample;
    rounded = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5));
    if (rounded > 127 || rounded < -128)
      clipped = clipped + 1;
    if (rounded > 127 + deep_clip || rounded < -128 - deep_clip)
      clipped_deep = clipped_deep + 1;
    if (rounded > 127)
      rounded = 127;
    if (rounded < -128)
      rounded = -128;
    sample = fixed_on ? 8'(fixed_code) : 8'(rounded);
    sample_history[index % HISTORY] = sample;
    return sample;
  endfunction

  // SAMPLE
  // At the rising edge of the converter clock with index n the AFE takes the symbol that the die
  // launched in period n - 1 and samples x[n], which the die captures in period n.
  //
  // Echo and NEXT at lag 0 take the symbols that the die launches at 8 ns in period n, after
  // the rise, so a sample with either tap set is finished when it is driven. The symbol used
  // must be the one that the AFE takes at the next rise, which counts a slip when it is not. The
  // pin reset clears the DAC and forces a rise at any time, so slips are judged between resets.
  always @(posedge conv_clk) begin
    real value;
    real now;
    int  index;
    bit  lag_zero;
    logic [7:0] sample;
    logic [7:0] flip;

    now = $realtime;
    own_history[(symbol_index + HISTORY - 1) % HISTORY] = symbol_value(dac_own);
    other_history[(symbol_index + HISTORY - 1) % HISTORY] = symbol_value(dac_other);
    if (lag_zero_pending && symbol_value(dac_own) != lag_zero_own)
      lag_zero_slips = lag_zero_slips + 1;
    lag_zero_pending = 1'b0;

    value = 0.0;
    if (far_on)
      for (int i = 0; i < FAR_DEPTH; i++)
        value = value + real'(far_symbol[i]) * pulse(now - far_time[i] - far_delay_ns);
    for (int j = 1; j < 9; j++) begin
      value = value + real'(echo_taps[j] * own_symbol(symbol_index - j));
      value = value + real'(next_taps[j] * other_symbol(symbol_index - j));
    end
    for (int k = 0; k < 4; k++)
      value = value + real'(fecho_taps[k] * own_symbol(symbol_index - fecho_delay - k));
    value = value + noise_rms * 1.732 * (uniform() + uniform() + uniform() + uniform());
    if (impulse_left > 0) begin
      value = value + ((impulse_left % 2 == 0) ? impulse_level : -impulse_level);
      impulse_left = impulse_left - 1;
    end

    index = symbol_index;
    lag_zero = echo_taps[0] != 0 || next_taps[0] != 0;
    if (!lag_zero)
      sample = finish_sample(value, index);
    flip = {1'b1, 7'(next_random() >> 25)};
    symbol_index = symbol_index + 1;

    fork
      begin
        #(valid_from_ns);
        if (lag_zero) begin
          lag_zero_own = symbol_value(dac_own);
          lag_zero_pending = 1'b1;
          value = value + real'(echo_taps[0] * lag_zero_own + next_taps[0] * symbol_value(dac_other));
          sample = finish_sample(value, index);
        end
        adc = sample;
        #(valid_to_ns - valid_from_ns);
        adc = sample ^ flip;
      end
    join_none
  end

endmodule
