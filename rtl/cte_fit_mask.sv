// Window masks for the fit stage, decoded one cycle ahead of the vector loop
module cte_fit_mask (
  input  logic [31:0]   candidates,
  input  logic [1:0]    new_length_m1,
  input  logic [1:0]    old_way,
  input  logic [1:0]    old_length_m1,
  output logic [1023:0] windows,
  output logic [255:0]  old_window
);

  logic [1023:0] first;
  logic [255:0]  old_first;

  function automatic logic [255:0] expand(input logic [255:0] onehot, input logic [1:0] length_m1);
    expand = onehot;
    if (length_m1 != 2'd0) expand = expand | {onehot[254:0], onehot[255]};
    if (length_m1[1]) expand = expand | {onehot[253:0], onehot[255:254]};
    if (length_m1 == 2'd3) expand = expand | {onehot[252:0], onehot[255:253]};
  endfunction

  // Candidate decode
  genvar k;
  generate
    for (k = 0; k < 4; k++) begin : g_candidate
      assign first[256*k +: 256] = 256'd1 << candidates[8*k +: 8];
      assign windows[256*k +: 256] = expand(first[256*k +: 256], new_length_m1);
    end
  endgenerate

  // Old window from the decoded candidates, so only the way select follows the hint
  assign old_first = first[256*old_way +: 256];
  assign old_window = expand(old_first, old_length_m1);

endmodule
