// Runs the top-level bench unchanged and records every slice's ports at each falling edge
`timescale 1ns/1ps

module slice_recorder;

  localparam int SLICES = 8;

  mammoth_cte_tb bench ();

  int core_file [SLICES];
  int ring_file [SLICES];
  bit [SLICES-1:0] pulsed = '0;
  string core_line [SLICES];

  initial begin
    string path = "slice";
    string vcd;
    void'($value$plusargs("record=%s", path));
    for (int n = 0; n < SLICES; n++) begin
      core_file[n] = $fopen($sformatf("%s%0d_core.txt", path, n), "w");
      ring_file[n] = $fopen($sformatf("%s%0d_ring.txt", path, n), "w");
      core_line[n] = "";
    end
`ifdef DUMP_TOP
    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(0, bench.dut);
    end
`endif
  end

  // The clock pin is watched, not the gate's enable, so that the same
  // recorder works on the top's netlist, where the enable has no RTL name.
  // A line is therefore written one falling edge late, once its rising edge
  // has been seen.
`define RECORD_SLICE(n, slice) \
  always @(posedge slice.core_clk) \
    pulsed[n] = 1'b1; \
  always @(negedge bench.core_clk) begin \
    if (core_line[n] != "") \
      $fdisplay(core_file[n], "%h %s", pulsed[n], core_line[n]); \
    pulsed[n] = 1'b0; \
    core_line[n] = $sformatf("%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", \
                             slice.core_rst_n, slice.req_valid, slice.req_addr, slice.req_tag, \
                             slice.req_op, slice.req_size, slice.cmd_ready, slice.cmd_done_valid, \
                             slice.cmd_done_id, slice.md_req_ready, slice.md_rsp_valid, \
                             slice.md_rsp_data, slice.md_rsp_id, slice.cmd_held, slice.md_held, \
                             slice.req_credit, slice.cmd_valid, \
                             slice.md_req_valid, slice.md_rsp_ready, slice.busy); \
  end \
  always @(negedge bench.ring_clk) \
    $fdisplay(ring_file[n], "%h %h %h %h %h", slice.ring_rst_n, slice.ring_in_valid, \
              slice.ring_in_data, slice.ring_out_valid, slice.ring_wake);

  `RECORD_SLICE(0, bench.dut.u_slice0)
  `RECORD_SLICE(1, bench.dut.u_slice1)
  `RECORD_SLICE(2, bench.dut.u_slice2)
  `RECORD_SLICE(3, bench.dut.u_slice3)
  `RECORD_SLICE(4, bench.dut.u_slice4)
  `RECORD_SLICE(5, bench.dut.u_slice5)
  `RECORD_SLICE(6, bench.dut.u_slice6)
  `RECORD_SLICE(7, bench.dut.u_slice7)

  final
    for (int n = 0; n < SLICES; n++) begin
      $fclose(core_file[n]);
      $fclose(ring_file[n]);
    end

endmodule
