// Weighted round robin over the west lane and the two slices of a column.
// One round holds a slot for each slice and WEST_WEIGHT slots for the west
// lane, which carries the traffic of all slices west of the column. Empty
// slots are skipped.
module cte_md_arbiter #(
  parameter int WEST_WEIGHT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic west_request,
  input  logic north_request,
  input  logic south_request,
  output logic west_grant,
  output logic north_grant,
  output logic south_grant
);

  localparam int SLOTS = WEST_WEIGHT + 2;
  localparam logic [2:0] NORTH_SLOT = 3'd0;
  localparam logic [2:0] SOUTH_SLOT = 3'd1;

  logic [2:0] slot;
  logic [2:0] slot_next;

  function automatic logic [2:0] wrap(input logic [3:0] value);
    wrap = value >= 4'(SLOTS) ? 3'd0 : value[2:0];
  endfunction

  // The order from each slot follows the round: north, south, then the west slots.
  always_comb begin
    west_grant = 1'b0;
    north_grant = 1'b0;
    south_grant = 1'b0;
    slot_next = slot;
    if (slot == NORTH_SLOT) begin
      if (north_request) begin
        north_grant = 1'b1;
        slot_next = SOUTH_SLOT;
      end else if (south_request) begin
        south_grant = 1'b1;
        slot_next = wrap(4'd2);
      end else if (west_request) begin
        west_grant = 1'b1;
        slot_next = wrap(4'd3);
      end
    end else if (slot == SOUTH_SLOT) begin
      if (south_request) begin
        south_grant = 1'b1;
        slot_next = wrap(4'd2);
      end else if (west_request) begin
        west_grant = 1'b1;
        slot_next = wrap(4'd3);
      end else if (north_request) begin
        north_grant = 1'b1;
        slot_next = SOUTH_SLOT;
      end
    end else begin
      if (west_request) begin
        west_grant = 1'b1;
        slot_next = wrap({1'b0, slot} + 4'd1);
      end else if (north_request) begin
        north_grant = 1'b1;
        slot_next = SOUTH_SLOT;
      end else if (south_request) begin
        south_grant = 1'b1;
        slot_next = wrap(4'd2);
      end
    end
    if (!enable) begin
      west_grant = 1'b0;
      north_grant = 1'b0;
      south_grant = 1'b0;
      slot_next = slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot <= NORTH_SLOT;
    else
      slot <= slot_next;
  end

endmodule
