// Management ring master at the west pins
`timescale 1ns/1ps

module cte_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  import cte_bench_pkg::*;

  localparam bit [1:0] RING_READ = 2'd1;
  localparam bit [1:0] RING_WRITE = 2'd2;

  int frames = 0;
  bit waiting = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // One frame out and back. returned is low when nothing came back; taken is the done bit.
  task automatic access(input bit [1:0] op, input int hop, input int register, input bit [15:0] data,
                        output bit [15:0] result, output bit returned, output bit taken, output bit [15:0] header_back);
    bit [15:0] header = {op, 4'(hop), 6'(register), 1'b0, 3'b000};
    int waited = 0;

    result = '0;
    returned = 1'b0;
    taken = 1'b0;
    header_back = '0;

    // Drive just after the edge and sample at the falling edge, clear of the ring registers
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk);
    #1;
    ring_in_data = data;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    frames++;

    waiting = 1'b1;
    while (waited < 48 && !returned) begin
      @(negedge ring_clk);
      if (ring_out_valid && ring_rst_n && (ring_out_data[15:14] != op || ring_out_data[9:4] != 6'(register)))
        report_error($sformatf("ring word %h came back while frame %h was out", ring_out_data, header));
      if (ring_out_valid && ring_out_data[15:14] == op && ring_out_data[9:4] == 6'(register)) begin
        header_back = ring_out_data;
        @(negedge ring_clk);
        if (!ring_out_valid)
          report_error($sformatf("ring frame %h came back without its data word", header));
        result = ring_out_data;
        returned = 1'b1;
        taken = header_back[3];
      end else begin
        waited++;
      end
    end
    @(posedge ring_clk);
    waiting = 1'b0;
  endtask

  // Frames come back whole or not at all, so no word leaves the ring without a frame out
  always @(negedge ring_clk)
    if (monitoring && ring_rst_n && ring_out_valid && !waiting)
      report_error($sformatf("ring word %h came back with no frame out", ring_out_data));

  task automatic read(input int hop, input int register, output bit [15:0] result);
    bit returned;
    bit taken;
    bit [15:0] header;
    access(RING_READ, hop, register, 16'h0000, result, returned, taken, header);
    if (!returned)
      report_error($sformatf("ring read of node %0d register %0d did not come back", hop, register));
    else if (header != {RING_READ, 4'd0, 6'(register), 1'b1, 3'b000})
      report_error($sformatf("ring read of node %0d register %0d came back with header %h", hop, register, header));
  endtask

  task automatic write(input int hop, input int register, input bit [15:0] data);
    bit returned;
    bit taken;
    bit [15:0] header;
    bit [15:0] result;
    access(RING_WRITE, hop, register, data, result, returned, taken, header);
    if (!returned)
      report_error($sformatf("ring write of node %0d register %0d did not come back", hop, register));
    else if (header != {RING_WRITE, 4'd0, 6'(register), 1'b1, 3'b000})
      report_error($sformatf("ring write of node %0d register %0d came back with header %h", hop, register, header));
    else if (result != data)
      report_error($sformatf("ring write of node %0d register %0d came back with data %h, sent %h", hop, register, result, data));
  endtask

endmodule
