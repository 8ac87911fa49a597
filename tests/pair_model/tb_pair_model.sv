// Drives pair_dsp alone from a model stimulus file and writes its outputs line by line.
`timescale 1ns/1ps
module tb_pair_model;
  import phy_pkg::*;

  localparam int MAX_LINES     = 65536;
  localparam int REQUEST_LIMIT = 4000;     // cycles from a request to its acknowledge
  localparam int LEAD_IN       = 3;        // zero symbols before the first line after a reset

  localparam int OP_NONE          = 0;
  localparam int OP_COEF_READ     = 1;
  localparam int OP_COEF_WRITE    = 2;
  localparam int OP_SAVE          = 3;
  localparam int OP_RESTORE       = 4;
  localparam int OP_SNAPSHOT_READ = 5;
  localparam int OP_HISTORY_READ  = 6;
  localparam int OP_CORRELATE     = 7;
  localparam int OP_RESET         = 8;

  localparam int FLAG_IDLE     = 1;
  localparam int FLAG_MASKED   = 2;
  localparam int FLAG_DECISION = 4;
  localparam int FLAG_MSE      = 8;

  // STIMULUS
  int unsigned line_x      [MAX_LINES];
  int unsigned line_own    [MAX_LINES];
  int unsigned line_other  [MAX_LINES];
  int unsigned line_step   [MAX_LINES];
  int unsigned line_adapt  [MAX_LINES];
  int unsigned line_fecho  [MAX_LINES];
  int unsigned line_scale  [MAX_LINES];
  int unsigned line_corr   [MAX_LINES];
  int unsigned line_flags  [MAX_LINES];
  int unsigned line_op     [MAX_LINES];
  int unsigned line_arg    [MAX_LINES];
  int unsigned line_data   [MAX_LINES];
  int unsigned line_idle   [MAX_LINES];
  int          line_count;

  // RESULTS
  int unsigned out_decision [MAX_LINES];
  int unsigned out_error    [MAX_LINES];
  int unsigned out_mse      [MAX_LINES];
  int unsigned out_rdata    [MAX_LINES];
  int unsigned out_flags    [MAX_LINES];
  int          errors = 0;

  task automatic fail(input string message);
    $display("tb_pair_model: FAIL in period %0d: %s", period, message);
    errors++;
    if (errors >= 20) begin
      $display("tb_pair_model: too many failures");
      $finish;
    end
  endtask

  // CLOCK, PHASE AND ROOT GATE
  logic       sysclk = 1'b0;
  logic [2:0] sym_phase = 3'd0;
  int         period = 0;              // symbol period of the coming cycle
  logic       open_run = 1'b0;
  logic       hold = 1'b0;
  logic       gate_enable = 1'b0;
  logic       clk;

  always #4 sysclk = ~sysclk;

  always_ff @(posedge sysclk) begin
    sym_phase <= (sym_phase == 3'd4) ? 3'd0 : sym_phase + 3'd1;
    if (sym_phase == 3'd4) begin
      period <= period + 1;
    end
    gate_enable <= open_run || hold;
  end

  clk_gate u_root_gate (
    .clk         (sysclk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (clk)
  );

  // PARTITION
  logic                rst_n = 1'b1;
  logic [SAMPLE_W-1:0] rx_sample = '0;
  logic [SYMBOL_W-1:0] tx_own = '0;
  logic [SYMBOL_W-1:0] tx_other = '0;
  logic [14:0]         cfg_step = '0;
  logic [4:0]          cfg_adapt = '0;
  logic [7:0]          cfg_fecho_delay = '0;
  logic [11:0]         cfg_slicer_scale = '0;
  logic                cfg_dec_zero = 1'b0;
  logic                cfg_dec_idle = 1'b0;
  logic [2:0]          cfg_corr_shift = '0;
  logic                cfg_precursor = 1'b0;
  logic                hist_capture = 1'b0;
  logic                hist_corr_req = 1'b0;
  logic                hist_corr_done;
  logic                coef_req = 1'b0;
  logic                coef_we = 1'b0;
  logic [6:0]          coef_index = '0;
  logic [COEF_W-1:0]   coef_wdata = '0;
  logic                coef_ack;
  logic [COEF_W-1:0]   coef_rdata;
  logic                snap_req = 1'b0;
  logic [1:0]          snap_op = '0;
  logic [1:0]          snap_slot = '0;
  logic [7:0]          snap_addr = '0;
  logic                snap_ack;
  logic [31:0]         snap_rdata;
  logic [SYMBOL_W-1:0] dec_symbol;
  logic [ERROR_W-1:0]  dec_error;
  logic                dec_valid;
  logic [15:0]         stat_mse;
  logic                stat_busy;
  logic [3:0]          scan_out;

  pair_dsp dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sym_phase        (sym_phase),
    .rx_sample        (rx_sample),
    .tx_own           (tx_own),
    .tx_other         (tx_other),
    .cfg_mu_ffe       (cfg_step[2:0]),
    .cfg_mu_dfe       (cfg_step[5:3]),
    .cfg_mu_echo      (cfg_step[8:6]),
    .cfg_mu_fecho     (cfg_step[11:9]),
    .cfg_mu_next      (cfg_step[14:12]),
    .cfg_adapt        (cfg_adapt),
    .cfg_fecho_delay  (cfg_fecho_delay),
    .cfg_slicer_scale (cfg_slicer_scale),
    .cfg_dec_zero     (cfg_dec_zero),
    .cfg_dec_idle     (cfg_dec_idle),
    .cfg_corr_shift   (cfg_corr_shift),
    .cfg_precursor    (cfg_precursor),
    .hist_capture     (hist_capture),
    .hist_corr_req    (hist_corr_req),
    .hist_corr_done   (hist_corr_done),
    .coef_req         (coef_req),
    .coef_we          (coef_we),
    .coef_index       (coef_index),
    .coef_wdata       (coef_wdata),
    .coef_ack         (coef_ack),
    .coef_rdata       (coef_rdata),
    .snap_req         (snap_req),
    .snap_op          (snap_op),
    .snap_slot        (snap_slot),
    .snap_addr        (snap_addr),
    .snap_ack         (snap_ack),
    .snap_rdata       (snap_rdata),
    .dec_symbol       (dec_symbol),
    .dec_error        (dec_error),
    .dec_valid        (dec_valid),
    .stat_mse         (stat_mse),
    .stat_busy        (stat_busy),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // FILES
  task automatic read_stimulus(input string stimulus_path, input string control_path);
    int    file;
    int    fields;
    int    number;
    string text;
    int unsigned value [12];
    int unsigned control;

    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      $display("tb_pair_model: FAIL cannot open %s", stimulus_path);
      $finish;
    end
    line_count = 0;
    number = 0;
    while ($fgets(text, file) > 0) begin
      number++;
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h", value[0], value[1], value[2],
                       value[3], value[4], value[5], value[6], value[7], value[8], value[9], value[10],
                       value[11]);
      if (fields != 12 || line_count >= MAX_LINES) begin
        $display("tb_pair_model: FAIL %s line %0d does not parse", stimulus_path, number);
        $finish;
      end
      line_x[line_count] = value[0];
      line_own[line_count] = value[1];
      line_other[line_count] = value[2];
      line_step[line_count] = value[3];
      line_adapt[line_count] = value[4];
      line_fecho[line_count] = value[5];
      line_scale[line_count] = value[6];
      line_corr[line_count] = value[7];
      line_flags[line_count] = value[8];
      line_op[line_count] = value[9];
      line_arg[line_count] = value[10];
      line_data[line_count] = value[11];
      line_count++;
    end
    $fclose(file);

    file = $fopen(control_path, "r");
    if (file == 0) begin
      $display("tb_pair_model: FAIL cannot open %s", control_path);
      $finish;
    end
    for (int n = 0; n < line_count; n++) begin
      if ($fscanf(file, "%h", control) != 1) begin
        $display("tb_pair_model: FAIL %s ends at line %0d of %0d", control_path, n, line_count);
        $finish;
      end
      line_idle[n] = control & 1;
    end
    $fclose(file);
    if (line_count == 0) begin
      $display("tb_pair_model: FAIL no stimulus lines");
      $finish;
    end
  endtask

  task automatic write_results(input string path);
    int file;
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("tb_pair_model: FAIL cannot write %s", path);
      $finish;
    end
    for (int n = 0; n < line_count; n++) begin
      $fdisplay(file, "%01h %03h %04h %08h %01h", out_decision[n][2:0], out_error[n][11:0], out_mse[n][15:0],
                out_rdata[n], out_flags[n][3:0]);
    end
    $fclose(file);
  endtask

  // SRAM CONTENTS
  // The model starts with cleared RAMs. The delay line is filled with symbols instead,
  // because no word that was not written since the reset may reach the far-echo sum.
  task automatic fill_rams();
    for (int a = 0; a < 256; a++) begin
      dut.u_hist.u_hist_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = '0;
      dut.u_snapshot.u_snap_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = '0;
      dut.u_fecho.u_fecho_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 16'(((a * 5) % 4 < 2) ? 3'b010 : 3'b110);
    end
  endtask

  // CHIP-SIDE REGISTERS
  // Settings, the sample and the capture flag of a line load at the end of phase 3 of its
  // period, and the transmit symbols of the next line at the end of phase 0. The bench
  // drives on the falling edge after that end, which the partition sees as the same load
  // and which keeps the bench apart from the order of events at the rising edge.
  task automatic wait_phase_end(input int phase);
    do begin
      @(negedge sysclk);
    end while (sym_phase != 3'((phase + 1) % 5));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge sysclk);
  endtask

  task automatic drive_settings(input int n, input bit symbol);
    cfg_step <= 15'(line_step[n]);
    cfg_fecho_delay <= 8'(line_fecho[n]);
    cfg_slicer_scale <= 12'(line_scale[n]);
    cfg_corr_shift <= 3'(line_corr[n]);
    cfg_adapt <= symbol ? 5'(line_adapt[n]) : 5'd0;
    cfg_dec_zero <= symbol ? line_flags[n][0] : 1'b0;
    cfg_dec_idle <= symbol ? line_flags[n][2] : 1'b0;
    hist_capture <= symbol ? line_flags[n][1] : 1'b0;
    cfg_precursor <= symbol ? line_flags[n][3] : 1'b0;  // reset value outside the model's symbols
    rx_sample <= symbol ? 8'(line_x[n]) : 8'd0;
  endtask

  // REQUESTS
  int          request_line = -1;
  int          request_op = OP_NONE;
  bit          masking = 1'b0;

  task automatic raise_request(input int n);
    int op;
    op = line_op[n];
    if (request_line >= 0) begin
      fail($sformatf("line %0d: request of line %0d still running", n, request_line));
      return;
    end
    request_line = n;
    request_op = op;
    coef_we <= (op == OP_COEF_WRITE);
    coef_index <= 7'(line_arg[n]);
    coef_wdata <= 16'(line_data[n]);
    snap_slot <= 2'(line_arg[n]);
    snap_addr <= 8'(line_arg[n]);
    case (op)
      OP_COEF_READ, OP_COEF_WRITE: coef_req <= 1'b1;
      OP_SAVE:          begin snap_op <= SNAP_SAVE;      snap_req <= 1'b1; end
      OP_RESTORE:       begin snap_op <= SNAP_RESTORE;   snap_req <= 1'b1; end
      OP_SNAPSHOT_READ: begin snap_op <= SNAP_READ;      snap_req <= 1'b1; end
      OP_HISTORY_READ:  begin snap_op <= SNAP_READ_HIST; snap_req <= 1'b1; end
      OP_CORRELATE:     hist_corr_req <= 1'b1;
      default:          fail($sformatf("line %0d: unknown op %0d", n, op));
    endcase
    masking <= (op == OP_RESTORE) || (op == OP_CORRELATE);
  endtask

  function automatic logic acknowledged(input int op);
    case (op)
      OP_COEF_READ, OP_COEF_WRITE: return coef_ack;
      OP_CORRELATE:                return hist_corr_done;
      default:                     return snap_ack;
    endcase
  endfunction

  // Follows the register domain: the request falls on the acknowledge, and the root gate
  // hold falls once the acknowledge has fallen.
  task automatic complete_request();
    int n;
    int op;
    int cycles;
    n = request_line;
    op = request_op;
    cycles = 0;
    do begin
      @(negedge sysclk);
      cycles++;
    end while (!acknowledged(op) && cycles < REQUEST_LIMIT);
    if (!acknowledged(op)) begin
      fail($sformatf("line %0d: no acknowledge of op %0d in %0d cycles", n, op, REQUEST_LIMIT));
      $finish;
    end
    case (op)
      OP_COEF_READ:                      out_rdata[n] = 32'(coef_rdata);
      OP_SNAPSHOT_READ, OP_HISTORY_READ: out_rdata[n] = snap_rdata;
      default:                           out_rdata[n] = 0;
    endcase
    masking <= 1'b0;
    coef_req <= 1'b0;
    snap_req <= 1'b0;
    hist_corr_req <= 1'b0;
    do begin
      @(negedge sysclk);
    end while (acknowledged(op));
    hold <= 1'b0;
    request_line = -1;
  endtask

  // OUTPUT MONITOR
  // A decision shows with dec_valid during phase 3 of the period after its line, and the
  // mean-square error after it is taken three cycles later.
  int period_line [int];

  function automatic int line_of(input int p);
    return period_line.exists(p) ? period_line[p] : -1;
  endfunction

  // When the root gate opens, the partition first completes the cycles in which it stopped,
  // so dec_valid is judged from the second period with the clock running.
  int open_cycles = 0;

  always @(posedge sysclk) begin
    int n;
    open_cycles <= gate_enable ? open_cycles + 1 : 0;
    if (rst_n && open_run) begin
      if (dec_valid && sym_phase != 3'd3 && open_cycles >= 5) begin
        fail($sformatf("dec_valid in phase %0d", sym_phase));
      end
      if (sym_phase == 3'd3) begin
        n = line_of(period - 1);
        if (n >= 0) begin
          if (!dec_valid) begin
            fail($sformatf("line %0d: no dec_valid", n));
          end
          out_decision[n] = 32'(dec_symbol);
          out_error[n] = 32'(dec_error);
          out_flags[n] |= FLAG_DECISION | (masking ? FLAG_MASKED : 0);
        end
      end
      if (sym_phase == 3'd1) begin
        n = line_of(period - 2);
        if (n >= 0) begin
          out_mse[n] = 32'(stat_mse);
          out_flags[n] |= FLAG_MSE | (masking ? FLAG_MASKED : 0);
        end
      end
    end
    if (coef_ack && !coef_req && !(request_line >= 0 && (request_op == OP_COEF_READ || request_op == OP_COEF_WRITE))) begin
      fail("coef_ack without a request");
    end
    if (snap_ack && request_line < 0) begin
      fail("snap_ack without a request");
    end
    if (hist_corr_done && request_line < 0) begin
      fail("hist_corr_done without a request");
    end
  end

  // SYMBOL PERIODS
  // One period from its phase 0: line n (or zeros when n < 0), with the transmit symbols of
  // line next. The request of line next rises as the period starts, so that it lands between
  // the update rounds of the two symbols.
  task automatic symbol_period(input int n, input int next);
    int settings_line;
    wait_phase_end(4);
    period_line[period] = n;
    if (next >= 0 && line_op[next] != OP_NONE && line_op[next] != OP_RESET) begin
      raise_request(next);
      fork
        complete_request();
      join_none
    end
    wait_phase_end(0);
    tx_own <= (next >= 0) ? 3'(line_own[next]) : 3'd0;
    tx_other <= (next >= 0) ? 3'(line_other[next]) : 3'd0;
    wait_phase_end(3);
    settings_line = (n >= 0) ? n : ((next >= 0) ? next : 0);
    drive_settings(settings_line, n >= 0);
  endtask

  task automatic drain();
    symbol_period(-1, -1);
    symbol_period(-1, -1);
    wait_phase_end(1);
  endtask

  // IDLE LINES
  // The root gate opens for the access alone, from a different phase each time.
  task automatic idle_line(input int n);
    out_flags[n] = FLAG_IDLE;
    drive_settings(n, 1'b0);
    if (line_op[n] == OP_NONE || line_op[n] == OP_RESET) begin
      return;
    end
    wait_cycles(2 + (n * 3) % 7);
    hold <= 1'b1;
    raise_request(n);
    complete_request();
    wait_cycles(3);
  endtask

  // DATAPATH RESET
  task automatic datapath_reset(input bit running, input bit stop_clock);
    if (running) begin
      drain();
    end
    wait_cycles(1);
    if (request_line >= 0) begin
      fail($sformatf("reset with the request of line %0d running", request_line));
    end
    rst_n <= 1'b0;
    if (stop_clock) begin
      open_run <= 1'b0;
    end
    wait_cycles(7);
    rst_n <= 1'b1;
  endtask

  function automatic int next_running(input int n);
    if (n + 1 < line_count && !line_idle[n + 1] && line_op[n + 1] != OP_RESET) begin
      return n + 1;
    end
    return -1;
  endfunction

  // MAIN SEQUENCE
  initial begin
    string stimulus_path;
    string control_path;
    string output_path;
    bit    running;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("control=%s", control_path)
        || !$value$plusargs("output=%s", output_path)) begin
      $display("tb_pair_model: FAIL needs +stimulus=, +control= and +output=");
      $finish;
    end
    read_stimulus(stimulus_path, control_path);
    for (int n = 0; n < line_count; n++) begin
      out_decision[n] = 0;
      out_error[n] = 0;
      out_mse[n] = 0;
      out_rdata[n] = 0;
      out_flags[n] = 0;
    end
    fill_rams();

    // Pin reset with the root gate closed, released before the clock runs. Flops start at 0
    // in this simulator, so the reset needs a falling edge of its own.
    #1 rst_n = 1'b0;
    wait_cycles(4);
    rst_n <= 1'b1;
    running = 1'b0;

    for (int n = 0; n < line_count; n++) begin
      if (line_op[n] == OP_RESET) begin
        datapath_reset(running, line_idle[n]);
        running = 1'b0;
      end
      if (line_idle[n]) begin
        if (running) begin
          fail($sformatf("line %0d: idle line after running lines without a reset", n));
          break;
        end
        idle_line(n);
      end else begin
        if (!running) begin
          wait_cycles(1);
          open_run <= 1'b1;
          for (int i = 0; i < LEAD_IN - 1; i++) begin
            symbol_period(-1, -1);
          end
          symbol_period(-1, n);
          running = 1'b1;
        end
        symbol_period(n, next_running(n));
      end
    end
    if (running) begin
      drain();
    end
    while (request_line >= 0) begin
      wait_cycles(1);
    end
    write_results(output_path);
    $display("tb_pair_model: %0d lines, %0d failures", line_count, errors);
    if (errors == 0) begin
      $display("tb_pair_model: DONE");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(64'd2_000_000_000);
    $display("tb_pair_model: FAIL watchdog");
    $finish;
  end

endmodule
