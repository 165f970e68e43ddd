// Sector mask of one window, wrapping modulo 256
module cte_window_mask (
  input  logic [7:0]   start,
  input  logic [1:0]   length_m1,
  output logic [255:0] mask
);

  logic [15:0]  high;
  logic [15:0]  low;
  logic [255:0] first;

  // Start decode from two 4-bit predecodes
  assign high = 16'd1 << start[7:4];
  assign low = 16'd1 << start[3:0];

  genvar i;
  generate
    for (i = 0; i < 256; i++) begin : g_sector
      assign first[i] = high[i / 16] & low[i % 16];
    end
  endgenerate

  always_comb begin
    mask = first;
    if (length_m1 != 2'd0) mask = mask | {first[254:0], first[255]};
    if (length_m1[1]) mask = mask | {first[253:0], first[255:254]};
    if (length_m1 == 2'd3) mask = mask | {first[252:0], first[255:253]};
  end

endmodule
