// Slice input queue. Entries are read in order for lookup and freed only when
// their request leaves the pipeline, so a squashed request is read again from here.
// A request released by the displacement controller was already rewound, so its
// free does not count against the dispatched entries.
module cte_input_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [54:0] push_req,
  output logic        dispatch_valid,
  output logic [54:0] dispatch_req,
  input  logic        dispatch_take,
  input  logic        rewind,
  input  logic        free,
  output logic        empty,
  output logic        credit
);

  localparam int DEPTH = 6;

  logic [54:0] entries [DEPTH];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  count;
  logic [2:0]  dispatched;
  logic [2:0]  read_index;

  function automatic logic [2:0] advance(input logic [2:0] index, input logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, index} + {1'b0, step};
    advance = (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  assign read_index = advance(head, dispatched);
  assign dispatch_valid = dispatched != count;
  assign dispatch_req = entries[read_index];
  assign empty = count == 3'd0;

  // Storage
  always_ff @(posedge clk) begin
    if (push) entries[tail] <= push_req;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 3'd0;
      dispatched <= 3'd0;
      credit <= 1'b0;
    end else begin
      credit <= free;
      if (push) tail <= advance(tail, 3'd1);
      if (free) head <= advance(head, 3'd1);
      count <= count + 3'(push) - 3'(free);
      if (rewind) dispatched <= 3'd0;
      else dispatched <= dispatched + 3'(dispatch_take) - 3'(free && dispatched != 3'd0);
    end
  end

endmodule
