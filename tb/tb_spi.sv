module tb_spi (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  // SETTINGS
  // MOSI changes 10 ns after a rising SCK edge, inside the 20 ns input budget, and MISO is
  // sampled just before the next rising edge.
  real half_ns     = 25.0;
  real mosi_ns     = 10.0;
  real cs_lead_ns  = 25.0;   // chip select fall to the first rising edge
  real cs_lag_ns   = 25.0;   // last rising edge to chip select rise
  real cs_gap_ns   = 50.0;   // chip select high between frames
  real turn_half_ns = 25.0;  // SCK half period from edge 8 to edge 16 of a read

  bit  busy = 1'b0;
  int  frames = 0;

  // Chip select starts low and rises after the pin reset falls, so the frame reset term sees
  // its falling edge as well.
  initial begin
    sck = 1'b0;
    cs_n = 1'b0;
    mosi = 1'b0;
    #(2.0);
    cs_n = 1'b1;
  end

  task automatic fail(input string message);
    tb_top.fail($sformatf("spi: %s", message));
  endtask

  // One frame of up to 32 rising edges. Bits of the word go out most significant first,
  // and the stop count cuts the frame short, as a master that gives up would.
  task automatic frame(input logic [7:0] command, input logic [15:0] data, input int edges,
                       output logic [15:0] read_data);
    logic [23:0] out_bits;
    bit          is_read;
    int          total;

    wait (!busy);
    busy = 1'b1;
    is_read = command[7];
    total = is_read ? 32 : 24;
    out_bits = {command, data};
    read_data = '0;

    if (tb_top.verbose)
      $display("%0.1f ns: spi frame %h %h, %0d edges", $realtime, command, data, edges);
    cs_n = 1'b0;
    mosi = out_bits[23];
    #(cs_lead_ns);
    for (int edge_number = 1; edge_number <= edges && edge_number <= total; edge_number++) begin
      if (edge_number >= 17 && is_read)
        read_data = {read_data[14:0], miso};
      else if (miso !== 1'b0)
        fail($sformatf("MISO %b before rising edge %0d, outside the data bits", miso, edge_number));
      sck = 1'b1;
      if (edge_number == edges || edge_number == total) begin
        #(cs_lag_ns);
        cs_n = 1'b1;
        if (half_ns > cs_lag_ns)
          #(half_ns - cs_lag_ns);
        sck = 1'b0;
      end else begin
        real half;
        half = (is_read && edge_number >= 8 && edge_number < 16) ? turn_half_ns : half_ns;
        #(mosi_ns);
        mosi = (is_read && edge_number >= 8) ? 1'b0 : out_bits[23 - edge_number];
        #(half - mosi_ns);
        sck = 1'b0;
        #(half);
      end
    end
    if (edges == 0)
      cs_n = 1'b1;
    mosi = 1'b0;
    frames = frames + 1;
    #(cs_gap_ns);
    busy = 1'b0;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    frame({1'b0, address}, data, 24, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    frame({1'b1, address}, 16'h0000, 32, data);
  endtask

endmodule
