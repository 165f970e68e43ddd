// Self-checking top-level testbench of mammoth_cte
`timescale 1ns/1ps

`define CMD_PORT(i) \
  .cmd``i``_valid(cmd_valid[i]), .cmd``i``_ready(cmd_ready[i]), .cmd``i``_op(cmd_op[i]), \
  .cmd``i``_addr(cmd_addr[i]), .cmd``i``_len(cmd_len[i]), .cmd``i``_dst(cmd_dst[i]), \
  .cmd``i``_tag(cmd_tag[i]), .cmd``i``_id(cmd_id[i]), .cmd``i``_done_valid(cmd_done_valid[i]), \
  .cmd``i``_done_id(cmd_done_id[i])

`define MD_PORT(j) \
  .md``j``_req_valid(md_req_valid[j]), .md``j``_req_ready(md_req_ready[j]), .md``j``_req_write(md_req_write[j]), \
  .md``j``_req_addr(md_req_addr[j]), .md``j``_req_data(md_req_data[j]), .md``j``_req_id(md_req_id[j]), \
  .md``j``_rsp_valid(md_rsp_valid[j]), .md``j``_rsp_ready(md_rsp_ready[j]), .md``j``_rsp_data(md_rsp_data[j]), \
  .md``j``_rsp_id(md_rsp_id[j])

module mammoth_cte_tb;

  import cte_ref_pkg::*;
  import cte_bench_pkg::*;

  // Ring registers of a slice
  localparam int REG_ID = 0;
  localparam int REG_CTRL = 1;
  localparam int REG_CMD = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_FAIL_ADDR = 4;
  localparam int REG_FAIL_COUNT = 7;
  localparam int REG_BORDER_COUNT = 8;

  // Minimum reset lengths and the drain window. Shorter resets are outside the specification, which
  // gives them no behaviour, so no run applies one. When both are applied, core_rst_n also stays low
  // until PAIR_CORE_CYCLES core cycles after the ring reset's minimum has passed.
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int PAIR_CORE_CYCLES = 8;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int DRAIN_CYCLES = 256;
  // Cycles that a reset pin edge may take to reach the core logic
  localparam int RESET_ACTS_CYCLES = 8;

  // Clocks and resets
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  real period_ns = 1.176;

  // Request link
  logic req_valid;
  logic req_ready;
  logic [39:0] req_addr;
  logic [11:0] req_tag;
  logic [1:0] req_op;
  logic [1:0] req_size;

  // Command ports
  logic cmd_valid [8];
  logic cmd_ready [8];
  logic [1:0] cmd_op [8];
  logic [37:0] cmd_addr [8];
  logic [1:0] cmd_len [8];
  logic [7:0] cmd_dst [8];
  logic [11:0] cmd_tag [8];
  logic [5:0] cmd_id [8];
  logic cmd_done_valid [8];
  logic [5:0] cmd_done_id [8];

  // Metadata ports
  logic md_req_valid [2];
  logic md_req_ready [2];
  logic md_req_write [2];
  logic [35:0] md_req_addr [2];
  logic [127:0] md_req_data [2];
  logic [5:0] md_req_id [2];
  logic md_rsp_valid [2];
  logic md_rsp_ready [2];
  logic [127:0] md_rsp_data [2];
  logic [5:0] md_rsp_id [2];

  // Ring and scan
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  for (genvar i = 0; i < 8; i++) begin : g_subchannel
    cte_subchannel_model #(.PORT(i)) u_subchannel (
      .clk        (core_clk),
      .cmd_valid  (cmd_valid[i]),
      .cmd_ready  (cmd_ready[i]),
      .cmd_op     (cmd_op[i]),
      .cmd_addr   (cmd_addr[i]),
      .cmd_len    (cmd_len[i]),
      .cmd_dst    (cmd_dst[i]),
      .cmd_tag    (cmd_tag[i]),
      .cmd_id     (cmd_id[i]),
      .done_valid (cmd_done_valid[i]),
      .done_id    (cmd_done_id[i])
    );
  end

  for (genvar j = 0; j < 2; j++) begin : g_memory
    cte_metadata_memory #(.PORT(j)) u_memory (
      .clk       (core_clk),
      .req_valid (md_req_valid[j]),
      .req_ready (md_req_ready[j]),
      .req_write (md_req_write[j]),
      .req_addr  (md_req_addr[j]),
      .req_data  (md_req_data[j]),
      .req_id    (md_req_id[j]),
      .rsp_valid (md_rsp_valid[j]),
      .rsp_ready (md_rsp_ready[j]),
      .rsp_data  (md_rsp_data[j]),
      .rsp_id    (md_rsp_id[j])
    );
  end

  cte_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Cycle count and reset state, updated away from the active edge
  always @(negedge core_clk) begin
    cycle++;
    core_in_reset = !core_rst_n;
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
  end

  // Request link driver
  typedef struct {
    bit [39:0] address;
    bit [1:0]  op;
    bit [1:0]  size;
    longint    not_before;
    bit        isolated;
  } link_request_t;

  link_request_t link_queue [$];
  bit [11:0] next_tag = '0;
  longint link_accepted = 0;
  longint last_accept_cycle = 0;

  always @(posedge core_clk) begin
    if (req_valid && req_ready && monitoring) begin
      if (core_reset_cycles > 8)
        report_error($sformatf("request A=%h accepted in core reset", req_addr));
      if (cycle - core_release_cycle < DRAIN_CYCLES)
        report_error($sformatf("request A=%h accepted %0d cycles after the core reset ended, inside the drain window of %0d",
                               req_addr, cycle - core_release_cycle, DRAIN_CYCLES));
      board.accept(req_addr, req_op, req_size, req_tag, link_queue[0].isolated, cycle);
      void'(link_queue.pop_front());
      next_tag++;
      link_accepted++;
      last_accept_cycle = cycle;
    end
    if (link_queue.size() > 0 && cycle + 1 >= link_queue[0].not_before) begin
      req_valid <= 1'b1;
      req_addr <= link_queue[0].address;
      req_op <= link_queue[0].op;
      req_size <= link_queue[0].size;
      req_tag <= next_tag;
    end else begin
      req_valid <= 1'b0;
    end
  end

  // Share of one metadata port. While the bench watches, a slice with two or more commands still due
  // must get one of every SHARE_LIMIT word requests at the port; its fair share is one in eight.
  localparam int SHARE_LIMIT = 24;
  bit share_watch = 1'b0;
  int share_port = 1;
  int share_gap [8] = '{default: 0};
  int share_worst = 0;

  always @(posedge core_clk) begin
    if (share_watch && md_req_valid[share_port] && md_req_ready[share_port]) begin
      for (int s = 0; s < 8; s++) begin
        if (md_req_addr[share_port][35:33] == 3'(s) || board.slice_pending[s] < 2)
          share_gap[s] = 0;
        else
          share_gap[s]++;
        if (share_gap[s] > share_worst)
          share_worst = share_gap[s];
        if (share_gap[s] == SHARE_LIMIT + 1)
          report_error($sformatf("slice %0d with %0d commands due got none of the last %0d word requests at md%0d", s,
                                 board.slice_pending[s], SHARE_LIMIT + 1, share_port));
      end
    end
  end

  // Write-back words of each slice taken at the metadata ports
  int written_back [8] = '{default: 0};

  always @(posedge core_clk)
    for (int j = 0; j < 2; j++)
      if (monitoring && md_req_valid[j] && md_req_ready[j] && md_req_write[j])
        written_back[md_req_addr[j][35:33]]++;

  // Helpers

  string test = "random";
  int seed = 1;
  bit [22:0] fresh_count = '0;
  bit [22:0] fresh_base = '0;
  bit [30:0] warm_page [8][32];
  int warm_count = 0;

  // A device set that no earlier step used, with the given cache index D[6:0]
  function automatic bit [29:0] fresh_set(bit [6:0] index);
    fresh_count++;
    return {fresh_base ^ 23'(fresh_count * 23'h1E3779), index};
  endfunction

  function automatic bit [39:0] page_line(int slice, bit [30:0] local_page, bit [5:0] line);
    return {slice_page(3'(slice), local_page), line};
  endfunction

  function automatic int hop_of(int slice);
    return slice < 4 ? slice + 1 : 12 - slice;
  endfunction

  task automatic request(bit [39:0] address, bit [1:0] op, bit [1:0] size, int delay = 0, bit isolated = 1'b0);
    link_request_t entry;
    entry.address = address;
    entry.op = op;
    entry.size = size;
    entry.not_before = cycle + delay;
    entry.isolated = isolated;
    link_queue.push_back(entry);
  endtask

  task automatic set_environment(int ready, int latency_min, int latency_max, int md_ready, int md_min, int md_max);
    cmd_ready_percent = ready;
    read_latency_min = latency_min;
    read_latency_max = latency_max;
    md_ready_percent = md_ready;
    md_latency_min = md_min;
    md_latency_max = md_max;
  endtask

  function automatic int environment_pending();
    int total = 0;
    for (int i = 0; i < 8; i++)
      total += subchannel_pending[i];
    for (int j = 0; j < 2; j++) begin
      total += memory_pending[j];
      if (cycle - memory_last_request[j] < 16)
        total++;
    end
    return total;
  endfunction

  task automatic finish_run();
    $display("SUMMARY test %s seed %0d: %0d requests, %0d reads and %0d writes in the model, %0d commands, %0d MOVEs, %0d REJECTs",
             test, seed, board.accepted, board.model.reads, board.model.writes, board.commands, board.moves_seen, board.rejects_seen);
    $display("SUMMARY %0d displacements (%0d across the wrap), %0d READs data-checked over %0d sectors, %0d commands lost to resets",
             board.model.displacements, board.model.wrapped, board.reads_checked, board.sectors_checked, board.lost_to_reset);
    $display("SUMMARY worst READ latency %0d cycles, worst isolated hit latency %0d cycles over %0d hits",
             board.latency_worst, board.latency_isolated_worst, board.latency_isolated_count);
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0)
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Every accepted request has its commands and the environment is idle
  task automatic wait_quiet(int limit = 3000);
    int waited = 0;
    int calm = 0;
    longint progress = board.commands + link_accepted;
    while (calm < 8) begin
      @(posedge core_clk);
      waited++;
      if (board.commands + link_accepted != progress) begin
        progress = board.commands + link_accepted;
        waited = 0;
      end
      if (link_queue.size() == 0 && board.pending_commands == 0 && environment_pending() == 0)
        calm++;
      else
        calm = 0;
      if (waited > limit) begin
        report_error($sformatf("no progress in %0d cycles: %0d requests not accepted, %0d commands missing, %0d items in the port models",
                               limit, link_queue.size(), board.pending_commands, environment_pending()));
        board.dump_pending(8);
        finish_run();
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Ring access

  task automatic slice_read(int slice, int register, output bit [15:0] value);
    u_ring.read(hop_of(slice), register, value);
  endtask

  task automatic slice_write(int slice, int register, bit [15:0] value);
    u_ring.write(hop_of(slice), register, value);
  endtask

  task automatic expect_register(int slice, int register, bit [15:0] mask, bit [15:0] expected, string what);
    bit [15:0] value;
    slice_read(slice, register, value);
    if ((value & mask) != (expected & mask))
      report_error($sformatf("slice %0d %s reads %h, expected %h (mask %h)", slice, what, value, expected, mask));
  endtask

  // Status, failure registers and the border counter against the model, after the snapshot age.
  // Sets are independent, so the last failed placement is the last REJECT at the port, not in request order.
  task automatic check_status(int slice, bit border);
    bit [15:0] fail_count = 16'(board.model.fail_count[slice]);
    bit [39:0] fail_address = board.last_reject_address[slice];
    wait_ring(18);
    expect_register(slice, REG_STATUS, 16'h0007, {13'd0, 1'b0, 1'b0, board.model.fail_flag[slice]}, "STATUS");
    expect_register(slice, REG_FAIL_COUNT, 16'hFFFF, fail_count, "FAIL_COUNT");
    if (board.model.fail_flag[slice]) begin
      expect_register(slice, REG_FAIL_ADDR, 16'hFFFF, fail_address[15:0], "FAIL_ADDR[15:0]");
      expect_register(slice, REG_FAIL_ADDR + 1, 16'hFFFF, fail_address[31:16], "FAIL_ADDR[31:16]");
      expect_register(slice, REG_FAIL_ADDR + 2, 16'h00FF, {8'd0, fail_address[39:32]}, "FAIL_ADDR[39:32]");
    end
    if (border && board.model.border_exact[slice])
      expect_register(slice, REG_BORDER_COUNT, 16'hFFFF, 16'(board.model.border_count[slice]), "BORDER_COUNT");
  endtask

  // Take the border counter as it stands, after traffic whose count the model cannot follow
  task automatic sync_border(int slice);
    bit [15:0] value;
    wait_ring(18);
    slice_read(slice, REG_BORDER_COUNT, value);
    board.model.border_count[slice] = int'(value);
    board.model.border_exact[slice] = 1'b1;
  endtask

  // STATUS polled until FLUSH has ended in every given slice
  task automatic wait_flush(bit [7:0] slices);
    bit [15:0] status;
    for (int s = 0; s < 8; s++) begin
      if (slices[s]) begin
        int polls = 0;
        do begin
          wait_ring(18);
          slice_read(s, REG_STATUS, status);
          polls++;
        end while (status[1] && polls < 80);
        if (status[1])
          report_error($sformatf("slice %0d FLUSH still running after %0d status reads", s, polls));
      end
    end
  endtask

  // FLUSH the slices, wait for STATUS to show the end, then compare the metadata memory with the model
  task automatic flush_and_compare(bit [7:0] slices, bit hold_memory = 1'b0);
    bit [15:0] status;
    int saved_ready = md_ready_percent;

    if (hold_memory)
      md_ready_percent = 0;
    for (int s = 0; s < 8; s++)
      if (slices[s])
        slice_write(s, REG_CMD, 16'h0001);

    // With the write-backs held, FLUSH stays visible in STATUS
    if (hold_memory) begin
      wait_ring(20);
      for (int s = 0; s < 8; s++)
        if (slices[s])
          expect_register(s, REG_STATUS, 16'h0006, 16'h0006, "STATUS while FLUSH is held");
      md_ready_percent = saved_ready;
    end

    for (int s = 0; s < 8; s++) begin
      if (slices[s]) begin
        int polls = 0;
        do begin
          wait_ring(18);
          slice_read(s, REG_STATUS, status);
          polls++;
        end while (status[1] && polls < 40);
        if (status[1])
          report_error($sformatf("slice %0d FLUSH still running after %0d status reads", s, polls));
      end
    end
    wait_quiet();
    compare_memory(slices);
  endtask

  // Metadata memory against the model, for the given slices
  task automatic compare_memory(bit [7:0] slices);
    int mismatches = 0;

    foreach (board.model.vectors[key]) begin
      if (slices[key[32:30]]) begin
        bit [255:0] stored = {board.memory.read(vector_word(key[32:30], key[29:0], 1'b1)),
                              board.memory.read(vector_word(key[32:30], key[29:0], 1'b0))};
        if (stored != board.model.vectors[key]) begin
          mismatches++;
          if (mismatches <= 4)
            report_error($sformatf("after FLUSH slice %0d set %h occupancy in memory %h, expected %h", key[32:30], key[29:0],
                                   stored, board.model.vectors[key]));
        end
      end
    end
    foreach (board.model.hints[key]) begin
      if (slices[key[33:31]]) begin
        bit [255:0] stored = {board.memory.read(hint_word(key[33:31], key[30:0], 1'b1)),
                              board.memory.read(hint_word(key[33:31], key[30:0], 1'b0))};
        if (stored != board.model.hints[key]) begin
          mismatches++;
          if (mismatches <= 4)
            report_error($sformatf("after FLUSH slice %0d local page %h hint entry in memory %h, expected %h", key[33:31],
                                   key[30:0], stored, board.model.hints[key]));
        end
      end
    end
    $display("NOTE %0.3f ns FLUSH of slices %b checked %0d vectors and %0d hint entries, %0d differ", $realtime, slices,
             board.model.vectors.size(), board.model.hints.size(), mismatches);
  endtask

  // Resets: asserted at a random point of a cycle and held for the given length

  task automatic core_reset(bit flushed, int length = CORE_RESET_CYCLES);
    #(period_ns * random_range(5, 95) / 100.0);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(period_ns * random_range(5, 95) / 100.0);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    board.core_reset(flushed);
    epoch = ~epoch;
    epoch_settled = cycle + 8;
    $display("NOTE %0.3f ns cycle %0d core reset of %0d cycles ended, epoch now %0d", $realtime, cycle, length, epoch);
  endtask

  task automatic ring_reset(int length = RING_RESET_CYCLES);
    #(random_range(1, 9) * 1.0);
    ring_rst_n = 1'b0;
    repeat (length) @(posedge ring_clk);
    #(random_range(1, 9) * 1.0);
    ring_rst_n = 1'b1;
    board.model.reset_ring();
    $display("NOTE %0.3f ns ring reset of %0d ring cycles ended", $realtime, length);
  endtask

  // Both resets asserted together and released together once each has had its minimum
  task automatic both_reset(bit flushed);
    #(period_ns * random_range(5, 95) / 100.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    epoch_settled = 64'h7FFF_FFFF_FFFF_FFFF;
    board.forget_epoch();
    fork
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    join
    #(period_ns * random_range(5, 95) / 100.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_release_cycle = cycle;
    board.core_reset(flushed);
    board.model.reset_ring();
    epoch = 1'b0;
    epoch_settled = cycle + 8;
    $display("NOTE %0.3f ns reset of both domains ended", $realtime);
  endtask

  // Both resets at exactly the pair's minimum, one pin falling lead ns after the other. ring_rst_n is
  // low for RING_RESET_CYCLES ring cycles. core_rst_n is low until RING_RESET_CYCLES ring cycles plus
  // PAIR_CORE_CYCLES core cycles after ring_rst_n fell, or for its own minimum if that ends later.
  task automatic both_reset_pair(bit flushed, bit ring_first, real lead);
    realtime start;
    realtime ring_fall;
    realtime core_fall;
    realtime core_rise;

    #(period_ns * random_range(5, 95) / 100.0);
    epoch_settled = 64'h7FFF_FFFF_FFFF_FFFF;
    board.forget_epoch();
    start = $realtime;
    ring_fall = start + (ring_first ? 0.0 : lead);
    core_fall = start + (ring_first ? lead : 0.0);
    core_rise = ring_fall + RING_RESET_CYCLES * RING_PERIOD_NS + PAIR_CORE_CYCLES * period_ns;
    if (core_fall + CORE_RESET_CYCLES * period_ns > core_rise)
      core_rise = core_fall + CORE_RESET_CYCLES * period_ns;

    fork
      begin
        #(ring_fall - start);
        ring_rst_n = 1'b0;
        #(RING_RESET_CYCLES * RING_PERIOD_NS);
        ring_rst_n = 1'b1;
      end
      begin
        #(core_fall - start);
        core_rst_n = 1'b0;
        #(core_rise - core_fall);
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
      end
    join
    board.core_reset(flushed);
    board.model.reset_ring();
    epoch = 1'b0;
    epoch_settled = cycle + 8;
    $display("NOTE %0.3f ns reset of both domains at the pair's minimum ended, %s fell first by %0.1f ns, core_rst_n low %0.3f ns",
             $realtime, ring_first ? "ring_rst_n" : "core_rst_n", lead, core_rise - core_fall);
  endtask

  // A request offered in the first cycle after a core reset, held through the drain window
  task automatic access_after_reset(int slice);
    request(line_address(3'(slice), fresh_set(7'(random_range(0, 127))), 7'(random_range(0, 127))),
            random_percent(50) ? OP_WRITE : OP_READ, random_size());
  endtask

  // A SCRATCH write in the first ring cycle after a ring reset: taken whole, or lost whole
  task automatic frame_after_ring_reset();
    bit [15:0] value;
    bit [15:0] header;
    bit [15:0] written = 16'(random_next());
    bit returned;
    bit taken;
    u_ring.access(2'd2, 0, 1, written, value, returned, taken, header);
    u_ring.read(0, 1, value);
    if (returned && taken && value != written)
      report_error($sformatf("top node SCRATCH reads %h after a write taken in the first ring cycle, expected %h", value, written));
    if (!(returned && taken) && value != 16'h0000)
      report_error($sformatf("top node SCRATCH reads %h after a lost write in the first ring cycle, expected its reset value 0", value));
  endtask

  // A miss in every slice, so that the epoch of its fetch ids and of its READ id is judged
  task automatic epoch_probe();
    for (int s = 0; s < 8; s++)
      request(line_address(3'(s), fresh_set(7'(random_range(0, 127))), 7'(random_range(0, 127))), OP_READ, 2'd0);
    wait_quiet();
  endtask

  // Hint caches of every slice warmed with pages of distinct cache indices
  task automatic warm_up(int count);
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < count; k++) begin
        warm_page[s][k] = {fresh_set(7'(k * 2 + (s & 1))), 1'b0};
        request(page_line(s, warm_page[s][k], 6'd0), OP_READ, 2'd0);
      end
    end
    warm_count = count;
    wait_quiet();
  endtask

  function automatic bit [39:0] warm_line(int slice);
    return page_line(slice, warm_page[slice][random_range(0, warm_count - 1)], 6'(random_range(0, 63)));
  endfunction

  function automatic bit [1:0] random_size();
    int pick = random_range(0, 99);
    return pick < 35 ? 2'd0 : pick < 65 ? 2'd1 : pick < 80 ? 2'd2 : 2'd3;
  endfunction

  // Traffic over a small pool of sets, so that sets fill and caches evict
  bit [2:0] pool_slice [8] = '{default: 0};
  bit [29:0] pool_set [8] = '{default: 0};
  bit [6:0] pool_hot [8][24];

  task automatic make_pool();
    bit [2:0] first = 3'(random_range(0, 7));
    bit [2:0] second = first ^ 3'(random_range(1, 7));
    bit [6:0] first_index = 7'(random_range(0, 127));
    bit [6:0] second_index = 7'(random_range(0, 127));
    for (int k = 0; k < 8; k++) begin
      pool_slice[k] = k < 3 ? first : k < 6 ? second : 3'(random_range(0, 7));
      pool_set[k] = fresh_set(k < 3 ? first_index : k < 6 ? second_index : 7'(random_range(0, 127)));
      for (int h = 0; h < 24; h++)
        pool_hot[k][h] = 7'(random_range(0, 127));
    end
  endtask

  function automatic bit [7:0] pool_slices();
    bit [7:0] mask = '0;
    for (int k = 0; k < 8; k++)
      mask[pool_slice[k]] = 1'b1;
    return mask;
  endfunction

  task automatic random_traffic(int count, int write_percent, int gap_percent);
    int delay = 0;
    for (int i = 0; i < count; i++) begin
      int k = random_range(0, 7);
      bit [6:0] line = random_percent(60) ? pool_hot[k][random_range(0, 23)] : 7'(random_range(0, 127));
      bit [1:0] op = random_percent(write_percent) ? OP_WRITE : random_percent(6) ? 2'(random_range(2, 3)) : OP_READ;
      if (random_percent(gap_percent))
        delay += random_range(1, 8);
      if (random_range(0, 999) < 3)
        delay += 300;
      request(line_address(pool_slice[k], pool_set[k], line), op, random_size(), delay);
    end
  endtask

  task automatic read_pool_back();
    for (int k = 0; k < 8; k++)
      for (int h = 0; h < 24; h++)
        request(line_address(pool_slice[k], pool_set[k], pool_hot[k][h]), OP_READ, 2'd0);
    wait_quiet();
  endtask

  // Request sequences on one fresh set, found by running a scratch copy of the model
  typedef struct {
    bit [6:0] line;
    bit [1:0] op;
    bit [1:0] size;
  } step_t;

  step_t steps [$];

  localparam int SEARCH_WRAP = 0;
  localparam int SEARCH_READ_THEN_MOVE = 1;
  localparam int SEARCH_REJECT = 2;
  localparam int SEARCH_MOVE_INTO_READ = 3;
  localparam int SEARCH_WRAP_READ = 4;
  localparam int SEARCH_SMALL_MOVE = 5;
  localparam int SEARCH_SMALL_PLACE = 6;

  // Length - 1 of the moved or placed line that the two searches above look for
  bit [1:0] search_size = 2'd0;

  // Windows of the READs among the last steps of a search
  bit [7:0] read_window_start [$];
  int read_window_length [$];
  int read_window_step [$];

  function automatic bit [1:0] large_size();
    int pick = random_range(0, 99);
    return pick < 15 ? 2'd0 : pick < 35 ? 2'd1 : pick < 60 ? 2'd2 : 2'd3;
  endfunction

  function automatic bit search_hit(int kind, cte_ref_model scratch);
    case (kind)
      SEARCH_WRAP: return scratch.last_displaced && scratch.last_wrap;
      SEARCH_REJECT: return scratch.last_reject;
      SEARCH_SMALL_MOVE: begin
        if (!scratch.last_displaced)
          return 1'b0;
        foreach (scratch.out[c])
          if (scratch.out[c].op == OP_MOVE && scratch.out[c].len == search_size)
            return 1'b1;
        return 1'b0;
      end
      SEARCH_SMALL_PLACE: return scratch.last_displaced && steps[steps.size() - 1].size == search_size;
      SEARCH_MOVE_INTO_READ, SEARCH_WRAP_READ: begin
        if (!scratch.last_displaced)
          return 1'b0;
        foreach (scratch.out[c]) begin
          int length = int'(scratch.out[c].len) + 1;
          bit [7:0] source = scratch.out[c].addr[7:0];
          if (scratch.out[c].op != OP_MOVE)
            continue;
          foreach (read_window_start[r]) begin
            vector_t moved = window(scratch.out[c].dst, length);
            vector_t read = window(read_window_start[r], read_window_length[r]);
            bit across = wraps(read_window_start[r], read_window_length[r]) || wraps(source, length) || wraps(scratch.out[c].dst, length);
            if (kind == SEARCH_WRAP_READ)
              moved |= window(source, length);
            if (read_window_step[r] >= steps.size() - 3 && (moved & read) != '0 && (kind != SEARCH_WRAP_READ || across))
              return 1'b1;
          end
        end
        return 1'b0;
      end
      default: begin
        if (!scratch.last_displaced)
          return 1'b0;
        foreach (scratch.last_blockers[b])
          for (int i = steps.size() - 2; i >= 0 && i >= steps.size() - 9; i--)
            if (steps[i].op == OP_READ && steps[i].line == scratch.last_blockers[b])
              return 1'b1;
        return 1'b0;
      end
    endcase
  endfunction

  function automatic bit search_steps(int kind, bit [2:0] slice, bit [29:0] set, int tries, int length);
    bit [6:0] near_wrap [$];
    for (int n = 0; n < 128; n++) begin
      bit near = n >= 124 || n <= 1;
      for (int k = 1; k < 4; k++) begin
        bit [7:0] start = candidate(set, 7'(n), k);
        if (start >= 8'd250 || start <= 8'd2)
          near = 1'b1;
      end
      if (near)
        near_wrap.push_back(7'(n));
    end

    for (int attempt = 0; attempt < tries; attempt++) begin
      cte_metadata_store store = new();
      cte_ref_model scratch = new(store);
      steps.delete();
      read_window_start.delete();
      read_window_length.delete();
      read_window_step.delete();
      for (int i = 0; i < length; i++) begin
        bit [6:0] line = ((kind == SEARCH_WRAP || kind == SEARCH_WRAP_READ) && random_percent(50))
                         ? near_wrap[random_range(0, near_wrap.size() - 1)] : 7'(random_range(0, 127));
        bit [1:0] size = large_size();
        if ((kind == SEARCH_MOVE_INTO_READ || kind == SEARCH_WRAP_READ) && random_percent(50)) begin
          steps.push_back('{line, OP_READ, 2'd0});
          scratch.process(line_address(slice, set, line), OP_READ, 2'd0);
          read_window_start.push_back(scratch.out[0].addr[7:0]);
          read_window_length.push_back(int'(scratch.out[0].len) + 1);
          read_window_step.push_back(steps.size() - 1);
        end
        steps.push_back('{line, OP_WRITE, size});
        scratch.process(line_address(slice, set, line), OP_WRITE, size);
        if (search_hit(kind, scratch))
          return 1'b1;
        if (kind == SEARCH_READ_THEN_MOVE && random_percent(50)) begin
          steps.push_back('{line, OP_READ, 2'd0});
          scratch.process(line_address(slice, set, line), OP_READ, 2'd0);
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic send_steps(bit [2:0] slice, bit [29:0] set, int gap_percent);
    int delay = 0;
    foreach (steps[i]) begin
      if (random_percent(gap_percent))
        delay += random_range(1, 6);
      request(line_address(slice, set, steps[i].line), steps[i].op, steps[i].size, delay);
    end
  endtask

  bit [29:0] searched_set;

  // A search can miss in one set by chance, so up to eight fresh sets are tried.
  task automatic search_and_send(int kind, bit [2:0] slice, string what, bit [29:0] set_bits = '0);
    for (int round = 0; round < 8; round++) begin
      bit [29:0] set = fresh_set(7'(random_range(0, 127))) | set_bits;
      if (search_steps(kind, slice, set, 200, 160)) begin
        $display("NOTE %0.3f ns %s: %0d requests on slice %0d set %h", $realtime, what, steps.size(), slice, set);
        searched_set = set;
        send_steps(slice, set, 0);
        wait_quiet();
        return;
      end
    end
    report_error($sformatf("bench: no request sequence found for %s", what));
  endtask

  task automatic read_set(bit [2:0] slice, bit [29:0] set);
    for (int n = 0; n < 128; n++)
      request(line_address(slice, set, 7'(n)), OP_READ, 2'd0);
  endtask

  // W1(L) moves L off its home, W2(L-1) grows over L's old sector, W3(L) must clear L's new window.
  // In the initial state a line of three or four sectors never fits, so W1 is a displacement.
  task automatic send_moved_line(bit [2:0] slice);
    for (int attempt = 0; attempt < 400; attempt++) begin
      bit [29:0] set = fresh_set(7'(random_range(0, 127)));
      bit [6:0] line = 7'(random_range(1, 63));
      bit [7:0] home = {line, 1'b0};
      cte_metadata_store store = new();
      cte_ref_model scratch = new(store);
      command_t placed;
      command_t grown;
      vector_t covered;
      scratch.process(line_address(slice, set, line), OP_WRITE, 2'd3);
      placed = scratch.out[scratch.out.size() - 1];
      covered = window(placed.addr[7:0], 4);
      if (placed.op != OP_WRITE || covered[home])
        continue;
      scratch.process(line_address(slice, set, line - 1), OP_WRITE, 2'd2);
      grown = scratch.out[scratch.out.size() - 1];
      covered = window(grown.addr[7:0], 3);
      if (grown.op != OP_WRITE || !covered[home])
        continue;
      $display("NOTE %0.3f ns W1 W2 W3 on slice %0d set %h line %0d moved from %0d to %0d", $realtime, slice, set, line,
               home, placed.addr[7:0]);
      request(line_address(slice, set, line), OP_WRITE, 2'd3);
      request(line_address(slice, set, line - 1), OP_WRITE, 2'd2);
      request(line_address(slice, set, line), OP_WRITE, random_size());
      request(line_address(slice, set, line), OP_READ, 2'd0);
      request(line_address(slice, set, line - 1), OP_READ, 2'd0);
      return;
    end
    report_error("bench: no line found for the W1 W2 W3 case");
  endtask

  // A CTRL write that the configuration in force must show through BORDER_COUNT
  task automatic border_probe(int slice);
    bit [29:0] set = fresh_set(7'(random_range(0, 127)));
    request(line_address(3'(slice), set, 7'(random_range(0, 127))), OP_WRITE, 2'd1);
    wait_quiet();
    wait_ring(18);
    if (board.model.border_exact[slice])
      expect_register(slice, REG_BORDER_COUNT, 16'hFFFF, 16'(board.model.border_count[slice]), "BORDER_COUNT");
  endtask

  task automatic check_enable(int slice, bit enable, string what);
    board.model.count_enable[slice] = enable;
    expect_register(slice, REG_CTRL, 16'hFFFF, {14'd0, enable, 1'b0}, $sformatf("CTRL %s", what));
    border_probe(slice);
  endtask

  // Reset of kind 0 (core), 1 (ring), 2 (both) or 3 (both at the pair's minimum) swept over the crossing of a CTRL write
  task automatic sweep_crossing(int kind, int slice, int first, int last, int step);
    bit [15:0] value = 16'h0002;
    for (int offset = first; offset <= last; offset += step) begin
      bit [15:0] result;
      bit [15:0] header;
      bit returned;
      bit taken;
      value = (kind == 0) ? (value ^ 16'h0002) : 16'h0000;
      fork
        u_ring.access(2'd2, hop_of(slice), REG_CTRL, value, result, returned, taken, header);
        begin
          @(posedge ring_clk);
          repeat (offset) @(posedge core_clk);
          case (kind)
            0: core_reset(1'b0);
            1: ring_reset();
            2: both_reset(1'b0);
            default: both_reset_pair(1'b0, offset % 2 == 1, (offset % 7) * 1.3 + 0.0371);
          endcase
        end
      join
      if (kind == 0 && !(returned && taken))
        report_error($sformatf("CTRL write to slice %0d lost across a core reset at offset %0d", slice, offset));
      wait_cycles(24);
      check_enable(slice, kind == 0 ? value[1] : 1'b1, $sformatf("after reset kind %0d at offset %0d", kind, offset));
    end
  endtask

  // A short pass over the slice's units after the measured windows of the workload, which is the slice
  // level's only run: writes and their fit, evictions of either way, displacement, REJECT, the ring
  // registers, FLUSH, a stalled command port and a core reset
  task automatic workload_tour();
    bit [29:0] first [8];
    bit [29:0] second [8];
    bit [29:0] third [8];
    bit [29:0] crowded [8];

    // Three sets per slice on one cache index. The read of the first set makes the second set's way
    // the least recently used, so the third evicts it while the first set's entries are dirty.
    set_environment(100, 10, 40, 100, 4, 20);
    for (int s = 0; s < 8; s++) begin
      first[s] = fresh_set(7'(random_range(32, 63)));
      second[s] = fresh_set(first[s][6:0]);
      third[s] = fresh_set(first[s][6:0]);
      request(line_address(3'(s), first[s], 7'd5), OP_WRITE, 2'd1);
      request(line_address(3'(s), second[s], 7'd9), OP_WRITE, 2'd1);
    end
    wait_quiet();
    for (int s = 0; s < 8; s++)
      request(line_address(3'(s), first[s], 7'd6), OP_READ, 2'd0);
    wait_quiet();
    for (int s = 0; s < 8; s++)
      request(line_address(3'(s), third[s], 7'd3), OP_READ, 2'd0);
    wait_quiet();
    for (int s = 0; s < 8; s++) begin
      request(line_address(3'(s), first[s], 7'd5), OP_READ, 2'd0);
      request(line_address(3'(s), second[s], 7'd9), OP_READ, 2'd0);
      request(line_address(3'(s), third[s], 7'd70), OP_WRITE, 2'd2);
    end
    wait_quiet();

    // Lines that grow over their neighbours' home sectors, so the fit takes later candidates and displaces
    for (int s = 0; s < 8; s++) begin
      crowded[s] = fresh_set(7'(random_range(0, 127)));
      for (int i = 0; i < 12; i++)
        request(line_address(3'(s), crowded[s], 7'(random_range(0, 127))), OP_WRITE, large_size());
      for (int i = 0; i < 4; i++)
        request(line_address(3'(s), crowded[s], 7'(random_range(0, 127))), OP_READ, 2'd0);
    end
    wait_quiet();

    // A nearly full set that ends in REJECT
    search_and_send(SEARCH_REJECT, 3'd1, "nearly full set");

    // Every register of that slice, COUNT_EN off and on again, then a clear
    check_status(1, 1'b1);
    expect_register(1, REG_ID, 16'hFFFF, 16'h534C, "ID");
    expect_register(1, 9, 16'hFFFF, 16'h0000, "unlisted register 9");
    slice_write(1, REG_CTRL, 16'h0000);
    wait_cycles(24);
    check_enable(1, 1'b0, "after a write of 0");
    slice_write(1, REG_CTRL, 16'h0002);
    wait_cycles(24);
    check_enable(1, 1'b1, "after a write of 2");
    slice_write(1, REG_CMD, 16'h0002);
    board.model.fail_flag[1] = 1'b0;
    board.model.fail_count[1] = 0;
    board.model.border_count[1] = 0;
    check_status(1, 1'b1);

    // Every command port held not ready while hits queue up behind it: valid rises, and every command
    // leaves in order once the port takes them
    set_environment(0, 10, 40, 100, 4, 20);
    for (int i = 0; i < 10; i++)
      for (int s = 0; s < 8; s++)
        request(warm_line(s), OP_READ, 2'd0);
    wait_cycles(150);
    for (int s = 0; s < 8; s++)
      if (!cmd_valid[s])
        report_error($sformatf("cmd%0d_valid low 150 cycles after hit READs while cmd%0d_ready is held low", s, s));
    set_environment(100, 10, 40, 100, 4, 20);
    wait_quiet();

    // FLUSH of every slice while each is idle and holds dirty entries
    flush_and_compare(8'hFF);

    // Core reset: the epoch flips and cached metadata is discarded. Firmware then puts the three sets
    // back to their initial state. The second and third sets' vectors were written to the slice's
    // macros before the reset, so a write that a stale copy would place elsewhere shows a cache that
    // kept them.
    core_reset(1'b0);
    for (int s = 0; s < 8; s++) begin
      board.initialise_set(3'(s), first[s]);
      board.initialise_set(3'(s), second[s]);
      board.initialise_set(3'(s), third[s]);
    end
    for (int s = 0; s < 8; s++) begin
      request(line_address(3'(s), second[s], 7'd9), OP_WRITE, 2'd1);
      request(line_address(3'(s), third[s], 7'd70), OP_WRITE, 2'd1);
      request(line_address(3'(s), first[s], 7'd5), OP_WRITE, 2'd1);
      request(line_address(3'(s), second[s], 7'd9), OP_READ, 2'd0);
      request(warm_line(s), OP_READ, 2'd0);
    end
    wait_quiet();
  endtask

  // Runs

  task automatic test_workload();
    int window_cycles = 4096;
    longint window_start;
    longint load_start_ns;
    longint load_end_ns;
    longint idle_start_ns;
    longint idle_end_ns;
    longint accepted_before;
    int rate;

    set_environment(100, 40, 56, 100, 4, 20);
    warm_up(16);

    // Hint-hit reads, each slice once in every eight requests
    for (int i = 0; i < (window_cycles + 640) / 8; i++) begin
      int order [8];
      for (int s = 0; s < 8; s++)
        order[s] = s;
      for (int s = 7; s > 0; s--) begin
        int j = random_range(0, s);
        int swap = order[s];
        order[s] = order[j];
        order[j] = swap;
      end
      for (int s = 0; s < 8; s++)
        request(warm_line(order[s]), OP_READ, 2'd0);
    end
    accepted_before = link_accepted;
    while (link_accepted == accepted_before)
      @(posedge core_clk);
    window_start = link_accepted;
    load_start_ns = longint'($realtime);
    wait_cycles(window_cycles);
    load_end_ns = longint'($realtime);
    rate = int'((link_accepted - window_start) * 1000 / window_cycles);
    wait_quiet();

    idle_start_ns = longint'($realtime);
    wait_cycles(2200);
    idle_end_ns = longint'($realtime);

    $display("FIGURE hit_translations_per_kcycle %0d", rate);
    $display("FIGURE load_start_ns %0d", load_start_ns);
    $display("FIGURE load_end_ns %0d", load_end_ns);
    $display("FIGURE idle_start_ns %0d", idle_start_ns);
    $display("FIGURE idle_end_ns %0d", idle_end_ns);

    workload_tour();
  endtask

  task automatic test_latency();
    set_environment(100, 10, 30, 100, 4, 12);
    warm_up(8);

    // Isolated hits, one at a time
    for (int i = 0; i < 48; i++) begin
      request(warm_line(i % 8), OP_READ, 2'd0, 0, 1'b1);
      wait_quiet();
    end
    $display("FIGURE hit_latency_isolated_cycles %0d", board.latency_isolated_worst);

    // Hits with every command port held not ready: valid must still rise
    set_environment(0, 10, 30, 100, 4, 12);
    for (int s = 0; s < 8; s++)
      request(warm_line(s), OP_READ, 2'd0);
    wait_cycles(120);
    for (int s = 0; s < 8; s++)
      if (!cmd_valid[s])
        report_error($sformatf("cmd%0d_valid low 120 cycles after a hit READ while cmd%0d_ready is held low", s, s));
    set_environment(100, 10, 30, 100, 4, 12);
    wait_quiet();

    // A miss, then hits to other pages of the same slice
    board.latency_isolated_worst = 0;
    set_environment(100, 10, 30, 100, 60, 120);
    for (int pass = 0; pass < 4; pass++) begin
      int slice = pass < 2 ? 5 : 2;
      if (pass % 2 == 0)
        request(page_line(slice, {fresh_set(7'h7F), 1'b1}, 6'd3), OP_READ, 2'd0);
      else
        request(line_address(3'(slice), fresh_set(7'h7E), 7'd5), OP_WRITE, 2'd2);
      for (int i = 0; i < 30; i++)
        request(warm_line(slice), OP_READ, 2'd0, 4 * (i + 1), 1'b1);
      wait_quiet();
    end
    $display("FIGURE hit_latency_behind_miss_cycles %0d", board.latency_isolated_worst);

    // Loaded mix with misses and writes
    board.latency_worst = 0;
    set_environment(80, 20, 120, 80, 10, 80);
    for (int i = 0; i < 1500; i++) begin
      int slice = random_range(0, 7);
      int pick = random_range(0, 99);
      if (pick < 75)
        request(warm_line(slice), OP_READ, 2'd0);
      else if (pick < 88)
        request(warm_line(slice), OP_WRITE, random_size());
      else
        request(page_line(slice, {fresh_set(7'(random_range(0, 127))), 1'b1}, 6'(random_range(0, 63))), OP_READ, 2'd0);
    end
    wait_quiet();
    $display("FIGURE read_latency_loaded_worst_cycles %0d", board.latency_worst);
  endtask

  // Hits to other pages every two cycles, at both phases, while the replay head of the same slice is
  // filled and replayed: first one WRITE that misses both of its entries, then two
  task automatic test_replay_latency();
    set_environment(100, 10, 30, 100, 4, 12);
    warm_up(8);
    set_environment(100, 10, 10, 100, 16, 16);
    for (int misses = 1; misses <= 2; misses++) begin
      for (int s = 0; s < 8; s++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int k = 0; k < misses; k++)
            request(line_address(3'(s), fresh_set({random_range(0, 1) == 1, 6'(random_range(32, 63))}), 7'(random_range(0, 63))),
                    OP_WRITE, 2'd1);
          for (int i = 0; i < 28; i++)
            request(warm_line(s), OP_READ, 2'd0, 20 + phase + 2 * i, 1'b1);
          wait_quiet();
        end
      end
      $display("NOTE %0.3f ns %0d WRITE misses ahead: worst hit latency %0d cycles", $realtime, misses, board.latency_isolated_worst);
    end
  endtask

  // Hits to other pages every two cycles, at both phases, behind three and then four misses of the
  // same slice, so that each fill replays the head with the next entries right behind it, and the
  // next entry, still missing, stops the replay while hits wait for their turn
  task automatic test_replay_depth();
    set_environment(100, 10, 30, 100, 4, 12);
    warm_up(8);
    set_environment(100, 10, 10, 100, 16, 16);
    for (int misses = 3; misses <= 4; misses++) begin
      for (int s = 0; s < 8; s++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int k = 0; k < misses; k++)
            request(line_address(3'(s), fresh_set({random_range(0, 1) == 1, 6'(random_range(32, 63))}), 7'(random_range(0, 127))),
                    k % 2 ? OP_WRITE : OP_READ, 2'd1);
          for (int i = 0; i < 64; i++)
            request(warm_line(s), OP_READ, 2'd0, 20 + phase + 2 * i, 1'b1);
          wait_quiet();
        end
      end
      $display("NOTE %0.3f ns %0d misses ahead: worst hit latency %0d cycles", $realtime, misses, board.latency_isolated_worst);
    end
  endtask

  task automatic test_random();
    if (seed % 2 == 1) begin
      set_environment(70, 4, 200, 70, 4, 150);
    end else begin
      set_environment(35, 4, 216, 40, 30, 200);
      stray_done_percent = 10;
    end
    make_pool();
    for (int s = 0; s < 8; s++)
      sync_border(s);
    random_traffic(1200, 55, 30);

    // FLUSH with traffic: requests go wholly before or after the write-backs
    wait_cycles(random_range(1500, 3000));
    for (int s = 0; s < 8; s++)
      if (pool_slices()[s])
        slice_write(s, REG_CMD, 16'h0001);
    wait_quiet();
    for (int s = 0; s < 8; s++)
      if (pool_slices()[s])
        check_status(s, 1'b1);
    flush_and_compare(pool_slices());
    read_pool_back();
  endtask

  task automatic test_hazards();
    bit [29:0] first_set [8];
    bit [29:0] shrink_set [8];

    // Read one cycle after a write of its line, and writes to lines that share a hint word
    set_environment(100, 100, 200, 100, 10, 40);
    for (int s = 0; s < 8; s++) begin
      first_set[s] = fresh_set(7'(random_range(0, 127)));
      request(line_address(3'(s), first_set[s], 7'd10), OP_READ, 2'd0);
      request(line_address(3'(s), first_set[s], 7'd11), OP_WRITE, 2'd0);
    end
    wait_quiet();
    for (int s = 0; s < 8; s++) begin
      request(line_address(3'(s), first_set[s], 7'd10), OP_WRITE, 2'(1 + s % 3));
      request(line_address(3'(s), first_set[s], 7'd10), OP_READ, 2'd0);
      request(line_address(3'(s), first_set[s], 7'd12), OP_WRITE, 2'd1);
      request(line_address(3'(s), first_set[s], 7'd13), OP_WRITE, 2'd2);
      request(line_address(3'(s), first_set[s], 7'd12), OP_READ, 2'd0);
      request(line_address(3'(s), first_set[s], 7'd13), OP_READ, 2'd0);
    end
    wait_quiet();

    // Evict those entries through sets of the same cache indices, then read them again
    for (int s = 0; s < 8; s++) begin
      for (int m = 0; m < 2; m++) begin
        bit [29:0] other = fresh_set(first_set[s][6:0]);
        request(line_address(3'(s), other, 7'd0), OP_READ, 2'd0);
        request(line_address(3'(s), other, 7'd64), OP_READ, 2'd0);
        request(line_address(3'(s), other, 7'd1), OP_WRITE, 2'd1);
      end
    end
    wait_quiet();
    for (int s = 0; s < 8; s++)
      for (int n = 10; n < 14; n++)
        request(line_address(3'(s), first_set[s], 7'(n)), OP_READ, 2'd0);
    wait_quiet();

    // Lines that grow and shrink, then refills of the ways that held them
    set_environment(80, 20, 80, 80, 10, 40);
    for (int s = 0; s < 8; s++) begin
      shrink_set[s] = fresh_set(7'(random_range(0, 127)));
      for (int n = 0; n < 16; n++)
        request(line_address(3'(s), shrink_set[s], 7'(n)), OP_WRITE, 2'd3);
      for (int n = 0; n < 16; n += 3)
        request(line_address(3'(s), shrink_set[s], 7'(n)), OP_WRITE, 2'd0);
      for (int n = 0; n < 16; n++)
        request(line_address(3'(s), shrink_set[s], 7'(n)), OP_READ, 2'd0);
    end
    wait_quiet();
    for (int s = 0; s < 8; s++) begin
      for (int m = 0; m < 2; m++) begin
        bit [29:0] other = fresh_set(shrink_set[s][6:0]);
        for (int n = 0; n < 16; n++)
          request(line_address(3'(s), other, 7'(n)), OP_READ, 2'd0);
        for (int n = 0; n < 16; n += 5)
          request(line_address(3'(s), other, 7'(n)), OP_WRITE, 2'd1);
      end
    end
    wait_quiet();
    for (int s = 0; s < 8; s++)
      for (int n = 0; n < 16; n++)
        request(line_address(3'(s), shrink_set[s], 7'(n)), OP_READ, 2'd0);
    wait_quiet();

    // A buffered hint word that outlives its cache entry
    for (int s = 0; s < 8; s++) begin
      bit [29:0] x = fresh_set(7'(random_range(0, 127)));
      bit [29:0] y = fresh_set(x[6:0]);
      bit [29:0] z = fresh_set(x[6:0]);
      request(line_address(3'(s), x, 7'd0), OP_READ, 2'd0);
      request(line_address(3'(s), y, 7'd0), OP_READ, 2'd0);
      wait_quiet();
      request(line_address(3'(s), x, 7'd7), OP_WRITE, 2'd2);
      request(line_address(3'(s), x, 7'd8), OP_READ, 2'd0);
      request(line_address(3'(s), y, 7'd1), OP_READ, 2'd0);
      request(line_address(3'(s), z, 7'd0), OP_READ, 2'd0);
      wait_quiet();
      for (int n = 0; n < 12; n++)
        request(line_address(3'(s), x, 7'(n)), OP_READ, 2'd0);
      request(line_address(3'(s), y, 7'd7), OP_READ, 2'd0);
      request(line_address(3'(s), z, 7'd7), OP_READ, 2'd0);
    end
    wait_quiet();

    // Three misses that share a cache index, back to back
    for (int s = 0; s < 8; s++) begin
      bit [29:0] a = fresh_set(7'(random_range(0, 127)));
      bit [29:0] b = fresh_set(a[6:0]);
      bit [29:0] c = fresh_set(a[6:0]);
      request(line_address(3'(s), a, 7'd2), OP_READ, 2'd0);
      request(line_address(3'(s), b, 7'd2), OP_READ, 2'd0);
      request(line_address(3'(s), c, 7'd2), OP_READ, 2'd0);
      request(line_address(3'(s), a, 7'd3), OP_WRITE, 2'd3);
      request(line_address(3'(s), b, 7'd3), OP_WRITE, 2'd3);
      request(line_address(3'(s), c, 7'd3), OP_WRITE, 2'd3);
      request(line_address(3'(s), a, 7'd3), OP_READ, 2'd0);
      request(line_address(3'(s), b, 7'd3), OP_READ, 2'd0);
      request(line_address(3'(s), c, 7'd3), OP_READ, 2'd0);
    end
    wait_quiet();

    // W1(L), W2(M), W3(L) back to back
    for (int s = 0; s < 8; s++)
      send_moved_line(3'(s));
    wait_quiet();

    // A READ just after the fill of an earlier missing WRITE to its line, swept over the fill's return.
    // Both metadata ports answer at one fixed latency, so one slice also gets two responses in one cycle.
    set_environment(100, 10, 30, 100, 24, 24);
    for (int group = 0; group < 8; group++) begin
      bit [39:0] lines [8];
      for (int s = 0; s < 8; s++)
        lines[s] = line_address(3'(s), fresh_set(7'(random_range(0, 127))), 7'(random_range(0, 127)));
      for (int t = 0; t < 8 + 8 * 8; t++) begin
        for (int s = 0; s < 8; s++) begin
          if (t == s)
            request(lines[s], OP_WRITE, 2'(s % 4), t);
          if (t == s + group * 8 + s)
            request(lines[s], OP_READ, 2'd0, t);
        end
      end
      wait_quiet();
    end

    // In every slice, a READ of line n+1 just ahead of a four-sector WRITE of line n, which moves n+1
    // off its home: the MOVE must wait for the READ, whose completion comes 250 cycles after it
    set_environment(100, 250, 250, 100, 4, 20);
    for (int s = 0; s < 8; s++) begin
      bit [29:0] set = fresh_set(7'(random_range(0, 127)));
      bit [6:0] line = {1'(random_range(0, 1)), 6'(random_range(0, 62))};
      request(line_address(3'(s), set, line + 7'd1), OP_READ, 2'd0);
      request(line_address(3'(s), set, line), OP_WRITE, 2'd3);
    end
    wait_quiet();

    // Writes that cycle through more hint words than the buffer holds, so that every merge replaces a
    // modified word, while a fill for a missing page takes the macros at every offset into the burst
    set_environment(100, 10, 30, 100, 4, 12);
    begin
      bit [29:0] word_set [8][2];
      bit [1:0] size = 2'd1;
      for (int s = 0; s < 8; s++) begin
        for (int k = 0; k < 2; k++) begin
          word_set[s][k] = fresh_set(7'(random_range(0, 127)));
          for (int word = 0; word < 4; word++)
            request(line_address(3'(s), word_set[s][k], 7'(word * 32)), OP_READ, 2'd0);
          request(line_address(3'(s), word_set[s][k], 7'd1), OP_WRITE, 2'd1);
        end
      end
      wait_quiet();
      for (int latency = 0; latency <= 30; latency++) begin
        md_latency_min = latency;
        md_latency_max = latency;
        for (int s = 0; s < 8; s++) begin
          request(page_line(s, {fresh_set(7'(random_range(0, 127))), 1'(random_range(0, 1))}, 6'(random_range(0, 63))),
                  OP_READ, 2'd0);
          for (int pass = 0; pass < 2; pass++)
            for (int k = 0; k < 2; k++)
              for (int word = 0; word < 4; word++)
                request(line_address(3'(s), word_set[s][k], 7'(word * 32 + random_range(2, 31))), OP_WRITE, size);
        end
        size ^= 2'd1;
        wait_quiet();
        for (int s = 0; s < 8; s++)
          for (int k = 0; k < 2; k++)
            for (int n = 0; n < 128; n += 1 + random_range(0, 6))
              request(line_address(3'(s), word_set[s][k], 7'(n)), OP_READ, 2'd0);
        wait_quiet();
      end
    end

    // MOVEs behind outstanding READs of their lines, and displacements across the sector wrap, with stray completions
    set_environment(70, 120, 216, 90, 10, 60);
    stray_done_percent = 20;
    for (int s = 0; s < 8; s += 5)
      search_and_send(SEARCH_READ_THEN_MOVE, 3'(s), "MOVE of a line just written and read");
    for (int s = 1; s < 8; s += 5)
      search_and_send(SEARCH_WRAP, 3'(s), "displacement across the sector wrap");
    // The READ completes as late as allowed, so it is still out when the displacement reaches its MOVE
    set_environment(70, 216, 216, 90, 10, 60);
    for (int s = 2; s < 8; s += 5)
      search_and_send(SEARCH_MOVE_INTO_READ, 3'(s), "MOVE into the window of a READ still outstanding");
    for (int s = 3; s < 8; s += 5)
      search_and_send(SEARCH_WRAP_READ, 3'(s), "MOVE across the sector wrap against an outstanding READ");
  endtask

  // Displacements that move lines of one and two sectors, and that place a line of two sectors, in
  // every slice, with every line of each set read back and the hint entries compared after a FLUSH.
  // A write of one sector always fits at the start of its own old window, so it never displaces.
  task automatic test_displace_small();
    bit [29:0] spread [8];
    bit [7:0] open_slices;

    set_environment(100, 10, 40, 100, 4, 20);
    for (int s = 0; s < 8; s++)
      board.model.small_nibbles[s] = '0;

    // Four-sector writes over the home sector of the next line, which moves it. Rounds go on until
    // each slice has rewritten a short line's nibble at all 32 places of a hint word.
    for (int round = 0; round < 8; round++) begin
      for (int s = 0; s < 8; s++)
        open_slices[s] = board.model.small_nibbles[s] != '1;
      if (open_slices == '0)
        break;

      for (int s = 0; s < 8; s++) begin
        if (open_slices[s]) begin
          spread[s] = fresh_set(7'(random_range(0, 127)));
          for (int n = round % 4; n < 127; n += 4)
            request(line_address(3'(s), spread[s], 7'(n)), OP_WRITE, 2'd3);
        end
      end
      wait_quiet();

      for (int s = 0; s < 8; s++)
        if (open_slices[s])
          read_set(3'(s), spread[s]);
      wait_quiet();
    end

    // Crowded sets in which a line of two sectors is moved, or must displace to be placed
    search_size = 2'd1;
    for (int s = 0; s < 8; s++) begin
      search_and_send(SEARCH_SMALL_MOVE, 3'(s), "MOVE of a line of two sectors");
      read_set(3'(s), searched_set);
      search_and_send(SEARCH_SMALL_PLACE, 3'(s), "displacement placing a line of two sectors");
      read_set(3'(s), searched_set);
    end
    wait_quiet();

    flush_and_compare(8'hFF);

    for (int s = 0; s < 8; s++) begin
      $display("NOTE slice %0d: nibble places rewritten with a short line %h", s, board.model.small_nibbles[s]);
      if (board.model.small_nibbles[s] != '1)
        report_error($sformatf("bench: slice %0d rewrote short lines at nibble places %h only", s, board.model.small_nibbles[s]));
    end
  endtask

  // Metadata fetches, as the port models saw them

  function automatic longint last_fetch(bit [35:0] word);
    bit [34:0] key = word[35:1];
    if (key[0]) begin
      if (g_memory[1].u_memory.fetched.exists(key))
        return g_memory[1].u_memory.fetched[key];
    end else begin
      if (g_memory[0].u_memory.fetched.exists(key))
        return g_memory[0].u_memory.fetched[key];
    end
    return -1;
  endfunction

  function automatic bit [35:0] entry_word(bit kind, bit [2:0] slice, bit [39:0] address);
    return kind ? hint_word(slice, address[39:9], 1'b0) : vector_word(slice, address[39:10], 1'b0);
  endfunction

  typedef bit [39:0] slice_lines_t [8];

  // One request in every slice at once, each alone in its slice. The occupancy vector (kind 0, WRITE)
  // or the hint entry (kind 1, READ) of each line must come from the slice's cache when cached is
  // set, and from the metadata memory otherwise.
  task automatic lone_access(bit kind, slice_lines_t lines, bit cached, string what);
    longint start_cycle = cycle;
    string entry = "occupancy vector";
    if (kind)
      entry = "hint entry";
    for (int s = 0; s < 8; s++)
      request(lines[s], kind ? OP_READ : OP_WRITE, 2'd0);
    wait_quiet();
    for (int s = 0; s < 8; s++) begin
      longint fetched = last_fetch(entry_word(kind, 3'(s), lines[s]));
      if (cached && fetched >= start_cycle)
        report_error($sformatf("slice %0d fetched the %s of %s at cycle %0d, which the cache should still hold", s,
                               entry, what, fetched));
      if (!cached && fetched < start_cycle)
        report_error($sformatf("slice %0d answered %s without fetching its %s, which the cache should not hold", s,
                               what, entry));
    end
  endtask

  // A line whose vector (kind 0) or hint entry (kind 1) sits at the given cache index, in a set no
  // earlier step used. One-sector writes never displace, so no buddy entry is fetched.
  function automatic bit [39:0] indexed_line(bit kind, bit [2:0] slice, bit [6:0] index);
    if (kind)
      return line_address(slice, fresh_set({1'(random_range(0, 1)), index[6:1]}), {index[0], 6'(random_range(0, 63))});
    return line_address(slice, fresh_set(index), {1'b0, 6'(random_range(0, 63))});
  endfunction

  function automatic slice_lines_t indexed_lines(bit kind, bit [6:0] index);
    slice_lines_t lines;
    for (int s = 0; s < 8; s++)
      lines[s] = indexed_line(kind, 3'(s), index);
    return lines;
  endfunction

  // Lines cached when the last round ended, which a core reset must discard
  slice_lines_t kept_lines [$];
  bit kept_kinds [$];

  // Least recently used way replaced: X, Y, X, then Z must evict Y and leave X. With lead set, a
  // fresh entry goes first, so that X lands in the other way of the set.
  task automatic lru_round(bit kind, bit [6:0] index, bit lead);
    string name = $sformatf("occupancy index %0d", index);
    slice_lines_t first = indexed_lines(kind, index);
    slice_lines_t second = indexed_lines(kind, index);
    slice_lines_t third = indexed_lines(kind, index);

    if (kind)
      name = $sformatf("hint index %0d", index);
    if (lead)
      lone_access(kind, indexed_lines(kind, index), 1'b0, {name, " lead"});
    lone_access(kind, first, 1'b0, {name, " X"});
    lone_access(kind, second, 1'b0, {name, " Y"});
    lone_access(kind, first, 1'b1, {name, " X used again"});
    lone_access(kind, third, 1'b0, {name, " Z"});
    lone_access(kind, first, 1'b1, {name, " X after Z replaced the least recently used way"});
    lone_access(kind, second, 1'b0, {name, " Y after Z replaced it"});
    kept_lines.push_back(second);
    kept_kinds.push_back(kind);
  endtask

  // Fills at one occupancy index must leave entries at the others alone, dirty ones included
  task automatic neighbour_fill(bit [6:0] index, bit [6:0] other);
    slice_lines_t kept = indexed_lines(1'b0, index);
    lone_access(1'b0, kept, 1'b0, $sformatf("occupancy index %0d", index));
    lone_access(1'b0, indexed_lines(1'b0, other), 1'b0, $sformatf("occupancy index %0d", other));
    lone_access(1'b0, kept, 1'b1, $sformatf("occupancy index %0d after a fill at index %0d", index, other));
  endtask

  // Replacement in both caches of every slice from the first requests after reset, each request
  // alone in its slice so that the fetches at the metadata ports show every hit and miss. A core
  // reset must then discard every cached entry, and a FLUSH compares the write-backs with the model.
  task automatic test_cache_policy();
    bit [6:0] occupancy_index [$] = '{7'd51, 7'd40, 7'd0, 7'd127, 7'(random_range(1, 126))};
    bit [6:0] hint_index [$] = '{7'd84, 7'd91, 7'd117, 7'd0, 7'd127, 7'(random_range(1, 126))};

    set_environment(100, 10, 30, 100, 4, 12);

    // Neighbouring indices first, while both ways of each are still empty
    for (int index = 60; index < 72; index += 4)
      neighbour_fill(7'(index), 7'(index ^ 2));
    neighbour_fill(7'd2, 7'd0);
    neighbour_fill(7'd125, 7'd127);

    foreach (occupancy_index[k]) begin
      lru_round(1'b0, occupancy_index[k], 1'b0);
      lru_round(1'b0, occupancy_index[k], 1'b1);
    end
    foreach (hint_index[k]) begin
      lru_round(1'b1, hint_index[k], 1'b0);
      lru_round(1'b1, hint_index[k], 1'b1);
    end
    flush_and_compare(8'hFF);

    // Entries cached in both ways of their sets before a core reset are fetched again after it
    core_reset(1'b1);
    foreach (kept_lines[k])
      lone_access(kept_kinds[k], kept_lines[k], 1'b0, "a line cached before the core reset");
    flush_and_compare(8'hFF);
  endtask

  // Lines of the sweep, one for every cache index of every slice. Line i of a group has occupancy
  // index i and hint index {i[5:0], i[6]}, so each group covers every index of both caches.
  localparam int SWEEP_X = 0;
  localparam int SWEEP_Y = 1;
  localparam int SWEEP_Z = 2;
  bit [39:0] sweep_line [3][8][128];

  // The group's lines requested together. For each kind of entry, expected 1 means that every line's
  // entry must be fetched during the pass, 0 that it must come from the cache, and -1 leaves it unchecked.
  task automatic sweep_pass(int group, bit [1:0] op, int hint, int vector, string what);
    longint start_cycle = cycle;
    int expected [2] = '{vector, hint};
    int wrong = 0;
    for (int i = 0; i < 128; i++)
      for (int s = 0; s < 8; s++)
        request(sweep_line[group][s][i], op, 2'd0);
    wait_quiet();
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 128; i++) begin
        bit [39:0] line = sweep_line[group][s][i];
        for (int kind = 0; kind < 2; kind++) begin
          bit seen = last_fetch(entry_word(1'(kind), 3'(s), line)) >= start_cycle;
          string entry = "occupancy";
          if (kind == 1)
            entry = "hint";
          if (expected[kind] >= 0 && int'(seen) != expected[kind]) begin
            wrong++;
            if (wrong <= 4)
              report_error($sformatf("slice %0d %s index %0d, %s: the entry was %s", s, entry,
                                     kind ? line[15:9] : line[16:10], what,
                                     seen ? "fetched, though the cache should still hold it" :
                                            "taken from the cache, which should not hold it"));
          end
        end
      end
    end
    if (wrong > 4)
      report_error($sformatf("%s: %0d entries in all were wrong", what, wrong));
    $display("NOTE %0.3f ns sweep %s: %0d cycles, %0d entries wrong", $realtime, what, cycle - start_cycle, wrong);
  endtask

  // Replacement and reset at every index of both caches in every slice, where cache_policy takes a
  // few. X and Y fill both ways of the hint cache, and after X is read again, Z must replace Y and
  // leave X. X is then written, which loads its occupancy vectors, and a core reset must discard both
  // entries of every X.
  task automatic test_cache_sweep();
    set_environment(100, 10, 20, 100, 0, 0);
    for (int group = SWEEP_X; group <= SWEEP_Z; group++)
      for (int s = 0; s < 8; s++)
        for (int i = 0; i < 128; i++)
          sweep_line[group][s][i] = line_address(3'(s), fresh_set(7'(i)), {1'(i >> 6), 6'(random_range(0, 63))});

    sweep_pass(SWEEP_X, OP_READ, 1, -1, "X");
    sweep_pass(SWEEP_Y, OP_READ, 1, -1, "Y");
    sweep_pass(SWEEP_X, OP_READ, 0, -1, "X read after Y");
    sweep_pass(SWEEP_Z, OP_READ, 1, -1, "Z");
    sweep_pass(SWEEP_X, OP_WRITE, 0, 1, "X written after Z replaced Y");

    // Unplanned, so the bench restores the metadata memory as firmware would
    core_reset(1'b0);
    sweep_pass(SWEEP_X, OP_WRITE, 1, 1, "X written after the core reset");
  endtask

  // Metadata ports idle: nothing offered and no response due
  task automatic wait_ports_idle();
    int calm = 0;
    int waited = 0;
    while (calm < 16 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
      if (!md_req_valid[0] && !md_req_valid[1] && memory_pending[0] == 0 && memory_pending[1] == 0)
        calm++;
      else
        calm = 0;
    end
    if (calm < 16)
      report_error("metadata ports still busy 5000 cycles into the wait ahead of a planned core reset");
  endtask

  // Firmware's steps ahead of a planned core reset: FLUSH to every slice, STATUS of every slice polled
  // until bits 1 and 2 read 0, then the metadata ports idle. A slice whose command port shows a
  // command that cmd_ready holds must read bit 2 high. The ports are released after hold_rounds
  // rounds of polls.
  task automatic flush_for_reset(int hold_rounds);
    bit [15:0] status;
    bit [7:0] settled;
    int rounds = 0;
    int missed = 0;

    for (int s = 0; s < 8; s++)
      slice_write(s, REG_CMD, 16'h0001);
    wait_ring(16);
    do begin
      settled = '1;
      for (int s = 0; s < 8; s++) begin
        bit held = cmd_ready_percent == 0 && cmd_valid[s];
        slice_read(s, REG_STATUS, status);
        if (held && cmd_valid[s] && !status[2]) begin
          missed++;
          report_error($sformatf("slice %0d STATUS reads %h while cmd%0d_valid is high and cmd%0d_ready is held low", s, status,
                                 s, s));
        end
        if (status[2:1] != 2'b00)
          settled[s] = 1'b0;
      end
      rounds++;
      if (rounds == hold_rounds)
        cmd_ready_percent = 100;
    end while (settled != '1 && rounds < 40);
    if (settled != '1)
      report_error($sformatf("slices %b still read STATUS bit 1 or 2 after %0d rounds of polls", ~settled, rounds));
    $display("NOTE %0.3f ns STATUS bits 1 and 2 read 0 in every slice after %0d rounds of polls, command ports %0s; %0d reads showed bit 2 low with a command held",
             $realtime, rounds, cmd_ready_percent == 0 ? "still held" : "released", missed);
    wait_ports_idle();
  endtask

  function automatic bit every_port_valid();
    for (int s = 0; s < 8; s++)
      if (!cmd_valid[s])
        return 1'b0;
    return 1'b1;
  endfunction

  // A line whose three-sector WRITE moves exactly one other line of a set in its initial state
  function automatic bit [6:0] one_move_line(bit [2:0] slice, bit [29:0] set);
    for (int attempt = 0; attempt < 400; attempt++) begin
      cte_metadata_store store = new();
      cte_ref_model scratch = new(store);
      bit [6:0] line = 7'(random_range(0, 127));
      scratch.process(line_address(slice, set, line), OP_WRITE, 2'd2);
      if (scratch.out.size() == 2 && scratch.out[0].op == OP_MOVE)
        return line;
    end
    report_error($sformatf("bench: no line of slice %0d set %h whose WRITE moves exactly one line", slice, set));
    return 7'd0;
  endfunction

  // Commands held at every command port while firmware prepares a planned core reset: one WRITE, two,
  // three, and the first MOVE of a displacement with its WRITE behind it. Both hint entries of each
  // slice's set are cached first, so the commands reach the port a few cycles after their requests.
  // Every line of the sets is read back after the reset.
  task automatic test_status_held();
    bit [29:0] set [8];

    set_environment(100, 10, 30, 100, 4, 12);
    for (int variant = 0; variant < 4; variant++) begin
      for (int s = 0; s < 8; s++) begin
        set[s] = fresh_set(7'(random_range(0, 127)));
        request(line_address(3'(s), set[s], 7'd0), OP_READ, 2'd0);
        request(line_address(3'(s), set[s], 7'd64), OP_READ, 2'd0);
      end
      wait_quiet();

      // Commands held at the ports. A two-sector WRITE fits at its home, so it gives one command.
      cmd_ready_percent = 0;
      for (int s = 0; s < 8; s++) begin
        bit [6:0] line = 7'(random_range(1, 100));
        if (variant == 3)
          request(line_address(3'(s), set[s], one_move_line(3'(s), set[s])), OP_WRITE, 2'd2);
        else
          for (int k = 0; k <= variant; k++)
            request(line_address(3'(s), set[s], line + 7'(3 * k)), OP_WRITE, 2'd1);
      end
      // A displacement scans its set first, so its MOVE takes longer than a plain WRITE to reach the port
      for (int waited = 0; waited < 1000 && !every_port_valid(); waited++)
        @(posedge core_clk);
      wait_cycles(50);
      for (int s = 0; s < 8; s++)
        if (!cmd_valid[s])
          report_error($sformatf("bench: cmd%0d_valid low 1000 cycles after a WRITE to a set with cached hint entries", s));
      $display("NOTE %0.3f ns %s at every command port, cmd_ready held low", $realtime,
               variant == 3 ? "a MOVE and its WRITE" : $sformatf("%0d WRITEs", variant + 1));

      flush_for_reset(2);
      core_reset(1'b1);
      wait_cycles(DRAIN_CYCLES + 8);
      cmd_ready_percent = 100;
      for (int s = 0; s < 8; s++)
        read_set(3'(s), set[s]);
      wait_quiet();
    end
  endtask

  // FLUSH of one slice at a time with md0_req_ready and md1_req_ready held low, after one WRITE to a
  // fresh set and after two WRITEs to both pages of one. Until the ports take the write-backs STATUS
  // bits 1 and 2 must read high; once the ports are released bit 1 falls, and the memory holds the
  // written-back entries.
  task automatic test_flush_held();
    set_environment(100, 10, 30, 100, 4, 12);
    for (int s = 0; s < 8; s++) begin
      for (int writes = 1; writes <= 2; writes++) begin
        bit [29:0] set = fresh_set(7'(random_range(0, 127)));
        bit [6:0] line = 7'(random_range(0, 63));
        bit [15:0] status;
        int words_before;
        int polls = 0;
        int fell = 0;
        int releases;
        bit waiting;
        longint flush_cycle;

        request(line_address(3'(s), set, line), OP_WRITE, 2'd1);
        if (writes == 2)
          request(line_address(3'(s), set, line + 7'd64), OP_WRITE, 2'd1);
        wait_quiet();

        md_ready_percent = 0;
        wait_cycles(2);
        words_before = written_back[s];
        slice_write(s, REG_CMD, 16'h0001);
        flush_cycle = cycle;
        wait_ring(16);
        while (cycle - flush_cycle < 2400) begin
          slice_read(s, REG_STATUS, status);
          polls++;
          if (status[2:1] != 2'b11) begin
            fell++;
            if (fell == 1)
              report_error($sformatf("slice %0d STATUS reads %h %0d cycles after FLUSH while md0/md1_req_ready are held low (md0_req_valid %b for slice %0d, md1_req_valid %b for slice %0d)",
                                     s, status, cycle - flush_cycle, md_req_valid[0], md_req_addr[0][35:33],
                                     md_req_valid[1], md_req_addr[1][35:33]));
          end
          wait_cycles(100);
        end
        if (written_back[s] != words_before)
          report_error($sformatf("bench: slice %0d write-backs taken while the metadata ports were held", s));

        // Ports released a few words at a time, so the last words wait in the crossbar with nothing
        // left in the slice. Bits 1 and 2 must stay high while a word of the slice waits at a port.
        waiting = 1'b1;
        releases = 0;
        while (waiting && releases < 64) begin
          int taken = written_back[s];
          int spin = 0;

          md_ready_percent = 100;
          while (written_back[s] == taken && spin < 50) begin
            @(posedge core_clk);
            spin++;
          end
          md_ready_percent = 0;
          wait_cycles(8);
          waiting = (md_req_valid[0] && md_req_addr[0][35:33] == 3'(s)) ||
                    (md_req_valid[1] && md_req_addr[1][35:33] == 3'(s));
          slice_read(s, REG_STATUS, status);
          if (waiting && status[2:1] != 2'b11) begin
            fell++;
            report_error($sformatf("slice %0d STATUS reads %h with %0d write-back words taken while a word of the slice waits at a metadata port",
                                   s, status, written_back[s] - words_before));
          end
          releases++;
        end

        md_ready_percent = 100;
        wait_flush(8'(1 << s));
        wait_quiet();
        check_status(s, 1'b0);
        $display("NOTE %0.3f ns slice %0d FLUSH after %0d WRITEs: %0d of %0d STATUS reads while held showed bit 1 or 2 low, %0d words written back in %0d releases",
                 $realtime, s, writes, fell, polls + releases, written_back[s] - words_before, releases);
        if (written_back[s] - words_before < 2 * (writes + 1))
          report_error($sformatf("slice %0d FLUSH wrote back %0d words, expected both words of %0d hint entries and a vector",
                                 s, written_back[s] - words_before, writes));
        compare_memory(8'(1 << s));
      end
    end
  endtask

  task automatic expect_counters(int slice, string what);
    bit [15:0] fail_count = 16'(board.model.fail_count[slice]);
    bit [15:0] border_count = 16'(board.model.border_count[slice]);
    wait_ring(18);
    expect_register(slice, REG_FAIL_COUNT, 16'hFFFF, fail_count, {"FAIL_COUNT ", what});
    expect_register(slice, REG_BORDER_COUNT, 16'hFFFF, border_count, {"BORDER_COUNT ", what});
  endtask

  // Ring registers over a long stretch: CTRL writes in force, slice 0's counters cleared and read
  // back as they grow through several powers of two, and FAIL_COUNT past 1024
  task automatic test_status_counters();
    bit [29:0] spread;
    bit [39:0] rejected;

    set_environment(100, 10, 30, 100, 4, 12);

    // CTRL writes of 0 and 2 to every slice, each in force after its frame is back
    for (int s = 0; s < 8; s++) begin
      slice_write(s, REG_CTRL, 16'h0000);
      wait_cycles(24);
      check_enable(s, 1'b0, "after a write of 0");
      slice_write(s, REG_CTRL, 16'h0002);
      wait_cycles(24);
      check_enable(s, 1'b1, "after a write of 2");
    end

    // Cleared counters, then bordering placements read back at uneven intervals
    slice_write(0, REG_CMD, 16'h0002);
    board.model.fail_flag[0] = 1'b0;
    board.model.fail_count[0] = 0;
    board.model.border_count[0] = 0;
    board.model.border_exact[0] = 1'b1;
    check_status(0, 1'b1);
    for (int round = 0; round < 12; round++) begin
      spread = fresh_set(7'(random_range(0, 127)));
      for (int i = 0; i < 16; i++)
        request(line_address(3'd0, spread, 7'(random_range(0, 127))), OP_WRITE, large_size());
      wait_quiet();
      wait_cycles(random_range(0, 700));
      expect_counters(0, $sformatf("after round %0d of bordering writes", round));
    end

    // The same counters while READs wait at a stalled command port, so the slice's clock keeps running
    cmd_ready_percent = 0;
    for (int i = 0; i < 8; i++)
      request(line_address(3'd0, spread, 7'(random_range(0, 127))), OP_READ, 2'd0);
    for (int k = 0; k < 12; k++) begin
      wait_ring(random_range(0, 40));
      expect_counters(0, "while READs wait at the command port");
    end
    cmd_ready_percent = 100;
    wait_quiet();

    // One REJECT repeated: the line keeps its place, and every try counts
    search_and_send(SEARCH_REJECT, 3'd0, "nearly full set");
    rejected = line_address(3'd0, searched_set, steps[steps.size() - 1].line);
    for (int i = 0; i < 1030; i++)
      request(rejected, OP_WRITE, steps[steps.size() - 1].size);
    wait_quiet();
    check_status(0, 1'b1);
    $display("NOTE %0.3f ns slice 0 FAIL_COUNT %0d after repeated REJECTs", $realtime, board.model.fail_count[0]);
  endtask

  task automatic test_gaps();
    longint first_accept;
    longint last_accept;
    longint accepted_before;
    int rate;

    // Misses of every slice on metadata port 1, which takes one word in ten
    set_environment(100, 10, 30, 10, 4, 4);
    share_watch = 1'b1;
    for (int i = 0; i < 8; i++)
      for (int s = 0; s < 8; s++)
        request(page_line(s, {fresh_set(7'(random_range(0, 127))), 1'b1}, 6'(random_range(0, 63))), OP_READ, 2'd0);
    wait_quiet();
    share_watch = 1'b0;
    $display("NOTE %0.3f ns misses on md1: a slice with commands due waited at most %0d word requests", $realtime, share_worst);

    // Misses of one column while the other columns FLUSH through the same port, which takes one word
    // in ten: the weighted round robin of each node must still give the column its turns
    for (int port = 0; port < 2; port++) begin
      for (int column = 1; column < 4; column++) begin
        bit [7:0] flushing = ~(8'b0001_0001 << column);
        set_environment(100, 10, 30, 100, 4, 12);
        for (int n = 0; n < 10; n++)
          for (int s = 0; s < 8; s++)
            if (flushing[s])
              request(line_address(3'(s), fresh_set({6'(random_range(0, 63)), 1'(port)}), {1'(port), 6'(random_range(0, 63))}),
                      OP_WRITE, 2'd1);
        wait_quiet();

        // The port stops while the FLUSHes start and the misses queue, so that all of them meet there
        md_ready_percent = 0;
        share_port = port;
        share_worst = 0;
        share_gap = '{default: 0};
        share_watch = 1'b1;
        for (int n = 0; n < 8; n++)
          for (int s = column; s < 8; s += 4)
            request(page_line(s, {fresh_set(7'(random_range(0, 127))), 1'(port)}, 6'(random_range(0, 63))), OP_READ, 2'd0);
        for (int s = 0; s < 8; s++)
          if (flushing[s])
            slice_write(s, REG_CMD, 16'h0001);
        md_ready_percent = 10;
        wait_flush(flushing);
        wait_quiet();
        share_watch = 1'b0;
        $display("NOTE %0.3f ns misses of column %0d on md%0d beside FLUSH write-backs: worst wait %0d word requests",
                 $realtime, column, port, share_worst);
      end
    end

    // Bursts of hit reads, with idle gaps longer than the completion latency
    set_environment(100, 40, 60, 100, 4, 20);
    warm_up(4);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 20; i++)
        for (int s = 0; s < 8; s++)
          if ((s + round) % 2 == 0)
            request(warm_line(s), OP_READ, 2'd0);
      wait_cycles(400 + 80 * round);
    end
    for (int i = 0; i < 40; i++)
      for (int s = 0; s < 8; s++)
        request(warm_line(s), OP_READ, 2'd0);
    wait_quiet();

    // Back-to-back writes to one page, then a hit read behind them
    request(page_line(3, warm_page[3][0], 6'd0), OP_WRITE, 2'd0);
    wait_quiet();
    accepted_before = link_accepted;
    for (int i = 0; i < 64; i++)
      request(page_line(3, warm_page[3][0], 6'(i % 32)), OP_WRITE, 2'(i % 2));
    request(page_line(3, warm_page[3][0], 6'd40), OP_READ, 2'd0);
    while (link_accepted == accepted_before)
      @(posedge core_clk);
    first_accept = last_accept_cycle;
    while (link_accepted < accepted_before + 64)
      @(posedge core_clk);
    last_accept = last_accept_cycle;
    wait_quiet();
    rate = int'(63 * 1000 / (last_accept - first_accept));
    $display("FIGURE write_burst_per_kcycle %0d", rate);
    $display("FIGURE read_after_writes_latency_cycles %0d", board.latency_last);
    if (rate <= 500)
      report_error($sformatf("back-to-back writes to one page accepted at %0d per 1000 cycles, not above one per two cycles", rate));

    // A nearly full set: REJECT, then the registers and the metadata that it left alone
    set_environment(100, 20, 60, 100, 4, 30);
    sync_border(4);
    search_and_send(SEARCH_REJECT, 3'd4, "nearly full set");
    request(board.model.fail_address[4], OP_READ, 2'd0);
    wait_quiet();
    check_status(4, 1'b1);
    flush_and_compare(8'h10);
    slice_write(4, REG_CMD, 16'h0002);
    board.model.fail_flag[4] = 1'b0;
    board.model.fail_count[4] = 0;
    board.model.border_count[4] = 0;
    check_status(4, 1'b1);

    // REJECT with A[39:36] high, which only the top word of FAIL_ADDR shows
    sync_border(2);
    search_and_send(SEARCH_REJECT, 3'd2, "nearly full set at A[39:36] = 0xF", 30'h3C00_0000);
    wait_quiet();
    check_status(2, 1'b1);

    // Home windows at sectors 240 to 254, where three sectors overlap the next line
    begin
      bit [29:0] set = fresh_set(7'd120);
      for (int n = 120; n < 128; n++)
        request(line_address(3'd5, set, 7'(n)), OP_WRITE, n % 2 ? 2'd1 : 2'd2);
      for (int n = 120; n < 128; n++)
        request(line_address(3'd5, set, 7'(n)), OP_READ, 2'd0);
      wait_quiet();
    end

    // FLUSH of an idle slice with dirty entries, held in STATUS while the memory is not ready
    for (int n = 0; n < 24; n++)
      request(line_address(3'd6, fresh_set(7'(n * 5)), 7'(n)), OP_WRITE, 2'd2);
    wait_quiet();
    flush_and_compare(8'h40, 1'b1);
    check_status(6, 1'b0);
  endtask

  task automatic test_core_reset();
    bit [29:0] dropped [8];

    // Dirty hints and vectors dropped by a core reset: firmware puts the sets back to their initial
    // state, and later requests must see that, not what the slices had cached
    set_environment(100, 10, 40, 100, 4, 20);
    for (int s = 0; s < 8; s++) begin
      dropped[s] = fresh_set(7'(random_range(0, 127)));
      request(line_address(3'(s), dropped[s], 7'd5), OP_WRITE, 2'd1);
      request(line_address(3'(s), dropped[s], 7'd70), OP_WRITE, 2'd1);
      request(line_address(3'(s), dropped[s], 7'd5), OP_READ, 2'd0);
    end
    wait_quiet();
    core_reset(1'b0);
    for (int s = 0; s < 8; s++)
      board.initialise_set(3'(s), dropped[s]);
    for (int s = 0; s < 8; s++) begin
      request(line_address(3'(s), dropped[s], 7'd5), OP_READ, 2'd0);
      request(line_address(3'(s), dropped[s], 7'd70), OP_READ, 2'd0);
      request(line_address(3'(s), dropped[s], 7'd6), OP_WRITE, 2'd1);
      request(line_address(3'(s), dropped[s], 7'd4), OP_WRITE, 2'd1);
    end
    wait_quiet();

    // Core reset alone in mid-traffic, with completions and responses still due. After each one
    // firmware restores the metadata memory to the state that the issued commands left.
    set_environment(70, 100, 216, 70, 60, 200);
    make_pool();
    for (int round = 0; round < 3; round++) begin
      random_traffic(350, 50, 40);
      wait_cycles(random_range(200, 900));
      core_reset(1'b0);
      access_after_reset(round);
      wait_quiet();
    end

    // FLUSH, then core reset: the memory holds everything and reads after the reset see it
    set_environment(80, 20, 120, 80, 10, 80);
    random_traffic(300, 55, 20);
    wait_quiet();
    flush_and_compare(8'hFF);
    core_reset(1'b1);
    access_after_reset(random_range(0, 7));
    read_pool_back();

    // Two short core resets in a row with a fetch and READs outstanding
    set_environment(100, 200, 216, 100, 180, 200);
    warm_up(2);
    for (int s = 0; s < 8; s++) begin
      request(warm_line(s), OP_READ, 2'd0);
      request(page_line(s, {fresh_set(7'(random_range(0, 127))), 1'b0}, 6'd1), OP_READ, 2'd0);
    end
    wait_cycles(40);
    core_reset(1'b0);
    wait_cycles(3);
    core_reset(1'b0);
    access_after_reset(random_range(0, 7));
    set_environment(90, 20, 120, 90, 10, 80);
    for (int i = 0; i < 200; i++)
      request(warm_line(i % 8), random_percent(30) ? OP_WRITE : OP_READ, random_size());
    wait_quiet();

    // Core reset swept over the crossing of a CTRL write
    set_environment(100, 10, 30, 100, 4, 12);
    sync_border(0);
    sweep_crossing(0, 0, 14, 40, 2);

    // FLUSH cut short by a core reset: STATUS drops it and the next FLUSH runs to the end
    set_environment(100, 10, 40, 100, 4, 20);
    for (int n = 0; n < 12; n++) begin
      request(line_address(3'd0, fresh_set(7'(n * 7)), 7'(n)), OP_WRITE, 2'd2);
      request(line_address(3'd7, fresh_set(7'(n * 7)), 7'(n)), OP_WRITE, 2'd2);
    end
    wait_quiet();
    md_ready_percent = 0;
    slice_write(0, REG_CMD, 16'h0001);
    slice_write(7, REG_CMD, 16'h0001);
    wait_ring(20);
    expect_register(0, REG_STATUS, 16'h0002, 16'h0002, "STATUS while FLUSH is held");
    expect_register(7, REG_STATUS, 16'h0002, 16'h0002, "STATUS while FLUSH is held");
    core_reset(1'b0);
    md_ready_percent = 100;
    wait_ring(18);
    expect_register(0, REG_STATUS, 16'h0002, 16'h0000, "STATUS FLUSH bit after a core reset");
    expect_register(7, REG_STATUS, 16'h0002, 16'h0000, "STATUS FLUSH bit after a core reset");
    flush_and_compare(8'h81);
  endtask

  // Both resets at exactly the pair's minimum, from a power-up reset of the same lengths. The pins fall
  // together, or ring_rst_n falls up to 15 ns after core_rst_n or up to 27 ns before it. The epoch is
  // 0 before half of the pairs and 1 before the others, since a flip that the ring reset failed to
  // clear leaves 1 from 0 and 0 from 1. A reset of both domains leaves it at 0, which the ids of a
  // fetch and a READ in every slice then show.
  task automatic test_reset_minimum();
    set_environment(100, 10, 40, 100, 4, 20);
    epoch_probe();
    for (int step = 0; step < 24; step++) begin
      bit core_first = step % 2 == 0;
      real lead = (core_first ? 1.4 : 2.5) * (step / 2) + 0.0371;
      if (step < 2)
        lead = 0.0;
      if (step % 4 >= 2) begin
        core_reset(1'b0);
        epoch_probe();
      end
      both_reset_pair(1'b0, !core_first, lead);
      epoch_probe();
    end

    // In mid-traffic, with completions and responses still due
    set_environment(70, 20, 200, 70, 10, 150);
    make_pool();
    for (int round = 0; round < 4; round++) begin
      if (round % 2 == 1)
        core_reset(1'b0);
      random_traffic(200, 40, 40);
      wait_cycles(random_range(100, 500));
      both_reset_pair(1'b0, round >= 2, 0.7 * round + 0.0371);
      access_after_reset(round);
      wait_quiet();
      epoch_probe();
    end
    read_pool_back();
    for (int s = 0; s < 8; s++)
      sync_border(s);

    // The same across the crossing of a CTRL write to slice 6
    set_environment(100, 10, 40, 100, 4, 20);
    for (int offset = 0; offset <= 30; offset += 3) begin
      if (offset % 6 == 3) begin
        core_reset(1'b0);
        wait_cycles(DRAIN_CYCLES + 8);
      end
      sweep_crossing(3, 6, offset, offset, 1);
      epoch_probe();
    end
  endtask

  task automatic test_ring_reset();
    bit [15:0] value;
    bit [15:0] header;
    bit returned;
    bit taken;

    set_environment(100, 20, 80, 100, 4, 30);

    // Ring nodes and registers
    u_ring.read(0, REG_ID, value);
    if (value != 16'h4354)
      report_error($sformatf("top node ID reads %h, expected 4354", value));
    u_ring.write(0, 1, 16'hA5C3);
    u_ring.read(0, 1, value);
    if (value != 16'hA5C3)
      report_error($sformatf("top node SCRATCH reads %h, expected a5c3", value));
    for (int s = 0; s < 8; s++)
      expect_register(s, REG_ID, 16'hFFFF, 16'h534C, "ID");
    slice_write(5, 9, 16'hFFFF);
    expect_register(5, 9, 16'hFFFF, 16'h0000, "unlisted register 9");
    slice_write(5, REG_CTRL, 16'hFFFF);
    expect_register(5, REG_CTRL, 16'hFFFF, 16'h0002, "CTRL after writing ffff");
    u_ring.access(2'd1, 15, REG_ID, 16'h0000, value, returned, taken, header);
    if (!returned || header != {2'd1, 4'd6, 6'd0, 1'b0, 3'b000})
      report_error($sformatf("frame for hop 15 came back %s with header %h, expected 5800 untaken", returned ? "" : "never", header));
    u_ring.access(2'd3, 2, REG_CTRL, 16'h1234, value, returned, taken, header);
    if (!returned || header != {2'd3, 4'd9, 6'd1, 1'b0, 3'b000} || value != 16'h1234)
      report_error($sformatf("frame of op 3 for hop 2 came back %s with header %h and data %h, expected e410 untaken and 1234",
                             returned ? "" : "never", header, value));
    expect_register(1, REG_CTRL, 16'hFFFF, 16'h0002, "CTRL after a frame of op 3");

    // Read-only registers ignore writes
    slice_write(6, REG_ID, 16'h0000);
    slice_write(6, REG_STATUS, 16'h0007);
    slice_write(6, REG_FAIL_COUNT, 16'h00FF);
    expect_register(6, REG_ID, 16'hFFFF, 16'h534C, "ID after a write");
    wait_ring(18);
    expect_register(6, REG_STATUS, 16'h0007, 16'h0000, "STATUS after a write");
    expect_register(6, REG_FAIL_COUNT, 16'hFFFF, 16'h0000, "FAIL_COUNT after a write");
    for (int s = 0; s < 8; s++)
      sync_border(s);

    // Odd and even counts of CTRL writes, then each reset alone and both
    for (int kind = 0; kind < 3; kind++) begin
      for (int count = 1; count <= 2; count++) begin
        for (int k = 0; k < count; k++)
          slice_write(2, REG_CTRL, 16'h0000);
        wait_cycles(24);
        case (kind)
          0: core_reset(1'b0);
          1: ring_reset();
          default: both_reset(1'b0);
        endcase
        wait_cycles(24);
        check_enable(2, kind == 0 ? 1'b0 : 1'b1, $sformatf("after %0d writes of 0 and reset kind %0d", count, kind));
        slice_write(2, REG_CTRL, 16'h0002);
        wait_cycles(24);
      end
    end
    slice_write(2, REG_CTRL, 16'h0000);
    wait_cycles(24);
    check_enable(2, 1'b0, "after a write of 0");

    // Ring reset alone, then both, in mid-traffic. The core reset first sets the epoch to 1, which a ring
    // reset alone must keep.
    core_reset(1'b0);
    set_environment(70, 20, 200, 70, 10, 150);
    make_pool();
    random_traffic(300, 40, 40);
    wait_cycles(random_range(200, 600));
    ring_reset();
    frame_after_ring_reset();
    wait_quiet();
    random_traffic(300, 40, 40);
    wait_cycles(random_range(200, 600));
    both_reset(1'b0);
    access_after_reset(random_range(0, 7));
    frame_after_ring_reset();
    wait_quiet();

    // A frame in the first ring cycle after the ring reset ends
    ring_reset();
    u_ring.access(2'd2, 0, 1, 16'h1234, value, returned, taken, header);
    $display("NOTE %0.3f ns frame in the first ring cycle after reset %s", $realtime,
             returned && taken ? "was taken" : "was ignored");
    u_ring.read(0, 1, value);
    if (returned && taken && value != 16'h1234)
      report_error($sformatf("top node SCRATCH reads %h after a write taken in the first ring cycle, expected 1234", value));
    expect_register(7, REG_ID, 16'hFFFF, 16'h534C, "ID after ring reset");
    for (int s = 0; s < 8; s++)
      sync_border(s);

    // Ring reset and both swept over the crossing of a CTRL write
    set_environment(100, 10, 30, 100, 4, 12);
    sweep_crossing(1, 0, 14, 40, 2);
    sweep_crossing(2, 0, 14, 40, 2);
  endtask

  // Hits to every slice, then misses and writes, as one burst
  task automatic gating_burst(int hits, int misses);
    for (int i = 0; i < hits; i++)
      for (int s = 0; s < 8; s++)
        request(warm_line(s), OP_READ, 2'd0);
    for (int i = 0; i < misses; i++)
      for (int s = 0; s < 8; s++)
        request(line_address(3'(s), fresh_set(7'(random_range(0, 127))), 7'(random_range(0, 127))),
                random_percent(40) ? OP_WRITE : OP_READ, random_size());
  endtask

  task automatic wait_first_accept();
    longint accepted_before = link_accepted;
    while (link_accepted == accepted_before)
      @(posedge core_clk);
  endtask

  // Root clock gates around the slices' idle edges: hits into closed gates, completions and fills
  // at every latency near the cycle in which busy falls, ring commands to idle slices, core resets
  // at every offset of a burst, ring resets across a ring command, and bursts after idle gaps.
  // Where the build binds the gate monitor, every transfer at a slice's pins is also checked against
  // its clock.
  task automatic test_busy_gating();
    set_environment(100, 10, 40, 100, 4, 20);
    stray_done_percent = 0;
    warm_up(4);
    for (int s = 0; s < 8; s++)
      sync_border(s);

    // One hit per slice, then another arriving before, at or after the cycle in which the slice's
    // busy falls, with completions at every latency from 1 to 40 cycles and idle gaps longer than that
    for (int latency = 1; latency <= 40; latency++) begin
      read_latency_min = latency;
      read_latency_max = latency;
      for (int s = 0; s < 8; s++)
        request(warm_line(s), OP_READ, 2'd0, 0, 1'b1);
      for (int s = 0; s < 8; s++)
        request(warm_line(s), OP_READ, 2'd0, latency + 2 + 2 * s + latency % 3, 1'b1);
      wait_quiet();
      wait_cycles(latency + random_range(12, 60));
    end

    // Two READs per slice whose completions come in either order, the second as the first frees the table
    for (int round = 0; round < 24; round++) begin
      read_latency_min = random_range(1, 40);
      read_latency_max = read_latency_min + random_range(0, 6);
      for (int s = 0; s < 8; s++) begin
        request(warm_line(s), OP_READ, 2'd0);
        request(warm_line(s), OP_READ, 2'd0, random_range(0, 6));
      end
      wait_quiet();
      wait_cycles(random_range(1, 70));
    end

    // Misses into idle slices with fills at every latency from 0 to 40 cycles, and a hit arriving
    // around the fill
    read_latency_min = 10;
    read_latency_max = 40;
    for (int latency = 0; latency <= 40; latency += 2) begin
      md_latency_min = latency;
      md_latency_max = latency + 1;
      for (int s = 0; s < 8; s++) begin
        request(line_address(3'(s), fresh_set(7'(random_range(0, 127))), 7'(random_range(0, 127))),
                random_percent(50) ? OP_WRITE : OP_READ, random_size());
        request(warm_line(s), OP_READ, 2'd0, random_range(0, latency + 24));
      end
      wait_quiet();
      wait_cycles(random_range(40, 90));
    end
    set_environment(100, 10, 40, 100, 4, 20);

    // Ring commands to idle slices: CTRL writes in force, a counter clear and a FLUSH
    for (int s = 0; s < 8; s++) begin
      wait_cycles(80);
      slice_write(s, REG_CTRL, 16'h0000);
      wait_cycles(80);
      check_enable(s, 1'b0, "written while the slice was idle");
      wait_cycles(80);
      slice_write(s, REG_CTRL, 16'h0002);
      wait_cycles(80);
      check_enable(s, 1'b1, "written while the slice was idle");
    end
    wait_cycles(80);
    for (int s = 0; s < 8; s++) begin
      slice_write(s, REG_CMD, 16'h0002);
      board.model.fail_flag[s] = 1'b0;
      board.model.fail_count[s] = 0;
      board.model.border_count[s] = 0;
      board.model.border_exact[s] = 1'b1;
    end
    for (int s = 0; s < 8; s++)
      check_status(s, 1'b1);
    for (int n = 0; n < 6; n++)
      for (int s = 0; s < 8; s++)
        request(line_address(3'(s), fresh_set(7'(random_range(0, 127))), 7'(random_range(0, 127))), OP_WRITE, random_size());
    wait_quiet();
    wait_cycles(120);
    flush_and_compare(8'hFF);

    // Core resets at every offset from the first request of a burst, each followed by a request in
    // the first cycle after it
    for (int offset = 0; offset < 40; offset++) begin
      gating_burst(2, 1);
      wait_first_accept();
      wait_cycles(offset);
      core_reset(1'b0);
      access_after_reset(offset % 8);
      wait_quiet();
      if (offset % 8 == 7)
        warm_up(4);
    end

    // Ring resets, and both resets, across a CTRL write to an idle slice
    wait_cycles(80);
    sweep_crossing(1, 3, 0, 30, 6);
    sweep_crossing(2, 6, 0, 30, 6);
    warm_up(4);

    // Bursts after idle gaps
    // scan_en stays at 0 here, as the specification has it in functional operation. In the
    // layout's netlist every flop is an SDFH with SE on scan_en, so a high scan_en shifts the chains.
    for (int round = 0; round < 8; round++) begin
      wait_cycles(random_range(40, 200));
      gating_burst(3, 1);
      wait_first_accept();
      wait_cycles(random_range(0, 30));
      wait_quiet();
    end
    for (int i = 0; i < 32; i++) begin
      request(warm_line(i % 8), OP_READ, 2'd0, 0, 1'b1);
      wait_quiet();
    end
    flush_and_compare(8'hFF);

    if (gate_monitor_bound) begin
      for (int s = 0; s < 8; s++) begin
        $display("NOTE slice %0d root clock stopped at %0d edges", s, gate_stopped_edges[s]);
        if (gate_stopped_edges[s] == 0)
          report_error($sformatf("bench: slice %0d's root clock never stopped, so no closed gate was judged", s));
      end
    end else begin
      $display("NOTE root-gate monitor not bound in this build: the stopped-slice rule is judged only by its effects at the ports");
    end
  endtask

  // Metadata responses at the ports, for the fill-rate run
  int response_both_ports = 0;
  int response_same_column = 0;
  longint response_taken [2][8];
  int response_gap [8] = '{default: 1_000_000};
  int response_slice;

  initial
    foreach (response_taken[j, s])
      response_taken[j][s] = -1_000_000;

  always @(posedge core_clk) begin
    if (monitoring && md_rsp_valid[0] && md_rsp_valid[1]) begin
      response_both_ports++;
      if (md_rsp_id[0][4:3] == md_rsp_id[1][4:3])
        response_same_column++;
    end
    for (int j = 0; j < 2; j++) begin
      if (monitoring && md_rsp_valid[j] && md_rsp_ready[j]) begin
        response_slice = int'(md_rsp_id[j][5:3]);
        response_taken[j][response_slice] = cycle;
        if (cycle - response_taken[1 - j][response_slice] < longint'(response_gap[response_slice]))
          response_gap[response_slice] = int'(cycle - response_taken[1 - j][response_slice]);
      end
    end
  end

  // Fills as fast as the ports allow: every word request answered in the cycle after its transfer.
  // WRITEs fetch their hint entry and their vector through different ports, sets share a few cache
  // indices so that dirty victims are written back ahead of fetches, and then every line written is
  // read back and every entry compared after a FLUSH.
  task automatic test_fill_rate();
    bit [39:0] written [$];
    bit [5:0] base [8];
    int earliest_before [2];
    int later_before [2];

    set_environment(100, 10, 40, 100, 0, 0);
    for (int j = 0; j < 2; j++) begin
      earliest_before[j] = memory_earliest[j];
      later_before[j] = memory_later[j];
    end
    for (int s = 0; s < 8; s++)
      base[s] = 6'(random_range(0, 63));

    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 8; k++) begin
        for (int s = 0; s < 8; s++) begin
          bit port = 1'(k + round);
          bit [29:0] set = fresh_set({6'(base[s] + k % 3), port});
          bit [6:0] line = {~port, 6'(random_range(0, 63))};
          bit [39:0] address = line_address(3'(s), set, line);
          request(address, OP_WRITE, random_size());
          written.push_back(address);
          if (random_percent(30))
            request(line_address(3'(s), set, {port, 6'(random_range(0, 63))}), OP_READ, 2'd0);
        end
      end
      if (round % 2 == 1)
        wait_quiet();
    end
    wait_quiet();
    foreach (written[k])
      request(written[k], OP_READ, 2'd0);
    wait_quiet();
    flush_and_compare(8'hFF);

    $display("NOTE fill rate: responses offered in the cycle after their request %0d and %0d, later %0d and %0d (md0, md1)",
             memory_earliest[0] - earliest_before[0], memory_earliest[1] - earliest_before[1],
             memory_later[0] - later_before[0], memory_later[1] - later_before[1]);
    $display("NOTE fill rate: both ports offering a response in one cycle %0d times, %0d of them to one column",
             response_both_ports, response_same_column);
    for (int s = 0; s < 8; s++)
      $display("NOTE fill rate: slice %0d took responses from the two ports at least %0d cycles apart", s, response_gap[s]);
    for (int j = 0; j < 2; j++)
      if (memory_earliest[j] == earliest_before[j])
        report_error($sformatf("bench: md%0d never answered in the cycle after a request", j));
    if (response_same_column == 0)
      report_error("bench: the two ports never answered slices of one column in the same cycle");
  endtask

  // Tests of one run: a comma-separated list, each started after a reset of both domains

  string names [$];
  bit pair_minimum = 1'b0;
  bit require_gate_monitor = 1'b0;
  realtime watchdog_deadline = 2_000_000;

  function automatic void split_names(string list, ref string found [$]);
    int start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          found.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    watchdog_deadline = $realtime + 2_000_000;
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "replay_latency": test_replay_latency();
      "replay_depth": test_replay_depth();
      "random": test_random();
      "hazards": test_hazards();
      "gaps": test_gaps();
      "displace_small": test_displace_small();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "cache_policy": test_cache_policy();
      "cache_sweep": test_cache_sweep();
      "status_counters": test_status_counters();
      "status_held": test_status_held();
      "flush_held": test_flush_held();
      "busy_gating": test_busy_gating();
      "reset_minimum": test_reset_minimum();
      "fill_rate": test_fill_rate();
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // Watchdog, 2 ms of each test
  initial begin
    while ($realtime < watchdog_deadline)
      #10_000;
    report_error("watchdog: the test did not end within 2 ms");
    board.dump_pending(8);
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    require_gate_monitor = $test$plusargs("require_gate_monitor");
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random_next());
    fresh_base = 23'(random_next());
    board = new();
    board.model.verbose = verbose;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 1'b0;
    req_addr = '0;
    req_tag = '0;
    req_op = '0;
    req_size = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int j = 0; j < 2; j++)
      memory_last_request[j] = -1000;

    // Power-up: both resets from time 0. The run of reset_minimum holds them for exactly the pair's
    // minimum; the others release both together once both minimums have passed. Outputs are judged
    // once the core reset has had the cycles it needs to act.
    split_names(test, names);
    pair_minimum = names.size() > 0 && names[0] == "reset_minimum";
    fork
      begin
        if (pair_minimum) begin
          #(RING_RESET_CYCLES * RING_PERIOD_NS + PAIR_CORE_CYCLES * period_ns);
        end else begin
          fork
            repeat (CORE_RESET_CYCLES) @(posedge core_clk);
            repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          join
          #(period_ns * random_range(5, 95) / 100.0);
        end
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
      end
      begin
        if (pair_minimum) begin
          #(RING_RESET_CYCLES * RING_PERIOD_NS);
        end else begin
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          #(random_range(1, 9) * 1.0);
          wait (core_rst_n);
        end
        ring_rst_n = 1'b1;
      end
      begin
        repeat (RESET_ACTS_CYCLES + 1) @(posedge core_clk);
        monitoring = 1'b1;
      end
    join
    epoch_settled = cycle + 8;
    wait_cycles(DRAIN_CYCLES + 8);

    $display("NOTE test %s seed %0d, core_clk %0.3f ns, ring_clk 10 ns", test, seed, period_ns);
    foreach (names[k]) begin
      if (k > 0) begin
        wait_quiet();
        both_reset(1'b0);
        wait_cycles(DRAIN_CYCLES + 8);
        $display("NOTE %0.3f ns next test %s", $realtime, names[k]);
      end
      run_test(names[k]);
    end
    wait_quiet();
    if (require_gate_monitor && !gate_monitor_bound)
      report_error("bench: +require_gate_monitor given, but the build did not bind the root-gate monitor");
    finish_run();
  end

endmodule
