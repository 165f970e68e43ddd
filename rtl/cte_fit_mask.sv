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

  // Candidate decode from two 4-bit predecodes each
  genvar k;
  genvar i;
  generate
    for (k = 0; k < 4; k++) begin : g_candidate
      logic [15:0] high;
      logic [15:0] low;

      assign high = 16'd1 << candidates[8*k+4 +: 4];
      assign low = 16'd1 << candidates[8*k +: 4];
      for (i = 0; i < 256; i++) begin : g_sector
        assign first[256*k+i] = high[i / 16] & low[i % 16];
      end
      assign windows[256*k +: 256] = expand(first[256*k +: 256], new_length_m1);
    end
  endgenerate

  // Old window from the decoded candidates, so only the way select follows the hint
  always_comb begin
    case (old_way)
      2'd0: old_first = first[255:0];
      2'd1: old_first = first[511:256];
      2'd2: old_first = first[767:512];
      default: old_first = first[1023:768];
    endcase
  end

  assign old_window = expand(old_first, old_length_m1);

endmodule
