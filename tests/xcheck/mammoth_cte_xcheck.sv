// Four-state reset check of mammoth_cte: from an all-X start, both resets at
// the pair's minimum, then an idle run in which every control output and every
// slice's epoch must be 0 or 1.
`timescale 1ns/1ps

module mammoth_cte_xcheck;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int PAIR_CORE_CYCLES = 8;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [39:0]  req_addr = '0;
  logic [11:0]  req_tag = '0;
  logic [1:0]   req_op = '0;
  logic [1:0]   req_size = '0;
  logic [7:0]   cmd_valid;
  logic [7:0]   cmd_done_valid = '0;
  logic [7:0]   md_req_valid;
  logic [7:0]   md_req_write;
  logic [1:0]   md_rsp_ready;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;

  // Payload outputs, counted but not judged
  logic [7:0][1:0]  cmd_op;
  logic [7:0][37:0] cmd_addr;
  logic [7:0][1:0]  cmd_len;
  logic [7:0][7:0]  cmd_dst;
  logic [7:0][11:0] cmd_tag;
  logic [7:0][5:0]  cmd_id;
  logic [1:0][35:0]  md_req_addr;
  logic [1:0][127:0] md_req_data;
  logic [1:0][5:0]   md_req_id;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

`define CMD_PORT(i) \
    .cmd``i``_valid (cmd_valid[i]), .cmd``i``_ready (1'b1), .cmd``i``_op (cmd_op[i]), \
    .cmd``i``_addr (cmd_addr[i]), .cmd``i``_len (cmd_len[i]), .cmd``i``_dst (cmd_dst[i]), \
    .cmd``i``_tag (cmd_tag[i]), .cmd``i``_id (cmd_id[i]), \
    .cmd``i``_done_valid (cmd_done_valid[i]), .cmd``i``_done_id (6'd0)

`define MD_PORT(j) \
    .md``j``_req_valid (md_req_valid[j]), .md``j``_req_ready (1'b1), .md``j``_req_write (md_req_write[j]), \
    .md``j``_req_addr (md_req_addr[j]), .md``j``_req_data (md_req_data[j]), .md``j``_req_id (md_req_id[j]), \
    .md``j``_rsp_valid (1'b0), .md``j``_rsp_ready (md_rsp_ready[j]), \
    .md``j``_rsp_data (128'd0), .md``j``_rsp_id (6'd0)

  mammoth_cte dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_op         (req_op),
    .req_size       (req_size),
    `CMD_PORT(0),
    `CMD_PORT(1),
    `CMD_PORT(2),
    `CMD_PORT(3),
    `CMD_PORT(4),
    `CMD_PORT(5),
    `CMD_PORT(6),
    `CMD_PORT(7),
    `MD_PORT(0),
    `MD_PORT(1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  assign md_req_valid[7:2] = '0;
  assign md_req_write[7:2] = '0;

  // The epoch register of each slice, which only a reset of both domains clears
  wire [7:0] epoch = {dut.u_slice7.epoch, dut.u_slice6.epoch, dut.u_slice5.epoch, dut.u_slice4.epoch,
                      dut.u_slice3.epoch, dut.u_slice2.epoch, dut.u_slice1.epoch, dut.u_slice0.epoch};

  // Names of the control outputs that are X or Z. md_req_write is payload
  // and counts only while its valid is not low.
  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(req_ready)) names = {names, " req_ready"};
    for (int i = 0; i < 8; i++)
      if ($isunknown(cmd_valid[i])) names = {names, $sformatf(" cmd%0d_valid", i)};
    for (int j = 0; j < 2; j++) begin
      if ($isunknown(md_req_valid[j])) names = {names, $sformatf(" md%0d_req_valid", j)};
      if (md_req_valid[j] !== 1'b0 && $isunknown(md_req_write[j]))
        names = {names, $sformatf(" md%0d_req_write", j)};
      if ($isunknown(md_rsp_ready[j])) names = {names, $sformatf(" md%0d_rsp_ready", j)};
    end
    if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    for (int k = 0; k < 5; k++)
      if ($isunknown(scan_out[k])) names = {names, $sformatf(" scan_out[%0d]", k)};
    for (int i = 0; i < 8; i++)
      if ($isunknown(epoch[i])) names = {names, $sformatf(" u_slice%0d.epoch", i)};
    return names;
  endfunction

  function automatic int unknown_data_bits();
    return $countbits(cmd_addr, 1'bx, 1'bz) + $countbits(cmd_tag, 1'bx, 1'bz)
         + $countbits(cmd_id, 1'bx, 1'bz) + $countbits(md_req_addr, 1'bx, 1'bz)
         + $countbits(md_req_data, 1'bx, 1'bz) + $countbits(ring_out_data, 1'bx, 1'bz);
  endfunction

  int idle_cycles = 600;
  int checked = 0;
  int failures = 0;
  string first_unknown = "";

  initial begin
    bit skip_core;
    bit skip_ring;
    skip_core = $test$plusargs("skip_core_reset");
    skip_ring = $test$plusargs("skip_ring_reset");
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

    // Both resets from time zero, each for its minimum length, and core_rst_n
    // also until PAIR_CORE_CYCLES core cycles after the ring reset's minimum. A
    // skipped reset is held inactive throughout.
    core_rst_n = skip_core ? 1'b1 : 1'b0;
    ring_rst_n = skip_ring ? 1'b1 : 1'b0;
    fork
      begin
        fork
          begin
            repeat (CORE_RESET_CYCLES) @(posedge core_clk);
            #0.2;
          end
          if (!skip_ring)
            #(RING_RESET_CYCLES * RING_PERIOD + PAIR_CORE_CYCLES * CORE_PERIOD);
        join
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #0.2 ring_rst_n = 1'b1;
      end
    join
    $display("XCHECK resets released at %0.3f ns (core %0s, ring %0s)", $realtime,
             skip_core ? "skipped" : skip_ring ? "16 cycles" : "the pair's minimum", skip_ring ? "skipped" : "4 cycles");

    // Idle run, sampled away from the core clock edge
    repeat (idle_cycles) begin
      @(negedge core_clk);
      checked++;
      if (unknown_controls() != "") begin
        failures++;
        if (first_unknown == "")
          first_unknown = $sformatf("cycle %0d:%s", checked, unknown_controls());
      end
    end

    $display("XCHECK %0d idle cycles checked, %0d with an unknown control output", checked, failures);
    if (failures > 0) begin
      $display("XCHECK first unknown at %s", first_unknown);
      $display("XCHECK still unknown at the end:%s", unknown_controls());
    end
    $display("XCHECK payload bits unknown at the end (valids low): %0d", unknown_data_bits());
    $display("XCHECK epoch of slices 7 to 0 at the end: %b", epoch);
    if (failures == 0)
      $display("XCHECK CLEAN");
    else
      $display("XCHECK UNKNOWN");
    $finish;
  end

endmodule
