// Start-up sequencer: training states, timers and the settings of both partitions.
module sequencer
  import phy_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pin_rst_n,
  input  logic [2:0]       sym_phase,

  // CONTROL
  input  logic             strap_train,
  input  logic             strap_master,
  input  logic             ctrl_start,
  input  logic             ctrl_retrain,
  input  logic             ctrl_role_override,
  input  logic             ctrl_role_master,
  input  logic             ctrl_manual,
  input  logic [8:0]       adapt,
  input  logic [2:0]       mu_ffe,
  input  logic [2:0]       mu_dfe,
  input  logic [2:0]       mu_echo,
  input  logic [2:0]       mu_fecho,
  input  logic [2:0]       mu_next,
  input  logic [15:0]      timers,
  input  logic [3:0]       burst_length,
  input  logic             timing_pair,       // TIMING bit 6

  // LINK STATUS
  input  logic             energy,
  input  logic             scrambler_locked,
  input  logic             deskew_done,
  input  logic             timing_locked,
  input  logic             rx_dv_pending,
  input  logic             activity,

  // STATE AND ENABLES
  output logic [3:0]       state,
  output logic             master,
  output logic             link_up,
  output logic [1:0]       tx_mode,
  output logic             rx_enable,
  output logic             energy_enable,
  output logic             burst_enable,
  output logic             answer_mode,
  output logic             loop_enable,
  output logic             loop_pair,         // pair that the timing loop follows
  output logic [1:0]       pair_open,
  output logic             pcs_open,
  output logic             partition_restart,

  // PARTITION SETTINGS AND HISTORY
  output logic [2:0]       cfg_mu_ffe,
  output logic [2:0]       cfg_mu_dfe,
  output logic [2:0]       cfg_mu_ffe_precursor,   // pairs with the cursor on tap 3 or 4
  output logic [2:0]       cfg_mu_dfe_precursor,
  output logic [1:0]       cfg_precursor,          // index 0 pair A, 1 pair B
  output logic [2:0]       cfg_mu_echo,
  output logic [2:0]       cfg_mu_fecho,
  output logic [2:0]       cfg_mu_next,
  output logic [4:0]       cfg_adapt,
  output logic             cfg_dec_zero,
  output logic             cfg_dec_idle,
  output logic             hist_capture,
  output logic             hist_corr_req,
  input  logic [1:0]       hist_corr_done,
  output logic             corr_busy,              // from the request until both acknowledges fall

  // SNAPSHOT PORTS, INDEX 0 PAIR A, 1 PAIR B
  input  logic [1:0]       access_busy,
  input  logic [1:0]       access_snap_req,
  input  logic [1:0][1:0]  access_snap_op,
  input  logic [1:0][1:0]  access_snap_slot,
  output logic [1:0]       snap_req,
  output logic [1:0][1:0]  snap_op,
  output logic [1:0][1:0]  snap_slot,
  input  logic [1:0]       snap_ack,
  output logic [1:0]       owns,

  // LEDS
  output logic             led_link,
  output logic             led_act
);

  // STATE CODES
  localparam logic [3:0] IDLE      = 4'd0;
  localparam logic [3:0] SOLO      = 4'd1;
  localparam logic [3:0] ACQUIRE   = 4'd2;
  localparam logic [3:0] EQUALIZER = 4'd3;
  localparam logic [3:0] ECHO      = 4'd4;
  localparam logic [3:0] NEXT      = 4'd5;
  localparam logic [3:0] LINK      = 4'd6;
  localparam logic [3:0] MANUAL    = 4'd7;
  localparam logic [3:0] WAKE      = 4'd8;

  // STEPS OF SOLO AND ECHO TRAINING
  localparam logic [1:0] STEP_CAPTURE   = 2'd0;
  localparam logic [1:0] STEP_CORRELATE = 2'd1;
  localparam logic [1:0] STEP_ADAPT     = 2'd2;

  // Two timer units of capture fill the 256-word history well after transmit starts.
  localparam logic [4:0] CAPTURE_UNITS = 5'd2;

  // ADAPT ENABLE SETS
  localparam logic [4:0] ENABLE_NONE      = 5'b00000;
  localparam logic [4:0] ENABLE_EQUALIZER = (5'b1 << ADAPT_FFE) | (5'b1 << ADAPT_DFE);
  localparam logic [4:0] ENABLE_ECHO      = 5'b1 << ADAPT_ECHO;
  localparam logic [4:0] ENABLE_ALL       = 5'b11111;

  logic        symbol_tick;
  logic [8:0]  in_state;              // one-hot copy of state, indexed by the state code
  logic [1:0]  step;
  logic        armed;
  logic        started;
  logic        restoring;
  logic        retrained;
  logic        lock_good;
  logic        lock_lost;
  logic        scrambler_held;
  logic        holding;
  logic        training;
  logic        in_training;

  assign symbol_tick = (sym_phase == 3'd4);
  assign lock_good   = scrambler_locked && deskew_done && (master || timing_locked);

  // ROLE AND ARMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master  <= 1'b0;
      started <= 1'b0;
      armed   <= 1'b0;
    end else begin
      master  <= ctrl_role_override ? ctrl_role_master : strap_master;
      started <= 1'b1;
      armed   <= (started ? armed : strap_train) || ctrl_start;
    end
  end

  // TIMER
  // Counts symbols in units of 256 from each state or step entry.
  logic [7:0] symbol_count;
  logic [4:0] unit_count;
  logic [4:0] timer_target;
  logic       timer_clear;
  logic       timer_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
      unit_count   <= '0;
    end else if (timer_clear) begin
      symbol_count <= '0;
      unit_count   <= '0;
    end else if (symbol_tick && unit_count != 5'd31) begin
      {unit_count, symbol_count} <= {unit_count, symbol_count} + 13'd1;
    end
  end

  always_comb begin
    case (1'b1)
      in_state[IDLE]:                 timer_target = {1'b0, timers[3:0]} + 5'd1;
      in_state[SOLO], in_state[ECHO]: timer_target = (step == STEP_CAPTURE) ? CAPTURE_UNITS : {1'b0, timers[3:0]};
      in_state[ACQUIRE]:              timer_target = {1'b0, timers[7:4]};
      in_state[EQUALIZER]:            timer_target = {1'b0, timers[11:8]};
      in_state[NEXT], in_state[LINK]: timer_target = {1'b0, timers[15:12]};
      in_state[WAKE]:                 timer_target = {timers[3:0], 1'b0};
      default:                        timer_target = 5'd31;
    endcase
  end

  assign timer_done = (unit_count >= timer_target);

  // CONTINUOUS ENERGY IN WAKE
  logic [7:0] energy_run;
  logic       energy_long;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_run <= '0;
    end else if (!in_state[WAKE] || !energy) begin
      energy_run <= '0;
    end else if (symbol_tick && energy_run != 8'hFF) begin
      energy_run <= energy_run + 8'd1;
    end
  end

  assign energy_long = (energy_run >= {burst_length, 4'd0});

  // CORRELATION HANDSHAKE
  // The partition restart drops the sequencer's own requests, as the datapath reset does, so
  // that no correlation, save or restore runs on the reset coefficients afterwards. The
  // request is raised only while both access engines are idle, as for the snapshot requests,
  // and capture goes on until then.
  logic corr_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_corr_req <= 1'b0;
    end else if (partition_restart) begin
      hist_corr_req <= 1'b0;
    end else if (corr_start) begin
      hist_corr_req <= 1'b1;
    end else if (&hist_corr_done) begin
      hist_corr_req <= 1'b0;
    end
  end

  assign corr_busy = hist_corr_req || (|hist_corr_done);

  // SNAPSHOT REQUESTS
  logic [1:0] snap_pending;
  logic       pending_restore;
  logic       save_start;
  logic       restore_start;
  logic       snap_idle;

  assign snap_idle = !(|snap_pending) && !(|owns);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_restore <= 1'b0;
    end else if (restore_start) begin
      pending_restore <= 1'b1;
    end else if (save_start) begin
      pending_restore <= 1'b0;
    end
  end

  // The sequencer waits while software holds the port, and software is refused while the
  // sequencer owns it, so only one request reaches a partition at a time.
  logic [1:0] own_request;
  logic [1:0] own_restore;

  for (genvar pair = 0; pair < 2; pair++) begin : g_snapshot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        snap_pending[pair] <= 1'b0;
        owns[pair]         <= 1'b0;
        own_request[pair]  <= 1'b0;
        own_restore[pair]  <= 1'b0;
      end else if (partition_restart) begin
        snap_pending[pair] <= 1'b0;
        owns[pair]         <= 1'b0;
        own_request[pair]  <= 1'b0;
      end else begin
        if (save_start || restore_start) begin
          snap_pending[pair] <= 1'b1;
        end else if (in_state[IDLE]) begin
          snap_pending[pair] <= 1'b0;
        end else if (snap_pending[pair] && !owns[pair] && !access_busy[pair]) begin
          snap_pending[pair] <= 1'b0;
        end

        if (!owns[pair] && snap_pending[pair] && !access_busy[pair] && !in_state[IDLE]) begin
          owns[pair]        <= 1'b1;
          own_request[pair] <= 1'b1;
          own_restore[pair] <= pending_restore;
        end else if (own_request[pair] && snap_ack[pair]) begin
          own_request[pair] <= 1'b0;
        end else if (owns[pair] && !own_request[pair] && !snap_ack[pair]) begin
          owns[pair] <= 1'b0;
        end
      end
    end

    assign snap_req[pair]  = own_request[pair] || access_snap_req[pair];
    assign snap_op[pair]   = owns[pair] ? {1'b0, own_restore[pair]} : access_snap_op[pair];
    assign snap_slot[pair] = owns[pair] ? 2'd0 : access_snap_slot[pair];
  end

  // STATE MACHINE
  logic [3:0] next_state;
  logic [1:0] next_step;
  logic       next_restoring;

  always_comb begin
    next_state     = state;
    next_step      = step;
    next_restoring = restoring;
    corr_start     = 1'b0;
    save_start     = 1'b0;
    restore_start  = 1'b0;

    if (ctrl_manual) begin
      next_state = MANUAL;
    end else begin
      case (1'b1)
        in_state[IDLE]: begin
          if (armed && energy && !holding) begin
            next_state = master ? SOLO : WAKE;
            next_step  = STEP_CAPTURE;
          end
        end

        in_state[WAKE]: begin
          if (energy_long) begin
            next_state = ACQUIRE;
          end else if (timer_done) begin
            next_state = IDLE;
          end
        end

        in_state[SOLO], in_state[ECHO]: begin
          case (step)
            STEP_CAPTURE: begin
              if (timer_done && !(|access_busy)) begin
                next_step  = STEP_CORRELATE;
                corr_start = 1'b1;
              end
            end
            STEP_CORRELATE: begin
              if (!corr_busy) begin
                next_step = STEP_ADAPT;
              end
            end
            default: begin
              if (timer_done) begin
                next_state = in_state[SOLO] ? EQUALIZER : NEXT;
              end
            end
          endcase
        end

        in_state[ACQUIRE]: begin
          if (timer_done) begin
            next_state = EQUALIZER;
          end
        end

        in_state[EQUALIZER]: begin
          if (restoring) begin
            next_restoring = !snap_idle;
          end else if (timer_done) begin
            // After a retrain the slave skips echo seeding, because the correlation adds
            // to the restored echo taps.
            next_state = master ? NEXT : ECHO;
            next_step  = retrained ? STEP_ADAPT : STEP_CAPTURE;
          end
        end

        in_state[NEXT]: begin
          if (timer_done) begin
            next_state = LINK;
            save_start = 1'b1;
          end
        end

        in_state[LINK]: begin
          if (lock_lost) begin
            if (ctrl_retrain) begin
              next_state     = EQUALIZER;
              next_restoring = 1'b1;
              restore_start  = 1'b1;
            end else begin
              next_state = IDLE;
            end
          end else if (!link_up && timer_done) begin
            next_state = IDLE;
          end
        end

        default: begin
          next_state = IDLE;
        end
      endcase
    end
  end

  // LOSS OF LOCK
  // A scrambler lock lost before the link flag rises also ends the link state, so a line that
  // dies during the deskew search does not hold the die there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler_held <= 1'b0;
    end else begin
      scrambler_held <= in_state[LINK] && (next_state == LINK) && scrambler_locked;
    end
  end

  assign lock_lost = (link_up && !lock_good) || (scrambler_held && !scrambler_locked);

  // The timer restarts on every change of state or step, and holds while a restore runs.
  assign timer_clear = !in_state[next_state] || (next_step != step) || restoring;

  // The encoded state feeds the enables across the die, and the one-hot copy stays beside the
  // state machine and its timer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      in_state  <= 9'b1 << IDLE;
      step      <= STEP_CAPTURE;
      restoring <= 1'b0;
      retrained <= 1'b0;
      link_up   <= 1'b0;
    end else begin
      state     <= next_state;
      in_state  <= 9'b1 << next_state;
      step      <= next_step;
      restoring <= next_restoring && (next_state == EQUALIZER);
      retrained <= (retrained || restore_start) && (next_state != IDLE);
      link_up   <= (next_state == LINK || next_state == MANUAL) && in_state[next_state] && lock_good;
    end
  end

  // PARTITION RESTART
  // One cycle of partition reset on every return to idle, so that the next training starts
  // from the reset coefficients. It comes from a flop because it drives an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_restart <= 1'b0;
    end else begin
      partition_restart <= !in_state[IDLE] && (next_state == IDLE);
    end
  end

  // BREAK-LINK HOLD
  // Every return to idle keeps the die silent and deaf for one solo time and one unit, so that
  // the partner loses its own link and ends its frame before the die listens again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else begin
      holding <= (next_state == IDLE) && (!in_state[IDLE] || (holding && !timer_done));
    end
  end

  // ENABLES
  assign training      = (state != IDLE) && (state != WAKE);
  assign in_training   = (state == SOLO) || (state == ACQUIRE) || (state == EQUALIZER) ||
                         (state == ECHO) || (state == NEXT);
  assign rx_enable     = (state == LINK) || (state == MANUAL);
  assign energy_enable = (state == IDLE) || (state == WAKE);
  assign burst_enable  = ((state == IDLE) && armed && !holding) || (state == WAKE);
  assign answer_mode   = (state == WAKE);
  assign pcs_open      = (state != IDLE) || rx_dv_pending;
  assign pair_open[0]  = training || owns[0] || corr_busy;
  assign pair_open[1]  = training || owns[1] || corr_busy;

  always_comb begin
    case (state)
      ACQUIRE, EQUALIZER, ECHO, NEXT, LINK: loop_enable = !master;
      MANUAL:                               loop_enable = adapt[5];
      default:                              loop_enable = 1'b0;
    endcase
  end

  always_comb begin
    case (state)
      SOLO, ECHO: tx_mode = 2'd1;
      EQUALIZER:  tx_mode = master ? 2'd1 : 2'd0;
      NEXT:       tx_mode = 2'd1;
      LINK:       tx_mode = 2'd2;
      MANUAL:     tx_mode = 2'd2;
      default:    tx_mode = 2'd0;
    endcase
  end

  // TRAINING STEPS
  // The training states raise the FFE and DFE exponents so that both settle within their
  // timers. The cancellers keep STEP elsewhere, since a larger step in every state leaves
  // them too noisy to lock. The slave's echo state raises the echo step by 4 to clear the
  // error that the far end's signal leaves on the seeded taps, and NEXT training raises the
  // far-echo and NEXT steps by 2 because their taps start from 0. A pair with its cursor on
  // tap 3 or 4 raises its DFE step by 5, so that b_1 moves from its preset to the first
  // post-cursor before the FFE takes up the difference. In NEXT training such a pair raises its
  // FFE step by 1 and its DFE step by 4 only, so that it enters the link nearer its
  // least-squares taps, which the equalizer's training has approached. The FFE of such a pair moves from its
  // reset taps in training and the echo canceller must follow, so a master's equalizer training
  // also adapts the echo, with its step raised by 2 as in NEXT training. NEXT and the far echo
  // adapt from NEXT training on, in every role.
  function automatic logic [2:0] raise(input logic [2:0] exponent, input logic [2:0] amount);
    logic [3:0] sum;
    sum   = {1'b0, exponent} + {1'b0, amount};
    raise = sum[3] ? 3'd7 : sum[2:0];
  endfunction

  logic [2:0] raise_equalizer;
  logic [2:0] raise_feedback;
  logic [2:0] raise_cursor;
  logic [2:0] raise_echo;
  logic [2:0] raise_crosstalk;

  assign raise_equalizer = in_training ? 3'd2 : 3'd0;
  assign raise_feedback  = (state == NEXT) ? 3'd4 : in_training ? 3'd5 : 3'd0;
  assign raise_cursor    = (state == NEXT) ? 3'd1 : raise_equalizer;
  assign raise_echo      = (state == ECHO) ? 3'd4 :
                           ((state == EQUALIZER && master) || state == NEXT) ? 3'd2 : 3'd0;
  assign raise_crosstalk = (state == NEXT) ? 3'd2 : 3'd0;

  assign cfg_mu_ffe   = raise(mu_ffe, raise_equalizer);
  assign cfg_mu_dfe   = raise(mu_dfe, raise_equalizer);
  assign cfg_mu_ffe_precursor = raise(mu_ffe, raise_cursor);
  assign cfg_mu_dfe_precursor = raise(mu_dfe, raise_feedback);
  assign cfg_mu_echo  = raise(mu_echo, raise_echo);
  assign cfg_mu_fecho = raise(mu_fecho, raise_crosstalk);
  assign cfg_mu_next  = raise(mu_next, raise_crosstalk);

  // PARTITION SETTINGS
  // The far end sends only idle symbols in training, so both partitions decide the sign alone.
  always_comb begin
    cfg_adapt    = ENABLE_NONE;
    cfg_dec_zero = 1'b0;
    cfg_dec_idle = in_training;
    hist_capture = 1'b0;
    case (state)
      SOLO: begin
        cfg_adapt    = (step == STEP_ADAPT) ? ENABLE_ECHO : ENABLE_NONE;
        cfg_dec_zero = 1'b1;
        hist_capture = (step == STEP_CAPTURE);
      end
      ECHO: begin
        cfg_adapt    = (step == STEP_ADAPT) ? ENABLE_ECHO : ENABLE_NONE;
        hist_capture = (step == STEP_CAPTURE);
      end
      EQUALIZER: begin
        cfg_adapt    = master ? (ENABLE_EQUALIZER | ENABLE_ECHO) : ENABLE_EQUALIZER;
      end
      NEXT, LINK: begin
        cfg_adapt    = ENABLE_ALL;
      end
      MANUAL: begin
        cfg_adapt    = adapt[4:0];
        cfg_dec_zero = adapt[6];
        cfg_dec_idle = adapt[8];
        hist_capture = adapt[7];
      end
      default: begin
      end
    endcase
  end

  // FOLLOWED PAIR
  // At some fractional pair skews the sample of the pair that the loop does not follow lands
  // where its previous symbol still outweighs its own pulse, and its equalizer trains to that
  // cursor or drifts to it in the link. The failing skews of the two pairs do not overlap, so a
  // slave that leaves the link state for idle, whatever the cause, trains next on the other
  // pair. A retrain from snapshot 0 keeps the pair.
  logic pair_swapped;
  logic swap;

  assign swap = !master && in_state[LINK] && (next_state == IDLE) && !retrained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_swapped <= 1'b0;
    end else if (swap) begin
      pair_swapped <= !pair_swapped;
    end
  end

  assign loop_pair = timing_pair ^ pair_swapped;

  // PRE-CURSOR TAPS
  // A pair that the loop does not follow has no say in its sampling point, which can lie early
  // on the rise of its own pulse. From solo or acquire to the link its FFE keeps the cursor on
  // tap 3 or 4, and taps 0 to 2 cancel the pre-cursors. Every pair of a master is such a pair.
  // Idle, wake and manual keep every cursor on tap 0, so that reset taps and taps written by
  // software mean the same in every role.
  logic training_or_link;

  assign training_or_link = in_training || (state == LINK);
  assign cfg_precursor[0] = training_or_link && (master || loop_pair);
  assign cfg_precursor[1] = training_or_link && (master || !loop_pair);

  // LEDS
  // Activity is stretched by 2^20 symbols (about 42 ms) so that a single frame shows.
  logic [19:0] activity_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activity_count <= '0;
    end else if (activity) begin
      activity_count <= '1;
    end else if (symbol_tick && activity_count != '0) begin
      activity_count <= activity_count - 20'd1;
    end
  end

  // Each LED pad is driven straight from a flop, so the count and its borrow chain stay
  // off the pad path. The flops load only at the end of phase 0, which gives the pads a whole
  // symbol into the board load, and the output constraints take that as a multicycle path.
  logic led_launch;

  assign led_launch = (sym_phase == 3'd0);

  // The pin reset alone clears them, so the datapath reset reaches the pads at the next launch
  // edge, as at the DAC and MII outputs.
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      led_link <= 1'b0;
      led_act  <= 1'b0;
    end else if (led_launch) begin
      led_link <= link_up;
      led_act  <= (activity_count != '0);
    end
  end

endmodule
