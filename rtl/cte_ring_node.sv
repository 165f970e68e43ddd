// Ring node: frame decode, hop count and register access for its owner.
// Every word passes through one register. The first valid word after an idle
// cycle is a header, and the word right after it is the frame's data word.
// A header with done clear and hop count zero addresses this node, so we set
// done, then on the data word either hand a write to the owner or replace
// the word with the owner's read data.
module cte_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [5:0]  reg_addr,
  output logic        reg_write,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  logic        armed;
  logic        accepted;
  logic        header;
  logic        data_word;
  logic [1:0]  op;
  logic [3:0]  hop;
  logic        done;
  logic        target;
  logic        header_last;
  logic        target_read;
  logic        target_write;
  logic [15:0] next_data;

  // A frame cut by a reset must be lost whole, so after a reset we drop words
  // until the first idle cycle. The reset tracks the input so that a header
  // right after the reset is still taken.
  always_ff @(posedge clk) begin
    if (!rst_n)
      armed <= !in_valid;
    else if (!in_valid)
      armed <= 1'b1;
  end

  // header fields
  assign accepted = in_valid && armed;
  assign header = accepted && !out_valid;
  assign data_word = accepted && header_last;
  assign op = in_data[15:14];
  assign hop = in_data[13:10];
  assign done = in_data[3];
  assign target = (op == OP_READ || op == OP_WRITE) && !done && hop == 4'd0;

  // owner access on the data word
  assign reg_write = data_word && target_write;
  assign reg_wdata = in_data;

  always_comb begin
    next_data = in_data;
    if (header && target)
      next_data[3] = 1'b1;
    else if (header && !done)
      next_data[13:10] = hop - 4'd1;
    else if (data_word && target_read)
      next_data = reg_rdata;
  end

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      header_last <= 1'b0;
      target_read <= 1'b0;
      target_write <= 1'b0;
    end else begin
      out_valid <= accepted;
      header_last <= header;
      target_read <= header && target && op == OP_READ;
      target_write <= header && target && op == OP_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (header)
      reg_addr <= in_data[9:4];
  end

  always_ff @(posedge clk) begin
    out_data <= next_data;
  end

endmodule
