// Reset synchronizer
module cte_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  // The kit's scan flops have no asynchronous reset, so the pin is sampled
  // like any other asynchronous input and the reset is asserted two edges late.
  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    rst_n <= first_stage;
  end

endmodule
