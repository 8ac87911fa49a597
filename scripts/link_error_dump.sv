// Study probe, not part of any bench list: bound into both pair partitions of the chip bench
// through scripts/bench_case.py, it writes one line per decision of each pair to
// dump_<instance>.txt when the run has +dump. Fields: decision, error, sample, own and other
// symbols, MSE, adapt bits, the idle-decision flag, FFE taps 0 to 7, b_1, b_2, time in ns.
// scripts/link_error.py reads the files.
module link_error_dump (
  input logic                clk,
  input logic                valid,
  input logic [2:0]          d,
  input logic signed [11:0]  e,
  input logic signed [7:0]   x,
  input logic [2:0]          own,
  input logic [2:0]          other,
  input logic [15:0]         mse,
  input logic [4:0]          adapt,
  input logic                idle,
  input logic signed [11:0]  f0, f1, f2, f3, f4, f5, f6, f7,
  input logic signed [15:0]  b1, b2
);
  int fd = 0;

  initial
    if ($test$plusargs("dump"))
      fd = $fopen($sformatf("dump_%m.txt"), "w");

  always @(posedge clk)
    if (fd != 0 && valid)
      $fwrite(fd, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
              $signed(d), e, x, $signed(own), $signed(other), mse, adapt, idle,
              f0, f1, f2, f3, f4, f5, f6, f7, b1, b2, $time);
endmodule

bind pair_dsp link_error_dump u_link_error_dump (
  .clk (clk), .valid (dec_valid), .d (dec_symbol), .e (dec_error), .x (rx_sample_q),
  .own (own_symbol_now), .other (other_symbol_now), .mse (stat_mse), .adapt (adapt_q), .idle (dec_idle_q),
  .f0 (u_ffe.coefficient[0]), .f1 (u_ffe.coefficient[1]), .f2 (u_ffe.coefficient[2]), .f3 (u_ffe.coefficient[3]),
  .f4 (u_ffe.coefficient[4]), .f5 (u_ffe.coefficient[5]), .f6 (u_ffe.coefficient[6]), .f7 (u_ffe.coefficient[7]),
  .b1 (u_dfe.u_filter.coefficient[0]), .b2 (u_dfe.u_filter.coefficient[1])
);
