// DDR5 subchannel model behind one command port
`timescale 1ns/1ps

module cte_subchannel_model #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_op,
  input  logic [37:0] cmd_addr,
  input  logic [1:0]  cmd_len,
  input  logic [7:0]  cmd_dst,
  input  logic [11:0] cmd_tag,
  input  logic [5:0]  cmd_id,
  output logic        done_valid,
  output logic [5:0]  done_id
);

  import cte_ref_pkg::*;
  import cte_bench_pkg::*;

  typedef struct {
    bit [1:0]  op;
    bit [29:0] set;
    bit [7:0]  start;
    int        length;
    bit [7:0]  dst;
    bit [11:0] tag;
    bit [5:0]  id;
    longint    accepted;
    longint    due;
    bit [39:0] line;
    int        version;
    bit        check;
    string     text;
  } pending_t;

  // Sector contents: the line, its version and the sector's place in the line
  typedef struct {
    bit        known;
    bit [39:0] line;
    int        version;
    int        index;
    int        length;
  } sector_t;

  sector_t sectors [bit [37:0]];
  pending_t queue [$];
  pending_t on_wire;
  bit on_wire_valid = 0;

  bit waiting = 0;
  longint start_cycle = 0;
  bit [1:0] held_op = '0;
  bit [37:0] held_addr = '0;
  bit [1:0] held_len = '0;
  bit [7:0] held_dst = '0;
  bit [11:0] held_tag = '0;
  bit [5:0] held_id = '0;

  int reads_done = 0;
  int writes_done = 0;
  int moves_done = 0;
  int strays = 0;

  initial begin
    cmd_ready = 1'b0;
    done_valid = 1'b0;
    done_id = '0;
  end

  function automatic sector_t sector_at(bit [29:0] set, bit [7:0] sector);
    sector_t value;
    if (sectors.exists({set, sector}))
      return sectors[{set, sector}];
    // Untouched sets hold every line at its home sector
    value.known = !sector[0];
    value.line = {3'(PORT), set, sector[7:1]};
    value.version = 0;
    value.index = 0;
    value.length = 1;
    return value;
  endfunction

  function automatic vector_t footprint(pending_t entry);
    vector_t mask = window(entry.start, entry.length);
    if (entry.op == OP_MOVE)
      mask |= window(entry.dst, entry.length);
    return mask;
  endfunction

  function automatic bit overlaps(pending_t first, pending_t second);
    return first.set == second.set && (footprint(first) & footprint(second)) != '0;
  endfunction

  function automatic void execute_write(pending_t entry);
    for (int k = 0; k < entry.length; k++)
      sectors[{entry.set, 8'(entry.start + k)}] = '{1'b1, entry.line, entry.version, k, entry.length};
    writes_done++;
  endfunction

  function automatic void execute_move(pending_t entry);
    sector_t copy [4];
    for (int k = 0; k < entry.length; k++)
      copy[k] = sector_at(entry.set, 8'(entry.start + k));
    for (int k = 0; k < entry.length; k++)
      sectors[{entry.set, 8'(entry.dst + k)}] = copy[k];
    moves_done++;
  endfunction

  function automatic void execute_read(pending_t entry);
    reads_done++;
    if (!entry.check)
      return;
    board.reads_checked++;
    for (int k = 0; k < entry.length; k++) begin
      sector_t held = sector_at(entry.set, 8'(entry.start + k));
      if (!held.known)
        continue;
      board.sectors_checked++;
      if (held.line != entry.line || held.version != entry.version || held.index != k || held.length != entry.length) begin
        report_error($sformatf("slice %0d READ id %h of %s: sector %0d holds line %h version %0d part %0d of %0d, expected line %h version %0d part %0d of %0d",
                               PORT, entry.id, entry.text, 8'(entry.start + k), held.line, held.version, held.index,
                               held.length, entry.line, entry.version, k, entry.length));
        break;
      end
    end
  endfunction

  always @(posedge clk) begin
    pending_t entry;
    cte_request request;
    int read_pick = 0;
    int index = 0;
    bit blocked = 0;
    bit other_outstanding = 0;

    // Command transfer
    if (cmd_valid && cmd_ready && monitoring) begin
      request = board.command(PORT, cmd_op, cmd_addr, cmd_len, cmd_dst, cmd_tag, cmd_id,
                                          waiting ? start_cycle : cycle, cycle);
      entry.op = cmd_op;
      entry.set = cmd_addr[37:8];
      entry.start = cmd_addr[7:0];
      entry.length = int'(cmd_len) + 1;
      entry.dst = cmd_dst;
      entry.tag = cmd_tag;
      entry.id = cmd_id;
      entry.accepted = cycle;
      entry.check = 1'b0;
      entry.line = '0;
      entry.version = 0;
      entry.text = "an unexpected request";
      if (request != null) begin
        entry.line = request.line_key;
        entry.version = request.version;
        entry.check = request.check_data;
        entry.text = request.text();
      end

      // Checks against the READs that the slice still holds in its table
      if (cmd_op == OP_READ) begin
        foreach (queue[k])
          if (queue[k].op == OP_READ && queue[k].id == cmd_id)
            report_error($sformatf("slice %0d READ id %h issued for %s while id %h is still outstanding for %s",
                                   PORT, cmd_id, entry.text, cmd_id, queue[k].text));
        if (on_wire_valid && on_wire.id == cmd_id)
          report_error($sformatf("slice %0d READ id %h issued for %s in the cycle its completion was returned", PORT, cmd_id, entry.text));
      end
      if (cmd_op == OP_MOVE) begin
        foreach (queue[k])
          if (queue[k].op == OP_READ && overlaps(queue[k], entry))
            report_error($sformatf("slice %0d MOVE for %s overlaps outstanding READ id %h (sectors %0d+%0d) of %s",
                                   PORT, entry.text, queue[k].id, queue[k].start, queue[k].length, queue[k].text));
        if (on_wire_valid && overlaps(on_wire, entry))
          report_error($sformatf("slice %0d MOVE for %s overlaps READ id %h whose completion the slice has not yet seen",
                                 PORT, entry.text, on_wire.id));
      end

      if (cmd_op == OP_READ)
        entry.due = cycle + random_range(read_latency_min, read_latency_max);
      else
        entry.due = cycle + random_range(0, 3);
      if (cmd_op != OP_REJECT)
        queue.push_back(entry);
    end

    // Valid and payload hold until the transfer
    if (waiting && monitoring && !core_in_reset && core_reset_cycles == 0) begin
      if (!cmd_valid)
        report_error($sformatf("cmd%0d_valid fell before cmd%0d_ready", PORT, PORT));
      else if (cmd_op != held_op || cmd_addr != held_addr || cmd_len != held_len || cmd_dst != held_dst || cmd_tag != held_tag || cmd_id != held_id)
        report_error($sformatf("cmd%0d payload changed while waiting for ready: %s became %s", PORT,
                               command_text(held_op, held_addr, held_len, held_dst, held_tag),
                               command_text(cmd_op, cmd_addr, cmd_len, cmd_dst, cmd_tag)));
    end
    if (cmd_valid && monitoring && (core_reset_cycles > 8 || (!core_in_reset && cycle - core_release_cycle inside {[8:255]})))
      report_error($sformatf("cmd%0d_valid is high in core reset or its drain window: %s", PORT,
                             command_text(cmd_op, cmd_addr, cmd_len, cmd_dst, cmd_tag)));
    if (cmd_valid && !waiting)
      start_cycle = cycle;
    waiting = cmd_valid && !cmd_ready;
    {held_op, held_addr, held_len, held_dst, held_tag, held_id} = {cmd_op, cmd_addr, cmd_len, cmd_dst, cmd_tag, cmd_id};

    // Execution within the contract: overlapping commands keep issue order, except that a MOVE may pass a READ.
    // WRITEs and MOVEs go as soon as allowed and READs as late as their latency, so reordering is maximal.
    read_pick = -1;
    index = 0;
    while (index < queue.size()) begin
      blocked = cycle < queue[index].due;
      for (int j = 0; j < index && !blocked; j++)
        if (overlaps(queue[j], queue[index]) && !(queue[index].op == OP_MOVE && queue[j].op == OP_READ))
          blocked = 1'b1;
      if (!blocked && queue[index].op != OP_READ) begin
        if (queue[index].op == OP_MOVE)
          execute_move(queue[index]);
        else
          execute_write(queue[index]);
        queue.delete(index);
        continue;
      end
      if (!blocked && read_pick < 0 && queue[index].op == OP_READ)
        read_pick = index;
      index++;
    end

    on_wire_valid = 1'b0;
    done_valid <= 1'b0;
    if (read_pick >= 0) begin
      entry = queue[read_pick];
      queue.delete(read_pick);
      execute_read(entry);
      if (cycle - entry.accepted > 256)
        report_error($sformatf("bench: slice %0d completion of READ id %h came %0d cycles after its transfer", PORT, entry.id,
                               cycle - entry.accepted));
      done_valid <= 1'b1;
      done_id <= entry.id;
      on_wire = entry;
      on_wire_valid = 1'b1;
    end else if (random_percent(stray_done_percent) && monitoring && !core_in_reset && cycle > epoch_settled) begin
      // A completion of the other epoch matches no READ and must be dropped without freeing an entry
      other_outstanding = 1'b0;
      foreach (queue[k])
        if (queue[k].op == OP_READ && queue[k].id[5] != epoch)
          other_outstanding = 1'b1;
      if (!other_outstanding) begin
        done_valid <= 1'b1;
        done_id <= {~epoch, 5'(random_range(0, 31))};
        stray_done_cycle[PORT] = cycle;
        strays++;
      end
    end

    subchannel_pending[PORT] = queue.size();
    cmd_ready <= monitoring && random_percent(cmd_ready_percent);
  end

endmodule
