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

  logic [1:0] valid [128];
  logic [1:0] dirty [128];
  logic       lru [128];

  function automatic logic [127:0] decode(input logic [6:0] index);
    logic [7:0]  high;
    logic [15:0] low;
    high = 8'd1 << index[6:4];
    low = 16'd1 << index[3:0];
    for (int i = 0; i < 128; i++) decode[i] = high[i / 16] & low[i % 16];
  endfunction

  logic [127:0] touch_select;
  logic [127:0] dirty_select;
  logic [127:0] fill_select;
  logic [127:0] control_select;

  assign touch_select = touch_en ? decode(touch_index) : 128'd0;
  assign dirty_select = dirty_en ? decode(dirty_index) : 128'd0;
  assign fill_select = fill_en ? decode(fill_index) : 128'd0;
  assign control_select = (invalidate_en || clean_en) ? decode(control_index) : 128'd0;

  assign lookup_valid = valid[lookup_index];
  assign control_valid = valid[control_index];
  assign control_dirty = dirty[control_index];
  assign control_lru = lru[control_index];

  // lru holds the way to replace next
  genvar s;
  generate
    for (s = 0; s < 128; s++) begin : g_set
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[s] <= 2'b00;
          dirty[s] <= 2'b00;
          lru[s] <= 1'b0;
        end else begin
          if (touch_select[s]) lru[s] <= ~touch_way;
          if (dirty_select[s]) dirty[s][dirty_way] <= 1'b1;
          if (control_select[s]) begin
            dirty[s][control_way] <= 1'b0;
            if (invalidate_en) valid[s][control_way] <= 1'b0;
          end
          if (fill_select[s]) begin
            valid[s][fill_way] <= 1'b1;
            dirty[s][fill_way] <= 1'b0;
            lru[s] <= ~fill_way;
          end
        end
      end
    end
  endgenerate

endmodule
