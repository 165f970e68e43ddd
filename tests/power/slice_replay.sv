// Plays the ports recorded by slice_recorder into one slice netlist, with
// the same clocks, and dumps the netlist's nets between two times. The
// recorded outputs are compared from the start of the dump onwards.
`timescale 1ns/1ps

module slice_replay;

  localparam real CORE_PERIOD = 1.176;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic gate = 1'b0;

  logic         core_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [39:0]  req_addr = '0;
  logic [11:0]  req_tag = '0;
  logic [1:0]   req_op = '0;
  logic [1:0]   req_size = '0;
  logic         cmd_ready = 1'b0;
  logic         cmd_done_valid = 1'b0;
  logic [5:0]   cmd_done_id = '0;
  logic         md_req_ready = 1'b0;
  logic         md_rsp_valid = 1'b0;
  logic [127:0] md_rsp_data = '0;
  logic [2:0]   md_rsp_id = '0;
  logic         cmd_held = 1'b0;
  logic         md_held = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;

  wire req_credit, cmd_valid, md_req_valid, md_rsp_ready, busy, ring_out_valid, ring_wake;

  // The gate only changes while core_clk is low, as behind the root clock gate.
  wire slice_clk = core_clk & gate;

  cte_slice dut (
    .core_clk       (slice_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_op         (req_op),
    .req_size       (req_size),
    .req_credit     (req_credit),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_done_valid (cmd_done_valid),
    .cmd_done_id    (cmd_done_id),
    .cmd_held       (cmd_held),
    .md_req_valid   (md_req_valid),
    .md_req_ready   (md_req_ready),
    .md_rsp_valid   (md_rsp_valid),
    .md_rsp_ready   (md_rsp_ready),
    .md_rsp_data    (md_rsp_data),
    .md_rsp_id      (md_rsp_id),
    .md_held        (md_held),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_wake      (ring_wake),
    .scan_en        (1'b0),
    .scan_in        (5'd0),
    .busy           (busy)
  );

  // The macros start cleared. The RTL never uses a word that it has not
  // written, but in four-state gates an unwritten tag would turn a masked
  // compare into X.
  initial
    for (int i = 0; i < 256; i++) begin
      dut.\u_mem0.u_ram .mem[i] = '0;
      dut.\u_mem1.u_ram .mem[i] = '0;
      dut.\u_mem2.u_ram .mem[i] = '0;
      dut.\u_mem3.u_ram .mem[i] = '0;
      if (i < 128) begin
        dut.\u_tag0.u_ram .mem[i] = '0;
        dut.\u_tag1.u_ram .mem[i] = '0;
      end
    end

  // Clocks as in the top-level bench
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  int core_file;
  int ring_file;
  real dump_start = 0.0;
  real dump_end = 0.0;
  longint core_lines = 0;
  longint ring_lines = 0;
  longint compared = 0;
  longint mismatches = 0;

  initial begin
    string path = "slice_ports";
    string vcd = "slice.vcd";
    void'($value$plusargs("record=%s", path));
    void'($value$plusargs("vcd=%s", vcd));
    void'($value$plusargs("dump_start=%f", dump_start));
    void'($value$plusargs("dump_end=%f", dump_end));
    core_file = $fopen({path, "_core.txt"}, "r");
    ring_file = $fopen({path, "_ring.txt"}, "r");
    if (core_file == 0 || ring_file == 0 || dump_end <= dump_start) begin
      $display("REPLAY ERROR no records or no dump window");
      $finish;
    end
    #(dump_start);
    $dumpfile(vcd);
    $dumpvars(0, dut);
    #(dump_end - dump_start);
    $display("REPLAY %0d core and %0d ring lines, %0d outputs compared, %0d mismatches",
             core_lines, ring_lines, compared, mismatches);
    $display("REPLAY DONE");
    $finish;
  end

  always @(negedge core_clk) begin
    logic next_gate;
    logic credit_out, cmd_valid_out, md_req_valid_out, md_rsp_ready_out, busy_out;
    logic [4:0] outputs;
    if ($fscanf(core_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                next_gate, core_rst_n, req_valid, req_addr, req_tag, req_op, req_size, cmd_ready,
                cmd_done_valid, cmd_done_id, md_req_ready, md_rsp_valid, md_rsp_data, md_rsp_id,
                cmd_held, md_held, credit_out, cmd_valid_out, md_req_valid_out, md_rsp_ready_out,
                busy_out) != 21) begin
      $display("REPLAY ERROR core records end at line %0d", core_lines);
      $finish;
    end
    core_lines++;
    outputs = {credit_out, cmd_valid_out, md_req_valid_out, md_rsp_ready_out, busy_out};
    if ($realtime >= dump_start) begin
      compared++;
      if (outputs !== {req_credit, cmd_valid, md_req_valid, md_rsp_ready, busy}) begin
        if (mismatches < 4)
          $display("REPLAY core line %0d: outputs %b, recorded %b", core_lines,
                   {req_credit, cmd_valid, md_req_valid, md_rsp_ready, busy}, outputs);
        mismatches++;
      end
    end
    gate = next_gate;
  end

  always @(negedge ring_clk) begin
    logic ring_out_valid_out, ring_wake_out;
    logic [1:0] outputs;
    if ($fscanf(ring_file, "%h %h %h %h %h\n", ring_rst_n, ring_in_valid, ring_in_data,
                ring_out_valid_out, ring_wake_out) != 5) begin
      $display("REPLAY ERROR ring records end at line %0d", ring_lines);
      $finish;
    end
    ring_lines++;
    outputs = {ring_out_valid_out, ring_wake_out};
    if ($realtime >= dump_start) begin
      compared++;
      if (outputs !== {ring_out_valid, ring_wake}) begin
        if (mismatches < 4)
          $display("REPLAY ring line %0d: outputs %b, recorded %b", ring_lines, {ring_out_valid, ring_wake}, outputs);
        mismatches++;
      end
    end
  end

endmodule
