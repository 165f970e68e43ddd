// Reset synchronizers, reset stages to the slices and the drain window.
// Both reset pins are asynchronous, so each is synchronized into its own
// clock and then registered once more per slice. The top's core logic takes
// the synchronizer output itself, so that its port valids and readies fall
// within three cycles of the pin. After a core reset req_ready is held low for
// DRAIN_CYCLES. The root gates are held open during either reset, for
// RESET_HOLD cycles after it and through the drain window.
module cte_reset_ctrl (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_pin_n,
  input  logic       ring_rst_pin_n,
  output logic       core_rst_n,
  output logic [7:0] slice_core_rst_n,
  output logic       ring_rst_n,
  output logic [7:0] slice_ring_rst_n,
  output logic       gate_reset,
  output logic       draining
);

  localparam int RESET_HOLD = 15;
  localparam int DRAIN_CYCLES = 256;

  // core domain
  logic core_rst_sync_n;

  cte_reset_sync u_core_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_pin_n),
    .rst_n       (core_rst_sync_n)
  );

  assign core_rst_n = core_rst_sync_n;

  always_ff @(posedge core_clk) begin
    slice_core_rst_n <= {8{core_rst_sync_n}};
  end

  // ring domain
  logic ring_rst_sync_n;

  cte_reset_sync u_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_pin_n),
    .rst_n       (ring_rst_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_n <= ring_rst_sync_n;
    slice_ring_rst_n <= {8{ring_rst_sync_n}};
  end

  // ring reset as seen on core_clk, for the root gates
  logic ring_rst_core_n;

  cte_sync u_ring_to_core (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_core_n)
  );

  // drain window after a core reset
  logic [7:0] drain_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_count <= 8'(DRAIN_CYCLES - 1);
      draining <= 1'b1;
    end else begin
      if (drain_count != 8'd0)
        drain_count <= drain_count - 8'd1;
      draining <= drain_count != 8'd0;
    end
  end

  // gate hold after either reset
  logic [3:0] hold_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !ring_rst_core_n) begin
      hold_count <= 4'(RESET_HOLD);
      gate_reset <= 1'b1;
    end else begin
      if (hold_count != 4'd0)
        hold_count <= hold_count - 4'd1;
      gate_reset <= hold_count != 4'd0 || draining;
    end
  end

endmodule
