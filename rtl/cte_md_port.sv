// Metadata port registers on the east edge
module cte_md_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         draining,
  // lane from the crossbar
  input  logic         lane_req_valid,
  input  logic [170:0] lane_req_word,
  output logic         lane_req_take,
  output logic         lane_rsp_valid,
  output logic [133:0] lane_rsp_word,
  input  logic         lane_rsp_take,
  // pins
  output logic         md_req_valid,
  input  logic         md_req_ready,
  output logic         md_req_write,
  output logic [35:0]  md_req_addr,
  output logic [127:0] md_req_data,
  output logic [5:0]   md_req_id,
  input  logic         md_rsp_valid,
  output logic         md_rsp_ready,
  input  logic [127:0] md_rsp_data,
  input  logic [5:0]   md_rsp_id
);

  // request register
  assign lane_req_take = lane_req_valid && !md_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      md_req_valid <= 1'b0;
    else if (md_req_valid)
      md_req_valid <= !md_req_ready;
    else
      md_req_valid <= lane_req_valid;
  end

  always_ff @(posedge clk) begin
    if (lane_req_take)
      {md_req_write, md_req_addr, md_req_data, md_req_id} <= lane_req_word;
  end

  // Responses taken in the drain window answer work from before the core
  // reset, so they are dropped here.
  logic rsp_load;
  logic rsp_valid_next;

  assign rsp_load = md_rsp_valid && md_rsp_ready && !draining;
  assign rsp_valid_next = (lane_rsp_valid && !lane_rsp_take) || rsp_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_rsp_valid <= 1'b0;
      md_rsp_ready <= 1'b0;
    end else begin
      lane_rsp_valid <= rsp_valid_next;
      md_rsp_ready <= !rsp_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_load)
      lane_rsp_word <= {md_rsp_data, md_rsp_id};
  end

endmodule
