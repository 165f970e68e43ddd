// Metadata crossbar column node, serving slice COLUMN (north) and COLUMN+4 (south).
// The two slices take turns to load the column's input register, where each
// request gets the slice number in front of its address and id. It then joins
// lane addr[1] (the metadata port) through a weighted round robin with the
// lane from the west. Responses come straight from the port registers on the
// east edge into one response register that drives both slices. Every
// register here takes a word only when empty, so no ready signal runs through
// more than one hop.
module cte_md_node #(
  parameter int COLUMN = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  // north slice
  input  logic                 north_req_valid,
  output logic                 north_req_ready,
  input  logic                 north_req_write,
  input  logic [32:0]          north_req_addr,
  input  logic [127:0]         north_req_data,
  input  logic [2:0]           north_req_id,
  output logic                 north_rsp_valid,
  input  logic                 north_rsp_ready,
  output logic [127:0]         north_rsp_data,
  output logic [2:0]           north_rsp_id,
  // south slice
  input  logic                 south_req_valid,
  output logic                 south_req_ready,
  input  logic                 south_req_write,
  input  logic [32:0]          south_req_addr,
  input  logic [127:0]         south_req_data,
  input  logic [2:0]           south_req_id,
  output logic                 south_rsp_valid,
  input  logic                 south_rsp_ready,
  output logic [127:0]         south_rsp_data,
  output logic [2:0]           south_rsp_id,
  // request lanes
  input  logic [1:0]           west_req_valid,
  input  logic [1:0][170:0]    west_req_word,
  output logic [1:0]           west_req_take,
  output logic [1:0]           east_req_valid,
  output logic [1:0][170:0]    east_req_word,
  input  logic [1:0]           east_req_take,
  // responses from the port registers
  input  logic [1:0]           port_rsp_valid,
  input  logic [1:0][133:0]    port_rsp_word,
  output logic [1:0]           port_rsp_take,
  // the column input register holds a word of the north or the south slice
  output logic                 north_held,
  output logic                 south_held
);

  localparam logic [2:0] NORTH_SLICE = 3'(COLUMN);
  localparam logic [2:0] SOUTH_SLICE = 3'(COLUMN + 4);

  // column input register
  logic         column_valid;
  logic [170:0] column_word;
  logic         column_taken;
  logic         column_free;
  logic         north_load;
  logic         south_load;
  logic         north_want;
  logic         south_want;
  logic         prefer_south;

  assign north_load = north_req_valid && north_req_ready;
  assign south_load = south_req_valid && south_req_ready;
  assign column_free = !((column_valid && !column_taken) || north_load || south_load);
  assign north_want = north_req_valid && !north_load;
  assign south_want = south_req_valid && !south_load;

  // Exactly one slice holds ready while the register will be free: the one
  // with a request, or by turn when both or neither have one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      north_req_ready <= 1'b0;
      south_req_ready <= 1'b0;
      prefer_south <= 1'b0;
    end else begin
      column_valid <= !column_free;
      north_req_ready <= column_free && (north_want ? !(south_want && prefer_south) : !(south_want || prefer_south));
      south_req_ready <= column_free && (south_want ? !(north_want && !prefer_south) : !(north_want || !prefer_south));
      if (north_load)
        prefer_south <= 1'b1;
      else if (south_load)
        prefer_south <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (north_load)
      column_word <= {north_req_write, NORTH_SLICE, north_req_addr, north_req_data, NORTH_SLICE, north_req_id};
    else if (south_load)
      column_word <= {south_req_write, SOUTH_SLICE, south_req_addr, south_req_data, SOUTH_SLICE, south_req_id};
  end

  // request lanes, one per metadata port
  logic [1:0] column_grant;

  for (genvar j = 0; j < 2; j++) begin : gen_req_lane
    logic lane_valid;
    logic column_request;
    logic west_request;
    logic west_grant;

    assign column_request = column_valid && column_word[135] == 1'(j);
    assign west_request = COLUMN > 0 && west_req_valid[j];

    cte_md_arbiter #(
      .WEST_WEIGHT (2 * COLUMN)
    ) u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .enable         (!lane_valid),
      .column_request (column_request),
      .west_request   (west_request),
      .column_grant   (column_grant[j]),
      .west_grant     (west_grant)
    );

    assign west_req_take[j] = west_grant;

    always_ff @(posedge clk) begin
      if (!rst_n)
        lane_valid <= 1'b0;
      else if (lane_valid)
        lane_valid <= !east_req_take[j];
      else
        lane_valid <= west_grant || column_grant[j];
    end

    always_ff @(posedge clk) begin
      if (west_grant)
        east_req_word[j] <= west_req_word[j];
      else if (column_grant[j])
        east_req_word[j] <= column_word;
    end

    assign east_req_valid[j] = lane_valid;
  end

  assign column_taken = |column_grant;
  assign north_held = column_valid && column_word[5:3] == NORTH_SLICE;
  assign south_held = column_valid && column_word[5:3] == SOUTH_SLICE;

  // responses for this column
  logic [1:0] for_north;
  logic [1:0] for_south;
  logic [1:0] for_column;
  logic [1:0] pick;
  logic       response_load;
  logic       response_turn;
  logic [127:0] response_data;
  logic [2:0]   response_id;

  for (genvar j = 0; j < 2; j++) begin : gen_rsp
    assign for_north[j] = port_rsp_valid[j] && port_rsp_word[j][5:3] == NORTH_SLICE;
    assign for_south[j] = port_rsp_valid[j] && port_rsp_word[j][5:3] == SOUTH_SLICE;
  end

  assign for_column = for_north | for_south;

  // Both ports can answer this column in the same cycle. The ports then take
  // turns, and the other response waits in its port register.
  always_comb begin
    pick = 2'b00;
    if (!north_rsp_valid && !south_rsp_valid) begin
      if (for_column[0] && (!for_column[1] || !response_turn))
        pick = 2'b01;
      else if (for_column[1])
        pick = 2'b10;
    end
  end

  assign port_rsp_take = pick;
  assign response_load = |pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_rsp_valid <= 1'b0;
      south_rsp_valid <= 1'b0;
      response_turn <= 1'b0;
    end else begin
      if (north_rsp_valid)
        north_rsp_valid <= !north_rsp_ready;
      else
        north_rsp_valid <= |(pick & for_north);
      if (south_rsp_valid)
        south_rsp_valid <= !south_rsp_ready;
      else
        south_rsp_valid <= |(pick & for_south);
      if (response_load)
        response_turn <= pick[0];
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      response_data <= pick[1] ? port_rsp_word[1][133:6] : port_rsp_word[0][133:6];
      response_id <= pick[1] ? port_rsp_word[1][2:0] : port_rsp_word[0][2:0];
    end
  end

  assign north_rsp_data = response_data;
  assign south_rsp_data = response_data;
  assign north_rsp_id = response_id;
  assign south_rsp_id = response_id;

endmodule
