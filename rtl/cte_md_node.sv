// Metadata crossbar column node, serving slice COLUMN (north) and COLUMN+4 (south).
// Requests of each slice enter an input register, get the slice number in
// front of address and id, and join lane addr[1] (the metadata port) through
// a weighted round robin with the lane from the west. Responses come straight
// from the port registers on the east edge, and the node whose slice a
// response names takes it. Every register here takes a word only when empty,
// so no ready signal runs through more than one hop.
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
  output logic [1:0]           port_rsp_take
);

  localparam logic [2:0] NORTH_SLICE = 3'(COLUMN);
  localparam logic [2:0] SOUTH_SLICE = 3'(COLUMN + 4);

  // slice input registers
  logic         north_valid;
  logic [170:0] north_word;
  logic         north_taken;
  logic         south_valid;
  logic [170:0] south_word;
  logic         south_taken;
  logic         north_load;
  logic         south_load;

  assign north_load = north_req_valid && north_req_ready;
  assign south_load = south_req_valid && south_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      north_req_ready <= 1'b0;
      south_valid <= 1'b0;
      south_req_ready <= 1'b0;
    end else begin
      north_valid <= (north_valid && !north_taken) || north_load;
      north_req_ready <= !((north_valid && !north_taken) || north_load);
      south_valid <= (south_valid && !south_taken) || south_load;
      south_req_ready <= !((south_valid && !south_taken) || south_load);
    end
  end

  always_ff @(posedge clk) begin
    if (north_load)
      north_word <= {north_req_write, NORTH_SLICE, north_req_addr, north_req_data, NORTH_SLICE, north_req_id};
    if (south_load)
      south_word <= {south_req_write, SOUTH_SLICE, south_req_addr, south_req_data, SOUTH_SLICE, south_req_id};
  end

  // request lanes, one per metadata port
  logic [1:0] north_grant;
  logic [1:0] south_grant;

  for (genvar j = 0; j < 2; j++) begin : gen_req_lane
    logic lane_valid;
    logic west_request;
    logic west_grant;
    logic north_request;
    logic south_request;

    assign west_request = COLUMN > 0 && west_req_valid[j];
    assign north_request = north_valid && north_word[135] == 1'(j);
    assign south_request = south_valid && south_word[135] == 1'(j);

    cte_md_arbiter #(
      .WEST_WEIGHT (2 * COLUMN)
    ) u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .enable        (!lane_valid),
      .west_request  (west_request),
      .north_request (north_request),
      .south_request (south_request),
      .west_grant    (west_grant),
      .north_grant   (north_grant[j]),
      .south_grant   (south_grant[j])
    );

    assign west_req_take[j] = west_grant;

    always_ff @(posedge clk) begin
      if (!rst_n)
        lane_valid <= 1'b0;
      else if (lane_valid)
        lane_valid <= !east_req_take[j];
      else
        lane_valid <= west_grant || north_grant[j] || south_grant[j];
    end

    always_ff @(posedge clk) begin
      if (west_grant)
        east_req_word[j] <= west_req_word[j];
      else if (north_grant[j])
        east_req_word[j] <= north_word;
      else if (south_grant[j])
        east_req_word[j] <= south_word;
    end

    assign east_req_valid[j] = lane_valid;
  end

  assign north_taken = |north_grant;
  assign south_taken = |south_grant;

  // responses for this column
  logic [1:0] for_north;
  logic [1:0] for_south;
  logic [1:0] north_pick;
  logic [1:0] south_pick;

  for (genvar j = 0; j < 2; j++) begin : gen_rsp
    assign for_north[j] = port_rsp_valid[j] && port_rsp_word[j][5:3] == NORTH_SLICE;
    assign for_south[j] = port_rsp_valid[j] && port_rsp_word[j][5:3] == SOUTH_SLICE;
  end

  assign port_rsp_take = north_pick | south_pick;

  // Both ports can answer one slice in the same cycle. The ports then take
  // turns, and the other response waits in its port register.
  logic north_turn;
  logic south_turn;
  logic north_load_rsp;
  logic south_load_rsp;

  always_comb begin
    north_pick = 2'b00;
    if (!north_rsp_valid) begin
      if (for_north[0] && (!for_north[1] || !north_turn))
        north_pick = 2'b01;
      else if (for_north[1])
        north_pick = 2'b10;
    end
    south_pick = 2'b00;
    if (!south_rsp_valid) begin
      if (for_south[0] && (!for_south[1] || !south_turn))
        south_pick = 2'b01;
      else if (for_south[1])
        south_pick = 2'b10;
    end
  end

  assign north_load_rsp = |north_pick;
  assign south_load_rsp = |south_pick;

  // slice response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_rsp_valid <= 1'b0;
      south_rsp_valid <= 1'b0;
      north_turn <= 1'b0;
      south_turn <= 1'b0;
    end else begin
      if (north_rsp_valid)
        north_rsp_valid <= !north_rsp_ready;
      else
        north_rsp_valid <= north_load_rsp;
      if (south_rsp_valid)
        south_rsp_valid <= !south_rsp_ready;
      else
        south_rsp_valid <= south_load_rsp;
      if (north_load_rsp)
        north_turn <= north_pick[0];
      if (south_load_rsp)
        south_turn <= south_pick[0];
    end
  end

  always_ff @(posedge clk) begin
    if (north_load_rsp) begin
      north_rsp_data <= north_pick[1] ? port_rsp_word[1][133:6] : port_rsp_word[0][133:6];
      north_rsp_id <= north_pick[1] ? port_rsp_word[1][2:0] : port_rsp_word[0][2:0];
    end
    if (south_load_rsp) begin
      south_rsp_data <= south_pick[1] ? port_rsp_word[1][133:6] : port_rsp_word[0][133:6];
      south_rsp_id <= south_pick[1] ? port_rsp_word[1][2:0] : port_rsp_word[0][2:0];
    end
  end

endmodule
