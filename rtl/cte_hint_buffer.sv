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
  logic [127:0] merge_base;
  logic [127:0] merged;
  logic [127:0] words [4];
  logic [127:0] victim_word;
  logic         victim_dirty;
  logic         slot_load;
  logic [3:0]   merge_write;
  logic [3:0]   control_select;

  genvar e;
  generate
    for (e = 0; e < 4; e++) begin : g_word
      assign words[e] = entry_data[128*e +: 128];
    end
  endgenerate

  // Newest copy for lookup
  genvar w;
  generate
    for (w = 0; w < 2; w++) begin : g_way
      logic [3:0] match;
      logic       slot_match;

      for (genvar m = 0; m < 4; m++) begin : g_entry
        assign match[m] = entry_valid[m] && entry_set[7*m +: 7] == lookup_set &&
                          entry_half[m] == lookup_half && entry_way[m] == 1'(w);
      end

      assign slot_match = slot_valid && slot_set == lookup_set && slot_half == lookup_half && slot_way == 1'(w);
      assign lookup_hit[w] = |match || slot_match;

      always_comb begin
        lookup_data[128*w +: 128] = slot_data;
        for (int m = 0; m < 4; m++) begin
          if (match[m]) lookup_data[128*w +: 128] = words[m];
        end
      end
    end
  endgenerate

  // Merge target: the matching entry, else the next one in turn
  generate
    for (e = 0; e < 4; e++) begin : g_merge
      assign merge_match[e] = entry_valid[e] && entry_set[7*e +: 7] == merge_set &&
                              entry_half[e] == merge_half && entry_way[e] == merge_way;
    end
  endgenerate

  assign merge_hit = |merge_match;
  assign victim_word = words[victim];

  always_comb begin
    merge_base = merge_word;
    for (int m = 0; m < 4; m++) begin
      if (merge_match[m]) merge_base = words[m];
    end
  end

  generate
    for (genvar n = 0; n < 32; n++) begin : g_nibble
      assign merged[4*n +: 4] = merge_line == 5'(n) ? merge_nibble : merge_base[4*n +: 4];
    end
  endgenerate

  assign victim_dirty = entry_valid[victim] && entry_modified[victim];
  assign merge_ready = merge_hit || !victim_dirty || !slot_valid || slot_done;
  assign slot_load = merge_en && !merge_hit && victim_dirty;

  // Entries
  generate
    for (e = 0; e < 4; e++) begin : g_entry
      assign control_select[e] = control_write && control_index == 2'(e);
      assign merge_write[e] = merge_en && !control_write && (merge_hit ? merge_match[e] : victim == 2'(e));

      always_ff @(posedge clk) begin
        if (control_select[e]) begin
          entry_data[128*e +: 128] <= control_data;
          entry_set[7*e +: 7] <= control_set;
          entry_way[e] <= control_way;
          entry_half[e] <= control_half;
        end else if (merge_write[e]) begin
          entry_data[128*e +: 128] <= merged;
          entry_set[7*e +: 7] <= merge_set;
          entry_way[e] <= merge_way;
          entry_half[e] <= merge_half;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid[e] <= 1'b0;
          entry_modified[e] <= 1'b0;
        end else if (control_select[e]) begin
          entry_valid[e] <= 1'b1;
          entry_modified[e] <= control_modified;
        end else if (merge_write[e]) begin
          entry_valid[e] <= 1'b1;
          entry_modified[e] <= 1'b1;
        end else if (control_drop[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) victim <= 2'd0;
    else if (merge_en && !control_write && !merge_hit) victim <= victim + 2'd1;
  end

  // Write-back slot
  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_data <= victim_word;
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
