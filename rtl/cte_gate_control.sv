// Root clock gate enables, one per slice
module cte_gate_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] launch,
  input  logic [7:0] broadcast_valid,
  input  logic [7:0] slice_busy,
  input  logic [7:0] ring_wake,
  input  logic       gate_reset,
  output logic [7:0] gate_enable
);

  // ring_wake synchronizers
  logic [7:0] wake;

  for (genvar i = 0; i < 8; i++) begin : gen_wake
    cte_sync u_wake_sync (
      .clk (clk),
      .d   (ring_wake[i]),
      .q   (wake[i])
    );
  end

  // Keep the gate open for the cycle of a launch and the three after it, by
  // then the slice's own busy has risen.
  logic [1:0][7:0] launch_history;
  logic [7:0] keep_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_history[0] <= 8'd0;
      launch_history[1] <= 8'd0;
      keep_open <= 8'd0;
    end else begin
      launch_history[0] <= broadcast_valid;
      launch_history[1] <= launch_history[0];
      keep_open <= launch | broadcast_valid | launch_history[0] | launch_history[1] | wake;
    end
  end

  assign gate_enable = keep_open | slice_busy | {8{gate_reset}};

endmodule
