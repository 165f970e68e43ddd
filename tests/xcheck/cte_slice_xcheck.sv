// Four-state reset check of cte_slice (RTL or netlist): from an all-X start,
// both resets for their minimum lengths, then an idle run in which every
// control output must be 0 or 1.
`timescale 1ns/1ps

module cte_slice_xcheck;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int PAIR_CORE_CYCLES = 8;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  wire         req_credit;
  wire         cmd_valid;
  wire         md_req_valid;
  wire         md_req_write;
  wire         md_rsp_ready;
  wire         ring_out_valid;
  wire         ring_wake;
  wire         busy;
  wire [4:0]   scan_out;
  wire [37:0]  cmd_addr;
  wire [32:0]  md_req_addr;
  wire [127:0] md_req_data;
  wire [15:0]  ring_out_data;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  cte_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (1'b0),
    .req_addr       (40'd0),
    .req_tag        (12'd0),
    .req_op         (2'd0),
    .req_size       (2'd0),
    .req_credit     (req_credit),
    .cmd_valid      (cmd_valid),
    .cmd_op         (),
    .cmd_addr       (cmd_addr),
    .cmd_len        (),
    .cmd_dst        (),
    .cmd_tag        (),
    .cmd_id         (),
    .cmd_ready      (1'b1),
    .cmd_done_valid (1'b0),
    .cmd_done_id    (6'd0),
    .cmd_held       (1'b0),
    .md_req_valid   (md_req_valid),
    .md_req_write   (md_req_write),
    .md_req_addr    (md_req_addr),
    .md_req_data    (md_req_data),
    .md_req_id      (),
    .md_rsp_ready   (md_rsp_ready),
    .md_req_ready   (1'b1),
    .md_rsp_valid   (1'b0),
    .md_rsp_data    (128'd0),
    .md_rsp_id      (3'd0),
    .md_held        (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_wake      (ring_wake),
    .scan_en        (1'b0),
    .scan_in        (5'd0),
    .scan_out       (scan_out),
    .busy           (busy)
  );

  // Names of the control outputs that are X or Z. md_req_write is payload
  // and counts only while its valid is not low.
  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(req_credit)) names = {names, " req_credit"};
    if ($isunknown(cmd_valid)) names = {names, " cmd_valid"};
    if ($isunknown(md_req_valid)) names = {names, " md_req_valid"};
    if (md_req_valid !== 1'b0 && $isunknown(md_req_write)) names = {names, " md_req_write"};
    if ($isunknown(md_rsp_ready)) names = {names, " md_rsp_ready"};
    if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    if ($isunknown(ring_wake)) names = {names, " ring_wake"};
    if ($isunknown(busy)) names = {names, " busy"};
    return names;
  endfunction

  function automatic int unknown_data_bits();
    return $countbits(cmd_addr, 1'bx, 1'bz) + $countbits(md_req_addr, 1'bx, 1'bz)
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

    // Both resets from time zero at the pair's minimum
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
    $display("XCHECK resets released at %0.3f ns", $realtime);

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
    if (failures == 0)
      $display("XCHECK CLEAN");
    else
      $display("XCHECK UNKNOWN");
    $finish;
  end

endmodule
