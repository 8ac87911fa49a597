// DSP die of the two-pair PHY: pad ring, chip units and two pair partitions.
module partinico_phy (
  // CONVERTER BUS
  input  logic [7:0] adc_a_i,
  input  logic [7:0] adc_b_i,
  output logic [2:0] dac_a_o,
  output logic [2:0] dac_b_o,
  output logic       conv_clk_o,

  // CLOCK AND STEER
  input  logic       sysclk_i,
  output logic       vcxo_steer_o,

  // MII
  output logic       mii_tx_clk_o,
  input  logic [3:0] mii_txd_i,
  input  logic       mii_tx_en_i,
  input  logic       mii_tx_er_i,
  output logic       mii_rx_clk_o,
  output logic [3:0] mii_rxd_o,
  output logic       mii_rx_dv_o,
  output logic       mii_rx_er_o,
  output logic       mii_crs_o,
  output logic       mii_col_o,

  // SPI
  input  logic       spi_sck_i,
  input  logic       spi_cs_n_i,
  input  logic       spi_mosi_i,
  output logic       spi_miso_o,

  // RESET, STRAPS, LEDS AND TEST
  input  logic       rst_n_i,
  input  logic       strap_master_i,
  input  logic       strap_train_i,
  output logic       led_link_o,
  output logic       led_act_o,
  input  logic       test_mode_i,
  input  logic       scan_en_i
);

  import phy_pkg::*;

  // PAD NETS
  logic [7:0]  adc_a_pad;
  logic [7:0]  adc_b_pad;
  logic [2:0]  dac_a_pad;
  logic [2:0]  dac_b_pad;
  logic        conv_clk_pad;
  logic        sysclk;
  logic        vcxo_steer_pad;
  logic        mii_tx_clk_pad;
  logic [3:0]  mii_txd_pad;
  logic        mii_tx_en_pad;
  logic        mii_tx_er_pad;
  logic        mii_rx_clk_pad;
  logic [3:0]  mii_rxd_pad;
  logic        mii_rx_dv_pad;
  logic        mii_rx_er_pad;
  logic        mii_crs_pad;
  logic        mii_col_pad;
  logic        spi_sck_pad;
  logic        spi_cs_n_pad;
  logic        spi_mosi_pad;
  logic        spi_miso_pad;
  logic        rst_n_pad;
  logic        strap_master_pad;
  logic        strap_train_pad;
  logic        led_link_pad;
  logic        led_act_pad;
  logic        test_mode_pad;
  logic        scan_en_pad;

  // SIGNAL PADS
  pad_in  u_pad_adc_a_i [7:0]  (.pad (adc_a_i),        .p2c (adc_a_pad));
  pad_in  u_pad_adc_b_i [7:0]  (.pad (adc_b_i),        .p2c (adc_b_pad));
  pad_out u_pad_dac_a_o [2:0]  (.c2p (dac_a_pad),      .pad (dac_a_o));
  pad_out u_pad_dac_b_o [2:0]  (.c2p (dac_b_pad),      .pad (dac_b_o));
  pad_out u_pad_conv_clk_o     (.c2p (conv_clk_pad),   .pad (conv_clk_o));
  pad_in  u_pad_sysclk_i       (.pad (sysclk_i),       .p2c (sysclk));
  pad_out u_pad_vcxo_steer_o   (.c2p (vcxo_steer_pad), .pad (vcxo_steer_o));
  pad_out u_pad_mii_tx_clk_o   (.c2p (mii_tx_clk_pad), .pad (mii_tx_clk_o));
  pad_in  u_pad_mii_txd_i [3:0] (.pad (mii_txd_i),     .p2c (mii_txd_pad));
  pad_in  u_pad_mii_tx_en_i    (.pad (mii_tx_en_i),    .p2c (mii_tx_en_pad));
  pad_in  u_pad_mii_tx_er_i    (.pad (mii_tx_er_i),    .p2c (mii_tx_er_pad));
  pad_out u_pad_mii_rx_clk_o   (.c2p (mii_rx_clk_pad), .pad (mii_rx_clk_o));
  pad_out u_pad_mii_rxd_o [3:0] (.c2p (mii_rxd_pad),   .pad (mii_rxd_o));
  pad_out u_pad_mii_rx_dv_o    (.c2p (mii_rx_dv_pad),  .pad (mii_rx_dv_o));
  pad_out u_pad_mii_rx_er_o    (.c2p (mii_rx_er_pad),  .pad (mii_rx_er_o));
  pad_out u_pad_mii_crs_o      (.c2p (mii_crs_pad),    .pad (mii_crs_o));
  pad_out u_pad_mii_col_o      (.c2p (mii_col_pad),    .pad (mii_col_o));
  pad_in  u_pad_spi_sck_i      (.pad (spi_sck_i),      .p2c (spi_sck_pad));
  pad_in  u_pad_spi_cs_n_i     (.pad (spi_cs_n_i),     .p2c (spi_cs_n_pad));
  pad_in  u_pad_spi_mosi_i     (.pad (spi_mosi_i),     .p2c (spi_mosi_pad));
  pad_out u_pad_spi_miso_o     (.c2p (spi_miso_pad),   .pad (spi_miso_o));
  pad_in  u_pad_rst_n_i        (.pad (rst_n_i),        .p2c (rst_n_pad));
  pad_in  u_pad_strap_master_i (.pad (strap_master_i), .p2c (strap_master_pad));
  pad_in  u_pad_strap_train_i  (.pad (strap_train_i),  .p2c (strap_train_pad));
  pad_out u_pad_led_link_o     (.c2p (led_link_pad),   .pad (led_link_o));
  pad_out u_pad_led_act_o      (.c2p (led_act_pad),    .pad (led_act_o));
  pad_in  u_pad_test_mode_i    (.pad (test_mode_i),    .p2c (test_mode_pad));
  pad_in  u_pad_scan_en_i      (.pad (scan_en_i),      .p2c (scan_en_pad));

  // SUPPLY PADS
  (* keep *) pad_vdd   u_pad_w_vdd0   ();
  (* keep *) pad_vdd   u_pad_w_vdd1   ();
  (* keep *) pad_vss   u_pad_w_vss0   ();
  (* keep *) pad_vss   u_pad_w_vss1   ();
  (* keep *) pad_iovdd u_pad_w_iovdd0 ();
  (* keep *) pad_iovss u_pad_w_iovss0 ();
  (* keep *) pad_vdd   u_pad_s_vdd0   ();
  (* keep *) pad_vdd   u_pad_s_vdd1   ();
  (* keep *) pad_vss   u_pad_s_vss0   ();
  (* keep *) pad_vss   u_pad_s_vss1   ();
  (* keep *) pad_iovdd u_pad_s_iovdd0 ();
  (* keep *) pad_iovss u_pad_s_iovss0 ();
  (* keep *) pad_vdd   u_pad_e_vdd0   ();
  (* keep *) pad_vdd   u_pad_e_vdd1   ();
  (* keep *) pad_vss   u_pad_e_vss0   ();
  (* keep *) pad_vss   u_pad_e_vss1   ();
  (* keep *) pad_iovdd u_pad_e_iovdd0 ();
  (* keep *) pad_iovss u_pad_e_iovss0 ();
  (* keep *) pad_vdd   u_pad_n_vdd0   ();
  (* keep *) pad_vdd   u_pad_n_vdd1   ();
  (* keep *) pad_vss   u_pad_n_vss0   ();
  (* keep *) pad_vss   u_pad_n_vss1   ();
  (* keep *) pad_iovdd u_pad_n_iovdd0 ();
  (* keep *) pad_iovss u_pad_n_iovss0 ();

  // TEST CONTROL AND RESETS
  logic       test_mode;
  logic       scan_en;
  logic       sys_rst_n;
  logic       datapath_rst_n;
  logic       datapath_source_n;
  logic       partition_rst_n;
  logic       partition_restart;
  logic       frame_rst_n;
  logic       ctrl_datapath_reset;
  logic [3:0] scan_in_a;
  logic [3:0] scan_in_b;
  logic [3:0] scan_out_a;
  logic [3:0] scan_out_b;
  logic [2:0] dac_a;
  logic [2:0] dac_b;
  logic [3:0] mii_rxd;

  // The chip's own chains are stitched after synthesis, and until then their ends are kept
  // nets. Tie cells hold the chain outputs low, so synthesis keeps the test-mode output mux
  // that the stitcher reconnects.
  (* keep *) logic [1:0] chip_scan_in;
  (* keep *) logic [1:0] chip_scan_out;

  (* keep *) sg13g2_tielo u_chip_scan_tie [1:0] (.L_LO (chip_scan_out));

  test_ctrl u_test_ctrl (
    .test_mode_pin       (test_mode_pad),
    .scan_en_pin         (scan_en_pad),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .rst_n_pin           (rst_n_pad),
    .spi_cs_n            (spi_cs_n_pad),
    .sys_rst_n           (sys_rst_n),
    .ctrl_datapath_reset (ctrl_datapath_reset),
    .datapath_rst_n      (datapath_rst_n),
    .partition_restart   (partition_restart),
    .frame_rst_n         (frame_rst_n),
    .datapath_source_n   (datapath_source_n),
    .partition_rst_n     (partition_rst_n),
    .adc_a_pin           (adc_a_pad[4:0]),
    .adc_b_pin           (adc_b_pad[4:0]),
    .scan_in_a           (scan_in_a),
    .scan_in_b           (scan_in_b),
    .chip_scan_in        (chip_scan_in),
    .scan_out_a          (scan_out_a),
    .scan_out_b          (scan_out_b),
    .chip_scan_out       (chip_scan_out),
    .dac_a               (dac_a),
    .dac_b               (dac_b),
    .mii_rxd             (mii_rxd),
    .dac_a_pin           (dac_a_pad),
    .dac_b_pin           (dac_b_pad),
    .mii_rxd_pin         (mii_rxd_pad)
  );

  reset_sync u_reset_sys (
    .clk       (sysclk),
    .rst_n     (rst_n_pad),
    .test_mode (test_mode),
    .rst_n_out (sys_rst_n)
  );

  reset_sync u_reset_datapath (
    .clk       (sysclk),
    .rst_n     (datapath_source_n),
    .test_mode (test_mode),
    .rst_n_out (datapath_rst_n)
  );

  // STRAPS
  logic strap_master;
  logic strap_train;

  sync_2ff u_sync_strap_master (
    .clk      (sysclk),
    .rst_n    (sys_rst_n),
    .async_in (strap_master_pad),
    .sync_out (strap_master)
  );

  sync_2ff u_sync_strap_train (
    .clk      (sysclk),
    .rst_n    (sys_rst_n),
    .async_in (strap_train_pad),
    .sync_out (strap_train)
  );

  // CLOCKS
  logic [2:0] sym_phase;
  logic       clk_pair_a;
  logic       clk_pair_b;
  logic [1:0] pair_clocked;
  logic       clk_pcs;
  logic       clk_spi;
  logic [1:0] pair_open;
  logic [1:0] gate_hold;
  logic       pcs_open;

  clkgen u_clkgen (
    .clk          (sysclk),
    .rst_n        (sys_rst_n),
    .spi_sck      (spi_sck_pad),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .pair_open    (pair_open),
    .pair_hold    (gate_hold),
    .pcs_open     (pcs_open),
    .sym_phase    (sym_phase),
    .conv_clk     (conv_clk_pad),
    .mii_tx_clk   (mii_tx_clk_pad),
    .mii_rx_clk   (mii_rx_clk_pad),
    .clk_pair_a   (clk_pair_a),
    .clk_pair_b   (clk_pair_b),
    .pair_clocked (pair_clocked),
    .clk_pcs      (clk_pcs),
    .clk_spi      (clk_spi)
  );

  // CONVERTER BUS
  logic [SAMPLE_W-1:0] adc_a;
  logic [SAMPLE_W-1:0] adc_b;
  logic [SYMBOL_W-1:0] next_a;
  logic [SYMBOL_W-1:0] next_b;
  logic [1:0]          tx_mode;
  logic [2:0]          tx_sym_a;
  logic [2:0]          tx_sym_b;
  logic                burst_on;
  logic [2:0]          burst_a;
  logic [2:0]          burst_b;

  converter_io u_converter_io (
    .clk            (sysclk),
    .rst_n          (sys_rst_n),
    .datapath_rst_n (datapath_rst_n),
    .sym_phase      (sym_phase),
    .adc_a_pin      (adc_a_pad),
    .adc_b_pin      (adc_b_pad),
    .adc_a          (adc_a),
    .adc_b          (adc_b),
    .tx_mode        (tx_mode),
    .pcs_symbol_a   (tx_sym_a),
    .pcs_symbol_b   (tx_sym_b),
    .burst_on       (burst_on),
    .burst_symbol_a (burst_a),
    .burst_symbol_b (burst_b),
    .next_a         (next_a),
    .next_b         (next_b),
    .dac_a          (dac_a),
    .dac_b          (dac_b)
  );

  // SPI
  logic        spi_toggle;
  logic        spi_write;
  logic [6:0]  spi_address;
  logic [15:0] spi_wdata;
  logic [15:0] read_word;

  spi_slave u_spi_slave (
    .clk             (clk_spi),
    .rst_n           (rst_n_pad),
    .frame_rst_n     (frame_rst_n),
    .mosi            (spi_mosi_pad),
    .miso            (spi_miso_pad),
    .request_toggle  (spi_toggle),
    .request_write   (spi_write),
    .request_address (spi_address),
    .request_wdata   (spi_wdata),
    .read_word       (read_word)
  );

  // REGISTERS
  logic                   ctrl_start;
  logic                   ctrl_retrain;
  logic                   ctrl_role_override;
  logic                   ctrl_role_master;
  logic                   ctrl_manual;
  logic [2:0]             mu_ffe;
  logic [2:0]             mu_dfe;
  logic [2:0]             mu_echo;
  logic [2:0]             mu_fecho;
  logic [2:0]             mu_next;
  logic [8:0]             adapt;
  logic [11:0]            slicer_scale;
  logic [7:0]             fecho_delay_a;
  logic [7:0]             fecho_delay_b;
  logic [2:0]             corr_shift;
  logic [2:0]             timing_kp;
  logic [2:0]             timing_ki;
  logic                   timing_pair;
  logic                   loop_pair;
  logic [15:0]            lock_threshold;
  logic [7:0]             energy_threshold;
  logic [7:0]             ignore_window;
  logic [7:0]             burst_interval;
  logic [3:0]             burst_length;
  logic [15:0]            timers;
  logic [11:0]            skip_threshold;
  logic [1:0]             hist_resume;
  logic [1:0]             hist_frozen;
  logic                   skip_drop;
  logic [3:0]             seq_state;
  logic                   link_up;
  logic                   timing_locked;
  logic                   energy;
  logic                   master;
  logic                   scr_locked;
  logic                   deskew_done;
  logic [1:0]             deskew_a;
  logic [1:0]             deskew_b;
  logic [11:0]            pdm_input;
  logic [15:0]            mse_a;
  logic [15:0]            mse_b;
  logic [1:0]             stat_busy;
  logic [1:0]             coef_req;
  logic [1:0]             coef_we;
  logic [1:0][6:0]        coef_index;
  logic [1:0][COEF_W-1:0] coef_wdata;
  logic [1:0]             coef_ack;
  logic [1:0][COEF_W-1:0] coef_rdata;
  logic [1:0]             access_snap_req;
  logic [1:0][1:0]        access_snap_op;
  logic [1:0][1:0]        access_snap_slot;
  logic [1:0][7:0]        snap_addr;
  logic [1:0]             snap_ack;
  logic [1:0][31:0]       snap_rdata;
  logic [1:0]             sequencer_owns;
  logic [1:0]             access_busy;
  logic                   corr_busy;

  regfile u_regfile (
    .clk                 (sysclk),
    .rst_n               (sys_rst_n),
    .datapath_rst_n      (datapath_rst_n),
    .spi_toggle          (spi_toggle),
    .spi_write           (spi_write),
    .spi_address         (spi_address),
    .spi_wdata           (spi_wdata),
    .read_word           (read_word),
    .ctrl_datapath_reset (ctrl_datapath_reset),
    .ctrl_start          (ctrl_start),
    .ctrl_retrain        (ctrl_retrain),
    .ctrl_role_override  (ctrl_role_override),
    .ctrl_role_master    (ctrl_role_master),
    .ctrl_manual         (ctrl_manual),
    .mu_ffe              (mu_ffe),
    .mu_dfe              (mu_dfe),
    .mu_echo             (mu_echo),
    .mu_fecho            (mu_fecho),
    .mu_next             (mu_next),
    .adapt               (adapt),
    .slicer_scale        (slicer_scale),
    .fecho_delay_a       (fecho_delay_a),
    .fecho_delay_b       (fecho_delay_b),
    .corr_shift          (corr_shift),
    .timing_kp           (timing_kp),
    .timing_ki           (timing_ki),
    .timing_pair         (timing_pair),
    .loop_pair           (loop_pair),
    .lock_threshold      (lock_threshold),
    .energy_threshold    (energy_threshold),
    .ignore_window       (ignore_window),
    .burst_interval      (burst_interval),
    .burst_length        (burst_length),
    .timers              (timers),
    .skip_threshold      (skip_threshold),
    .hist_resume         (hist_resume),
    .seq_state           (seq_state),
    .link_up             (link_up),
    .timing_locked       (timing_locked),
    .energy              (energy),
    .master              (master),
    .scrambler_locked    (scr_locked),
    .deskew_done         (deskew_done),
    .deskew_a            (deskew_a),
    .deskew_b            (deskew_b),
    .pdm_input           (pdm_input),
    .mse_a               (mse_a),
    .mse_b               (mse_b),
    .stat_busy           (stat_busy),
    .hist_frozen         (hist_frozen),
    .skip_drop           (skip_drop),
    .coef_req            (coef_req),
    .coef_we             (coef_we),
    .coef_index          (coef_index),
    .coef_wdata          (coef_wdata),
    .coef_ack            (coef_ack),
    .coef_rdata          (coef_rdata),
    .snap_req            (access_snap_req),
    .snap_op             (access_snap_op),
    .snap_slot           (access_snap_slot),
    .snap_addr           (snap_addr),
    .snap_ack            (snap_ack),
    .snap_rdata          (snap_rdata),
    .partition_restart   (partition_restart),
    .correlation_busy    (corr_busy),
    .sequencer_owns      (sequencer_owns),
    .access_busy         (access_busy),
    .gate_hold           (gate_hold)
  );

  // SEQUENCER
  logic [2:0]      cfg_mu_ffe;
  logic [2:0]      cfg_mu_dfe;
  logic [2:0]      cfg_mu_ffe_precursor;
  logic [2:0]      cfg_mu_dfe_precursor;
  logic [2:0]      cfg_mu_ffe_a;
  logic [2:0]      cfg_mu_ffe_b;
  logic [1:0]      cfg_precursor;
  logic [2:0]      cfg_mu_dfe_a;
  logic [2:0]      cfg_mu_dfe_b;
  logic [2:0]      cfg_mu_echo;
  logic [2:0]      cfg_mu_fecho;
  logic [2:0]      cfg_mu_next;
  logic [4:0]      cfg_adapt;
  logic            cfg_dec_zero;
  logic            cfg_dec_idle;
  logic            hist_capture;
  logic            hist_corr_req;
  logic [1:0]      hist_corr_done;
  logic [1:0]      snap_req;
  logic [1:0][1:0] snap_op;
  logic [1:0][1:0] snap_slot;
  logic            rx_enable;
  logic            energy_enable;
  logic            burst_enable;
  logic            answer_mode;
  logic            loop_enable;
  logic            rx_dv_pending;

  sequencer u_sequencer (
    .clk                (sysclk),
    .rst_n              (datapath_rst_n),
    .pin_rst_n          (sys_rst_n),
    .sym_phase          (sym_phase),
    .strap_train        (strap_train),
    .strap_master       (strap_master),
    .ctrl_start         (ctrl_start),
    .ctrl_retrain       (ctrl_retrain),
    .ctrl_role_override (ctrl_role_override),
    .ctrl_role_master   (ctrl_role_master),
    .ctrl_manual        (ctrl_manual),
    .adapt              (adapt),
    .mu_ffe             (mu_ffe),
    .mu_dfe             (mu_dfe),
    .mu_echo            (mu_echo),
    .mu_fecho           (mu_fecho),
    .mu_next            (mu_next),
    .timers             (timers),
    .burst_length       (burst_length),
    .timing_pair        (timing_pair),
    .energy             (energy),
    .scrambler_locked   (scr_locked),
    .deskew_done        (deskew_done),
    .timing_locked      (timing_locked),
    .rx_dv_pending      (rx_dv_pending),
    .activity           (mii_crs_pad),
    .state              (seq_state),
    .master             (master),
    .link_up            (link_up),
    .tx_mode            (tx_mode),
    .rx_enable          (rx_enable),
    .energy_enable      (energy_enable),
    .burst_enable       (burst_enable),
    .answer_mode        (answer_mode),
    .loop_enable        (loop_enable),
    .loop_pair          (loop_pair),
    .pair_open          (pair_open),
    .pcs_open           (pcs_open),
    .partition_restart  (partition_restart),
    .cfg_mu_ffe         (cfg_mu_ffe),
    .cfg_mu_dfe         (cfg_mu_dfe),
    .cfg_mu_ffe_precursor (cfg_mu_ffe_precursor),
    .cfg_mu_dfe_precursor (cfg_mu_dfe_precursor),
    .cfg_precursor      (cfg_precursor),
    .cfg_mu_echo        (cfg_mu_echo),
    .cfg_mu_fecho       (cfg_mu_fecho),
    .cfg_mu_next        (cfg_mu_next),
    .cfg_adapt          (cfg_adapt),
    .cfg_dec_zero       (cfg_dec_zero),
    .cfg_dec_idle       (cfg_dec_idle),
    .hist_capture       (hist_capture),
    .hist_corr_req      (hist_corr_req),
    .hist_corr_done     (hist_corr_done),
    .corr_busy          (corr_busy),
    .access_busy        (access_busy),
    .access_snap_req    (access_snap_req),
    .access_snap_op     (access_snap_op),
    .access_snap_slot   (access_snap_slot),
    .snap_req           (snap_req),
    .snap_op            (snap_op),
    .snap_slot          (snap_slot),
    .snap_ack           (snap_ack),
    .owns               (sequencer_owns),
    .led_link           (led_link_pad),
    .led_act            (led_act_pad)
  );

  // HISTORY FREEZE
  // Each gate sits beside its partition's capture pin.
  logic lock_lost;
  logic training_restart;
  logic hist_capture_a;
  logic hist_capture_b;

  assign training_restart = partition_restart || ctrl_start;

  hist_freeze u_hist_freeze_a (
    .clk             (sysclk),
    .rst_n           (datapath_rst_n),
    .restart         (training_restart),
    .resume          (hist_resume[0]),
    .lock_lost       (lock_lost),
    .capture_request (hist_capture),
    .capture         (hist_capture_a),
    .frozen          (hist_frozen[0])
  );

  hist_freeze u_hist_freeze_b (
    .clk             (sysclk),
    .rst_n           (datapath_rst_n),
    .restart         (training_restart),
    .resume          (hist_resume[1]),
    .lock_lost       (lock_lost),
    .capture_request (hist_capture),
    .capture         (hist_capture_b),
    .frozen          (hist_frozen[1])
  );

  // PAIR PARTITIONS
  assign cfg_mu_ffe_a = cfg_precursor[0] ? cfg_mu_ffe_precursor : cfg_mu_ffe;
  assign cfg_mu_ffe_b = cfg_precursor[1] ? cfg_mu_ffe_precursor : cfg_mu_ffe;
  assign cfg_mu_dfe_a = cfg_precursor[0] ? cfg_mu_dfe_precursor : cfg_mu_dfe;
  assign cfg_mu_dfe_b = cfg_precursor[1] ? cfg_mu_dfe_precursor : cfg_mu_dfe;

  logic [SYMBOL_W-1:0] dec_symbol_a;
  logic [ERROR_W-1:0]  dec_error_a;
  logic                dec_valid_a;
  logic [SYMBOL_W-1:0] dec_symbol_b;
  logic [ERROR_W-1:0]  dec_error_b;
  logic                dec_valid_b;

  pair_dsp u_pair_a (
    .clk              (clk_pair_a),
    .rst_n            (partition_rst_n),
    .sym_phase        (sym_phase),
    .rx_sample        (adc_a),
    .tx_own           (next_a),
    .tx_other         (next_b),
    .cfg_mu_ffe       (cfg_mu_ffe_a),
    .cfg_mu_dfe       (cfg_mu_dfe_a),
    .cfg_mu_echo      (cfg_mu_echo),
    .cfg_mu_fecho     (cfg_mu_fecho),
    .cfg_mu_next      (cfg_mu_next),
    .cfg_adapt        (cfg_adapt),
    .cfg_fecho_delay  (fecho_delay_a),
    .cfg_slicer_scale (slicer_scale),
    .cfg_dec_zero     (cfg_dec_zero),
    .cfg_dec_idle     (cfg_dec_idle),
    .cfg_corr_shift   (corr_shift),
    .cfg_precursor    (cfg_precursor[0]),
    .hist_capture     (hist_capture_a),
    .hist_corr_req    (hist_corr_req),
    .hist_corr_done   (hist_corr_done[0]),
    .coef_req         (coef_req[0]),
    .coef_we          (coef_we[0]),
    .coef_index       (coef_index[0]),
    .coef_wdata       (coef_wdata[0]),
    .coef_ack         (coef_ack[0]),
    .coef_rdata       (coef_rdata[0]),
    .snap_req         (snap_req[0]),
    .snap_op          (snap_op[0]),
    .snap_slot        (snap_slot[0]),
    .snap_addr        (snap_addr[0]),
    .snap_ack         (snap_ack[0]),
    .snap_rdata       (snap_rdata[0]),
    .dec_symbol       (dec_symbol_a),
    .dec_error        (dec_error_a),
    .dec_valid        (dec_valid_a),
    .stat_mse         (mse_a),
    .stat_busy        (stat_busy[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in_a),
    .scan_out         (scan_out_a)
  );

  pair_dsp u_pair_b (
    .clk              (clk_pair_b),
    .rst_n            (partition_rst_n),
    .sym_phase        (sym_phase),
    .rx_sample        (adc_b),
    .tx_own           (next_b),
    .tx_other         (next_a),
    .cfg_mu_ffe       (cfg_mu_ffe_b),
    .cfg_mu_dfe       (cfg_mu_dfe_b),
    .cfg_mu_echo      (cfg_mu_echo),
    .cfg_mu_fecho     (cfg_mu_fecho),
    .cfg_mu_next      (cfg_mu_next),
    .cfg_adapt        (cfg_adapt),
    .cfg_fecho_delay  (fecho_delay_b),
    .cfg_slicer_scale (slicer_scale),
    .cfg_dec_zero     (cfg_dec_zero),
    .cfg_dec_idle     (cfg_dec_idle),
    .cfg_corr_shift   (corr_shift),
    .cfg_precursor    (cfg_precursor[1]),
    .hist_capture     (hist_capture_b),
    .hist_corr_req    (hist_corr_req),
    .hist_corr_done   (hist_corr_done[1]),
    .coef_req         (coef_req[1]),
    .coef_we          (coef_we[1]),
    .coef_index       (coef_index[1]),
    .coef_wdata       (coef_wdata[1]),
    .coef_ack         (coef_ack[1]),
    .coef_rdata       (coef_rdata[1]),
    .snap_req         (snap_req[1]),
    .snap_op          (snap_op[1]),
    .snap_slot        (snap_slot[1]),
    .snap_addr        (snap_addr[1]),
    .snap_ack         (snap_ack[1]),
    .snap_rdata       (snap_rdata[1]),
    .dec_symbol       (dec_symbol_b),
    .dec_error        (dec_error_b),
    .dec_valid        (dec_valid_b),
    .stat_mse         (mse_b),
    .stat_busy        (stat_busy[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in_b),
    .scan_out         (scan_out_b)
  );

  // DECISION STROBES
  // A partition keeps its last valid strobe once its root gate closes, so a strobe counts
  // only in the cycle after an edge that reached the partition.
  logic fresh_a;
  logic fresh_b;
  logic fresh_both;

  assign fresh_a    = dec_valid_a && pair_clocked[0];
  assign fresh_b    = dec_valid_b && pair_clocked[1];
  assign fresh_both = fresh_a && fresh_b;

  // DECISIONS FOR THE PCS
  logic [2:0] dec_a;
  logic [2:0] dec_b;
  logic       dec_valid;

  decision_stage u_decision_stage (
    .clk          (sysclk),
    .rst_n        (datapath_rst_n),
    .sym_phase    (sym_phase),
    .dec_symbol_a (dec_symbol_a),
    .dec_valid_a  (fresh_a),
    .dec_symbol_b (dec_symbol_b),
    .dec_valid_b  (fresh_b),
    .precursor    (cfg_precursor),
    .dec_a        (dec_a),
    .dec_b        (dec_b),
    .dec_valid    (dec_valid)
  );

  // TIMING RECOVERY
  // The unit holds the stage 5 error register itself, so it takes the partition outputs.
  timing_recovery u_timing_recovery (
    .clk            (sysclk),
    .pin_rst_n      (sys_rst_n),
    .rst_n          (datapath_rst_n),
    .restart        (partition_restart),
    .sym_phase      (sym_phase),
    .loop_enable    (loop_enable),
    .pair_select    (loop_pair),
    .kp             (timing_kp),
    .ki             (timing_ki),
    .slicer_scale   (slicer_scale),
    .skip_threshold (skip_threshold),
    .err_a          (dec_error_a),
    .dec_a          (dec_symbol_a),
    .err_b          (dec_error_b),
    .dec_b          (dec_symbol_b),
    .dec_valid      (fresh_both),
    .mse_a          (mse_a),
    .mse_b          (mse_b),
    .lock_threshold (lock_threshold),
    .steer          (vcxo_steer_pad),
    .locked         (timing_locked),
    .lock_lost      (lock_lost),
    .skip_drop      (skip_drop),
    .pdm_input      (pdm_input)
  );

  // ENERGY DETECT AND BURSTS
  energy_detect u_energy_detect (
    .clk           (sysclk),
    .rst_n         (datapath_rst_n),
    .sym_phase     (sym_phase),
    .enable        (energy_enable),
    .restart       (partition_restart),
    .adc_a         (adc_a),
    .adc_b         (adc_b),
    .threshold     (energy_threshold),
    .ignore_window (ignore_window),
    .own_burst     (burst_on),
    .energy        (energy)
  );

  idle_burst u_idle_burst (
    .clk           (sysclk),
    .rst_n         (datapath_rst_n),
    .sym_phase     (sym_phase),
    .enable        (burst_enable),
    .answer_mode   (answer_mode),
    .energy        (energy),
    .master        (master),
    .interval      (burst_interval),
    .length        (burst_length),
    .ignore_window (ignore_window),
    .burst_on      (burst_on),
    .burst_a       (burst_a),
    .burst_b       (burst_b)
  );

  // PCS
  logic [3:0] mii_txd;
  logic       mii_tx_en;
  logic       mii_tx_er;
  logic       tx_active;
  logic [3:0] rx_nibble;
  logic       rx_dv;
  logic       rx_er;
  logic       rx_valid;

  pcs_tx u_pcs_tx (
    .clk       (clk_pcs),
    .rst_n     (datapath_rst_n),
    .sym_phase (sym_phase),
    .master    (master),
    .tx_mode   (tx_mode),
    .mii_txd   (mii_txd),
    .mii_tx_en (mii_tx_en),
    .mii_tx_er (mii_tx_er),
    .tx_sym_a  (tx_sym_a),
    .tx_sym_b  (tx_sym_b),
    .tx_active (tx_active)
  );

  pcs_rx u_pcs_rx (
    .clk         (clk_pcs),
    .rst_n       (datapath_rst_n),
    .sym_phase   (sym_phase),
    .master      (master),
    .enable      (rx_enable),
    .dec_a       (dec_a),
    .dec_b       (dec_b),
    .dec_valid   (dec_valid),
    .rx_nibble   (rx_nibble),
    .rx_dv       (rx_dv),
    .rx_er       (rx_er),
    .rx_valid    (rx_valid),
    .scr_locked  (scr_locked),
    .deskew_done (deskew_done),
    .deskew_a    (deskew_a),
    .deskew_b    (deskew_b)
  );

  // MII
  mii u_mii (
    .clk           (sysclk),
    .clk_pcs       (clk_pcs),
    .pin_rst_n     (sys_rst_n),
    .rst_n         (datapath_rst_n),
    .sym_phase     (sym_phase),
    .link_up       (link_up),
    .rx_nibble     (rx_nibble),
    .rx_dv         (rx_dv),
    .rx_er         (rx_er),
    .rx_valid      (rx_valid),
    .tx_active     (tx_active),
    .mii_txd_pad   (mii_txd_pad),
    .mii_tx_en_pad (mii_tx_en_pad),
    .mii_tx_er_pad (mii_tx_er_pad),
    .mii_txd       (mii_txd),
    .mii_tx_en     (mii_tx_en),
    .mii_tx_er     (mii_tx_er),
    .mii_rxd_out   (mii_rxd),
    .mii_rx_dv_out (mii_rx_dv_pad),
    .mii_rx_er_out (mii_rx_er_pad),
    .mii_crs_out   (mii_crs_pad),
    .mii_col_out   (mii_col_pad),
    .rx_dv_pending (rx_dv_pending)
  );

endmodule
