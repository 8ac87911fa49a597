`timescale 1ns/1ps
module tb_pair;
  import phy_pkg::*;

  localparam int MAX_LINES     = 8192;
  localparam int REQUEST_LIMIT = 4000;     // cycles from a request to its acknowledge
  localparam int LEAD_IN       = 3;        // zero symbols before the first line after a reset
  localparam int WIDTH         = 164;

  localparam int OP_NONE          = 0;
  localparam int OP_COEF_READ     = 1;
  localparam int OP_COEF_WRITE    = 2;
  localparam int OP_SAVE          = 3;
  localparam int OP_RESTORE       = 4;
  localparam int OP_SNAPSHOT_READ = 5;
  localparam int OP_HISTORY_READ  = 6;
  localparam int OP_CORRELATE     = 7;
  localparam int OP_RESET         = 8;

  localparam int KIND_IDLE = 1;
  localparam int KIND_END  = 15;

  // VECTORS
  logic [WIDTH-1:0] vectors [MAX_LINES];
  int               line_count;

  function automatic int field(input int n, input int low, input int digits);
    return int'((vectors[n] >> (4 * low)) & ((WIDTH'(1) << (4 * digits)) - 1));
  endfunction

  function automatic int kind_of(input int n);      return field(n, 40, 1); endfunction
  function automatic int x_of(input int n);         return field(n, 38, 2); endfunction
  function automatic int own_of(input int n);       return field(n, 37, 1); endfunction
  function automatic int other_of(input int n);     return field(n, 36, 1); endfunction
  function automatic int step_of(input int n);      return field(n, 32, 4); endfunction
  function automatic int adapt_of(input int n);     return field(n, 30, 2); endfunction
  function automatic int fecho_of(input int n);     return field(n, 28, 2); endfunction
  function automatic int scale_of(input int n);     return field(n, 25, 3); endfunction
  function automatic int corr_of(input int n);      return field(n, 24, 1); endfunction
  function automatic int flags_of(input int n);     return field(n, 23, 1); endfunction
  function automatic int op_of(input int n);        return field(n, 22, 1); endfunction
  function automatic int arg_of(input int n);       return field(n, 20, 2); endfunction
  function automatic int data_of(input int n);      return field(n, 16, 4); endfunction
  function automatic int decision_of(input int n);  return field(n, 15, 1); endfunction
  function automatic int error_of(input int n);     return field(n, 12, 3); endfunction
  function automatic int mse_of(input int n);       return field(n, 8, 4); endfunction
  function automatic int rdata_of(input int n);     return field(n, 0, 8); endfunction

  // REPORTING
  int errors = 0;
  int compared_symbols = 0;
  int compared_reads = 0;
  bit decided [MAX_LINES];
  bit averaged [MAX_LINES];
  bit masked [MAX_LINES];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL period %0d: %s", period, message);
    end
  endtask

  // CLOCK, PHASE AND ROOT GATE
  real        period_ns = 8.0;
  logic       sysclk = 1'b0;
  logic [2:0] sym_phase = 3'd0;
  int         period = 0;              // symbol period of the coming cycle
  logic       open_run = 1'b0;
  logic       hold = 1'b0;
  logic       gate_enable = 1'b0;
  logic       clk;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      sysclk = ~sysclk;
    end
  end

  always_ff @(posedge sysclk) begin
    sym_phase <= (sym_phase >= 3'd4) ? 3'd0 : sym_phase + 3'd1;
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

  // VECTOR FILE
  task automatic read_vectors();
    string path;
    path = "tests/cases/pair_vectors.hex";
    void'($value$plusargs("vectors=%s", path));
    for (int n = 0; n < MAX_LINES; n++) begin
      vectors[n] = '1;
      decided[n] = 1'b0;
      averaged[n] = 1'b0;
      masked[n] = 1'b0;
    end
    $readmemh(path, vectors);
    line_count = -1;
    for (int n = 0; n < MAX_LINES; n++) begin
      if (kind_of(n) == KIND_END) begin
        line_count = n;
        break;
      end
    end
    if (line_count <= 0) begin
      $display("BENCH FAIL %s holds no lines or no end line", path);
      $finish;
    end
    $display("tb_pair: %0d lines from %s", line_count, path);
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
    int flags;
    flags = flags_of(n);
    cfg_step <= 15'(step_of(n));
    cfg_fecho_delay <= 8'(fecho_of(n));
    cfg_slicer_scale <= 12'(scale_of(n));
    cfg_corr_shift <= 3'(corr_of(n));
    cfg_adapt <= symbol ? 5'(adapt_of(n)) : 5'd0;
    cfg_dec_zero <= symbol ? flags[0] : 1'b0;
    cfg_dec_idle <= symbol ? flags[2] : 1'b0;
    hist_capture <= symbol ? flags[1] : 1'b0;
    cfg_precursor <= symbol ? flags[3] : 1'b0;
    rx_sample <= symbol ? 8'(x_of(n)) : 8'd0;
  endtask

  // REQUESTS
  int request_line = -1;
  int request_op = OP_NONE;
  bit masking = 1'b0;

  task automatic raise_request(input int n);
    int op;
    op = op_of(n);
    if (request_line >= 0) begin
      fail($sformatf("line %0d: request of line %0d still running", n, request_line));
      return;
    end
    request_line = n;
    request_op = op;
    coef_we <= (op == OP_COEF_WRITE);
    coef_index <= 7'(arg_of(n));
    coef_wdata <= 16'(data_of(n));
    snap_slot <= 2'(arg_of(n));
    snap_addr <= 8'(arg_of(n));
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
    int          n;
    int          op;
    int          cycles;
    int unsigned seen;
    n = request_line;
    op = request_op;
    cycles = 0;
    do begin
      @(negedge sysclk);
      cycles++;
    end while (!acknowledged(op) && cycles < REQUEST_LIMIT);
    if (!acknowledged(op)) begin
      fail($sformatf("line %0d: no acknowledge of op %0d in %0d cycles", n, op, REQUEST_LIMIT));
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
    case (op)
      OP_COEF_READ:                      seen = 32'(coef_rdata);
      OP_SNAPSHOT_READ, OP_HISTORY_READ: seen = snap_rdata;
      default:                           seen = 0;
    endcase
    if (op == OP_COEF_READ || op == OP_SNAPSHOT_READ || op == OP_HISTORY_READ) begin
      compared_reads++;
      if (seen != 32'(rdata_of(n))) begin
        fail($sformatf("line %0d: op %0d at %02h reads %08h, model %08h", n + 1, op, arg_of(n), seen, 32'(rdata_of(n))));
      end
    end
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
  // mean-square error after it is taken three cycles later. Restores and correlations leave
  // free the symbol at which they land, so the lines that they overlap are not compared.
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
          decided[n] = 1'b1;
          masked[n] |= masking;
          if (!dec_valid) begin
            fail($sformatf("line %0d: no dec_valid", n + 1));
          end else if (!masked[n]) begin
            compared_symbols++;
            if (32'(dec_symbol) != decision_of(n) || 32'(dec_error) != error_of(n)) begin
              fail($sformatf("line %0d: d %h e %03h, model d %0h e %03h", n + 1, dec_symbol, dec_error,
                             decision_of(n), error_of(n)));
            end
          end
        end
      end
      if (sym_phase == 3'd1) begin
        n = line_of(period - 2);
        if (n >= 0) begin
          averaged[n] = 1'b1;
          masked[n] |= masking;
          if (!masked[n] && 32'(stat_mse) != mse_of(n)) begin
            fail($sformatf("line %0d: mse %04h, model %04h", n + 1, stat_mse, mse_of(n)));
          end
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
    if (next >= 0 && op_of(next) != OP_NONE && op_of(next) != OP_RESET) begin
      raise_request(next);
      fork
        complete_request();
      join_none
    end
    wait_phase_end(0);
    tx_own <= (next >= 0) ? 3'(own_of(next)) : 3'd0;
    tx_other <= (next >= 0) ? 3'(other_of(next)) : 3'd0;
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
    drive_settings(n, 1'b0);
    if (op_of(n) == OP_NONE || op_of(n) == OP_RESET) begin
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
      fail($sformatf("reset with the request of line %0d running", request_line + 1));
    end
    rst_n <= 1'b0;
    if (stop_clock) begin
      open_run <= 1'b0;
    end
    wait_cycles(7);
    rst_n <= 1'b1;
  endtask

  function automatic int next_running(input int n);
    if (n + 1 < line_count && kind_of(n + 1) != KIND_IDLE && op_of(n + 1) != OP_RESET) begin
      return n + 1;
    end
    return -1;
  endfunction

  // MAIN SEQUENCE
  initial begin
    bit running;
    read_vectors();

    // Pin reset with the root gate closed, released before the clock runs. The reset falls
    // after time 0, so that a two-state start of any value sees the edge.
    #1 rst_n = 1'b0;
    wait_cycles(4);
    rst_n <= 1'b1;
    running = 1'b0;

    for (int n = 0; n < line_count; n++) begin
      if (op_of(n) == OP_RESET) begin
        datapath_reset(running, kind_of(n) == KIND_IDLE);
        running = 1'b0;
      end
      if (kind_of(n) == KIND_IDLE) begin
        if (running) begin
          fail($sformatf("line %0d: idle line after running lines without a reset", n + 1));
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

    // Every symbol line must have shown a decision and a mean-square error.
    for (int n = 0; n < line_count; n++) begin
      if (kind_of(n) != KIND_IDLE && !(decided[n] && averaged[n])) begin
        fail($sformatf("line %0d: no decision or no mean-square error", n + 1));
      end
    end
    $display("tb_pair: compared %0d symbols and %0d reads", compared_symbols, compared_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(64'd5_000_000);
    $display("BENCH FAIL watchdog at 5 ms");
    $finish;
  end

endmodule
