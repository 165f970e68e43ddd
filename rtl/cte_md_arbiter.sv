// Weighted round robin between a column's own requests and the lane from the west.
// A round holds two slots for the column (one per slice) and WEST_WEIGHT
// slots for the west lane, which carries the traffic of all slices west of
// the column. A slot whose source has no request goes to the other source
// without advancing the round. The column's one register waits for one lane at
// a time, so a column that skipped its slots would lose its share to the west.
module cte_md_arbiter #(
  parameter int WEST_WEIGHT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic column_request,
  input  logic west_request,
  output logic column_grant,
  output logic west_grant
);

  localparam int SLOTS = WEST_WEIGHT + 2;

  logic [2:0] slot;
  logic [2:0] slot_next;
  logic       column_slot;

  function automatic logic [2:0] wrap(input logic [3:0] value);
    wrap = value >= 4'(SLOTS) ? 3'd0 : value[2:0];
  endfunction

  assign column_slot = slot < 3'd2;

  always_comb begin
    column_grant = 1'b0;
    west_grant = 1'b0;
    slot_next = slot;
    if (enable) begin
      if (column_request && (column_slot || !west_request)) begin
        column_grant = 1'b1;
        if (column_slot)
          slot_next = wrap({1'b0, slot} + 4'd1);
      end else if (west_request) begin
        west_grant = 1'b1;
        if (!column_slot)
          slot_next = wrap({1'b0, slot} + 4'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot <= 3'd0;
    else
      slot <= slot_next;
  end

endmodule
