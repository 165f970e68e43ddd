// Request distributor: slice select, per-slice credits and the broadcast register.
// The head request goes out when its slice holds a credit, otherwise it holds
// the link, so requests leave in order. Each slice returns a credit pulse per
// freed input-queue entry, and its busy keeps its clock running while the
// pulse is high.
module cte_distributor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [55:0] head_request,
  output logic        head_take,
  input  logic [7:0]  slice_credit,
  output logic [7:0]  broadcast_valid,
  output logic [55:0] broadcast_request,
  output logic [7:0]  launch
);

  localparam logic [2:0] CREDITS = 3'd6;

  // slice select
  logic [39:0] addr;
  logic [2:0]  fold;
  logic [2:0]  slice;

  assign addr = head_request[55:16];

  always_comb begin
    fold = addr[8:6];
    for (int k = 0; k < 10; k++)
      fold = fold ^ addr[10 + 3 * k +: 3];
  end

  assign slice = fold;

  // credit check
  logic [7:0][2:0] credit;
  logic [7:0] has_credit;
  logic [7:0] credit_back;

  always_comb begin
    for (int i = 0; i < 8; i++)
      has_credit[i] = credit[i] != 3'd0;
  end

  assign head_take = head_valid && has_credit[slice];

  always_comb begin
    launch = 8'd0;
    launch[slice] = head_take;
  end

  // credit counters
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_back <= 8'd0;
    else
      credit_back <= slice_credit;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n)
        credit[i] <= CREDITS;
      else if (launch[i] && !credit_back[i])
        credit[i] <= credit[i] - 3'd1;
      else if (!launch[i] && credit_back[i])
        credit[i] <= credit[i] + 3'd1;
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n)
      broadcast_valid <= 8'd0;
    else
      broadcast_valid <= launch;
  end

  always_ff @(posedge clk) begin
    if (head_take)
      broadcast_request <= head_request;
  end

endmodule
