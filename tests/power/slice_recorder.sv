// Runs the top-level bench unchanged and records, at every falling edge,
// what slice 0 sees at its ports: the root gate's enable and the inputs
// for the next rising edge of each clock, with a few outputs to compare.
`timescale 1ns/1ps

module slice_recorder;

  mammoth_cte_tb bench ();

  int core_file;
  int ring_file;

  initial begin
    string path = "slice_ports";
    void'($value$plusargs("record=%s", path));
    core_file = $fopen({path, "_core.txt"}, "w");
    ring_file = $fopen({path, "_ring.txt"}, "w");
  end

  always @(negedge bench.core_clk)
    $fdisplay(core_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
              bench.dut.gate_enable[0] | bench.dut.scan_en,
              bench.dut.u_slice0.core_rst_n,
              bench.dut.u_slice0.req_valid,
              bench.dut.u_slice0.req_addr,
              bench.dut.u_slice0.req_tag,
              bench.dut.u_slice0.req_op,
              bench.dut.u_slice0.req_size,
              bench.dut.u_slice0.cmd_ready,
              bench.dut.u_slice0.cmd_done_valid,
              bench.dut.u_slice0.cmd_done_id,
              bench.dut.u_slice0.md_req_ready,
              bench.dut.u_slice0.md_rsp_valid,
              bench.dut.u_slice0.md_rsp_data,
              bench.dut.u_slice0.md_rsp_id,
              bench.dut.u_slice0.req_credit,
              bench.dut.u_slice0.cmd_valid,
              bench.dut.u_slice0.md_req_valid,
              bench.dut.u_slice0.md_rsp_ready,
              bench.dut.u_slice0.busy);

  always @(negedge bench.ring_clk)
    $fdisplay(ring_file, "%h %h %h %h %h",
              bench.dut.u_slice0.ring_rst_n,
              bench.dut.u_slice0.ring_in_valid,
              bench.dut.u_slice0.ring_in_data,
              bench.dut.u_slice0.ring_out_valid,
              bench.dut.u_slice0.ring_wake);

  final begin
    $fclose(core_file);
    $fclose(ring_file);
  end

endmodule
