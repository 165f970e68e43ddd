// Fit unit: the vector register of the active set and the one-cycle placement loop.
// The loop clears the old window, tests the four candidate windows for free and
// border, picks, sets the chosen window and writes the register back. Masks come
// from cte_fit_mask one stage earlier, so only the vector is new in this cycle.
module cte_fit (
  input  logic          clk,
  input  logic          fit_en,
  input  logic [1023:0] windows,
  input  logic [255:0]  old_window,
  input  logic          load_en,
  input  logic [255:0]  load_vector,
  output logic [255:0]  vector,
  output logic          found,
  output logic [1:0]    pick,
  output logic          border
);

  logic [255:0] cleared;
  logic [3:0]   free;
  logic [3:0]   borders;
  logic [255:0] chosen;

  assign cleared = vector & ~old_window;

  // Free and border flags
  genvar k;
  generate
    for (k = 0; k < 4; k++) begin : g_candidate
      logic [255:0] window;
      logic [255:0] edges;

      assign window = windows[256*k +: 256];
      assign edges = ({window[254:0], window[255]} | {window[0], window[255:1]}) & ~window;
      assign free[k] = ~|(cleared & window);
      assign borders[k] = |(cleared & edges);
    end
  endgenerate

  cte_fit_pick u_pick (
    .free   (free),
    .border (borders),
    .found  (found),
    .pick   (pick)
  );

  assign chosen = windows[256*pick +: 256];
  assign border = borders[pick];

  // Vector register
  always_ff @(posedge clk) begin
    if (load_en) vector <= load_vector;
    else if (fit_en && found) vector <= cleared | chosen;
  end

endmodule
