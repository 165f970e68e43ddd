// Valid, dirty and LRU flip-flops of one two-way metadata cache (128 sets)
module cte_cache_state (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] lookup_index,
  output logic [1:0] lookup_valid,
  input  logic       touch_en,
  input  logic [6:0] touch_index,
  input  logic       touch_way,
  input  logic       dirty_en,
  input  logic [6:0] dirty_index,
  input  logic       dirty_way,
  input  logic       fill_en,
  input  logic [6:0] fill_index,
  input  logic       fill_way,
  input  logic [6:0] control_index,
  output logic [1:0] control_valid,
  output logic [1:0] control_dirty,
  output logic       control_lru,
  input  logic       invalidate_en,
  input  logic       clean_en,
  input  logic       control_way
);

  logic [255:0] valid;
  logic [255:0] dirty;
  logic [127:0] lru;

  assign lookup_valid = valid[2*lookup_index +: 2];
  assign control_valid = valid[2*control_index +: 2];
  assign control_dirty = dirty[2*control_index +: 2];
  assign control_lru = lru[control_index];

  // lru holds the way to replace next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      dirty <= '0;
      lru <= '0;
    end else begin
      if (touch_en) lru[touch_index] <= ~touch_way;
      if (dirty_en) dirty[{dirty_index, dirty_way}] <= 1'b1;
      if (invalidate_en) begin
        valid[{control_index, control_way}] <= 1'b0;
        dirty[{control_index, control_way}] <= 1'b0;
      end
      if (clean_en) dirty[{control_index, control_way}] <= 1'b0;
      if (fill_en) begin
        valid[{fill_index, fill_way}] <= 1'b1;
        dirty[{fill_index, fill_way}] <= 1'b0;
        lru[fill_index] <= ~fill_way;
      end
    end
  end

endmodule
