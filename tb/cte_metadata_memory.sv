// Metadata memory model behind one metadata port
`timescale 1ns/1ps

module cte_metadata_memory #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [35:0]  req_addr,
  input  logic [127:0] req_data,
  input  logic [5:0]   req_id,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic [5:0]   rsp_id
);

  import cte_ref_pkg::*;
  import cte_bench_pkg::*;

  typedef struct {
    bit [127:0] data;
    bit [5:0]   id;
    longint     due;
    longint     requested;
    bit         offered;
  } response_t;

  response_t responses [$];
  longint fetched [bit [34:0]];
  longint last_due = 0;
  int reads = 0;
  int writes = 0;

  bit waiting = 0;
  bit held_write = 0;
  bit [35:0] held_addr = '0;
  bit [127:0] held_data = '0;
  bit [5:0] held_id = '0;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    rsp_id = '0;
  end

  function automatic string word_text(bit [35:0] address);
    return $sformatf("%s word slice %0d key %h half %0d", address[32] ? "hint" : "occupancy", address[35:33],
                     address[31:1], address[0]);
  endfunction

  always @(posedge clk) begin
    bit [30:0] key = '0;
    response_t response;

    // Response taken
    if (rsp_valid && rsp_ready)
      void'(responses.pop_front());

    // Request
    if (req_valid && req_ready && monitoring) begin
      key = req_addr[31:1];
      memory_last_request[PORT] = cycle;
      if (verbose)
        $display("TRACE cycle %0d md%0d %s %s id %h data %h", cycle, PORT, req_write ? "write" : "fetch", word_text(req_addr),
                 req_id, req_write ? req_data : board.memory.read(req_addr));
      if (key[0] != 1'(PORT))
        report_error($sformatf("md%0d request for %s, whose key uses port %0d", PORT, word_text(req_addr), key[0]));
      if (!req_addr[32] && key[30])
        report_error($sformatf("md%0d request for occupancy key %h, whose top bit must be 0", PORT, key));
      if (req_id[5:3] != req_addr[35:33])
        report_error($sformatf("md%0d request id %h names slice %0d, the address slice %0d", PORT, req_id, req_id[5:3], req_addr[35:33]));
      if (!core_in_reset && cycle > epoch_settled && req_id[2] != epoch)
        report_error($sformatf("md%0d request id %h carries epoch %0d, expected %0d", PORT, req_id, req_id[2], epoch));
      if (req_write) begin
        // A core reset empties the caches, so every later write-back must be of an entry fetched since
        if (!core_in_reset && (!fetched.exists(req_addr[35:1]) || fetched[req_addr[35:1]] < core_release_cycle))
          report_error($sformatf("md%0d write-back of %s, an entry not fetched since the last core reset", PORT, word_text(req_addr)));
        if (req_id[1:0] != 2'b00)
          report_error($sformatf("md%0d write-back of %s with id %h, expected {epoch, 2'b00}", PORT, word_text(req_addr), req_id));
        if (verbose && !req_addr[32])
          board.explain_vector(req_addr, req_data);
        board.memory.write(req_addr, req_data);
        writes++;
      end else begin
        if (req_id[0] != req_addr[0])
          report_error($sformatf("md%0d fetch of %s with id %h, whose half bit differs", PORT, word_text(req_addr), req_id));
        fetched[req_addr[35:1]] = cycle;
        response.data = board.memory.read(req_addr);
        response.id = req_id;
        response.requested = cycle;
        response.offered = 1'b0;
        response.due = cycle + random_range(md_latency_min, md_latency_max);
        if (response.due <= last_due)
          response.due = last_due + 1;
        last_due = response.due;
        responses.push_back(response);
        reads++;
      end
    end

    // Valid and payload hold until the transfer
    if (waiting && monitoring && core_reset_cycles == 0 && !core_in_reset) begin
      if (!req_valid)
        report_error($sformatf("md%0d_req_valid fell before md%0d_req_ready", PORT, PORT));
      else if (req_write != held_write || req_addr != held_addr || req_id != held_id || (req_write && req_data != held_data))
        report_error($sformatf("md%0d request changed while waiting for ready: %s became %s", PORT, word_text(held_addr), word_text(req_addr)));
    end
    if (req_valid && monitoring && (core_reset_cycles > 8 || (!core_in_reset && cycle - core_release_cycle inside {[8:255]})))
      report_error($sformatf("md%0d_req_valid is high in core reset or its drain window, for %s", PORT, word_text(req_addr)));
    if (rsp_ready && monitoring && core_reset_cycles > 8)
      report_error($sformatf("md%0d_rsp_ready is high in core reset", PORT));
    waiting = req_valid && !req_ready;
    {held_write, held_addr, held_data, held_id} = {req_write, req_addr, req_data, req_id};

    // Responses in order, each held until taken
    if (responses.size() > 0 && responses[0].due <= cycle) begin
      if (!responses[0].offered) begin
        if (responses[0].requested == cycle)
          memory_earliest[PORT]++;
        else
          memory_later[PORT]++;
        responses[0].offered = 1'b1;
      end
      rsp_valid <= 1'b1;
      rsp_data <= responses[0].data;
      rsp_id <= responses[0].id;
    end else begin
      rsp_valid <= 1'b0;
    end

    memory_pending[PORT] = responses.size();
    req_ready <= monitoring && random_percent(md_ready_percent);
  end

endmodule
