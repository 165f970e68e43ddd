--- a/rtl/cte_fit.sv
+++ b/rtl/cte_fit.sv
@@ -4,6 +4,7 @@
 // from cte_fit_mask one stage earlier, so only the vector is new in this cycle.
 module cte_fit (
   input  logic          clk,
+  input  logic          fit_rule,
   input  logic          fit_en,
   input  logic [1023:0] windows,
   input  logic [255:0]  old_window,
@@ -37,10 +38,11 @@
   endgenerate
 
   cte_fit_pick u_pick (
-    .free   (free),
-    .border (borders),
-    .found  (found),
-    .pick   (pick)
+    .fit_rule (fit_rule),
+    .free     (free),
+    .border   (borders),
+    .found    (found),
+    .pick     (pick)
   );
 
   assign chosen = windows[256*pick +: 256];
--- a/rtl/cte_fit_pick.sv
+++ b/rtl/cte_fit_pick.sv
@@ -1,20 +1,24 @@
-// Candidate pick: the lowest-index free candidate
+// Candidate pick: the lowest-index free candidate, or under the bordering rule the
+// lowest-index free candidate that borders an occupied sector when there is one
 module cte_fit_pick (
+  input  logic       fit_rule,
   input  logic [3:0] free,
-  // Border flags are unused by the base rule and kept as inputs for the bordering rule.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [3:0] border,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic       found,
   output logic [1:0] pick
 );
 
+  logic [3:0] bordering;
+  logic [3:0] eligible;
+
+  assign bordering = free & border;
+  assign eligible = (fit_rule && |bordering) ? bordering : free;
   assign found = |free;
 
   always_comb begin
-    if (free[0]) pick = 2'd0;
-    else if (free[1]) pick = 2'd1;
-    else if (free[2]) pick = 2'd2;
+    if (eligible[0]) pick = 2'd0;
+    else if (eligible[1]) pick = 2'd1;
+    else if (eligible[2]) pick = 2'd2;
     else pick = 2'd3;
   end
 
--- a/rtl/cte_slice.sv
+++ b/rtl/cte_slice.sv
@@ -62,6 +62,7 @@
   // Ring node and status
   logic        core_ring_rst_n;
   logic        cfg_count_en;
+  logic        cfg_fit_rule;
   logic        ring_flush;
   logic        ring_clear;
   logic        status_fail;
@@ -83,6 +84,7 @@
     .core_clk            (core_clk),
     .core_ring_rst_n     (core_ring_rst_n),
     .cfg_count_en        (cfg_count_en),
+    .cfg_fit_rule        (cfg_fit_rule),
     .cmd_flush           (ring_flush),
     .cmd_clear           (ring_clear),
     .status_fail         (status_fail),
@@ -465,6 +467,7 @@
 
   cte_fit u_fit (
     .clk         (core_clk),
+    .fit_rule    (cfg_fit_rule),
     .fit_en      (fit_try),
     .windows     (s4_windows),
     .old_window  (s4_old_window),
--- a/rtl/cte_slice_ring.sv
+++ b/rtl/cte_slice_ring.sv
@@ -15,6 +15,7 @@
   input  logic        core_clk,
   output logic        core_ring_rst_n,
   output logic        cfg_count_en,
+  output logic        cfg_fit_rule,
   output logic        cmd_flush,
   output logic        cmd_clear,
   input  logic        status_fail,
@@ -58,6 +59,7 @@
 
   // ring side: held CTRL and CMD words and their toggles
   logic ctrl_count_en;
+  logic ctrl_fit_rule;
   logic ctrl_toggle;
   logic ctrl_ack;
   logic cmd_flush_held;
@@ -73,11 +75,13 @@
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       ctrl_count_en <= 1'b1;
+      ctrl_fit_rule <= 1'b0;
       ctrl_toggle <= 1'b0;
       cmd_toggle <= 1'b0;
     end else begin
       if (ctrl_write) begin
         ctrl_count_en <= reg_wdata[1];
+        ctrl_fit_rule <= reg_wdata[0];
         ctrl_toggle <= !ctrl_toggle;
       end
       if (cmd_write)
@@ -136,13 +140,16 @@
     if (!core_ring_rst_n) begin
       ctrl_seen <= 1'b0;
       cfg_count_en <= 1'b1;
+      cfg_fit_rule <= 1'b0;
       cmd_seen <= 1'b0;
       cmd_flush <= 1'b0;
       cmd_clear <= 1'b0;
     end else begin
       ctrl_seen <= ctrl_toggle_core;
-      if (ctrl_toggle_core != ctrl_seen)
+      if (ctrl_toggle_core != ctrl_seen) begin
         cfg_count_en <= ctrl_count_en;
+        cfg_fit_rule <= ctrl_fit_rule;
+      end
       cmd_seen <= cmd_toggle_core;
       cmd_flush <= cmd_edge && cmd_flush_held;
       cmd_clear <= cmd_edge && cmd_clear_held;
@@ -226,7 +233,7 @@
   always_comb begin
     case (reg_addr)
       REG_ID:             reg_rdata = SLICE_ID;
-      REG_CTRL:           reg_rdata = {14'd0, ctrl_count_en, 1'b0};
+      REG_CTRL:           reg_rdata = {14'd0, ctrl_count_en, ctrl_fit_rule};
       REG_STATUS:         reg_rdata = {13'd0, ring_flags};
       REG_FAIL_ADDR_LOW:  reg_rdata = ring_fail_addr[15:0];
       REG_FAIL_ADDR_MID:  reg_rdata = ring_fail_addr[31:16];
--- a/tb/cte_ref_model.sv
+++ b/tb/cte_ref_model.sv
@@ -104,6 +104,9 @@
     int border_count [8] = '{default: 0};
     bit border_exact [8] = '{default: 0};
     bit count_enable [8] = '{default: 0};
+    // Fit rule in force (CTRL bit 0). While a change crosses into a slice, either rule may place a write there.
+    bit fit_rule [8] = '{default: 0};
+    bit fit_either [8] = '{default: 0};
 
     // What the last request did
     command_t out [$];
@@ -112,6 +115,14 @@
     bit last_wrap = 0;
     bit last_border = 0;
     bit [6:0] last_blockers [$];
+    bit [3:0] last_free = '0;
+    bit [3:0] last_borders = '0;
+    int last_pick = -1;
+    int last_base_pick = -1;
+    bit last_alternative = 0;
+    bit [7:0] last_alternative_start = '0;
+    bit [1:0] last_alternative_way = '0;
+    bit pending_alternative [bit [32:0]];
 
     bit verbose = 0;
 
@@ -175,6 +186,7 @@
     function void reset_core();
       vectors.delete();
       hints.delete();
+      pending_alternative.delete();
     endfunction
 
     function void reset_ring();
@@ -185,6 +197,8 @@
         border_count[s] = 0;
         border_exact[s] = 1'b1;
         count_enable[s] = 1'b1;
+        fit_rule[s] = 1'b0;
+        fit_either[s] = 1'b0;
       end
     endfunction
 
@@ -207,6 +221,13 @@
       last_displaced = 1'b0;
       last_wrap = 1'b0;
       last_border = 1'b0;
+      last_free = '0;
+      last_borders = '0;
+      last_pick = -1;
+      last_base_pick = -1;
+      last_alternative = 1'b0;
+      if (pending_alternative.exists({slice, set}))
+        $error("reference model: a request to slice %0d set %h follows a write whose fit rule is not yet known", slice, set);
 
       if (op != OP_WRITE) begin
         reads++;
@@ -218,19 +239,42 @@
       writes++;
       cleared = get_vector(slice, set) & ~window(old_start, old_length);
 
-      // Fit: lowest-index free candidate
+      // Fit: the lowest-index free candidate, or under the bordering rule the lowest-index
+      // free candidate that borders an occupied sector when there is one
       for (int k = 0; k < 4; k++) begin
         bit [7:0] start = candidate(set, line, k);
-        if ((cleared & window(start, new_length)) == '0) begin
-          last_border = cleared[8'(start - 1)] | cleared[8'(start + new_length)];
-          if (last_border && count_enable[slice])
-            border_count[slice] = (border_count[slice] + 1) & 16'hFFFF;
-          vectors[{slice, set}] = cleared | window(start, new_length);
-          set_nibble(slice, set, line, {2'(new_length - 1), 2'(k)});
-          out.push_back('{OP_WRITE, {set, start}, 2'(new_length - 1), 8'd0});
-          last_wrap = wraps(start, new_length);
-          return;
+        last_free[k] = (cleared & window(start, new_length)) == '0;
+        last_borders[k] = cleared[8'(start - 1)] | cleared[8'(start + new_length)];
+      end
+      for (int k = 3; k >= 0; k--)
+        if (last_free[k]) begin
+          last_base_pick = k;
+          last_pick = k;
+        end
+      for (int k = 3; k >= 0; k--)
+        if (last_free[k] && last_borders[k] && fit_rule[slice])
+          last_pick = k;
+
+      if (last_pick >= 0) begin
+        bit [7:0] start = candidate(set, line, last_pick);
+        int other = last_base_pick;
+        for (int k = 3; k >= 0; k--)
+          if (last_free[k] && last_borders[k] && !fit_rule[slice])
+            other = k;
+        if (fit_either[slice] && other != last_pick) begin
+          last_alternative = 1'b1;
+          last_alternative_start = candidate(set, line, other);
+          last_alternative_way = 2'(other);
+          pending_alternative[{slice, set}] = 1'b1;
         end
+        last_border = last_borders[last_pick];
+        if (last_border && count_enable[slice])
+          border_count[slice] = (border_count[slice] + 1) & 16'hFFFF;
+        vectors[{slice, set}] = cleared | window(start, new_length);
+        set_nibble(slice, set, line, {2'(new_length - 1), 2'(last_pick)});
+        out.push_back('{OP_WRITE, {set, start}, 2'(new_length - 1), 8'd0});
+        last_wrap = wraps(start, new_length);
+        return;
       end
 
       // Displacement of at most two other lines
@@ -327,6 +371,22 @@
       if (fail_count[slice] < 16'hFFFF)
         fail_count[slice]++;
     endfunction
+
+    // The slice placed a write under the other fit rule: its line moves to that candidate
+    function void take_alternative(bit [39:0] address, bit [7:0] start, bit [7:0] other_start, bit [1:0] other_way, int length);
+      bit [33:0] page = address[39:6];
+      bit [2:0] slice = page_slice(page);
+      bit [29:0] set = page[33:4];
+      bit [6:0] line = {page[3], address[5:0]};
+      bit [32:0] key = {slice, set};
+      vectors[key] = (vectors[key] & ~window(start, length)) | window(other_start, length);
+      set_nibble(slice, set, line, {2'(length - 1), other_way});
+    endfunction
+
+    // The write's command has been seen, so later requests to its set may follow
+    function void settle(bit [2:0] slice, bit [29:0] set);
+      pending_alternative.delete({slice, set});
+    endfunction
   endclass
 
 endpackage
--- a/tb/cte_scoreboard.sv
+++ b/tb/cte_scoreboard.sv
@@ -115,6 +115,10 @@
     bit [11:0] tag;
     int        serial;
     bit        last;
+    bit        fit_rule;
+    bit        alternative;
+    bit [7:0]  alternative_start;
+    bit [1:0]  alternative_way;
   } expect_t;
 
   class cte_expect_queue;
@@ -144,6 +148,9 @@
     bit [39:0] last_reject_address [8] = '{default: 0};
     int serial = 0;
     int write_serial = 0;
+    // Writes placed under each fit rule while a change crossed, and whether a slice has used the new one yet
+    int placed_under [8][2] = '{default: '{default: 0}};
+    bit rule_changed [8] = '{default: 0};
 
     // Statistics
     int accepted = 0;
@@ -215,7 +222,8 @@
         sets[set_key] = new();
       foreach (model.out[k]) begin
         sets[set_key].items.push_back('{model.out[k].op, model.out[k].addr, model.out[k].len, model.out[k].dst,
-                                        tag, request.serial, k == model.out.size() - 1});
+                                        tag, request.serial, k == model.out.size() - 1, model.fit_rule[request.slice],
+                                        model.last_alternative, model.last_alternative_start, model.last_alternative_way});
         pending_commands++;
         slice_pending[request.slice]++;
       end
@@ -235,6 +243,7 @@
       expect_t head;
       cte_expect_queue queue;
       int found = -1;
+      bit other_rule = 1'b0;
 
       commands++;
       if (verbose)
@@ -253,6 +262,11 @@
         expect_t item = queue.items[k];
         if (found < 0 && item.op == op && item.addr == addr && item.len == len && item.dst == dst && item.tag == tag)
           found = k;
+        if (found < 0 && item.alternative && item.op == op && item.addr[37:8] == addr[37:8] &&
+            addr[7:0] == item.alternative_start && item.len == len && item.tag == tag) begin
+          found = k;
+          other_rule = 1'b1;
+        end
       end
       head = queue.items[0];
       if (found != 0) begin
@@ -267,6 +281,8 @@
 
       head = queue.items[found];
       queue.items.delete(found);
+      if (head.alternative)
+        fit_rule_seen(port, head, other_rule);
       pending_commands--;
       slice_pending[port]--;
       if (!requests.exists(head.serial))
@@ -303,6 +319,7 @@
       end
 
       if (head.last) begin
+        issued.fit_rule[port] = other_rule ? !head.fit_rule : head.fit_rule;
         issued.process(request.address, request.op, request.size);
         if (head.op == OP_WRITE)
           issued_version[request.line_key] = request.version;
@@ -313,6 +330,24 @@
       return request;
     endfunction
 
+    // A write that either fit rule may have placed, seen at its port. The model follows the slice, and
+    // once a slice has placed a write under the new rule, it may not go back to the old one.
+    function void fit_rule_seen(int port, expect_t item, bit other_rule);
+      bit rule = other_rule ? !item.fit_rule : item.fit_rule;
+      cte_request request = requests.exists(item.serial) ? requests[item.serial] : null;
+      placed_under[port][rule]++;
+      if (rule == item.fit_rule)
+        rule_changed[port] = 1'b1;
+      else if (rule_changed[port])
+        report_error($sformatf("slice %0d placed a write under the earlier fit rule after an earlier write took the new one: %s",
+                               port, request_text(item.serial)));
+      if (request == null)
+        return;
+      if (other_rule)
+        model.take_alternative(request.address, item.addr[7:0], item.alternative_start, item.alternative_way, int'(item.len) + 1);
+      model.settle(request.slice, request.set);
+    endfunction
+
     function bit [127:0] issued_word(bit [35:0] address);
       bit [255:0] entry;
       if (address[32])
--- a/tb/mammoth_cte_tb.sv
+++ b/tb/mammoth_cte_tb.sv
@@ -832,7 +832,7 @@
 
   task automatic check_enable(int slice, bit enable, string what);
     board.model.count_enable[slice] = enable;
-    expect_register(slice, REG_CTRL, 16'hFFFF, {14'd0, enable, 1'b0}, $sformatf("CTRL %s", what));
+    expect_register(slice, REG_CTRL, 16'hFFFF, {14'd0, enable, board.model.fit_rule[slice]}, $sformatf("CTRL %s", what));
     border_probe(slice);
   endtask
 
@@ -1824,7 +1824,8 @@
     slice_write(5, 9, 16'hFFFF);
     expect_register(5, 9, 16'hFFFF, 16'h0000, "unlisted register 9");
     slice_write(5, REG_CTRL, 16'hFFFF);
-    expect_register(5, REG_CTRL, 16'hFFFF, 16'h0002, "CTRL after writing ffff");
+    board.model.fit_rule[5] = 1'b1;
+    expect_register(5, REG_CTRL, 16'hFFFF, 16'h0003, "CTRL after writing ffff");
     u_ring.access(2'd1, 15, REG_ID, 16'h0000, value, returned, taken, header);
     if (!returned || header != {2'd1, 4'd6, 6'd0, 1'b0, 3'b000})
       report_error($sformatf("frame for hop 15 came back %s with header %h, expected 5800 untaken", returned ? "" : "never", header));
@@ -2171,10 +2172,215 @@
       "busy_gating": test_busy_gating();
       "reset_minimum": test_reset_minimum();
       "fill_rate": test_fill_rate();
+      "fit_rule": test_fit_rule();
       default: report_error($sformatf("unknown test %s", name));
     endcase
   endtask
 
+  // Fit rule: CTRL bit 0 selects the bordering rule, which a ring reset clears and a core reset keeps
+
+  localparam int FIT_BORDERING = 0;
+  localparam int FIT_TIE = 1;
+  localparam int FIT_NONE = 2;
+  localparam int FIT_WRAP = 3;
+  localparam int FIT_LAST = 4;
+
+  task automatic set_fit_rule(int slice, bit rule);
+    slice_write(slice, REG_CTRL, {14'd0, board.model.count_enable[slice], rule});
+    wait_cycles(24);
+    board.model.fit_rule[slice] = rule;
+    expect_register(slice, REG_CTRL, 16'hFFFF, {14'd0, board.model.count_enable[slice], rule}, "CTRL after a fit rule write");
+  endtask
+
+  // The write just modelled shows the case: a bordering candidate taken over a lower-index free one;
+  // two or more bordering free candidates; two or more free ones and none bordering; a bordering
+  // pick whose window or border sector crosses sector 255; or candidate 3 taken over a free
+  // candidate 2 that does not border
+  function automatic bit fit_hit(int kind, cte_ref_model scratch, int length);
+    int start;
+    if (scratch.last_pick < 0)
+      return 1'b0;
+    start = int'(scratch.out[0].addr[7:0]);
+    case (kind)
+      FIT_BORDERING: return scratch.last_pick > scratch.last_base_pick;
+      FIT_TIE: return $countones(scratch.last_free & scratch.last_borders) >= 2 && scratch.last_pick > scratch.last_base_pick;
+      FIT_NONE: return $countones(scratch.last_free) >= 2 && (scratch.last_free & scratch.last_borders) == '0;
+      FIT_LAST: return scratch.last_pick == 3 && scratch.last_free[2] && !scratch.last_borders[2];
+      default: return scratch.last_pick != scratch.last_base_pick && (start + length >= 256 || start == 0);
+    endcase
+  endfunction
+
+  function automatic bit fit_search(int kind, bit [2:0] slice, bit [29:0] set, int tries, int length);
+    bit [6:0] near_wrap [$];
+    for (int n = 0; n < 128; n++) begin
+      bit near = n >= 126 || n == 0;
+      for (int k = 1; k < 4; k++) begin
+        bit [7:0] start = candidate(set, 7'(n), k);
+        if (start >= 8'd252 || start <= 8'd1)
+          near = 1'b1;
+      end
+      if (near)
+        near_wrap.push_back(7'(n));
+    end
+
+    for (int attempt = 0; attempt < tries; attempt++) begin
+      cte_metadata_store store = new();
+      cte_ref_model scratch = new(store);
+      scratch.fit_rule[slice] = 1'b1;
+      steps.delete();
+      for (int i = 0; i < length; i++) begin
+        bit [6:0] line = (kind == FIT_WRAP && random_percent(70)) ? near_wrap[random_range(0, near_wrap.size() - 1)]
+                                                                  : 7'(random_range(0, 127));
+        bit [1:0] size = kind == FIT_NONE ? large_size() : random_size();
+        steps.push_back('{line, OP_WRITE, size});
+        scratch.process(line_address(slice, set, line), OP_WRITE, size);
+        if (fit_hit(kind, scratch, int'(size) + 1))
+          return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic fit_case(int kind, bit [2:0] slice, string what);
+    for (int round = 0; round < 8; round++) begin
+      bit [29:0] set = fresh_set(7'(random_range(0, 127)));
+      if (fit_search(kind, slice, set, 40, 120)) begin
+        $display("NOTE %0.3f ns %s: %0d writes on slice %0d set %h", $realtime, what, steps.size(), slice, set);
+        send_steps(slice, set, 30);
+        wait_quiet();
+        read_set(slice, set);
+        return;
+      end
+    end
+    report_error($sformatf("bench: no request sequence found for %s on slice %0d", what, slice));
+  endtask
+
+  // One-sector writes in fresh sets, each on a line whose candidates the two rules place apart
+  function automatic bit [39:0] split_line(bit [2:0] slice, bit [29:0] set);
+    for (int attempt = 0; attempt < 200; attempt++) begin
+      cte_metadata_store store = new();
+      cte_ref_model scratch = new(store);
+      bit [6:0] line = 7'(random_range(0, 127));
+      scratch.fit_rule[slice] = 1'b1;
+      scratch.process(line_address(slice, set, line), OP_WRITE, 2'd0);
+      if (scratch.last_pick >= 0 && scratch.last_pick != scratch.last_base_pick)
+        return line_address(slice, set, line);
+    end
+    report_error("bench: no line found that the fit rules place apart");
+    return line_address(slice, set, 7'd0);
+  endfunction
+
+  task automatic probe_rule(int slice, int count);
+    for (int i = 0; i < count; i++)
+      request(split_line(3'(slice), fresh_set(7'(random_range(0, 127)))), OP_WRITE, 2'd0);
+    wait_quiet();
+  endtask
+
+  // The fit rule changed by a CTRL write while writes stream into the slice. Each write of the stream
+  // goes to a set of its own, whose vector and hint entry an earlier write left cached, on a line that
+  // the two rules place apart, so every command shows the rule that placed it.
+  task automatic fit_rule_change(int slice, bit rule);
+    bit [39:0] warm [$];
+    bit [39:0] stream [$];
+    for (int index = 0; index < 48; index++) begin
+      bit [29:0] set = fresh_set(7'(index));
+      bit found = 1'b0;
+      for (int attempt = 0; attempt < 400 && !found; attempt++) begin
+        cte_metadata_store store = new();
+        cte_ref_model scratch = new(store);
+        bit [6:0] first = 7'(random_range(0, 127));
+        bit [6:0] second = {first[6], 6'(random_range(0, 63))};
+        if (second == first)
+          continue;
+        scratch.fit_rule[slice] = board.model.fit_rule[slice];
+        scratch.process(line_address(3'(slice), set, first), OP_WRITE, 2'd0);
+        scratch.fit_either[slice] = 1'b1;
+        scratch.fit_rule[slice] = rule;
+        scratch.process(line_address(3'(slice), set, second), OP_WRITE, 2'd0);
+        if (scratch.last_alternative) begin
+          warm.push_back(line_address(3'(slice), set, first));
+          stream.push_back(line_address(3'(slice), set, second));
+          found = 1'b1;
+        end
+      end
+    end
+    foreach (warm[i])
+      request(warm[i], OP_WRITE, 2'd0);
+    wait_quiet();
+
+    board.model.fit_either[slice] = 1'b1;
+    board.model.fit_rule[slice] = rule;
+    board.model.border_exact[slice] = 1'b0;
+    board.rule_changed[slice] = 1'b0;
+    board.placed_under[slice] = '{0, 0};
+    foreach (stream[i])
+      request(stream[i], OP_WRITE, 2'd0);
+    wait_cycles(random_range(10, 40));
+    slice_write(slice, REG_CTRL, {14'd0, board.model.count_enable[slice], rule});
+    wait_cycles(24);
+    board.model.fit_either[slice] = 1'b0;
+    wait_quiet();
+    $display("NOTE %0.3f ns fit rule %0d written to slice %0d during a stream of %0d writes: %0d placed under the old rule, %0d under the new",
+             $realtime, rule, slice, stream.size(), board.placed_under[slice][!rule], board.placed_under[slice][rule]);
+    if (board.placed_under[slice][!rule] == 0 || board.placed_under[slice][rule] == 0)
+      report_error($sformatf("bench: the fit rule change on slice %0d did not land inside its stream (%0d writes under the old rule, %0d under the new)",
+                             slice, board.placed_under[slice][!rule], board.placed_under[slice][rule]));
+    foreach (stream[i])
+      request(stream[i], OP_READ, 2'd0);
+    wait_quiet();
+    sync_border(slice);
+    probe_rule(slice, 6);
+  endtask
+
+  task automatic test_fit_rule();
+    set_environment(100, 10, 40, 100, 4, 20);
+    for (int s = 0; s < 8; s++)
+      sync_border(s);
+    for (int s = 0; s < 8; s++)
+      set_fit_rule(s, 1'b1);
+
+    // Each case of the rule in every slice
+    for (int s = 0; s < 8; s++) begin
+      fit_case(FIT_BORDERING, 3'(s), "bordering candidate over a lower-index free one");
+      fit_case(FIT_TIE, 3'(s), "several bordering free candidates");
+      fit_case(FIT_NONE, 3'(s), "free candidates, none bordering");
+      fit_case(FIT_WRAP, 3'(s), "bordering pick across sector 255");
+      fit_case(FIT_LAST, 3'(s), "candidate 3 over a free candidate 2 that does not border");
+    end
+    for (int s = 0; s < 8; s++)
+      check_status(s, 1'b1);
+
+    // The rule changed under a stream of writes, both ways
+    set_environment(100, 10, 40, 100, 4, 12);
+    fit_rule_change(3, 1'b0);
+    fit_rule_change(6, 1'b0);
+    fit_rule_change(3, 1'b1);
+    flush_and_compare(8'hFF);
+
+    // A core reset alone keeps the rule, a ring reset and both resets bring the base rule back
+    core_reset(1'b0);
+    for (int s = 0; s < 8; s++)
+      expect_register(s, REG_CTRL, 16'hFFFF, {14'd0, board.model.count_enable[s], board.model.fit_rule[s]}, "CTRL after a core reset");
+    probe_rule(0, 4);
+    probe_rule(3, 4);
+    ring_reset();
+    wait_cycles(24);
+    for (int s = 0; s < 8; s++)
+      expect_register(s, REG_CTRL, 16'hFFFF, 16'h0002, "CTRL after a ring reset");
+    probe_rule(0, 4);
+    probe_rule(3, 4);
+    set_fit_rule(1, 1'b1);
+    probe_rule(1, 4);
+    both_reset(1'b0);
+    wait_cycles(24);
+    expect_register(1, REG_CTRL, 16'hFFFF, 16'h0002, "CTRL after both resets");
+    probe_rule(1, 4);
+    for (int s = 0; s < 8; s++)
+      sync_border(s);
+
+    flush_and_compare(8'hFF);
+  endtask
+
   // Watchdog, 2 ms of each test
   initial begin
     while ($realtime < watchdog_deadline)
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -31,7 +31,7 @@
   "+test=gaps,flush_held"
   "+test=reset_minimum,core_reset,ring_reset +verilator+rand+reset+2"
   "+test=displace_small"
-  "+test=cache_policy,status_held"
+  "+test=cache_policy,fit_rule,status_held"
   "+test=status_counters,busy_gating"
   "+test=fill_rate,cache_sweep"
 )
