// In-flight table of outstanding READs, freed by their completions
module cte_inflight_table #(
  parameter int IFT_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        alloc_en,
  input  logic [29:0] alloc_set,
  input  logic [7:0]  alloc_start,
  input  logic [1:0]  alloc_length_m1,
  output logic [4:0]  alloc_index,
  input  logic        done_en,
  input  logic [4:0]  done_index,
  input  logic [4:0]  read_index,
  output logic        read_valid,
  output logic [29:0] read_set,
  output logic [7:0]  read_start,
  output logic [1:0]  read_length_m1,
  output logic [5:0]  count
);

  logic [IFT_DEPTH-1:0] valid;
  logic [29:0]          sets [IFT_DEPTH];
  logic [7:0]           starts [IFT_DEPTH];
  logic [1:0]           lengths [IFT_DEPTH];
  logic                 done_hit;

  // First free entry
  always_comb begin
    alloc_index = 5'd0;
    for (int i = IFT_DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) alloc_index = 5'(i);
    end
  end

  assign done_hit = done_en && {27'd0, done_index} < IFT_DEPTH && valid[done_index[$clog2(IFT_DEPTH)-1:0]];

  assign read_valid = {27'd0, read_index} < IFT_DEPTH && valid[read_index[$clog2(IFT_DEPTH)-1:0]];
  assign read_set = sets[read_index[$clog2(IFT_DEPTH)-1:0]];
  assign read_start = starts[read_index[$clog2(IFT_DEPTH)-1:0]];
  assign read_length_m1 = lengths[read_index[$clog2(IFT_DEPTH)-1:0]];

  always_ff @(posedge clk) begin
    if (alloc_en) begin
      sets[alloc_index[$clog2(IFT_DEPTH)-1:0]] <= alloc_set;
      starts[alloc_index[$clog2(IFT_DEPTH)-1:0]] <= alloc_start;
      lengths[alloc_index[$clog2(IFT_DEPTH)-1:0]] <= alloc_length_m1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      count <= 6'd0;
    end else begin
      if (done_hit) valid[done_index[$clog2(IFT_DEPTH)-1:0]] <= 1'b0;
      if (alloc_en) valid[alloc_index[$clog2(IFT_DEPTH)-1:0]] <= 1'b1;
      count <= count + 6'(alloc_en) - 6'(done_hit);
    end
  end

endmodule
