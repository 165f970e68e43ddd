// Candidate pick: the lowest-index free candidate
module cte_fit_pick (
  input  logic [3:0] free,
  // Border flags are unused by the base rule and kept as inputs for the bordering rule.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] border,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       found,
  output logic [1:0] pick
);

  assign found = |free;

  always_comb begin
    if (free[0]) pick = 2'd0;
    else if (free[1]) pick = 2'd1;
    else if (free[2]) pick = 2'd2;
    else pick = 2'd3;
  end

endmodule
