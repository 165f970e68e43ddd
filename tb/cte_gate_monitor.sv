// Stopped-slice assertion on the root clock gates, bound into mammoth_cte by tb/run_bench.sh
`timescale 1ns/1ps

module cte_gate_monitor (
  input logic       core_clk,
  input logic [7:0] slice_clk,
  input logic [7:0] broadcast_valid,
  input logic [7:0] slice_done_valid,
  input logic [7:0] slice_md_rsp_valid,
  input logic [7:0] slice_md_rsp_ready,
  input logic [7:0] slice_md_req_valid,
  input logic [7:0] slice_md_req_ready,
  input logic [7:0] slice_cmd_valid,
  input logic [7:0] slice_cmd_ready,
  input logic [7:0] slice_ring_wake
);

  import cte_bench_pkg::*;

  // A ring_wake that has been high this many edges must find the gate open: two synchronizer
  // stages, the enable register and the gate's latch
  localparam int WAKE_EDGES = 5;

  realtime core_edge = 0;
  realtime slice_edge [8];
  bit [7:0] armed = '0;
  bit [7:0] stopped = '0;
  bit [7:0] request_in = '0;
  bit [7:0] done_in = '0;
  bit [7:0] fill_in = '0;
  bit [7:0] md_request_out = '0;
  bit [7:0] command_out = '0;
  int wake_edges [8] = '{default: 0};
  longint stopped_edges [8] = '{default: 0};
  longint watched_edges = 0;

  initial begin
    gate_monitor_bound = 1'b1;
    foreach (slice_edge[i])
      slice_edge[i] = -1.0;
  end

  always @(posedge core_clk)
    core_edge = $realtime;

  for (genvar i = 0; i < 8; i++) begin : g_slice
    always @(posedge slice_clk[i])
      slice_edge[i] = $realtime;
  end

  function automatic void flag(int slice, string what);
    report_error($sformatf("slice %0d: %s at an edge where its root clock was stopped", slice, what));
  endfunction

  // What the slice's pins offered before the last edge is judged against whether its clock ran at that edge
  always @(negedge core_clk) begin
    if (monitoring && core_edge > 0) begin
      watched_edges++;
      for (int i = 0; i < 8; i++) begin
        stopped[i] = slice_edge[i] != core_edge;
        if (stopped[i])
          stopped_edges[i]++;
        if (armed[i] && stopped[i]) begin
          if (request_in[i])
            flag(i, "a request from the distributor");
          if (done_in[i] && cycle - stray_done_cycle[i] > 3)
            flag(i, "a completion");
          if (fill_in[i])
            flag(i, "a metadata response");
          if (md_request_out[i])
            flag(i, "a metadata request transfer");
          if (command_out[i])
            flag(i, "a command transfer");
          if (wake_edges[i] >= WAKE_EDGES)
            flag(i, $sformatf("a ring command (ring_wake high for %0d edges)", wake_edges[i]));
        end
        wake_edges[i] = slice_ring_wake[i] ? wake_edges[i] + 1 : 0;
      end
    end

    armed = '1;
    request_in = broadcast_valid;
    done_in = slice_done_valid;
    fill_in = slice_md_rsp_valid;
    md_request_out = slice_md_req_valid & slice_md_req_ready;
    command_out = slice_cmd_valid & slice_cmd_ready;
    for (int i = 0; i < 8; i++)
      gate_stopped_edges[i] = stopped_edges[i];
  end

endmodule

bind mammoth_cte cte_gate_monitor u_gate_monitor (
  .core_clk           (core_clk),
  .slice_clk          (slice_clk),
  .broadcast_valid    (broadcast_valid),
  .slice_done_valid   (slice_done_valid),
  .slice_md_rsp_valid (slice_md_rsp_valid),
  .slice_md_rsp_ready (slice_md_rsp_ready),
  .slice_md_req_valid (slice_md_req_valid),
  .slice_md_req_ready (slice_md_req_ready),
  .slice_cmd_valid    (slice_cmd_valid),
  .slice_cmd_ready    (slice_cmd_ready),
  .slice_ring_wake    (slice_ring_wake)
);
