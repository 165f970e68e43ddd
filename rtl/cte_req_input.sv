// Request input register with a skid register behind a registered req_ready
module cte_req_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        draining,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [39:0] req_addr,
  input  logic [11:0] req_tag,
  input  logic [1:0]  req_op,
  input  logic [1:0]  req_size,
  output logic        head_valid,
  output logic [55:0] head_request,
  input  logic        head_take
);

  logic        transfer;
  logic [55:0] link_request;
  logic        skid_valid;
  logic [55:0] skid_request;
  logic        head_free;
  logic        skid_valid_next;

  assign transfer = req_valid && req_ready;
  assign link_request = {req_addr, req_tag, req_op, req_size};
  assign head_free = !head_valid || head_take;

  // req_ready is a register, so a request can arrive in the cycle in which
  // the head stalls. It then waits in the skid register.
  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free)
      skid_valid_next = 1'b0;
    else if (transfer)
      skid_valid_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= skid_valid || transfer;
      skid_valid <= skid_valid_next;
      req_ready <= !skid_valid_next && !draining;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && skid_valid)
      head_request <= skid_request;
    else if (head_free && transfer)
      head_request <= link_request;
  end

  always_ff @(posedge clk) begin
    if (!head_free && transfer)
      skid_request <= link_request;
  end

endmodule
