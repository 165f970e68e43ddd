// Scoreboard and run state shared by the bench modules
`timescale 1ns/1ps

package cte_bench_pkg;

  import cte_ref_pkg::*;

  // Run state
  longint cycle = 0;
  int errors = 0;
  int error_limit = 12;
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // Environment settings, changed by the tests
  int cmd_ready_percent = 100;
  int read_latency_min = 20;
  int read_latency_max = 120;
  int md_ready_percent = 100;
  int md_latency_min = 4;
  int md_latency_max = 40;
  int stray_done_percent = 0;

  // Reset state seen by the port models; nothing is judged before the first reset has acted
  bit monitoring = 0;
  bit verbose = 0;
  bit core_in_reset = 0;
  longint core_reset_cycles = 0;
  longint core_release_cycle = -1000;
  bit epoch = 0;
  longint epoch_settled = 0;

  // Root gates: set by the gate monitor where the build binds it
  bit gate_monitor_bound = 0;
  longint gate_stopped_edges [8] = '{default: 0};
  longint stray_done_cycle [8] = '{default: -1000};

  // Work still held by the port models
  int subchannel_pending [8] = '{default: 0};
  int memory_pending [2] = '{default: 0};
  longint memory_last_request [2] = '{default: 0};
  int memory_earliest [2] = '{default: 0};
  int memory_later [2] = '{default: 0};

  function automatic void report_error(string text);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    if (errors == error_limit)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      OP_READ: return "READ";
      OP_WRITE: return "WRITE";
      OP_MOVE: return "MOVE";
      default: return "REJECT";
    endcase
  endfunction

  function automatic string command_text(bit [1:0] op, bit [37:0] addr, bit [1:0] len, bit [7:0] dst, bit [11:0] tag);
    if (op == OP_MOVE)
      return $sformatf("MOVE set %h sectors %0d+%0d to %0d tag %h", addr[37:8], addr[7:0], int'(len) + 1, dst, tag);
    return $sformatf("%s set %h sectors %0d+%0d dst %0d tag %h", op_name(op), addr[37:8], addr[7:0], int'(len) + 1, dst, tag);
  endfunction

  class cte_request;
    int serial = 0;
    bit [39:0] address = '0;
    bit [1:0] op = '0;
    bit [1:0] size = '0;
    bit [11:0] tag = '0;
    bit [2:0] slice = '0;
    bit [29:0] set = '0;
    bit [6:0] line = '0;
    bit [39:0] line_key = '0;
    longint accepted = 0;
    int version = 0;
    bit check_data = 0;
    bit isolated = 0;
    bit epoch_known = 0;
    bit expected_epoch = 0;
    int latency = 0;
    int commands_seen = 0;

    function string text();
      return $sformatf("request #%0d %s A=%h tag %h slice %0d (set %h line %0d) accepted at cycle %0d",
                       serial, op == OP_WRITE ? $sformatf("WRITE size %0d", int'(size) + 1) : "READ",
                       address, tag, slice, set, line, accepted);
    endfunction
  endclass

  typedef struct {
    bit [1:0]  op;
    bit [37:0] addr;
    bit [1:0]  len;
    bit [7:0]  dst;
    bit [11:0] tag;
    int        serial;
    bit        last;
  } expect_t;

  class cte_expect_queue;
    expect_t items [$];
  endclass

  // Vectors that a set has held in the model since the last core reset, for the verbose trace
  class cte_vector_history;
    vector_t states [$];
  endclass

  class cte_scoreboard;
    cte_metadata_store memory;
    cte_ref_model model;
    // The metadata as the issued commands left it, which firmware restores after an unplanned core reset
    cte_metadata_store issued_store;
    cte_ref_model issued;
    cte_expect_queue sets [bit [32:0]];
    cte_request requests [int];
    int tag_owner [bit [11:0]];
    int line_version [bit [39:0]];
    int issued_version [bit [39:0]];
    bit poisoned [bit [32:0]];
    cte_vector_history history [bit [32:0]];
    int pending_commands = 0;
    int slice_pending [8] = '{default: 0};
    bit [39:0] last_reject_address [8] = '{default: 0};
    int serial = 0;
    int write_serial = 0;

    // Statistics
    int accepted = 0;
    int commands = 0;
    int moves_seen = 0;
    int rejects_seen = 0;
    int lost_to_reset = 0;
    int latency_worst = 0;
    int latency_last = 0;
    int latency_isolated_worst = 0;
    int latency_isolated_count = 0;
    int reads_checked = 0;
    int sectors_checked = 0;

    function new();
      memory = new();
      model = new(memory);
      issued_store = new();
      issued = new(issued_store);
    endfunction

    function string request_text(int serial);
      if (requests.exists(serial))
        return requests[serial].text();
      return $sformatf("request #%0d", serial);
    endfunction

    function void accept(bit [39:0] address, bit [1:0] op, bit [1:0] size, bit [11:0] tag, bit isolated, longint now);
      cte_request request = new();
      bit [32:0] set_key;

      request.serial = serial++;
      request.address = address;
      request.op = (op == OP_WRITE) ? OP_WRITE : OP_READ;
      request.size = size;
      request.tag = tag;
      request.slice = page_slice(address[39:6]);
      request.set = address[39:10];
      request.line = {address[9], address[5:0]};
      request.line_key = {request.slice, request.set, request.line};
      request.accepted = now;
      request.isolated = isolated;
      request.epoch_known = now > epoch_settled;
      request.expected_epoch = epoch;
      set_key = {request.slice, request.set};
      request.check_data = !poisoned.exists(set_key);

      if (tag_owner.exists(tag))
        report_error($sformatf("bench reused tag %h of %s", tag, request_text(tag_owner[tag])));

      if (verbose && request.op == OP_WRITE && !history.exists(set_key)) begin
        history[set_key] = new();
        history[set_key].states.push_back(model.get_vector(request.slice, request.set));
      end
      model.process(address, op, size);
      if (verbose && request.op == OP_WRITE)
        history[set_key].states.push_back(model.get_vector(request.slice, request.set));

      if (request.op == OP_WRITE) begin
        write_serial++;
        request.version = write_serial;
        if (!model.last_reject)
          line_version[request.line_key] = request.version;
      end else begin
        request.version = line_version.exists(request.line_key) ? line_version[request.line_key] : 0;
      end

      if (!sets.exists(set_key))
        sets[set_key] = new();
      foreach (model.out[k]) begin
        sets[set_key].items.push_back('{model.out[k].op, model.out[k].addr, model.out[k].len, model.out[k].dst,
                                        tag, request.serial, k == model.out.size() - 1});
        pending_commands++;
        slice_pending[request.slice]++;
      end
      requests[request.serial] = request;
      tag_owner[tag] = request.serial;
      if (verbose)
        $display("TRACE cycle %0d accept %s", now, request.text());
      accepted++;
    endfunction

    // A command transferred at port; returns its request, or null when it matches nothing
    function cte_request command(int port, bit [1:0] op, bit [37:0] addr, bit [1:0] len, bit [7:0] dst,
                                 bit [11:0] tag, bit [5:0] id, longint start, longint now);
      bit [32:0] set_key = {3'(port), addr[37:8]};
      string got = command_text(op, addr, len, dst, tag);
      cte_request request;
      expect_t head;
      cte_expect_queue queue;
      int found = -1;

      commands++;
      if (verbose)
        $display("TRACE cycle %0d slice %0d issued %s id %h", now, port, got, id);
      if (!sets.exists(set_key) || sets[set_key].items.size() == 0) begin
        if (tag_owner.exists(tag))
          report_error($sformatf("slice %0d issued %s that no request expects; the tag belongs to %s", port, got,
                                 request_text(tag_owner[tag])));
        else
          report_error($sformatf("slice %0d issued %s that no request expects", port, got));
        return null;
      end

      queue = sets[set_key];
      foreach (queue.items[k]) begin
        expect_t item = queue.items[k];
        if (found < 0 && item.op == op && item.addr == addr && item.len == len && item.dst == dst && item.tag == tag)
          found = k;
      end
      head = queue.items[0];
      if (found != 0) begin
        string wanted = command_text(head.op, head.addr, head.len, head.dst, head.tag);
        if (found > 0)
          report_error($sformatf("slice %0d out of request order: expected %s for %s, got %s, which is command %0d behind it",
                                 port, wanted, request_text(head.serial), got, found));
        else
          report_error($sformatf("slice %0d for %s: expected %s, got %s", port, request_text(head.serial), wanted, got));
        found = (found > 0) ? found : 0;
      end

      head = queue.items[found];
      queue.items.delete(found);
      pending_commands--;
      slice_pending[port]--;
      if (!requests.exists(head.serial))
        return null;
      request = requests[head.serial];
      request.commands_seen++;

      if (op == OP_MOVE)
        moves_seen++;
      if (op == OP_REJECT && head.op == OP_REJECT) begin
        rejects_seen++;
        last_reject_address[port] = request.address;
      end

      if (op == OP_READ && head.op == OP_READ) begin
        int latency = int'(start - request.accepted);
        request.latency = latency;
        latency_last = latency;
        if (latency > latency_worst)
          latency_worst = latency;
        if (request.isolated) begin
          latency_isolated_count++;
          if (latency > latency_isolated_worst)
            latency_isolated_worst = latency;
          if (latency > 9)
            report_error($sformatf("slice %0d hit READ took %0d cycles from the request transfer to cmd%0d_valid, limit 9: %s",
                                   port, latency, port, request.text()));
        end
        if (request.epoch_known && id[5] != request.expected_epoch)
          report_error($sformatf("slice %0d READ id %h carries epoch %0d, expected %0d: %s", port, id, id[5],
                                 request.expected_epoch, request.text()));
      end else if (id != 6'd0) begin
        report_error($sformatf("slice %0d %s carries id %h, expected 0", port, got, id));
      end

      if (head.last) begin
        issued.process(request.address, request.op, request.size);
        if (head.op == OP_WRITE)
          issued_version[request.line_key] = request.version;
        requests.delete(head.serial);
        if (tag_owner.exists(request.tag) && tag_owner[request.tag] == head.serial)
          tag_owner.delete(request.tag);
      end
      return request;
    endfunction

    function bit [127:0] issued_word(bit [35:0] address);
      bit [255:0] entry;
      if (address[32])
        entry = issued.get_hint(address[35:33], address[31:1]);
      else
        entry = issued.get_vector(address[35:33], address[30:1]);
      return address[0] ? entry[255:128] : entry[127:0];
    endfunction

    // Firmware brings the metadata memory back to the state of the issued commands
    function void restore_memory();
      bit [35:0] addresses [$];
      foreach (memory.words[address])
        addresses.push_back(address);
      foreach (issued.vectors[key])
        for (int half = 0; half < 2; half++)
          addresses.push_back(vector_word(key[32:30], key[29:0], 1'(half)));
      foreach (issued.hints[key])
        for (int half = 0; half < 2; half++)
          addresses.push_back(hint_word(key[33:31], key[30:0], 1'(half)));
      foreach (addresses[k])
        memory.words[addresses[k]] = issued_word(addresses[k]);
    endfunction

    // Firmware puts a set back to its initial state, so the slices must not keep what they had cached
    function void initialise_set(bit [2:0] slice, bit [29:0] set);
      for (int half = 0; half < 2; half++) begin
        memory.words.delete(vector_word(slice, set, 1'(half)));
        memory.words.delete(hint_word(slice, {set, 1'b0}, 1'(half)));
        memory.words.delete(hint_word(slice, {set, 1'b1}, 1'(half)));
      end
      issued.vectors.delete({slice, set});
      issued.hints.delete({slice, set, 1'b0});
      issued.hints.delete({slice, set, 1'b1});
      model.vectors.delete({slice, set});
      model.hints.delete({slice, set, 1'b0});
      model.hints.delete({slice, set, 1'b1});
      poisoned[{slice, set}] = 1'b1;
    endfunction

    // The core reset has ended: work in flight is gone and the cached metadata with it.
    // A displacement cut after some of its MOVEs leaves its set's sector data unknown.
    function void core_reset(bit flushed);
      foreach (sets[key]) begin
        lost_to_reset += sets[key].items.size();
      end
      foreach (requests[k])
        if (requests[k].commands_seen > 0)
          poisoned[{requests[k].slice, requests[k].set}] = 1'b1;
      if (!flushed)
        restore_memory();
      line_version = issued_version;
      sets.delete();
      requests.delete();
      tag_owner.delete();
      pending_commands = 0;
      slice_pending = '{default: 0};
      history.delete();
      model.reset_core();
    endfunction

    // The epoch changes under requests already accepted
    function void forget_epoch();
      foreach (requests[k])
        requests[k].epoch_known = 1'b0;
    endfunction

    // A written-back vector half that no model state of its set explains
    function void explain_vector(bit [35:0] address, bit [127:0] data);
      bit [32:0] set_key = {address[35:33], address[30:1]};
      if (!history.exists(set_key))
        return;
      foreach (history[set_key].states[k]) begin
        vector_t state = history[set_key].states[k];
        if ((address[0] ? state[255:128] : state[127:0]) == data)
          return;
      end
      $display("TRACE cycle %0d occupancy half %0d of slice %0d set %h written back as %h, which no model state of the set since the reset holds",
               cycle, address[0], address[35:33], address[30:1], data);
    endfunction

    function void dump_pending(int limit);
      int shown = 0;
      foreach (sets[key]) begin
        cte_expect_queue queue = sets[key];
        foreach (queue.items[k]) begin
          expect_t item = queue.items[k];
          if (shown < limit)
            $display("  waiting: slice %0d %s for %s", key[32:30], command_text(item.op, item.addr, item.len, item.dst, item.tag),
                     request_text(item.serial));
          shown++;
        end
      end
      if (shown > limit)
        $display("  waiting: %0d more", shown - limit);
    endfunction
  endclass

  cte_scoreboard board;

endpackage
