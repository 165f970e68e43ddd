// Hint word buffer: four 128-bit hint words in flip-flops plus one write-back slot.
// Lookups take the newest copy (buffer, then slot, then macro), writes merge their
// nibble here, and a modified word goes back to its macro only through the slot
// when it is replaced. Words are keyed by cache location (set, way, half).
module cte_hint_buffer (
  input  logic         clk,
  input  logic         rst_n,
  // lookup, both ways of one set and half
  input  logic [6:0]   lookup_set,
  input  logic         lookup_half,
  output logic [1:0]   lookup_hit,
  output logic [255:0] lookup_data,
  // nibble merge at issue
  input  logic         merge_en,
  input  logic [6:0]   merge_set,
  input  logic         merge_way,
  input  logic         merge_half,
  input  logic [4:0]   merge_line,
  input  logic [3:0]   merge_nibble,
  input  logic [127:0] merge_word,
  output logic         merge_ready,
  // write-back slot
  output logic         slot_valid,
  output logic [6:0]   slot_set,
  output logic         slot_way,
  output logic         slot_half,
  output logic [127:0] slot_data,
  input  logic         slot_done,
  // controller access
  input  logic         control_write,
  input  logic [1:0]   control_index,
  input  logic [6:0]   control_set,
  input  logic         control_way,
  input  logic         control_half,
  input  logic         control_modified,
  input  logic [127:0] control_data,
  input  logic [3:0]   control_drop,
  output logic [3:0]   entry_valid,
  output logic [3:0]   entry_modified,
  output logic [27:0]  entry_set,
  output logic [3:0]   entry_way,
  output logic [3:0]   entry_half,
  output logic [511:0] entry_data
);

  logic [1:0]   victim;
  logic [3:0]   merge_match;
  logic         merge_hit;
  logic [1:0]   merge_index;
  logic [127:0] merge_base;
  logic [127:0] merged;
  logic         victim_dirty;
  logic         slot_load;

  // Newest copy for lookup
  genvar w;
  generate
    for (w = 0; w < 2; w++) begin : g_way
      logic [3:0] match;
      logic       slot_match;

      for (genvar e = 0; e < 4; e++) begin : g_entry
        assign match[e] = entry_valid[e] && entry_set[7*e +: 7] == lookup_set &&
                          entry_half[e] == lookup_half && entry_way[e] == 1'(w);
      end

      assign slot_match = slot_valid && slot_set == lookup_set && slot_half == lookup_half && slot_way == 1'(w);
      assign lookup_hit[w] = |match || slot_match;

      always_comb begin
        lookup_data[128*w +: 128] = slot_data;
        for (int e = 0; e < 4; e++) begin
          if (match[e]) lookup_data[128*w +: 128] = entry_data[128*e +: 128];
        end
      end
    end
  endgenerate

  // Merge target
  genvar m;
  generate
    for (m = 0; m < 4; m++) begin : g_merge
      assign merge_match[m] = entry_valid[m] && entry_set[7*m +: 7] == merge_set &&
                              entry_half[m] == merge_half && entry_way[m] == merge_way;
    end
  endgenerate

  assign merge_hit = |merge_match;

  always_comb begin
    merge_index = victim;
    for (int e = 0; e < 4; e++) begin
      if (merge_match[e]) merge_index = 2'(e);
    end
  end

  assign merge_base = merge_hit ? entry_data[128*merge_index +: 128] : merge_word;

  always_comb begin
    merged = merge_base;
    merged[4*merge_line +: 4] = merge_nibble;
  end

  assign victim_dirty = entry_valid[victim] && entry_modified[victim];
  assign merge_ready = merge_hit || !victim_dirty || !slot_valid || slot_done;
  assign slot_load = merge_en && !merge_hit && victim_dirty;

  // Entries
  always_ff @(posedge clk) begin
    if (control_write) begin
      entry_data[128*control_index +: 128] <= control_data;
      entry_set[7*control_index +: 7] <= control_set;
      entry_way[control_index] <= control_way;
      entry_half[control_index] <= control_half;
    end else if (merge_en) begin
      entry_data[128*merge_index +: 128] <= merged;
      entry_set[7*merge_index +: 7] <= merge_set;
      entry_way[merge_index] <= merge_way;
      entry_half[merge_index] <= merge_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
      entry_modified <= 4'd0;
      victim <= 2'd0;
    end else begin
      entry_valid <= entry_valid & ~control_drop;
      if (control_write) begin
        entry_valid[control_index] <= 1'b1;
        entry_modified[control_index] <= control_modified;
      end else if (merge_en) begin
        entry_valid[merge_index] <= 1'b1;
        entry_modified[merge_index] <= 1'b1;
        if (!merge_hit) victim <= victim + 2'd1;
      end
    end
  end

  // Write-back slot
  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_data <= entry_data[128*victim +: 128];
      slot_set <= entry_set[7*victim +: 7];
      slot_way <= entry_way[victim];
      slot_half <= entry_half[victim];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) slot_valid <= 1'b0;
    else if (slot_load) slot_valid <= 1'b1;
    else if (slot_done) slot_valid <= 1'b0;
  end

endmodule
