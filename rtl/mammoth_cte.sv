// Mammoth-CTE top: request distributor, root clock gates, command port
// registers, metadata crossbar, ring node and reset synchronizers around eight
// placements of cte_slice. Slices 0 to 3 form the north row and 4 to 7 the
// south row, west to east, and column c holds slices c and c+4.
module mammoth_cte (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  // request link
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_addr,
  input  logic [11:0]  req_tag,
  input  logic [1:0]   req_op,
  input  logic [1:0]   req_size,
  // command port 0
  output logic         cmd0_valid,
  input  logic         cmd0_ready,
  output logic [1:0]   cmd0_op,
  output logic [37:0]  cmd0_addr,
  output logic [1:0]   cmd0_len,
  output logic [7:0]   cmd0_dst,
  output logic [11:0]  cmd0_tag,
  output logic [5:0]   cmd0_id,
  input  logic         cmd0_done_valid,
  input  logic [5:0]   cmd0_done_id,
  // command port 1
  output logic         cmd1_valid,
  input  logic         cmd1_ready,
  output logic [1:0]   cmd1_op,
  output logic [37:0]  cmd1_addr,
  output logic [1:0]   cmd1_len,
  output logic [7:0]   cmd1_dst,
  output logic [11:0]  cmd1_tag,
  output logic [5:0]   cmd1_id,
  input  logic         cmd1_done_valid,
  input  logic [5:0]   cmd1_done_id,
  // command port 2
  output logic         cmd2_valid,
  input  logic         cmd2_ready,
  output logic [1:0]   cmd2_op,
  output logic [37:0]  cmd2_addr,
  output logic [1:0]   cmd2_len,
  output logic [7:0]   cmd2_dst,
  output logic [11:0]  cmd2_tag,
  output logic [5:0]   cmd2_id,
  input  logic         cmd2_done_valid,
  input  logic [5:0]   cmd2_done_id,
  // command port 3
  output logic         cmd3_valid,
  input  logic         cmd3_ready,
  output logic [1:0]   cmd3_op,
  output logic [37:0]  cmd3_addr,
  output logic [1:0]   cmd3_len,
  output logic [7:0]   cmd3_dst,
  output logic [11:0]  cmd3_tag,
  output logic [5:0]   cmd3_id,
  input  logic         cmd3_done_valid,
  input  logic [5:0]   cmd3_done_id,
  // command port 4
  output logic         cmd4_valid,
  input  logic         cmd4_ready,
  output logic [1:0]   cmd4_op,
  output logic [37:0]  cmd4_addr,
  output logic [1:0]   cmd4_len,
  output logic [7:0]   cmd4_dst,
  output logic [11:0]  cmd4_tag,
  output logic [5:0]   cmd4_id,
  input  logic         cmd4_done_valid,
  input  logic [5:0]   cmd4_done_id,
  // command port 5
  output logic         cmd5_valid,
  input  logic         cmd5_ready,
  output logic [1:0]   cmd5_op,
  output logic [37:0]  cmd5_addr,
  output logic [1:0]   cmd5_len,
  output logic [7:0]   cmd5_dst,
  output logic [11:0]  cmd5_tag,
  output logic [5:0]   cmd5_id,
  input  logic         cmd5_done_valid,
  input  logic [5:0]   cmd5_done_id,
  // command port 6
  output logic         cmd6_valid,
  input  logic         cmd6_ready,
  output logic [1:0]   cmd6_op,
  output logic [37:0]  cmd6_addr,
  output logic [1:0]   cmd6_len,
  output logic [7:0]   cmd6_dst,
  output logic [11:0]  cmd6_tag,
  output logic [5:0]   cmd6_id,
  input  logic         cmd6_done_valid,
  input  logic [5:0]   cmd6_done_id,
  // command port 7
  output logic         cmd7_valid,
  input  logic         cmd7_ready,
  output logic [1:0]   cmd7_op,
  output logic [37:0]  cmd7_addr,
  output logic [1:0]   cmd7_len,
  output logic [7:0]   cmd7_dst,
  output logic [11:0]  cmd7_tag,
  output logic [5:0]   cmd7_id,
  input  logic         cmd7_done_valid,
  input  logic [5:0]   cmd7_done_id,
  // metadata port 0
  output logic         md0_req_valid,
  input  logic         md0_req_ready,
  output logic         md0_req_write,
  output logic [35:0]  md0_req_addr,
  output logic [127:0] md0_req_data,
  output logic [5:0]   md0_req_id,
  input  logic         md0_rsp_valid,
  output logic         md0_rsp_ready,
  input  logic [127:0] md0_rsp_data,
  input  logic [5:0]   md0_rsp_id,
  // metadata port 1
  output logic         md1_req_valid,
  input  logic         md1_req_ready,
  output logic         md1_req_write,
  output logic [35:0]  md1_req_addr,
  output logic [127:0] md1_req_data,
  output logic [5:0]   md1_req_id,
  input  logic         md1_rsp_valid,
  output logic         md1_rsp_ready,
  input  logic [127:0] md1_rsp_data,
  input  logic [5:0]   md1_rsp_id,
  // ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  // scan
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // resets
  logic       top_core_rst_n;
  logic [7:0] slice_core_rst_n;
  logic       top_ring_rst_n;
  logic [7:0] slice_ring_rst_n;
  logic       gate_reset;
  logic       draining;

  cte_reset_ctrl u_reset (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_pin_n   (core_rst_n),
    .ring_rst_pin_n   (ring_rst_n),
    .core_rst_n       (top_core_rst_n),
    .slice_core_rst_n (slice_core_rst_n),
    .ring_rst_n       (top_ring_rst_n),
    .slice_ring_rst_n (slice_ring_rst_n),
    .gate_reset       (gate_reset),
    .draining         (draining)
  );

  // request input and distributor
  logic        head_valid;
  logic [55:0] head_request;
  logic        head_take;
  logic [7:0]  slice_credit;
  logic [7:0]  broadcast_valid;
  logic [55:0] broadcast_request;
  logic [7:0]  launch;
  logic [39:0] broadcast_addr;
  logic [11:0] broadcast_tag;
  logic [1:0]  broadcast_op;
  logic [1:0]  broadcast_size;

  cte_req_input u_input (
    .clk          (core_clk),
    .rst_n        (top_core_rst_n),
    .draining     (draining),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr     (req_addr),
    .req_tag      (req_tag),
    .req_op       (req_op),
    .req_size     (req_size),
    .head_valid   (head_valid),
    .head_request (head_request),
    .head_take    (head_take)
  );

  cte_distributor u_distributor (
    .clk               (core_clk),
    .rst_n             (top_core_rst_n),
    .head_valid        (head_valid),
    .head_request      (head_request),
    .head_take         (head_take),
    .slice_credit      (slice_credit),
    .broadcast_valid   (broadcast_valid),
    .broadcast_request (broadcast_request),
    .launch            (launch)
  );

  assign {broadcast_addr, broadcast_tag, broadcast_op, broadcast_size} = broadcast_request;

  // root clock gates
  logic [7:0] slice_busy;
  logic [7:0] slice_ring_wake;
  logic [7:0] gate_enable;
  logic [7:0] slice_clk;

  cte_gate_control u_gate_control (
    .clk             (core_clk),
    .rst_n           (top_core_rst_n),
    .launch          (launch),
    .broadcast_valid (broadcast_valid),
    .slice_busy      (slice_busy),
    .ring_wake       (slice_ring_wake),
    .gate_reset      (gate_reset),
    .gate_enable     (gate_enable)
  );

  cte_clock_gate u_gate0 (
    .clk         (core_clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gclk        (slice_clk[0])
  );

  cte_clock_gate u_gate1 (
    .clk         (core_clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gclk        (slice_clk[1])
  );

  cte_clock_gate u_gate2 (
    .clk         (core_clk),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gclk        (slice_clk[2])
  );

  cte_clock_gate u_gate3 (
    .clk         (core_clk),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gclk        (slice_clk[3])
  );

  cte_clock_gate u_gate4 (
    .clk         (core_clk),
    .enable      (gate_enable[4]),
    .test_enable (scan_en),
    .gclk        (slice_clk[4])
  );

  cte_clock_gate u_gate5 (
    .clk         (core_clk),
    .enable      (gate_enable[5]),
    .test_enable (scan_en),
    .gclk        (slice_clk[5])
  );

  cte_clock_gate u_gate6 (
    .clk         (core_clk),
    .enable      (gate_enable[6]),
    .test_enable (scan_en),
    .gclk        (slice_clk[6])
  );

  cte_clock_gate u_gate7 (
    .clk         (core_clk),
    .enable      (gate_enable[7]),
    .test_enable (scan_en),
    .gclk        (slice_clk[7])
  );

  // command ports
  logic [7:0]       slice_cmd_valid;
  logic [7:0]       slice_cmd_ready;
  logic [7:0][1:0]  slice_cmd_op;
  logic [7:0][37:0] slice_cmd_addr;
  logic [7:0][1:0]  slice_cmd_len;
  logic [7:0][7:0]  slice_cmd_dst;
  logic [7:0][11:0] slice_cmd_tag;
  logic [7:0][5:0]  slice_cmd_id;
  logic [7:0]       slice_done_valid;
  logic [7:0][5:0]  slice_done_id;
  logic [7:0]       slice_cmd_held;

  // Bit 4 of a slice's cmd_id is always 0 with 16 in-flight entries, and the
  // slice drives it from a tie cell. The command ports take a constant there,
  // so that no register samples a pin without a timing arc.
  cte_cmd_port u_cmd0 (
    .clk              (core_clk),
    .rst_n            (top_core_rst_n),
    .draining         (draining),
    .slice_valid      (slice_cmd_valid[0]),
    .slice_ready      (slice_cmd_ready[0]),
    .slice_command    ({slice_cmd_op[0], slice_cmd_addr[0], slice_cmd_len[0], slice_cmd_dst[0], slice_cmd_tag[0], slice_cmd_id[0][5], 1'b0, slice_cmd_id[0][3:0]}),
    .slice_held       (slice_cmd_held[0]),
    .cmd_valid        (cmd0_valid),
    .cmd_ready        (cmd0_ready),
    .cmd_command      ({cmd0_op, cmd0_addr, cmd0_len, cmd0_dst, cmd0_tag, cmd0_id}),
    .cmd_done_valid   (cmd0_done_valid),
    .cmd_done_id      (cmd0_done_id),
    .slice_done_valid (slice_done_valid[0]),
    .slice_done_id    (slice_done_id[0])
  );

  cte_cmd_port u_cmd1 (
    .clk              (core_clk),
    .rst_n            (top_core_rst_n),
    .draining         (draining),
    .slice_valid      (slice_cmd_valid[1]),
    .slice_ready      (slice_cmd_ready[1]),
    .slice_command    ({slice_cmd_op[1], slice_cmd_addr[1], slice_cmd_len[1], slice_cmd_dst[1], slice_cmd_tag[1], slice_cmd_id[1][5], 1'b0, slice_cmd_id[1][3:0]}),
    .slice_held       (slice_cmd_held[1]),
    .cmd_valid        (cmd1_valid),
    .cmd_ready        (cmd1_ready),
    .cmd_command      ({cmd1_op, cmd1_addr, cmd1_len, cmd1_dst, cmd1_tag, cmd1_id}),
    .cmd_done_valid   (cmd1_done_valid),
    .cmd_done_id      (cmd1_done_id),
    .slice_done_valid (slice_done_valid[1]),
    .slice_done_id    (slice_done_id[1])
  );

  cte_cmd_port u_cmd2 (
    .clk              (core_clk),
    .rst_n            (top_core_rst_n),
    .draining         (draining),
    .slice_valid      (slice_cmd_valid[2]),
    .slice_ready      (slice_cmd_ready[2]),
    .slice_command    ({slice_cmd_op[2], slice_cmd_addr[2], slice_cmd_len[2], slice_cmd_dst[2], slice_cmd_tag[2], slice_cmd_id[2][5], 1'b0, slice_cmd_id[2][3:0]}),
    .slice_held       (slice_cmd_held[2]),
    .cmd_valid        (cmd2_valid),
    .cmd_ready        (cmd2_ready),
    .cmd_command      ({cmd2_op, cmd2_addr, cmd2_len, cmd2_dst, cmd2_tag, cmd2_id}),
    .cmd_done_valid   (cmd2_done_valid),
    .cmd_done_id      (cmd2_done_id),
    .slice_done_valid (slice_done_valid[2]),
    .slice_done_id    (slice_done_id[2])
  );

  cte_cmd_port u_cmd3 (
    .clk              (core_clk),
    .rst_n            (top_core_rst_n),
    .draining         (draining),
    .slice_valid      (slice_cmd_valid[3]),
    .slice_ready      (slice_cmd_ready[3]),
    .slice_command    ({slice_cmd_op[3], slice_cmd_addr[3], slice_cmd_len[3], slice_cmd_dst[3], slice_cmd_tag[3], slice_cmd_id[3][5], 1'b0, slice_cmd_id[3][3:0]}),
    .slice_held       (slice_cmd_held[3]),
    .cmd_valid        (cmd3_valid),
    .cmd_ready        (cmd3_ready),
    .cmd_command      ({cmd3_op, cmd3_addr, cmd3_len, cmd3_dst, cmd3_tag, cmd3_id}),
    .cmd_done_valid   (cmd3_done_valid),
    .cmd_done_id      (cmd3_done_id),
    .slice_done_valid (slice_done_valid[3]),
    .slice_done_id    (slice_done_id[3])
  );

  cte_cmd_port u_cmd4 (
    .clk              (core_clk),
    .rst_n            (top_core_rst_n),
    .draining         (draining),
    .slice_valid      (slice_cmd_valid[4]),
    .slice_ready      (slice_cmd_ready[4]),
    .slice_command    ({slice_cmd_op[4], slice_cmd_addr[4], slice_cmd_len[4], slice_cmd_dst[4], slice_cmd_tag[4], slice_cmd_id[4][5], 1'b0, slice_cmd_id[4][3:0]}),
    .slice_held       (slice_cmd_held[4]),
    .cmd_valid        (cmd4_valid),
    .cmd_ready        (cmd4_ready),
    .cmd_command      ({cmd4_op, cmd4_addr, cmd4_len, cmd4_dst, cmd4_tag, cmd4_id}),
    .cmd_done_valid   (cmd4_done_valid),
    .cmd_done_id      (cmd4_done_id),
    .slice_done_valid (slice_done_valid[4]),
    .slice_done_id    (slice_done_id[4])
  );

  cte_cmd_port u_cmd5 (
    .clk              (core_clk),
    .rst_n            (top_core_rst_n),
    .draining         (draining),
    .slice_valid      (slice_cmd_valid[5]),
    .slice_ready      (slice_cmd_ready[5]),
    .slice_command    ({slice_cmd_op[5], slice_cmd_addr[5], slice_cmd_len[5], slice_cmd_dst[5], slice_cmd_tag[5], slice_cmd_id[5][5], 1'b0, slice_cmd_id[5][3:0]}),
    .slice_held       (slice_cmd_held[5]),
    .cmd_valid        (cmd5_valid),
    .cmd_ready        (cmd5_ready),
    .cmd_command      ({cmd5_op, cmd5_addr, cmd5_len, cmd5_dst, cmd5_tag, cmd5_id}),
    .cmd_done_valid   (cmd5_done_valid),
    .cmd_done_id      (cmd5_done_id),
    .slice_done_valid (slice_done_valid[5]),
    .slice_done_id    (slice_done_id[5])
  );

  cte_cmd_port u_cmd6 (
    .clk              (core_clk),
    .rst_n            (top_core_rst_n),
    .draining         (draining),
    .slice_valid      (slice_cmd_valid[6]),
    .slice_ready      (slice_cmd_ready[6]),
    .slice_command    ({slice_cmd_op[6], slice_cmd_addr[6], slice_cmd_len[6], slice_cmd_dst[6], slice_cmd_tag[6], slice_cmd_id[6][5], 1'b0, slice_cmd_id[6][3:0]}),
    .slice_held       (slice_cmd_held[6]),
    .cmd_valid        (cmd6_valid),
    .cmd_ready        (cmd6_ready),
    .cmd_command      ({cmd6_op, cmd6_addr, cmd6_len, cmd6_dst, cmd6_tag, cmd6_id}),
    .cmd_done_valid   (cmd6_done_valid),
    .cmd_done_id      (cmd6_done_id),
    .slice_done_valid (slice_done_valid[6]),
    .slice_done_id    (slice_done_id[6])
  );

  cte_cmd_port u_cmd7 (
    .clk              (core_clk),
    .rst_n            (top_core_rst_n),
    .draining         (draining),
    .slice_valid      (slice_cmd_valid[7]),
    .slice_ready      (slice_cmd_ready[7]),
    .slice_command    ({slice_cmd_op[7], slice_cmd_addr[7], slice_cmd_len[7], slice_cmd_dst[7], slice_cmd_tag[7], slice_cmd_id[7][5], 1'b0, slice_cmd_id[7][3:0]}),
    .slice_held       (slice_cmd_held[7]),
    .cmd_valid        (cmd7_valid),
    .cmd_ready        (cmd7_ready),
    .cmd_command      ({cmd7_op, cmd7_addr, cmd7_len, cmd7_dst, cmd7_tag, cmd7_id}),
    .cmd_done_valid   (cmd7_done_valid),
    .cmd_done_id      (cmd7_done_id),
    .slice_done_valid (slice_done_valid[7]),
    .slice_done_id    (slice_done_id[7])
  );

  // metadata crossbar
  logic [7:0]        slice_md_req_valid;
  logic [7:0]        slice_md_req_ready;
  logic [7:0]        slice_md_req_write;
  logic [7:0][32:0]  slice_md_req_addr;
  logic [7:0][127:0] slice_md_req_data;
  logic [7:0][2:0]   slice_md_req_id;
  logic [7:0]        slice_md_rsp_valid;
  logic [7:0]        slice_md_rsp_ready;
  logic [7:0][127:0] slice_md_rsp_data;
  logic [7:0][2:0]   slice_md_rsp_id;
  logic [7:0]        slice_md_held;
  logic [1:0]        md_req_valid;
  logic [1:0]        md_req_ready;
  logic [1:0]        md_req_write;
  logic [1:0][35:0]  md_req_addr;
  logic [1:0][127:0] md_req_data;
  logic [1:0][5:0]   md_req_id;
  logic [1:0]        md_rsp_valid;
  logic [1:0]        md_rsp_ready;
  logic [1:0][127:0] md_rsp_data;
  logic [1:0][5:0]   md_rsp_id;

  cte_md_crossbar u_crossbar (
    .clk             (core_clk),
    .rst_n           (top_core_rst_n),
    .draining        (draining),
    .slice_req_valid (slice_md_req_valid),
    .slice_req_ready (slice_md_req_ready),
    .slice_req_write (slice_md_req_write),
    .slice_req_addr  (slice_md_req_addr),
    .slice_req_data  (slice_md_req_data),
    .slice_req_id    (slice_md_req_id),
    .slice_rsp_valid (slice_md_rsp_valid),
    .slice_rsp_ready (slice_md_rsp_ready),
    .slice_rsp_data  (slice_md_rsp_data),
    .slice_rsp_id    (slice_md_rsp_id),
    .slice_held      (slice_md_held),
    .md_req_valid    (md_req_valid),
    .md_req_ready    (md_req_ready),
    .md_req_write    (md_req_write),
    .md_req_addr     (md_req_addr),
    .md_req_data     (md_req_data),
    .md_req_id       (md_req_id),
    .md_rsp_valid    (md_rsp_valid),
    .md_rsp_ready    (md_rsp_ready),
    .md_rsp_data     (md_rsp_data),
    .md_rsp_id       (md_rsp_id)
  );

  assign md0_req_valid = md_req_valid[0];
  assign md0_req_write = md_req_write[0];
  assign md0_req_addr = md_req_addr[0];
  assign md0_req_data = md_req_data[0];
  assign md0_req_id = md_req_id[0];
  assign md0_rsp_ready = md_rsp_ready[0];
  assign md_req_ready[0] = md0_req_ready;
  assign md_rsp_valid[0] = md0_rsp_valid;
  assign md_rsp_data[0] = md0_rsp_data;
  assign md_rsp_id[0] = md0_rsp_id;

  assign md1_req_valid = md_req_valid[1];
  assign md1_req_write = md_req_write[1];
  assign md1_req_addr = md_req_addr[1];
  assign md1_req_data = md_req_data[1];
  assign md1_req_id = md_req_id[1];
  assign md1_rsp_ready = md_rsp_ready[1];
  assign md_req_ready[1] = md1_req_ready;
  assign md_rsp_valid[1] = md1_rsp_valid;
  assign md_rsp_data[1] = md1_rsp_data;
  assign md_rsp_id[1] = md1_rsp_id;

  // ring: west pins, top node, slices 0 to 3, slices 7 to 4, west pins
  logic        top_ring_valid;
  logic [15:0] top_ring_data;
  logic [7:0]  ring_valid;
  logic [7:0][15:0] ring_data;

  cte_top_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (top_ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (top_ring_valid),
    .ring_out_data  (top_ring_data)
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data = ring_data[4];

  // slices
  cte_slice u_slice0 (
    .core_clk       (slice_clk[0]),
    .core_rst_n     (slice_core_rst_n[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[0]),
    .req_valid      (broadcast_valid[0]),
    .req_addr       (broadcast_addr),
    .req_tag        (broadcast_tag),
    .req_op         (broadcast_op),
    .req_size       (broadcast_size),
    .req_credit     (slice_credit[0]),
    .cmd_valid      (slice_cmd_valid[0]),
    .cmd_op         (slice_cmd_op[0]),
    .cmd_addr       (slice_cmd_addr[0]),
    .cmd_len        (slice_cmd_len[0]),
    .cmd_dst        (slice_cmd_dst[0]),
    .cmd_tag        (slice_cmd_tag[0]),
    .cmd_id         (slice_cmd_id[0]),
    .cmd_ready      (slice_cmd_ready[0]),
    .cmd_done_valid (slice_done_valid[0]),
    .cmd_done_id    (slice_done_id[0]),
    .cmd_held       (slice_cmd_held[0]),
    .md_req_valid   (slice_md_req_valid[0]),
    .md_req_write   (slice_md_req_write[0]),
    .md_req_addr    (slice_md_req_addr[0]),
    .md_req_data    (slice_md_req_data[0]),
    .md_req_id      (slice_md_req_id[0]),
    .md_req_ready   (slice_md_req_ready[0]),
    .md_rsp_valid   (slice_md_rsp_valid[0]),
    .md_rsp_ready   (slice_md_rsp_ready[0]),
    .md_rsp_data    (slice_md_rsp_data[0]),
    .md_rsp_id      (slice_md_rsp_id[0]),
    .md_held        (slice_md_held[0]),
    .ring_in_valid  (top_ring_valid),
    .ring_in_data   (top_ring_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .ring_wake      (slice_ring_wake[0]),
    .scan_en        (scan_en),
    .scan_in        (5'd0),
    .scan_out       (),
    .busy           (slice_busy[0])
  );

  cte_slice u_slice1 (
    .core_clk       (slice_clk[1]),
    .core_rst_n     (slice_core_rst_n[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[1]),
    .req_valid      (broadcast_valid[1]),
    .req_addr       (broadcast_addr),
    .req_tag        (broadcast_tag),
    .req_op         (broadcast_op),
    .req_size       (broadcast_size),
    .req_credit     (slice_credit[1]),
    .cmd_valid      (slice_cmd_valid[1]),
    .cmd_op         (slice_cmd_op[1]),
    .cmd_addr       (slice_cmd_addr[1]),
    .cmd_len        (slice_cmd_len[1]),
    .cmd_dst        (slice_cmd_dst[1]),
    .cmd_tag        (slice_cmd_tag[1]),
    .cmd_id         (slice_cmd_id[1]),
    .cmd_ready      (slice_cmd_ready[1]),
    .cmd_done_valid (slice_done_valid[1]),
    .cmd_done_id    (slice_done_id[1]),
    .cmd_held       (slice_cmd_held[1]),
    .md_req_valid   (slice_md_req_valid[1]),
    .md_req_write   (slice_md_req_write[1]),
    .md_req_addr    (slice_md_req_addr[1]),
    .md_req_data    (slice_md_req_data[1]),
    .md_req_id      (slice_md_req_id[1]),
    .md_req_ready   (slice_md_req_ready[1]),
    .md_rsp_valid   (slice_md_rsp_valid[1]),
    .md_rsp_ready   (slice_md_rsp_ready[1]),
    .md_rsp_data    (slice_md_rsp_data[1]),
    .md_rsp_id      (slice_md_rsp_id[1]),
    .md_held        (slice_md_held[1]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .ring_wake      (slice_ring_wake[1]),
    .scan_en        (scan_en),
    .scan_in        (5'd0),
    .scan_out       (),
    .busy           (slice_busy[1])
  );

  cte_slice u_slice2 (
    .core_clk       (slice_clk[2]),
    .core_rst_n     (slice_core_rst_n[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[2]),
    .req_valid      (broadcast_valid[2]),
    .req_addr       (broadcast_addr),
    .req_tag        (broadcast_tag),
    .req_op         (broadcast_op),
    .req_size       (broadcast_size),
    .req_credit     (slice_credit[2]),
    .cmd_valid      (slice_cmd_valid[2]),
    .cmd_op         (slice_cmd_op[2]),
    .cmd_addr       (slice_cmd_addr[2]),
    .cmd_len        (slice_cmd_len[2]),
    .cmd_dst        (slice_cmd_dst[2]),
    .cmd_tag        (slice_cmd_tag[2]),
    .cmd_id         (slice_cmd_id[2]),
    .cmd_ready      (slice_cmd_ready[2]),
    .cmd_done_valid (slice_done_valid[2]),
    .cmd_done_id    (slice_done_id[2]),
    .cmd_held       (slice_cmd_held[2]),
    .md_req_valid   (slice_md_req_valid[2]),
    .md_req_write   (slice_md_req_write[2]),
    .md_req_addr    (slice_md_req_addr[2]),
    .md_req_data    (slice_md_req_data[2]),
    .md_req_id      (slice_md_req_id[2]),
    .md_req_ready   (slice_md_req_ready[2]),
    .md_rsp_valid   (slice_md_rsp_valid[2]),
    .md_rsp_ready   (slice_md_rsp_ready[2]),
    .md_rsp_data    (slice_md_rsp_data[2]),
    .md_rsp_id      (slice_md_rsp_id[2]),
    .md_held        (slice_md_held[2]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .ring_wake      (slice_ring_wake[2]),
    .scan_en        (scan_en),
    .scan_in        (5'd0),
    .scan_out       (),
    .busy           (slice_busy[2])
  );

  cte_slice u_slice3 (
    .core_clk       (slice_clk[3]),
    .core_rst_n     (slice_core_rst_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[3]),
    .req_valid      (broadcast_valid[3]),
    .req_addr       (broadcast_addr),
    .req_tag        (broadcast_tag),
    .req_op         (broadcast_op),
    .req_size       (broadcast_size),
    .req_credit     (slice_credit[3]),
    .cmd_valid      (slice_cmd_valid[3]),
    .cmd_op         (slice_cmd_op[3]),
    .cmd_addr       (slice_cmd_addr[3]),
    .cmd_len        (slice_cmd_len[3]),
    .cmd_dst        (slice_cmd_dst[3]),
    .cmd_tag        (slice_cmd_tag[3]),
    .cmd_id         (slice_cmd_id[3]),
    .cmd_ready      (slice_cmd_ready[3]),
    .cmd_done_valid (slice_done_valid[3]),
    .cmd_done_id    (slice_done_id[3]),
    .cmd_held       (slice_cmd_held[3]),
    .md_req_valid   (slice_md_req_valid[3]),
    .md_req_write   (slice_md_req_write[3]),
    .md_req_addr    (slice_md_req_addr[3]),
    .md_req_data    (slice_md_req_data[3]),
    .md_req_id      (slice_md_req_id[3]),
    .md_req_ready   (slice_md_req_ready[3]),
    .md_rsp_valid   (slice_md_rsp_valid[3]),
    .md_rsp_ready   (slice_md_rsp_ready[3]),
    .md_rsp_data    (slice_md_rsp_data[3]),
    .md_rsp_id      (slice_md_rsp_id[3]),
    .md_held        (slice_md_held[3]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .ring_wake      (slice_ring_wake[3]),
    .scan_en        (scan_en),
    .scan_in        (5'd0),
    .scan_out       (),
    .busy           (slice_busy[3])
  );

  cte_slice u_slice4 (
    .core_clk       (slice_clk[4]),
    .core_rst_n     (slice_core_rst_n[4]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[4]),
    .req_valid      (broadcast_valid[4]),
    .req_addr       (broadcast_addr),
    .req_tag        (broadcast_tag),
    .req_op         (broadcast_op),
    .req_size       (broadcast_size),
    .req_credit     (slice_credit[4]),
    .cmd_valid      (slice_cmd_valid[4]),
    .cmd_op         (slice_cmd_op[4]),
    .cmd_addr       (slice_cmd_addr[4]),
    .cmd_len        (slice_cmd_len[4]),
    .cmd_dst        (slice_cmd_dst[4]),
    .cmd_tag        (slice_cmd_tag[4]),
    .cmd_id         (slice_cmd_id[4]),
    .cmd_ready      (slice_cmd_ready[4]),
    .cmd_done_valid (slice_done_valid[4]),
    .cmd_done_id    (slice_done_id[4]),
    .cmd_held       (slice_cmd_held[4]),
    .md_req_valid   (slice_md_req_valid[4]),
    .md_req_write   (slice_md_req_write[4]),
    .md_req_addr    (slice_md_req_addr[4]),
    .md_req_data    (slice_md_req_data[4]),
    .md_req_id      (slice_md_req_id[4]),
    .md_req_ready   (slice_md_req_ready[4]),
    .md_rsp_valid   (slice_md_rsp_valid[4]),
    .md_rsp_ready   (slice_md_rsp_ready[4]),
    .md_rsp_data    (slice_md_rsp_data[4]),
    .md_rsp_id      (slice_md_rsp_id[4]),
    .md_held        (slice_md_held[4]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .ring_wake      (slice_ring_wake[4]),
    .scan_en        (scan_en),
    .scan_in        (5'd0),
    .scan_out       (),
    .busy           (slice_busy[4])
  );

  cte_slice u_slice5 (
    .core_clk       (slice_clk[5]),
    .core_rst_n     (slice_core_rst_n[5]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[5]),
    .req_valid      (broadcast_valid[5]),
    .req_addr       (broadcast_addr),
    .req_tag        (broadcast_tag),
    .req_op         (broadcast_op),
    .req_size       (broadcast_size),
    .req_credit     (slice_credit[5]),
    .cmd_valid      (slice_cmd_valid[5]),
    .cmd_op         (slice_cmd_op[5]),
    .cmd_addr       (slice_cmd_addr[5]),
    .cmd_len        (slice_cmd_len[5]),
    .cmd_dst        (slice_cmd_dst[5]),
    .cmd_tag        (slice_cmd_tag[5]),
    .cmd_id         (slice_cmd_id[5]),
    .cmd_ready      (slice_cmd_ready[5]),
    .cmd_done_valid (slice_done_valid[5]),
    .cmd_done_id    (slice_done_id[5]),
    .cmd_held       (slice_cmd_held[5]),
    .md_req_valid   (slice_md_req_valid[5]),
    .md_req_write   (slice_md_req_write[5]),
    .md_req_addr    (slice_md_req_addr[5]),
    .md_req_data    (slice_md_req_data[5]),
    .md_req_id      (slice_md_req_id[5]),
    .md_req_ready   (slice_md_req_ready[5]),
    .md_rsp_valid   (slice_md_rsp_valid[5]),
    .md_rsp_ready   (slice_md_rsp_ready[5]),
    .md_rsp_data    (slice_md_rsp_data[5]),
    .md_rsp_id      (slice_md_rsp_id[5]),
    .md_held        (slice_md_held[5]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .ring_wake      (slice_ring_wake[5]),
    .scan_en        (scan_en),
    .scan_in        (5'd0),
    .scan_out       (),
    .busy           (slice_busy[5])
  );

  cte_slice u_slice6 (
    .core_clk       (slice_clk[6]),
    .core_rst_n     (slice_core_rst_n[6]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[6]),
    .req_valid      (broadcast_valid[6]),
    .req_addr       (broadcast_addr),
    .req_tag        (broadcast_tag),
    .req_op         (broadcast_op),
    .req_size       (broadcast_size),
    .req_credit     (slice_credit[6]),
    .cmd_valid      (slice_cmd_valid[6]),
    .cmd_op         (slice_cmd_op[6]),
    .cmd_addr       (slice_cmd_addr[6]),
    .cmd_len        (slice_cmd_len[6]),
    .cmd_dst        (slice_cmd_dst[6]),
    .cmd_tag        (slice_cmd_tag[6]),
    .cmd_id         (slice_cmd_id[6]),
    .cmd_ready      (slice_cmd_ready[6]),
    .cmd_done_valid (slice_done_valid[6]),
    .cmd_done_id    (slice_done_id[6]),
    .cmd_held       (slice_cmd_held[6]),
    .md_req_valid   (slice_md_req_valid[6]),
    .md_req_write   (slice_md_req_write[6]),
    .md_req_addr    (slice_md_req_addr[6]),
    .md_req_data    (slice_md_req_data[6]),
    .md_req_id      (slice_md_req_id[6]),
    .md_req_ready   (slice_md_req_ready[6]),
    .md_rsp_valid   (slice_md_rsp_valid[6]),
    .md_rsp_ready   (slice_md_rsp_ready[6]),
    .md_rsp_data    (slice_md_rsp_data[6]),
    .md_rsp_id      (slice_md_rsp_id[6]),
    .md_held        (slice_md_held[6]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .ring_wake      (slice_ring_wake[6]),
    .scan_en        (scan_en),
    .scan_in        (5'd0),
    .scan_out       (),
    .busy           (slice_busy[6])
  );

  cte_slice u_slice7 (
    .core_clk       (slice_clk[7]),
    .core_rst_n     (slice_core_rst_n[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n[7]),
    .req_valid      (broadcast_valid[7]),
    .req_addr       (broadcast_addr),
    .req_tag        (broadcast_tag),
    .req_op         (broadcast_op),
    .req_size       (broadcast_size),
    .req_credit     (slice_credit[7]),
    .cmd_valid      (slice_cmd_valid[7]),
    .cmd_op         (slice_cmd_op[7]),
    .cmd_addr       (slice_cmd_addr[7]),
    .cmd_len        (slice_cmd_len[7]),
    .cmd_dst        (slice_cmd_dst[7]),
    .cmd_tag        (slice_cmd_tag[7]),
    .cmd_id         (slice_cmd_id[7]),
    .cmd_ready      (slice_cmd_ready[7]),
    .cmd_done_valid (slice_done_valid[7]),
    .cmd_done_id    (slice_done_id[7]),
    .cmd_held       (slice_cmd_held[7]),
    .md_req_valid   (slice_md_req_valid[7]),
    .md_req_write   (slice_md_req_write[7]),
    .md_req_addr    (slice_md_req_addr[7]),
    .md_req_data    (slice_md_req_data[7]),
    .md_req_id      (slice_md_req_id[7]),
    .md_req_ready   (slice_md_req_ready[7]),
    .md_rsp_valid   (slice_md_rsp_valid[7]),
    .md_rsp_ready   (slice_md_rsp_ready[7]),
    .md_rsp_data    (slice_md_rsp_data[7]),
    .md_rsp_id      (slice_md_rsp_id[7]),
    .md_held        (slice_md_held[7]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .ring_wake      (slice_ring_wake[7]),
    .scan_en        (scan_en),
    .scan_in        (5'd0),
    .scan_out       (),
    .busy           (slice_busy[7])
  );

  // Scan chains are stitched in layout.
  assign scan_out = 5'd0;

endmodule
