// Receive datapath of one pair, with its adaptation and its three SRAMs.
module pair_dsp
  import phy_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // SYMBOL SCHEDULE
  input  logic [2:0]            sym_phase,

  // SAMPLES AND SYMBOLS
  input  logic [SAMPLE_W-1:0]   rx_sample,
  input  logic [SYMBOL_W-1:0]   tx_own,
  input  logic [SYMBOL_W-1:0]   tx_other,

  // SETTINGS
  input  logic [2:0]            cfg_mu_ffe,
  input  logic [2:0]            cfg_mu_dfe,
  input  logic [2:0]            cfg_mu_echo,
  input  logic [2:0]            cfg_mu_fecho,
  input  logic [2:0]            cfg_mu_next,
  input  logic [4:0]            cfg_adapt,
  input  logic [7:0]            cfg_fecho_delay,
  input  logic [11:0]           cfg_slicer_scale,
  input  logic                  cfg_dec_zero,
  input  logic                  cfg_dec_idle,
  input  logic [2:0]            cfg_corr_shift,
  input  logic                  cfg_precursor,

  // HISTORY
  input  logic                  hist_capture,
  input  logic                  hist_corr_req,
  output logic                  hist_corr_done,

  // COEFFICIENT ACCESS
  input  logic                  coef_req,
  input  logic                  coef_we,
  input  logic [6:0]            coef_index,
  input  logic [COEF_W-1:0]     coef_wdata,
  output logic                  coef_ack,
  output logic [COEF_W-1:0]     coef_rdata,

  // SNAPSHOTS AND MEMORY READS
  input  logic                  snap_req,
  input  logic [1:0]            snap_op,
  input  logic [1:0]            snap_slot,
  input  logic [7:0]            snap_addr,
  output logic                  snap_ack,
  output logic [31:0]           snap_rdata,

  // DECISIONS
  output logic [SYMBOL_W-1:0]   dec_symbol,
  output logic [ERROR_W-1:0]    dec_error,
  output logic                  dec_valid,

  // STATUS
  output logic [15:0]           stat_mse,
  output logic                  stat_busy,

  // TEST
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  localparam int ECHO_LANES  = (ECHO_TAPS + 4) / 5;
  localparam int FFE_LANES   = (FFE_TAPS + 4) / 5;
  localparam int DFE_LANES   = (DFE_TAPS + 4) / 5;
  localparam int FECHO_LANES = (FECHO_TAPS + 4) / 5;
  localparam int NEXT_LANES  = (NEXT_TAPS + 4) / 5;
  localparam int MAX_LANES   = (ECHO_LANES > 4) ? ECHO_LANES : 4;
  localparam int ECHO_SUM_W  = COEF_W + 3 + $clog2(ECHO_TAPS);
  localparam int FECHO_SUM_W = COEF_W + 3 + $clog2(FECHO_TAPS);
  localparam int NEXT_SUM_W  = COEF_W + 3 + $clog2(NEXT_TAPS);
  localparam int DFE_SUM_W   = COEF_W + 3 + $clog2(DFE_TAPS);
  localparam int FFE_SUM_W   = FFE_COEF_W + SAMPLE_W + 1 + $clog2(FFE_TAPS);
  localparam int PRODUCT_W   = FFE_COEF_W + SAMPLE_W;
  localparam int CANCEL_W    = ECHO_SUM_W + 2;          // four sums, the echo sum widest
  localparam int PARTIAL_W   = CANCEL_W + 1;

  // RESET
  logic datapath_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (datapath_rst_n)
  );

  // The chains are stitched by the flow.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic [2:0]                 sym_phase_q;
  logic signed [SAMPLE_W-1:0] rx_sample_q;
  logic [SYMBOL_W-1:0]        tx_own_q;
  logic [SYMBOL_W-1:0]        tx_other_q;
  logic [2:0]                 mu_ffe_q;
  logic [2:0]                 mu_dfe_q;
  logic [2:0]                 mu_echo_q;
  logic [2:0]                 mu_fecho_q;
  logic [2:0]                 mu_next_q;
  logic [4:0]                 adapt_q;
  logic [7:0]                 fecho_delay_q;
  logic [11:0]                slicer_scale_q;
  logic                       dec_zero_q;
  logic                       dec_idle_q;
  logic [2:0]                 corr_shift_q;
  logic                       precursor_q;
  logic                       hist_capture_q;
  logic                       hist_corr_req_q;
  logic                       coef_req_q;
  logic                       coef_we_q;
  logic [6:0]                 coef_index_q;
  logic [COEF_W-1:0]          coef_wdata_q;
  logic                       snap_req_q;
  logic [1:0]                 snap_op_q;
  logic [1:0]                 snap_slot_q;
  logic [7:0]                 snap_addr_q;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      sym_phase_q <= 3'd7;
      rx_sample_q <= '0;
      tx_own_q <= '0;
      tx_other_q <= '0;
      mu_ffe_q <= '0;
      mu_dfe_q <= '0;
      mu_echo_q <= '0;
      mu_fecho_q <= '0;
      mu_next_q <= '0;
      adapt_q <= '0;
      fecho_delay_q <= '0;
      slicer_scale_q <= '0;
      dec_zero_q <= 1'b0;
      dec_idle_q <= 1'b0;
      corr_shift_q <= '0;
      precursor_q <= 1'b0;
      hist_capture_q <= 1'b0;
      hist_corr_req_q <= 1'b0;
      coef_req_q <= 1'b0;
      coef_we_q <= 1'b0;
      coef_index_q <= '0;
      coef_wdata_q <= '0;
      snap_req_q <= 1'b0;
      snap_op_q <= '0;
      snap_slot_q <= '0;
      snap_addr_q <= '0;
    end else begin
      sym_phase_q <= sym_phase;
      rx_sample_q <= rx_sample;
      tx_own_q <= tx_own;
      tx_other_q <= tx_other;
      mu_ffe_q <= cfg_mu_ffe;
      mu_dfe_q <= cfg_mu_dfe;
      mu_echo_q <= cfg_mu_echo;
      mu_fecho_q <= cfg_mu_fecho;
      mu_next_q <= cfg_mu_next;
      adapt_q <= cfg_adapt;
      fecho_delay_q <= cfg_fecho_delay;
      slicer_scale_q <= cfg_slicer_scale;
      dec_zero_q <= cfg_dec_zero;
      dec_idle_q <= cfg_dec_idle;
      corr_shift_q <= cfg_corr_shift;
      precursor_q <= cfg_precursor;
      hist_capture_q <= hist_capture;
      hist_corr_req_q <= hist_corr_req;
      coef_req_q <= coef_req;
      coef_we_q <= coef_we;
      coef_index_q <= coef_index;
      coef_wdata_q <= coef_wdata;
      snap_req_q <= snap_req;
      snap_op_q <= snap_op;
      snap_slot_q <= snap_slot;
      snap_addr_q <= snap_addr;
    end
  end

  // SYMBOL PHASE
  // Every unit decodes its own phase flops from the input register, which lags the chip
  // counter by one cycle, so a decode looks two phases ahead. The update slots start in
  // phase 3. The input register resets to 7, which matches no phase, so nothing is
  // scheduled before the first real one. This copy serves the hold and the partial sum.
  localparam logic [4:0] PHASES = 5'b00101;             // phases used here

  logic [4:0] phase;                                    // high while the chip counter holds p

  (* keep *) always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      for (int p = 0; p < 5; p++) begin
        if (PHASES[p]) begin
          phase[p] <= 1'b0;
        end
      end
    end else begin
      for (int p = 0; p < 5; p++) begin
        if (PHASES[p]) begin
          phase[p] <= (sym_phase_q == 3'((p + 3) % 5));
        end
      end
    end
  end

  // ADAPTATION
  // The adapt enables are taken with the error they adapt on. A save, restore or correlation
  // holds them from the registered busy flag, at a round boundary so that no round is cut,
  // and its accesses start with the first round that the hold stops.
  logic [4:0] adapt;
  logic       hold;
  logic       correlating;
  logic       snapshot_busy;

  assign hold = stat_busy;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      adapt <= '0;
    end else if (phase[2]) begin
      adapt <= hold ? 5'd0 : adapt_q;
    end
  end

  // DECISIONS
  logic [SYMBOL_W-1:0]        decision;
  logic signed [ERROR_W-1:0]  error;
  logic [4:0]                 error_negative;           // one copy per filter, by adapt bit

  // ACCESS BUS
  logic [4:0]                 write_filter;
  logic [MAX_LANES-1:0]       access_lane;
  logic [COEF_W-1:0]          access_data;
  logic [FFE_COEF_W-1:0]      ffe_read;
  logic [COEF_W-1:0]          dfe_read;
  logic [COEF_W-1:0]          echo_read;
  logic [COEF_W-1:0]          fecho_read;
  logic [COEF_W-1:0]          next_read;

  // FEED-FORWARD EQUALIZER
  logic signed [FFE_SUM_W-1:0] ffe_sum;
  logic signed [PRODUCT_W-1:0] newest_product;
  logic signed [SAMPLE_W-1:0]  cursor_sample;
  logic                        ffe_aligning;
  logic                        ffe_measuring;
  logic                        start_round;
  logic signed [COEF_W-1:0]    start_preset;

  ffe u_ffe (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .scan_en        (scan_en),
    .sym_phase      (sym_phase_q),
    .sample         (rx_sample_q),
    .error_negative (error_negative[ADAPT_FFE]),
    .step_shift     (mu_ffe_q),
    .adapt          (adapt[ADAPT_FFE]),
    .training       (dec_idle_q),
    .level          (slicer_scale_q),
    .precursor      (precursor_q),
    .write_lane     (write_filter[ADAPT_FFE] ? access_lane[FFE_LANES-1:0] : '0),
    .write_data     (access_data[FFE_COEF_W-1:0]),
    .read_lane      (access_lane[FFE_LANES-1:0]),
    .read_data      (ffe_read),
    .sum            (ffe_sum),
    .newest_product (newest_product),
    .cursor_sample  (cursor_sample),
    .aligning       (ffe_aligning),
    .measuring      (ffe_measuring),
    .start_round    (start_round),
    .start_preset   (start_preset)
  );

  // ECHO CANCELLER
  logic signed [ECHO_SUM_W-1:0] echo_sum;
  logic [SYMBOL_W-1:0]          own_symbol_now;
  logic                         seed;
  logic                         seed_clear;
  logic                         seed_shift;
  logic [SYMBOL_W-1:0]          seed_symbol;
  logic signed [9:0]            seed_minus2;
  logic signed [9:0]            seed_minus1;
  logic signed [9:0]            seed_plus1;
  logic signed [9:0]            seed_plus2;

  echo_canceller u_echo (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .scan_en        (scan_en),
    .sym_phase      (sym_phase_q),
    .own_symbol     (tx_own_q),
    .error_negative (error_negative[ADAPT_ECHO]),
    .step_shift     (mu_echo_q),
    .adapt          (adapt[ADAPT_ECHO]),
    .seed           (seed),
    .seed_clear     (seed_clear),
    .seed_shift     (seed_shift),
    .seed_symbol    (seed_symbol),
    .seed_minus2    (seed_minus2),
    .seed_minus1    (seed_minus1),
    .seed_plus1     (seed_plus1),
    .seed_plus2     (seed_plus2),
    .write_lane     (write_filter[ADAPT_ECHO] ? access_lane[ECHO_LANES-1:0] : '0),
    .write_data     (access_data),
    .read_lane      (access_lane[ECHO_LANES-1:0]),
    .read_data      (echo_read),
    .sum            (echo_sum),
    .current_symbol (own_symbol_now)
  );

  // FAR-ECHO CANCELLER
  logic signed [FECHO_SUM_W-1:0] fecho_sum;

  far_echo_canceller u_fecho (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .scan_en        (scan_en),
    .sym_phase      (sym_phase_q),
    .own_symbol     (tx_own_q),
    .delay          (fecho_delay_q),
    .error_negative (error_negative[ADAPT_FECHO]),
    .step_shift     (mu_fecho_q),
    .adapt          (adapt[ADAPT_FECHO]),
    .write_lane     (write_filter[ADAPT_FECHO] ? access_lane[FECHO_LANES-1:0] : '0),
    .write_data     (access_data),
    .read_lane      (access_lane[FECHO_LANES-1:0]),
    .read_data      (fecho_read),
    .sum            (fecho_sum)
  );

  // NEXT CANCELLER
  logic signed [NEXT_SUM_W-1:0] next_sum;
  logic [SYMBOL_W-1:0]          other_symbol_now;

  next_canceller u_next (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .scan_en        (scan_en),
    .sym_phase      (sym_phase_q),
    .other_symbol   (tx_other_q),
    .error_negative (error_negative[ADAPT_NEXT]),
    .step_shift     (mu_next_q),
    .adapt          (adapt[ADAPT_NEXT]),
    .write_lane     (write_filter[ADAPT_NEXT] ? access_lane[NEXT_LANES-1:0] : '0),
    .write_data     (access_data),
    .read_lane      (access_lane[NEXT_LANES-1:0]),
    .read_data      (next_read),
    .sum            (next_sum),
    .current_symbol (other_symbol_now)
  );

  // DECISION FEEDBACK
  // A pair with its cursor on tap 3 or 4 starts with b_1 at three quarters of the cursor
  // (12 L, sat16), written in the round of the FFE's first reset taps, and then at the FFE's
  // measured start. Its sample can lie early on the rise of its own pulse, where the previous
  // symbol's pulse is larger, and sign training from b_1 at 0 follows the previous symbol. The
  // preset makes the own symbol the decision that cancels the previous one. The DFE holds
  // while the FFE measures the height.
  logic signed [DFE_SUM_W-1:0] dfe_sum;
  logic [15:0]                 level_times_12;
  logic signed [COEF_W-1:0]    dfe_preset;

  assign level_times_12 = {1'b0, slicer_scale_q, 3'b000} + {2'b00, slicer_scale_q, 2'b00};
  assign dfe_preset = start_round ? start_preset :
                      level_times_12[15] ? COEF_W'(32767) : COEF_W'(level_times_12);

  dfe u_dfe (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .scan_en        (scan_en),
    .sym_phase      (sym_phase_q),
    .decision       (decision),
    .error_negative (error_negative[ADAPT_DFE]),
    .step_shift     (mu_dfe_q),
    .adapt          (adapt[ADAPT_DFE] & !ffe_measuring),
    .write_lane     (write_filter[ADAPT_DFE] ? access_lane[DFE_LANES-1:0] : '0),
    .write_data     (access_data),
    .preset         (ffe_aligning & precursor_q),
    .preset_data    (dfe_preset),
    .read_lane      (access_lane[DFE_LANES-1:0]),
    .read_data      (dfe_read),
    .sum            (dfe_sum)
  );

  // PARTIAL SUM
  // Everything but the newest FFE product, loaded at the end of phase 0.
  logic signed [CANCEL_W-1:0]  cancelled;
  logic signed [PARTIAL_W-1:0] partial;

  assign cancelled = echo_sum + fecho_sum + next_sum + dfe_sum;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      partial <= '0;
    end else if (phase[0]) begin
      partial <= ffe_sum - cancelled;
    end
  end

  // FINAL SUM AND SLICER
  slicer #(
    .PRODUCT_W (PRODUCT_W),
    .PARTIAL_W (PARTIAL_W)
  ) u_slicer (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .sym_phase      (sym_phase_q),
    .newest_product (newest_product),
    .partial        (partial),
    .level          (slicer_scale_q),
    .force_zero     (dec_zero_q),
    .sign_only      (dec_idle_q),
    .decision       (decision),
    .error          (error),
    .error_negative (error_negative),
    .valid          (dec_valid),
    .mse            (stat_mse)
  );

  assign dec_symbol = decision;
  assign dec_error = error;

  // HISTORY AND CORRELATOR
  // With the cursor on tap 3 the history keeps the sample of tap 3, so that the correlation
  // seeds the echo taps for the FFE's output.
  logic        access_idle;
  logic [7:0]  history_sample;
  logic        history_request;
  logic [7:0]  history_address;
  logic        history_valid;
  logic [31:0] history_data;

  assign history_sample = precursor_q ? cursor_sample : rx_sample_q;

  hist_correlator u_hist (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .sym_phase     (sym_phase_q),
    .capture       (hist_capture_q),
    .sample        (history_sample),
    .own_symbol    (own_symbol_now),
    .other_symbol  (other_symbol_now),
    .error         (error),
    .decision      (decision),
    .request       (hist_corr_req_q),
    .allowed       (access_idle),
    .shift         (corr_shift_q),
    .done          (hist_corr_done),
    .busy          (correlating),
    .seed          (seed),
    .seed_clear    (seed_clear),
    .seed_shift    (seed_shift),
    .seed_symbol   (seed_symbol),
    .seed_minus2   (seed_minus2),
    .seed_minus1   (seed_minus1),
    .seed_plus1    (seed_plus1),
    .seed_plus2    (seed_plus2),
    .read_request  (history_request),
    .read_address  (history_address),
    .read_valid    (history_valid),
    .read_data     (history_data)
  );

  // COEFFICIENT AND SNAPSHOT ACCESS
  snapshot u_snapshot (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .sym_phase       (sym_phase_q),
    .coef_req        (coef_req_q),
    .coef_we         (coef_we_q),
    .coef_index      (coef_index_q),
    .coef_wdata      (coef_wdata_q),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .snap_req        (snap_req_q),
    .snap_op         (snap_op_q),
    .snap_slot       (snap_slot_q),
    .snap_addr       (snap_addr_q),
    .snap_ack        (snap_ack),
    .snap_rdata      (snap_rdata),
    .correlating     (correlating),
    .idle            (access_idle),
    .busy            (snapshot_busy),
    .history_request (history_request),
    .history_address (history_address),
    .history_valid   (history_valid),
    .history_data    (history_data),
    .write_filter    (write_filter),
    .access_lane     (access_lane),
    .access_data     (access_data),
    .ffe_data        (ffe_read),
    .dfe_data        (dfe_read),
    .echo_data       (echo_read),
    .fecho_data      (fecho_read),
    .next_data       (next_read)
  );

  // STATUS
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= correlating | snapshot_busy;
    end
  end

endmodule
