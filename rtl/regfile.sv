// SPI register map with indirect access to the coefficients and memories of both pairs.
module regfile
  import phy_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   datapath_rst_n,  // clears the skip flag too

  // SPI REQUEST
  input  logic                   spi_toggle,
  input  logic                   spi_write,
  input  logic [6:0]             spi_address,
  input  logic [15:0]            spi_wdata,
  output logic [15:0]            read_word,

  // CONTROL
  output logic                   ctrl_datapath_reset,
  output logic                   ctrl_start,
  output logic                   ctrl_retrain,
  output logic                   ctrl_role_override,
  output logic                   ctrl_role_master,
  output logic                   ctrl_manual,

  // SETTINGS
  output logic [2:0]             mu_ffe,
  output logic [2:0]             mu_dfe,
  output logic [2:0]             mu_echo,
  output logic [2:0]             mu_fecho,
  output logic [2:0]             mu_next,
  output logic [8:0]             adapt,
  output logic [11:0]            slicer_scale,
  output logic [7:0]             fecho_delay_a,
  output logic [7:0]             fecho_delay_b,
  output logic [2:0]             corr_shift,
  output logic [2:0]             timing_kp,
  output logic [2:0]             timing_ki,
  output logic                   timing_pair,
  output logic [15:0]            lock_threshold,
  output logic [7:0]             energy_threshold,
  output logic [7:0]             ignore_window,
  output logic [7:0]             burst_interval,
  output logic [3:0]             burst_length,
  output logic [15:0]            timers,
  output logic [11:0]            skip_threshold,
  output logic [1:0]             hist_resume,

  // STATUS
  input  logic [3:0]             seq_state,
  input  logic                   link_up,
  input  logic                   timing_locked,
  input  logic                   energy,
  input  logic                   master,
  input  logic                   scrambler_locked,
  input  logic                   deskew_done,
  input  logic                   loop_pair,
  input  logic [1:0]             deskew_a,
  input  logic [1:0]             deskew_b,
  input  logic [11:0]            pdm_input,
  input  logic [15:0]            mse_a,
  input  logic [15:0]            mse_b,
  input  logic [1:0]             stat_busy,
  input  logic [1:0]             hist_frozen,
  input  logic                   skip_drop,

  // COEFFICIENT PORTS, INDEX 0 PAIR A, 1 PAIR B
  output logic [1:0]             coef_req,
  output logic [1:0]             coef_we,
  output logic [1:0][6:0]        coef_index,
  output logic [1:0][COEF_W-1:0] coef_wdata,
  input  logic [1:0]             coef_ack,
  input  logic [1:0][COEF_W-1:0] coef_rdata,

  // SNAPSHOT PORTS, THROUGH THE SEQUENCER
  output logic [1:0]             snap_req,
  output logic [1:0][1:0]        snap_op,
  output logic [1:0][1:0]        snap_slot,
  output logic [1:0][7:0]        snap_addr,
  input  logic [1:0]             snap_ack,
  input  logic [1:0][31:0]       snap_rdata,

  // SHARING WITH THE SEQUENCER
  input  logic                   partition_restart,
  input  logic                   correlation_busy,
  input  logic [1:0]             sequencer_owns,
  output logic [1:0]             access_busy,
  output logic [1:0]             gate_hold
);

  // ADDRESS MAP
  localparam logic [6:0] ADDR_ID        = 7'h00;
  localparam logic [6:0] ADDR_CTRL      = 7'h01;
  localparam logic [6:0] ADDR_STATUS    = 7'h02;
  localparam logic [6:0] ADDR_STEP      = 7'h03;
  localparam logic [6:0] ADDR_ADAPT     = 7'h04;
  localparam logic [6:0] ADDR_SLICER    = 7'h05;
  localparam logic [6:0] ADDR_FECHO_A   = 7'h06;
  localparam logic [6:0] ADDR_FECHO_B   = 7'h07;
  localparam logic [6:0] ADDR_CORR      = 7'h08;
  localparam logic [6:0] ADDR_TIMING    = 7'h09;
  localparam logic [6:0] ADDR_LOCK      = 7'h0A;
  localparam logic [6:0] ADDR_ENERGY    = 7'h0B;
  localparam logic [6:0] ADDR_BURST     = 7'h0C;
  localparam logic [6:0] ADDR_TIMERS    = 7'h0D;
  localparam logic [6:0] ADDR_DESKEW    = 7'h0E;
  localparam logic [6:0] ADDR_STEER     = 7'h0F;
  localparam logic [6:0] ADDR_COEF_SEL  = 7'h10;
  localparam logic [6:0] ADDR_COEF_DATA = 7'h11;
  localparam logic [6:0] ADDR_SNAP_CTRL = 7'h12;
  localparam logic [6:0] ADDR_MEM_SEL   = 7'h13;
  localparam logic [6:0] ADDR_MEM_LO    = 7'h14;
  localparam logic [6:0] ADDR_MEM_HI    = 7'h15;
  localparam logic [6:0] ADDR_MSE_A     = 7'h16;
  localparam logic [6:0] ADDR_MSE_B     = 7'h17;
  localparam logic [6:0] ADDR_SKIP      = 7'h19;
  localparam int         REGISTER_COUNT = 26;

  localparam logic [15:0] DESIGN_CODE   = 16'h5031;

  // DATAPATH RESET STATE
  // A copy of the datapath reset synchronizer tells when the partitions are in reset, so the
  // reset net itself feeds no logic here.
  logic [1:0] datapath_release;
  logic       datapath_in_reset;
  logic       pairs_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_release <= '0;
    end else if (ctrl_datapath_reset) begin
      datapath_release <= '0;
    end else begin
      datapath_release <= {datapath_release[0], 1'b1};
    end
  end

  assign datapath_in_reset = ctrl_datapath_reset || !datapath_release[1];

  // The one-cycle restart on a return to idle resets both partitions as well, so indirect
  // accesses are refused and flushed then too.
  assign pairs_in_reset = datapath_in_reset || partition_restart;

  // SPI HANDSHAKE
  logic        toggle_sync;
  logic        toggle_seen;
  logic        command_valid;
  logic        command_write;
  logic [REGISTER_COUNT-1:0] command_select;   // one-hot address, zero for reserved ones
  logic [15:0] command_wdata;

  sync_2ff u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (spi_toggle),
    .sync_out (toggle_sync)
  );

  // The held word changes with the toggle, so it is settled once the toggle has passed the
  // synchronizer and is taken here once. The address is decoded as it is taken, so the
  // command cycle sees only registered selects.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen    <= 1'b0;
      command_valid  <= 1'b0;
      command_write  <= 1'b0;
      command_select <= '0;
      command_wdata  <= '0;
    end else begin
      toggle_seen   <= toggle_sync;
      command_valid <= (toggle_sync != toggle_seen);
      if (toggle_sync != toggle_seen) begin
        command_write  <= spi_write;
        command_select <= REGISTER_COUNT'(1) << spi_address;
        command_wdata  <= spi_wdata;
      end
    end
  end

  // COMMAND DECODE
  logic register_write;
  logic register_read;

  assign register_write = command_valid && command_write;
  assign register_read  = command_valid && !command_write;

  function automatic logic write_to(input logic [6:0] address);
    return register_write && command_select[address];
  endfunction

  // SETTING REGISTERS
  logic [7:0] coef_select;            // pair in bit 7, index below
  logic [9:0] mem_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_datapath_reset <= 1'b0;
      ctrl_retrain        <= 1'b0;
      ctrl_role_override  <= 1'b0;
      ctrl_role_master    <= 1'b0;
      ctrl_manual         <= 1'b0;
      ctrl_start          <= 1'b0;
      {mu_next, mu_fecho, mu_echo, mu_dfe, mu_ffe} <= 15'h0001;
      adapt               <= 9'h000;
      slicer_scale        <= 12'h200;
      fecho_delay_a       <= 8'h40;
      fecho_delay_b       <= 8'h40;
      corr_shift          <= 3'd0;
      {timing_pair, timing_ki, timing_kp} <= 7'h24;
      lock_threshold      <= 16'h0400;
      {ignore_window, energy_threshold} <= 16'h4008;
      {burst_length, burst_interval} <= 12'h410;
      timers              <= 16'h444C;
      skip_threshold      <= 12'h800;
      hist_resume         <= 2'b00;
      coef_select         <= '0;
      mem_select          <= '0;
    end else begin
      ctrl_start <= write_to(ADDR_CTRL) && command_wdata[1];
      hist_resume <= write_to(ADDR_SKIP) ? command_wdata[13:12] : 2'b00;

      if (write_to(ADDR_CTRL)) begin
        ctrl_datapath_reset <= command_wdata[0];
        ctrl_retrain        <= command_wdata[2];
        ctrl_role_override  <= command_wdata[3];
        ctrl_role_master    <= command_wdata[4];
        ctrl_manual         <= command_wdata[5];
      end
      if (write_to(ADDR_STEP)) begin
        {mu_next, mu_fecho, mu_echo, mu_dfe, mu_ffe} <= command_wdata[14:0];
      end
      if (write_to(ADDR_ADAPT)) begin
        adapt <= command_wdata[8:0];
      end
      if (write_to(ADDR_SLICER)) begin
        slicer_scale <= command_wdata[11:0];
      end
      if (write_to(ADDR_FECHO_A)) begin
        fecho_delay_a <= command_wdata[7:0];
      end
      if (write_to(ADDR_FECHO_B)) begin
        fecho_delay_b <= command_wdata[7:0];
      end
      if (write_to(ADDR_CORR)) begin
        corr_shift <= command_wdata[2:0];
      end
      if (write_to(ADDR_TIMING)) begin
        {timing_pair, timing_ki, timing_kp} <= command_wdata[6:0];
      end
      if (write_to(ADDR_LOCK)) begin
        lock_threshold <= command_wdata;
      end
      if (write_to(ADDR_ENERGY)) begin
        {ignore_window, energy_threshold} <= command_wdata;
      end
      if (write_to(ADDR_BURST)) begin
        {burst_length, burst_interval} <= command_wdata[11:0];
      end
      if (write_to(ADDR_TIMERS)) begin
        timers <= command_wdata;
      end
      if (write_to(ADDR_SKIP)) begin
        skip_threshold <= command_wdata[11:0];
      end
      if (write_to(ADDR_COEF_SEL)) begin
        coef_select <= {command_wdata[8], command_wdata[6:0]};
      end
      if (write_to(ADDR_MEM_SEL)) begin
        mem_select <= command_wdata[9:0];
      end
    end
  end

  // INDIRECT ACCESS DECODE
  logic       start_coef;
  logic       start_snap;
  logic       start_fetch;
  logic       start_pair;
  logic       start_any;
  logic       start_we;
  logic [1:0] start_op;
  logic [1:0] start_slot;
  logic [7:0] start_index;
  logic [1:0] engine_busy;
  logic [1:0] pair_busy;
  logic       refuse;

  always_comb begin
    start_coef  = 1'b0;
    start_snap  = 1'b0;
    start_fetch = 1'b0;
    start_pair  = coef_select[7];
    start_we    = 1'b0;
    start_op    = SNAP_SAVE;
    start_slot  = command_wdata[3:2];
    start_index = {1'b0, coef_select[6:0]};
    if (command_valid && command_select[ADDR_COEF_DATA]) begin
      start_coef  = 1'b1;
      start_we    = command_write;
      start_fetch = !command_write;
    end
    if (command_valid && command_select[ADDR_SNAP_CTRL]) begin
      start_snap  = command_write;
      start_pair  = command_wdata[8];
      start_op    = {1'b0, command_wdata[0]};
    end
    if (command_valid && command_select[ADDR_MEM_LO]) begin
      start_snap  = !command_write;
      start_fetch = !command_write;
      start_pair  = mem_select[8];
      start_op    = {1'b1, mem_select[9]};
      start_index = mem_select[7:0];
    end
  end

  assign pair_busy = stat_busy | sequencer_owns | engine_busy | {2{correlation_busy}};
  assign start_any = start_coef || start_snap;

  // A pair refuses while it is in reset or still busy with an earlier request. The partition's
  // busy flag lags the correlation request by three cycles, so the sequencer's own handshake
  // state is taken here. The sequencer raises the request only while no command or access is
  // in flight, so an accepted access never waits behind a correlation.
  assign refuse = pairs_in_reset || engine_busy[start_pair] || sequencer_owns[start_pair]
                  || stat_busy[start_pair] || correlation_busy;

  // ACCESS ENGINES
  logic [1:0]            fetch;
  logic [1:0]            coef_done;
  logic [1:0]            snap_done;
  logic [1:0]            flushed;

  for (genvar pair = 0; pair < 2; pair++) begin : g_engine
    logic accept;

    assign accept          = start_any && !refuse && (start_pair == pair);
    assign coef_done[pair] = coef_req[pair] && coef_ack[pair];
    assign snap_done[pair] = snap_req[pair] && snap_ack[pair];
    assign flushed[pair]   = pairs_in_reset && engine_busy[pair];

    // Four-phase handshake: drop the request on the acknowledge, then wait for it to fall.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_busy[pair] <= 1'b0;
        coef_req[pair]    <= 1'b0;
        snap_req[pair]    <= 1'b0;
        fetch[pair]       <= 1'b0;
      end else if (pairs_in_reset) begin
        engine_busy[pair] <= 1'b0;
        coef_req[pair]    <= 1'b0;
        snap_req[pair]    <= 1'b0;
        fetch[pair]       <= 1'b0;
      end else if (accept) begin
        engine_busy[pair] <= 1'b1;
        coef_req[pair]    <= start_coef;
        snap_req[pair]    <= start_snap;
        fetch[pair]       <= start_fetch;
      end else if (coef_done[pair]) begin
        coef_req[pair]    <= 1'b0;
      end else if (snap_done[pair]) begin
        snap_req[pair]    <= 1'b0;
      end else if (!coef_req[pair] && !snap_req[pair] && !coef_ack[pair] && !snap_ack[pair]) begin
        engine_busy[pair] <= 1'b0;
        fetch[pair]       <= 1'b0;
      end
    end

    // Fields stay put from the request until the next accepted one.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_we[pair]    <= 1'b0;
        coef_index[pair] <= '0;
        coef_wdata[pair] <= '0;
        snap_op[pair]    <= SNAP_SAVE;
        snap_slot[pair]  <= '0;
        snap_addr[pair]  <= '0;
      end else if (accept) begin
        coef_we[pair]    <= start_we;
        coef_index[pair] <= start_index[6:0];
        coef_wdata[pair] <= command_wdata;
        snap_op[pair]    <= start_op;
        snap_slot[pair]  <= start_slot;
        snap_addr[pair]  <= start_index;
      end
    end
  end

  assign access_busy = engine_busy | {2{command_valid}};
  assign gate_hold   = engine_busy;

  // STATUS
  logic refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if ((start_any && refuse) || (|flushed)) begin
      refused <= 1'b1;
    end else if (write_to(ADDR_STATUS) && command_wdata[10]) begin
      refused <= 1'b0;
    end
  end

  // SKIP FLAG
  // A drop in the cycle of the clearing write wins, so the write never hides a drop that the
  // hardware sees at the same edge.
  logic symbol_skipped;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      symbol_skipped <= 1'b0;
    end else if (skip_drop) begin
      symbol_skipped <= 1'b1;
    end else if (write_to(ADDR_STATUS) && command_wdata[13]) begin
      symbol_skipped <= 1'b0;
    end
  end

  // READ DATA
  logic [15:0] register_table [REGISTER_COUNT];
  logic [15:0] register_value;
  logic [15:0] mem_high;

  assign register_table[ADDR_ID]        = DESIGN_CODE;
  assign register_table[ADDR_CTRL]      = {10'd0, ctrl_manual, ctrl_role_master, ctrl_role_override,
                                           ctrl_retrain, 1'b0, ctrl_datapath_reset};
  assign register_table[ADDR_STATUS]    = {1'b0, loop_pair, symbol_skipped, pair_busy, refused, deskew_done, scrambler_locked,
                                           master, energy, timing_locked, link_up, seq_state};
  assign register_table[ADDR_STEP]      = {1'b0, mu_next, mu_fecho, mu_echo, mu_dfe, mu_ffe};
  assign register_table[ADDR_ADAPT]     = {7'd0, adapt};
  assign register_table[ADDR_SLICER]    = {4'd0, slicer_scale};
  assign register_table[ADDR_FECHO_A]   = {8'd0, fecho_delay_a};
  assign register_table[ADDR_FECHO_B]   = {8'd0, fecho_delay_b};
  assign register_table[ADDR_CORR]      = {13'd0, corr_shift};
  assign register_table[ADDR_TIMING]    = {9'd0, timing_pair, timing_ki, timing_kp};
  assign register_table[ADDR_LOCK]      = lock_threshold;
  assign register_table[ADDR_ENERGY]    = {ignore_window, energy_threshold};
  assign register_table[ADDR_BURST]     = {4'd0, burst_length, burst_interval};
  assign register_table[ADDR_TIMERS]    = timers;
  assign register_table[ADDR_DESKEW]    = {12'd0, deskew_b, deskew_a};
  assign register_table[ADDR_STEER]     = {4'd0, pdm_input};
  assign register_table[ADDR_COEF_SEL]  = {7'd0, coef_select[7], 1'b0, coef_select[6:0]};
  assign register_table[ADDR_COEF_DATA] = 16'd0;
  assign register_table[ADDR_SNAP_CTRL] = {15'd0, |pair_busy};
  assign register_table[ADDR_MEM_SEL]   = {6'd0, mem_select};
  assign register_table[ADDR_MEM_LO]    = 16'd0;
  assign register_table[ADDR_MEM_HI]    = mem_high;
  assign register_table[ADDR_MSE_A]     = mse_a;
  assign register_table[ADDR_MSE_B]     = mse_b;
  assign register_table[7'h18]          = 16'd0;
  assign register_table[ADDR_SKIP]      = {2'd0, hist_frozen, skip_threshold};

  // One-hot AND-OR multiplexer
  always_comb begin
    register_value = 16'd0;
    for (int address = 0; address < REGISTER_COUNT; address++) begin
      register_value = register_value | (register_table[address] & {16{command_select[address]}});
    end
  end

  // Indirect reads start from 0, so a refused or flushed fetch returns 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      mem_high  <= '0;
    end else begin
      if (register_read) begin
        read_word <= register_value;
      end else if (fetch[0] && coef_done[0]) begin
        read_word <= coef_rdata[0];
      end else if (fetch[1] && coef_done[1]) begin
        read_word <= coef_rdata[1];
      end else if (fetch[0] && snap_done[0]) begin
        read_word <= snap_rdata[0][15:0];
      end else if (fetch[1] && snap_done[1]) begin
        read_word <= snap_rdata[1][15:0];
      end

      if (register_read && command_select[ADDR_MEM_LO]) begin
        mem_high <= '0;
      end else if (fetch[0] && snap_done[0]) begin
        mem_high <= snap_rdata[0][31:16];
      end else if (fetch[1] && snap_done[1]) begin
        mem_high <= snap_rdata[1][31:16];
      end
    end
  end

endmodule
