// Top ring node (hop 0) with the ID and SCRATCH registers
module cte_top_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_SCRATCH = 6'd1;
  localparam logic [15:0] TOP_ID = 16'h4354;

  logic [5:0]  reg_addr;
  logic        reg_write;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic [15:0] scratch;

  cte_ring_node u_node (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .reg_addr  (reg_addr),
    .reg_write (reg_write),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      scratch <= 16'd0;
    else if (reg_write && reg_addr == REG_SCRATCH)
      scratch <= reg_wdata;
  end

  always_comb begin
    case (reg_addr)
      REG_ID:      reg_rdata = TOP_ID;
      REG_SCRATCH: reg_rdata = scratch;
      default:     reg_rdata = 16'd0;
    endcase
  end

endmodule
