// Metadata crossbar: four column nodes chained west to east, then the two port registers
module cte_md_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              draining,
  // slices
  input  logic [7:0]        slice_req_valid,
  output logic [7:0]        slice_req_ready,
  input  logic [7:0]        slice_req_write,
  input  logic [7:0][32:0]  slice_req_addr,
  input  logic [7:0][127:0] slice_req_data,
  input  logic [7:0][2:0]   slice_req_id,
  output logic [7:0]        slice_rsp_valid,
  input  logic [7:0]        slice_rsp_ready,
  output logic [7:0][127:0] slice_rsp_data,
  output logic [7:0][2:0]   slice_rsp_id,
  output logic [7:0]        slice_held,
  // metadata ports
  output logic [1:0]        md_req_valid,
  input  logic [1:0]        md_req_ready,
  output logic [1:0]        md_req_write,
  output logic [1:0][35:0]  md_req_addr,
  output logic [1:0][127:0] md_req_data,
  output logic [1:0][5:0]   md_req_id,
  input  logic [1:0]        md_rsp_valid,
  output logic [1:0]        md_rsp_ready,
  input  logic [1:0][127:0] md_rsp_data,
  input  logic [1:0][5:0]   md_rsp_id
);

  // request lanes between columns; index c is the boundary west of column c, 4 the east edge
  logic [4:0][1:0]        req_valid;
  logic [4:0][1:0][170:0] req_word;
  logic [4:0][1:0]        req_take;
  logic [1:0]             rsp_valid;
  logic [1:0][133:0]      rsp_word;
  logic [3:0][1:0]        rsp_take;
  logic [7:0]             column_held;

  assign req_valid[0] = 2'b00;
  assign req_word[0] = '0;

  for (genvar c = 0; c < 4; c++) begin : gen_column
    cte_md_node #(
      .COLUMN (c)
    ) u_node (
      .clk             (clk),
      .rst_n           (rst_n),
      .north_req_valid (slice_req_valid[c]),
      .north_req_ready (slice_req_ready[c]),
      .north_req_write (slice_req_write[c]),
      .north_req_addr  (slice_req_addr[c]),
      .north_req_data  (slice_req_data[c]),
      .north_req_id    (slice_req_id[c]),
      .north_rsp_valid (slice_rsp_valid[c]),
      .north_rsp_ready (slice_rsp_ready[c]),
      .north_rsp_data  (slice_rsp_data[c]),
      .north_rsp_id    (slice_rsp_id[c]),
      .south_req_valid (slice_req_valid[c + 4]),
      .south_req_ready (slice_req_ready[c + 4]),
      .south_req_write (slice_req_write[c + 4]),
      .south_req_addr  (slice_req_addr[c + 4]),
      .south_req_data  (slice_req_data[c + 4]),
      .south_req_id    (slice_req_id[c + 4]),
      .south_rsp_valid (slice_rsp_valid[c + 4]),
      .south_rsp_ready (slice_rsp_ready[c + 4]),
      .south_rsp_data  (slice_rsp_data[c + 4]),
      .south_rsp_id    (slice_rsp_id[c + 4]),
      .west_req_valid  (req_valid[c]),
      .west_req_word   (req_word[c]),
      .west_req_take   (req_take[c]),
      .east_req_valid  (req_valid[c + 1]),
      .east_req_word   (req_word[c + 1]),
      .east_req_take   (req_take[c + 1]),
      .port_rsp_valid  (rsp_valid),
      .port_rsp_word   (rsp_word),
      .port_rsp_take   (rsp_take[c]),
      .north_held      (column_held[c]),
      .south_held      (column_held[c + 4])
    );
  end

  for (genvar j = 0; j < 2; j++) begin : gen_port
    cte_md_port u_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .draining       (draining),
      .lane_req_valid (req_valid[4][j]),
      .lane_req_word  (req_word[4][j]),
      .lane_req_take  (req_take[4][j]),
      .lane_rsp_valid (rsp_valid[j]),
      .lane_rsp_word  (rsp_word[j]),
      .lane_rsp_take  (rsp_take[0][j] || rsp_take[1][j] || rsp_take[2][j] || rsp_take[3][j]),
      .md_req_valid   (md_req_valid[j]),
      .md_req_ready   (md_req_ready[j]),
      .md_req_write   (md_req_write[j]),
      .md_req_addr    (md_req_addr[j]),
      .md_req_data    (md_req_data[j]),
      .md_req_id      (md_req_id[j]),
      .md_rsp_valid   (md_rsp_valid[j]),
      .md_rsp_ready   (md_rsp_ready[j]),
      .md_rsp_data    (md_rsp_data[j]),
      .md_rsp_id      (md_rsp_id[j])
    );
  end

  // Which slices have a word in a column, lane or port register. Words move
  // from register to register in one edge, so the OR never drops while a word
  // is on its way; the register adds a cycle, which the slice allows for.
  logic [9:0]      word_valid;
  logic [9:0][2:0] word_slice;
  logic [7:0]      held_next;

  for (genvar c = 1; c <= 4; c++) begin : gen_lane_word
    for (genvar j = 0; j < 2; j++) begin : gen_lane
      assign word_valid[2 * (c - 1) + j] = req_valid[c][j];
      assign word_slice[2 * (c - 1) + j] = req_word[c][j][5:3];
    end
  end

  for (genvar j = 0; j < 2; j++) begin : gen_port_word
    assign word_valid[8 + j] = md_req_valid[j];
    assign word_slice[8 + j] = md_req_id[j][5:3];
  end

  for (genvar s = 0; s < 8; s++) begin : gen_held
    logic [9:0] match;

    for (genvar r = 0; r < 10; r++) begin : gen_register
      assign match[r] = word_valid[r] && word_slice[r] == 3'(s);
    end

    assign held_next[s] = column_held[s] || |match;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slice_held <= 8'd0;
    else
      slice_held <= held_next;
  end

endmodule
