// Sector mask of one window, wrapping modulo 256
module cte_window_mask (
  input  logic [7:0]   start,
  input  logic [1:0]   length_m1,
  output logic [255:0] mask
);

  logic [255:0] first;

  assign first = 256'd1 << start;

  always_comb begin
    mask = first;
    if (length_m1 != 2'd0) mask = mask | {first[254:0], first[255]};
    if (length_m1[1]) mask = mask | {first[253:0], first[255:254]};
    if (length_m1 == 2'd3) mask = mask | {first[252:0], first[255:253]};
  end

endmodule
