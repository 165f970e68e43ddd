// Command port registers beside the slice's pins.
// The slice sees a registered ready, so a command that arrives while the
// port is stalled waits in a spare register, and the pins are driven by the
// output register alone. Completions are registered on the way in and dropped
// during the drain window, since they belong to work from before the reset.
module cte_cmd_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        draining,
  input  logic        slice_valid,
  output logic        slice_ready,
  input  logic [67:0] slice_command,
  output logic        slice_held,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [67:0] cmd_command,
  input  logic        cmd_done_valid,
  input  logic [5:0]  cmd_done_id,
  output logic        slice_done_valid,
  output logic [5:0]  slice_done_id
);

  logic        push;
  logic        output_free;
  logic        spare_valid;
  logic        spare_valid_next;
  logic [67:0] spare_command;

  assign push = slice_valid && slice_ready;

  // The output or spare register holds a command of the slice, which the
  // slice's STATUS counts as its own work.
  assign slice_held = cmd_valid || spare_valid;

  assign output_free = !cmd_valid || cmd_ready;

  always_comb begin
    spare_valid_next = spare_valid;
    if (output_free)
      spare_valid_next = 1'b0;
    else if (push)
      spare_valid_next = 1'b1;
  end

  // output and spare registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      spare_valid <= 1'b0;
      slice_ready <= 1'b0;
    end else begin
      if (output_free)
        cmd_valid <= spare_valid || push;
      spare_valid <= spare_valid_next;
      slice_ready <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && spare_valid)
      cmd_command <= spare_command;
    else if (output_free && push)
      cmd_command <= slice_command;
  end

  always_ff @(posedge clk) begin
    if (!output_free && push)
      spare_command <= slice_command;
  end

  // completions
  always_ff @(posedge clk) begin
    if (!rst_n)
      slice_done_valid <= 1'b0;
    else
      slice_done_valid <= cmd_done_valid && !draining;
  end

  always_ff @(posedge clk) begin
    if (cmd_done_valid)
      slice_done_id <= cmd_done_id;
  end

endmodule
