// Placement status and counters, kept across core resets
module cte_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        count_en,
  input  logic        fail_en,
  input  logic [39:0] fail_line,
  input  logic        border_en,
  output logic        fail,
  output logic [39:0] fail_addr,
  output logic [15:0] fail_count,
  output logic [15:0] border_count
);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fail <= 1'b0;
      fail_addr <= 40'd0;
      fail_count <= 16'd0;
      border_count <= 16'd0;
    end else begin
      if (fail_en) begin
        fail <= 1'b1;
        fail_addr <= fail_line;
        if (fail_count != 16'hFFFF) fail_count <= fail_count + 16'd1;
      end
      if (border_en && count_en) border_count <= border_count + 16'd1;
    end
  end

endmodule
