// Capture gate of one pair's history, which holds the history once timing lock is lost.
module hist_freeze (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,          // partition restart or start of training
  input  logic resume,           // software write
  input  logic lock_lost,
  input  logic capture_request,
  output logic capture,
  output logic frozen
);

  // A loss of lock freezes the history only while it captures, so the frozen words end at the
  // loss and not at an older capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else if (restart || resume) begin
      frozen <= 1'b0;
    end else if (lock_lost && capture_request) begin
      frozen <= 1'b1;
    end
  end

  assign capture = capture_request && !frozen;

endmodule
