// Replay queue: requests that missed, or that must stay behind one that did, in order.
// Entries are read for replay at an offset from the head, so they can follow each
// other through the pipeline.
module cte_replay_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [54:0]  push_req,
  input  logic         pop,
  input  logic [1:0]   read_offset,
  output logic [54:0]  read_req,
  output logic [2:0]   count,
  output logic [3:0]   entry_valid,
  output logic [119:0] entry_set
);

  logic [54:0] entries [4];
  logic [1:0]  head;
  logic [1:0]  tail;

  assign read_req = entries[head + read_offset];

  genvar e;
  generate
    for (e = 0; e < 4; e++) begin : g_entry
      logic [1:0] offset;

      assign offset = 2'(e) - head;
      assign entry_valid[e] = {1'b0, offset} < count;
      assign entry_set[30*e +: 30] = entries[e][39:10];
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (push) entries[tail] <= push_req;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) tail <= tail + 2'd1;
      if (pop) head <= head + 2'd1;
      count <= count + 3'(push) - 3'(pop);
    end
  end

endmodule
