// Reset synchronizer
module cte_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  // The kit's scan flops have no asynchronous reset, so the pin is sampled
  // like any other asynchronous input and the reset is asserted two edges late.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= async_rst_n;
    rst_n <= meta;
  end

endmodule
