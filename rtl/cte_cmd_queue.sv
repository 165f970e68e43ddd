// Command output register with a four-entry queue behind it
module cte_cmd_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [67:0] push_cmd,
  input  logic        ready,
  output logic        out_valid,
  output logic [67:0] out_cmd,
  output logic [2:0]  count
);

  logic [67:0] entries [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  queued;
  logic        out_free;
  logic        from_queue;
  logic        to_output;
  logic        to_queue;

  assign out_free = !out_valid || ready;
  assign from_queue = out_free && queued != 3'd0;
  assign to_output = out_free && queued == 3'd0 && push;
  assign to_queue = push && !to_output;
  assign count = queued + 3'(out_valid);

  // Output register
  always_ff @(posedge clk) begin
    if (from_queue) out_cmd <= entries[head];
    else if (to_output) out_cmd <= push_cmd;
  end

  always_ff @(posedge clk) begin
    if (to_queue) entries[tail] <= push_cmd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      head <= 2'd0;
      tail <= 2'd0;
      queued <= 3'd0;
    end else begin
      if (out_free) out_valid <= from_queue || to_output;
      if (from_queue) head <= head + 2'd1;
      if (to_queue) tail <= tail + 2'd1;
      queued <= queued + 3'(to_queue) - 3'(from_queue);
    end
  end

endmodule
