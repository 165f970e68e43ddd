// Translation slice: one subchannel's requests become sector commands. Requests pass
// lookup, resolve and issue from the input queue (or the replay queue head), with
// hits issuing one per cycle. Anything that cannot issue is either queued for replay
// or squashed together with the requests behind it and read again from the input
// queue. Vector loads and evictions take single macro cycles between lookups, while
// displacement and FLUSH wait for an empty pipeline. Register banks use plain
// enables, which synthesis turns into integrated clock gates.
module cte_slice #(
  parameter int IFT_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  // requests
  input  logic         req_valid,
  input  logic [39:0]  req_addr,
  input  logic [11:0]  req_tag,
  input  logic [1:0]   req_op,
  input  logic [1:0]   req_size,
  output logic         req_credit,
  // commands
  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic [37:0]  cmd_addr,
  output logic [1:0]   cmd_len,
  output logic [7:0]   cmd_dst,
  output logic [11:0]  cmd_tag,
  output logic [5:0]   cmd_id,
  input  logic         cmd_ready,
  input  logic         cmd_done_valid,
  input  logic [5:0]   cmd_done_id,
  input  logic         cmd_held,
  // metadata
  output logic         md_req_valid,
  output logic         md_req_write,
  output logic [32:0]  md_req_addr,
  output logic [127:0] md_req_data,
  output logic [2:0]   md_req_id,
  output logic         md_rsp_ready,
  input  logic         md_req_ready,
  input  logic         md_rsp_valid,
  input  logic [127:0] md_rsp_data,
  input  logic [2:0]   md_rsp_id,
  input  logic         md_held,
  // ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_wake,
  // scan, stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out,
  output logic         busy
);


  assign scan_out = 5'd0;

  // Ring node and status
  logic        core_ring_rst_n;
  logic        cfg_count_en;
  logic        ring_flush;
  logic        ring_clear;
  logic        status_fail;
  logic        status_flush;
  logic        status_busy;
  logic [39:0] status_fail_addr;
  logic [15:0] status_fail_count;
  logic [15:0] status_border_count;
  logic        status_pending;

  cte_slice_ring u_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .ring_wake           (ring_wake),
    .core_clk            (core_clk),
    .core_ring_rst_n     (core_ring_rst_n),
    .cfg_count_en        (cfg_count_en),
    .cmd_flush           (ring_flush),
    .cmd_clear           (ring_clear),
    .status_fail         (status_fail),
    .status_flush        (status_flush),
    .status_busy         (status_busy),
    .status_fail_addr    (status_fail_addr),
    .status_fail_count   (status_fail_count),
    .status_border_count (status_border_count),
    .status_pending      (status_pending)
  );

  // Epoch, flipped once at the start of every core reset. A ring reset alone keeps
  // it, so READs and fetches in flight still complete. It takes the pin itself, one
  // cycle ahead of the region resets below, so that it flips in the reset's first cycle.
  logic core_rst_q;
  logic epoch;

  (* keep *) always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_ring_rst_n && !core_rst_n) epoch <= 1'b0;
    else if (!core_rst_n && core_rst_q) epoch <= ~epoch;
  end

  // Core reset, registered once for each region beside the logic that it serves, so
  // that the pin drives only these registers and the epoch. The copies are kept apart
  // through synthesis, which would otherwise merge them into one register.
  logic input_rst_n;
  logic lookup_rst_n;
  logic occ_rst_n;
  logic hint_rst_n;
  logic buffer_rst_n;
  logic issue_rst_n;
  logic displace_rst_n;
  logic md_rst_n;
  logic control_rst_n;

  (* keep *) always_ff @(posedge core_clk) input_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge core_clk) lookup_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge core_clk) occ_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge core_clk) hint_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge core_clk) buffer_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge core_clk) issue_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge core_clk) displace_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge core_clk) md_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge core_clk) control_rst_n <= core_rst_n;

  // Request word: {write, size, tag, addr}
  logic        iq_dispatch_valid;
  logic [54:0] iq_req;
  logic        iq_empty;
  logic        iq_take;
  logic        iq_rewind;
  logic        iq_free;

  cte_input_queue u_input_queue (
    .clk            (core_clk),
    .rst_n          (input_rst_n),
    .push           (req_valid && input_rst_n),
    .push_req       ({req_op == 2'd1, req_size, req_tag, req_addr}),
    .dispatch_valid (iq_dispatch_valid),
    .dispatch_req   (iq_req),
    .dispatch_take  (iq_take),
    .rewind         (iq_rewind),
    .free           (iq_free),
    .empty          (iq_empty),
    .credit         (req_credit)
  );

  // Replay queue
  logic         replay_push;
  logic [54:0]  replay_push_req;
  logic         replay_pop;
  logic [54:0]  replay_req;
  logic [1:0]   replay_offset;
  logic [2:0]   replay_in_flight;
  logic [2:0]   replay_count;
  logic [3:0]   replay_valid;
  logic [119:0] replay_set;
  logic         head_wait;
  logic         disp_replay;

  cte_replay_queue u_replay_queue (
    .clk         (core_clk),
    .rst_n       (issue_rst_n),
    .push        (replay_push),
    .push_req    (replay_push_req),
    .pop         (replay_pop),
    .read_offset (replay_offset),
    .read_req    (replay_req),
    .count       (replay_count),
    .entry_valid (replay_valid),
    .entry_set   (replay_set)
  );

  // Pipeline registers
  logic          s3_valid;
  logic          s3_replay;
  logic [54:0]   s3_req;
  logic          s4_valid;
  logic          s4_replay;
  logic [54:0]   s4_req;
  logic          s4_hint_hit;
  logic          s4_hint_way;
  logic          s4_occ_hit;
  logic          s4_occ_way;
  logic [3:0]    s4_nibble;
  logic [127:0]  s4_word;
  logic [31:0]   s4_candidates;
  logic [1023:0] s4_windows;
  logic [255:0]  s4_old_window;
  logic          s5_valid;
  logic [67:0]   s5_cmd;

  // Shared state
  logic         hold;
  logic         own;
  logic         control_active;
  logic         control_macro_request;
  logic         control_quiesce;
  logic         control_own;
  logic         control_using;
  logic [1:0]   control_tag_we;
  logic         displace_active;
  logic         drained;
  logic         yield;
  logic         disp_squash;
  logic [2:0]   cmdq_count;
  logic [5:0]   ift_count;
  logic [3:0]   write_mems;
  logic [511:0] mem_rdata;
  logic [127:0] tag_rdata;

  assign hold = control_active || displace_active;

  // ---------------------------------------------------------------------------
  // Dispatch: replay head first, then the input queue
  logic        replay_ready;
  logic        source_replay;
  logic        source_valid;
  logic [54:0] source_req;
  logic [3:0]  dispatch_mems;
  logic [3:0]  in_flight;
  logic [5:0]  reads_in_flight;
  logic        dispatch_want;
  logic        dispatch;
  logic        starved;
  logic        input_want;
  logic        input_starved;
  logic        squash_pipe;
  logic        hazard;
  logic        kill_resolve;
  logic        replay_stop;
  logic        evict_kill;
  logic        control_state_kind;
  logic [6:0]  control_state_index;
  logic        flush_pending;

  // Replay entries follow each other in order, behind those already in the pipeline.
  // They wait while a task holds the pipeline, because issue would only squash them.
  assign replay_in_flight = 3'(s3_valid && s3_replay) + 3'(s4_valid && s4_replay) + 3'(displace_active && disp_replay);
  assign replay_offset = replay_in_flight[1:0];
  assign replay_ready = replay_count > replay_in_flight && !head_wait && !hold;
  assign input_want = iq_dispatch_valid && !flush_pending;
  assign source_replay = replay_ready && !(input_starved && input_want);
  assign source_valid = replay_ready || input_want;
  assign source_req = source_replay ? replay_req : iq_req;
  assign dispatch_mems = source_req[5] ? 4'b1010 : 4'b0101;
  assign in_flight = {1'b0, cmdq_count} + 4'(s3_valid) + 4'(s4_valid) + 4'(s5_valid);
  assign reads_in_flight = ift_count + 6'(s3_valid && !s3_req[54]) + 6'(s4_valid && !s4_req[54]);

  // Each request in flight has a command queue place and each READ a table entry
  assign dispatch_want = source_valid && !displace_active && !control_quiesce && in_flight < 4'd5 &&
                         (source_req[54] || reads_in_flight < 6'(IFT_DEPTH));
  assign dispatch = dispatch_want && !squash_pipe && !kill_resolve && !control_using && !(replay_stop && source_replay) &&
                    !(|(write_mems & dispatch_mems));
  assign iq_take = dispatch && !source_replay;

  // A request that lost its macros or its turn to the replay head goes first in the
  // next cycle, so no hit waits twice
  always_ff @(posedge core_clk) begin
    if (!lookup_rst_n) begin
      starved <= 1'b0;
      input_starved <= 1'b0;
    end else begin
      starved <= dispatch_want && !squash_pipe && !kill_resolve && !dispatch;
      input_starved <= input_want && !squash_pipe && !kill_resolve && (source_replay ? dispatch : dispatch_want && !dispatch);
    end
  end

  assign yield = starved && dispatch_want;

  always_ff @(posedge core_clk) begin
    if (!lookup_rst_n) s3_valid <= 1'b0;
    else s3_valid <= dispatch;
  end

  always_ff @(posedge core_clk) begin
    if (dispatch) begin
      s3_replay <= source_replay;
      s3_req <= source_req;
    end
  end

  // ---------------------------------------------------------------------------
  // Resolve: tag compare, newest hint word, window masks
  logic [1:0]    hint_valid;
  logic [1:0]    occ_valid;
  logic [1:0]    hint_match;
  logic [1:0]    occ_match;
  logic [1:0]    buffer_hit;
  logic [255:0]  buffer_words;
  logic [127:0]  way_word [2];
  logic [127:0]  hint_word;
  logic [3:0]    way_nibbles [2][32];
  logic [3:0]    way_nibble [2];
  logic [3:0]    nibble;
  logic [31:0]   candidates;
  logic [1023:0] windows;
  logic [255:0]  old_window;

  assign hint_match[0] = hint_valid[0] && tag_rdata[87:64] == s3_req[39:16];
  assign hint_match[1] = hint_valid[1] && tag_rdata[119:96] == s3_req[39:16];
  assign occ_match[0] = occ_valid[0] && tag_rdata[22:0] == s3_req[39:17];
  assign occ_match[1] = occ_valid[1] && tag_rdata[54:32] == s3_req[39:17];

  assign way_word[0] = buffer_hit[0] ? buffer_words[127:0] : mem_rdata[128*{1'b0, s3_req[5]} +: 128];
  assign way_word[1] = buffer_hit[1] ? buffer_words[255:128] : mem_rdata[128*{1'b1, s3_req[5]} +: 128];
  assign hint_word = hint_match[1] ? way_word[1] : way_word[0];

  // The line's nibble is taken from both ways while the tags are compared,
  // so that only a 4-bit select follows the compare on the way to the old window.
  genvar w;
  genvar n;
  generate
    for (w = 0; w < 2; w++) begin : g_way
      for (n = 0; n < 32; n++) begin : g_nibble
        assign way_nibbles[w][n] = way_word[w][4*n +: 4];
      end
      assign way_nibble[w] = way_nibbles[w][s3_req[4:0]];
    end
  endgenerate

  assign nibble = hint_match[1] ? way_nibble[1] : way_nibble[0];

  cte_hash u_hash (
    .set_addr   (s3_req[39:10]),
    .line       ({s3_req[9], s3_req[5:0]}),
    .candidates (candidates)
  );

  cte_fit_mask u_fit_mask (
    .candidates    (candidates),
    .new_length_m1 (s3_req[53:52]),
    .old_way       (nibble[1:0]),
    .old_length_m1 (nibble[3:2]),
    .windows       (windows),
    .old_window    (old_window)
  );

  always_ff @(posedge core_clk) begin
    if (!lookup_rst_n) s4_valid <= 1'b0;
    else s4_valid <= s3_valid && !squash_pipe && !kill_resolve && !(replay_stop && s3_replay);
  end

  always_ff @(posedge core_clk) begin
    if (s3_valid) begin
      s4_replay <= s3_replay;
      s4_req <= s3_req;
      s4_hint_hit <= |hint_match;
      s4_hint_way <= hint_match[1];
      s4_occ_hit <= |occ_match;
      s4_occ_way <= occ_match[1];
      s4_nibble <= nibble;
      s4_word <= hint_word;
      s4_candidates <= candidates;
      s4_windows <= windows;
      s4_old_window <= old_window;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  logic        x_valid;
  logic        x_write;
  logic [29:0] x_set;
  logic [3:0]  join_match;
  logic        x_missing;
  logic        need_replay;
  logic        replay_full;
  logic        vector_valid;
  logic [6:0]  vector_set;
  logic        vector_way;
  logic        vector_match;
  logic        merge_ready;
  logic        x_conflict;
  logic        squash_x;
  logic        to_replay;
  logic        head_miss;
  logic        issue_read;
  logic        fit_try;
  logic        fit_found;
  logic [1:0]  fit_pick;
  logic        fit_border;
  logic        issue_write;
  logic        disp_start;
  logic        vload_req;
  logic        vector_reserved;
  logic [4:0]  ift_alloc_index;
  logic [7:0]  read_start;

  assign x_valid = s4_valid && !disp_squash;
  assign x_write = s4_req[54];
  assign x_set = s4_req[39:10];

  genvar e;
  generate
    for (e = 0; e < 4; e++) begin : g_join
      assign join_match[e] = replay_valid[e] && !s4_replay && replay_set[30*e +: 30] == x_set;
    end
  endgenerate

  assign x_missing = !s4_hint_hit || (x_write && !s4_occ_hit);
  assign need_replay = |join_match || x_missing;
  assign replay_full = replay_count == 3'd4;
  assign vector_match = vector_valid && vector_set == s4_req[16:10] && vector_way == s4_occ_way;

  // While a task holds the pipeline only hit READs go on
  assign x_conflict = hold && (x_write || need_replay);
  assign squash_x = x_valid && (x_conflict || (need_replay && !s4_replay && replay_full) ||
                                (!need_replay && x_write && (!vector_match || !merge_ready)));
  assign to_replay = x_valid && !x_conflict && need_replay && !s4_replay && !replay_full;
  assign head_miss = x_valid && !x_conflict && x_missing && (s4_replay || replay_count == 3'd0);
  assign issue_read = x_valid && !x_conflict && !need_replay && !x_write;
  assign fit_try = x_valid && !x_conflict && !need_replay && x_write && vector_match && merge_ready;
  assign issue_write = fit_try && fit_found;
  assign disp_start = fit_try && !fit_found;
  assign vload_req = x_valid && !x_conflict && !need_replay && x_write && !vector_match &&
                     !(vector_reserved && !s4_replay);

  // A write squashes a lookup of its own line that resolved before its hint update
  assign hazard = s4_valid && x_write && s3_valid && s3_req[39:0] == s4_req[39:0];

  // The lookup in resolve may have hit the way whose tag an eviction rewrites now
  assign evict_kill = control_using && |control_tag_we && s3_valid &&
                      (control_state_kind ? s3_req[15:9] == control_state_index : s3_req[16:10] == control_state_index);
  assign kill_resolve = hazard || evict_kill;

  // A replay entry that misses again or is squashed drops only the replay entries behind
  // it, so they cannot pass. Requests from the input queue go on, since one to the same
  // page or set joins the queue behind it.
  assign replay_stop = s4_replay && (head_miss || squash_x);
  assign squash_pipe = (squash_x && !s4_replay) || disp_squash;

  assign read_start = s4_candidates[8*s4_nibble[1:0] +: 8];

  always_ff @(posedge core_clk) begin
    if (!issue_rst_n) begin
      disp_squash <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      disp_squash <= disp_start;
      s5_valid <= issue_read || issue_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_read) s5_cmd <= {2'd0, x_set, read_start, s4_nibble[3:2], 8'd0, s4_req[51:40], epoch, ift_alloc_index};
    else if (issue_write) s5_cmd <= {2'd1, x_set, s4_candidates[8*fit_pick +: 8], s4_req[53:52], 8'd0, s4_req[51:40], 6'd0};
  end

  // Fit unit
  logic [255:0] vector;
  logic         control_vector_load;
  logic [255:0] control_vector_data;
  logic         disp_vector_load;
  logic [255:0] disp_vector_data;

  cte_fit u_fit (
    .clk         (core_clk),
    .fit_en      (fit_try),
    .windows     (s4_windows),
    .old_window  (s4_old_window),
    .load_en     (control_vector_load || disp_vector_load),
    .load_vector (control_vector_load ? control_vector_data : disp_vector_data),
    .vector      (vector),
    .found       (fit_found),
    .pick        (fit_pick),
    .border      (fit_border)
  );

  // Displacement request and its release
  logic        disp_done;
  logic        disp_buddy_miss;
  logic        disp_rejected;
  logic [54:0] disp_req;
  logic        disp_occ_way;
  logic        disp_evict;
  logic        disp_release;
  logic        disp_to_replay;

  always_ff @(posedge core_clk) begin
    if (disp_start) begin
      disp_replay <= s4_replay;
      disp_req <= s4_req;
      disp_occ_way <= s4_occ_way;
    end
  end

  assign disp_release = disp_done && !disp_buddy_miss;
  assign disp_to_replay = disp_done && disp_buddy_miss && !disp_replay && !replay_full;
  assign disp_evict = disp_done && disp_buddy_miss && (disp_replay || replay_count == 3'd0);

  // Queues
  assign replay_push = to_replay || disp_to_replay;
  assign replay_push_req = to_replay ? s4_req : disp_req;
  assign replay_pop = ((issue_read || issue_write) && s4_replay) || (disp_release && disp_replay);
  assign iq_free = ((issue_read || issue_write || to_replay) && !s4_replay) || ((disp_release || disp_to_replay) && !disp_replay);
  assign iq_rewind = squash_pipe || kill_resolve;

  // Replay head waiting for its fill
  logic fill_done;

  always_ff @(posedge core_clk) begin
    if (!issue_rst_n) begin
      head_wait <= 1'b0;
    end else begin
      if (fill_done) head_wait <= 1'b0;
      if (head_miss || disp_evict) head_wait <= 1'b1;
      if (replay_pop) head_wait <= 1'b0;
    end
  end

  // A vector load for the replay head keeps the register for it until it issues or waits
  // for a fill. Input-queue WRITEs to other sets are squashed without a load meanwhile,
  // because they pass the head and would otherwise take the register back first.
  always_ff @(posedge core_clk) begin
    if (!issue_rst_n || replay_pop || head_miss || disp_evict) vector_reserved <= 1'b0;
    else if (vload_req && s4_replay) vector_reserved <= 1'b1;
  end

  // Miss request for the head
  logic        evict_req;
  logic        evict_kind_q;
  logic        evict_kind;
  logic [6:0]  evict_set;
  logic [23:0] evict_tag;

  assign evict_req = head_miss || disp_evict;

  always_comb begin
    if (disp_evict) begin
      evict_kind = 1'b1;
      evict_set = {disp_req[15:10], ~disp_req[9]};
      evict_tag = disp_req[39:16];
    end else if (!s4_hint_hit) begin
      evict_kind = 1'b1;
      evict_set = s4_req[15:9];
      evict_tag = s4_req[39:16];
    end else begin
      evict_kind = 1'b0;
      evict_set = s4_req[16:10];
      evict_tag = {1'b0, s4_req[39:17]};
    end
  end

  // ---------------------------------------------------------------------------
  // Hint word buffer
  logic         slot_valid;
  logic [6:0]   slot_set;
  logic         slot_way;
  logic         slot_half;
  logic [127:0] slot_data;
  logic         slot_write;
  logic         disp_buffer_write;
  logic [1:0]   disp_buffer_index;
  logic [6:0]   disp_buffer_set;
  logic         disp_buffer_way;
  logic         disp_buffer_half;
  logic         disp_buffer_modified;
  logic [127:0] disp_buffer_data;
  logic [3:0]   control_buffer_drop;
  logic [3:0]   buffer_valid;
  logic [3:0]   buffer_modified;
  logic [27:0]  buffer_set;
  logic [3:0]   buffer_way;
  logic [3:0]   buffer_half;
  logic [511:0] buffer_data;

  cte_hint_buffer u_hint_buffer (
    .clk              (core_clk),
    .rst_n            (buffer_rst_n),
    .lookup_set       (s3_req[15:9]),
    .lookup_half      (s3_req[5]),
    .lookup_hit       (buffer_hit),
    .lookup_data      (buffer_words),
    .merge_en         (issue_write),
    .merge_set        (s4_req[15:9]),
    .merge_way        (s4_hint_way),
    .merge_half       (s4_req[5]),
    .merge_line       (s4_req[4:0]),
    .merge_nibble     ({s4_req[53:52], fit_pick}),
    .merge_word       (s4_word),
    .merge_ready      (merge_ready),
    .slot_valid       (slot_valid),
    .slot_set         (slot_set),
    .slot_way         (slot_way),
    .slot_half        (slot_half),
    .slot_data        (slot_data),
    .slot_done        (slot_write),
    .control_write    (disp_buffer_write),
    .control_index    (disp_buffer_index),
    .control_set      (disp_buffer_set),
    .control_way      (disp_buffer_way),
    .control_half     (disp_buffer_half),
    .control_modified (disp_buffer_modified),
    .control_data     (disp_buffer_data),
    .control_drop     (control_buffer_drop),
    .entry_valid      (buffer_valid),
    .entry_modified   (buffer_modified),
    .entry_set        (buffer_set),
    .entry_way        (buffer_way),
    .entry_half       (buffer_half),
    .entry_data       (buffer_data)
  );

  // ---------------------------------------------------------------------------
  // Cache state
  logic       control_state_invalidate;
  logic       control_state_clean;
  logic       control_state_way;
  logic [6:0] disp_state_index;
  logic [1:0] occ_control_valid;
  logic [1:0] occ_control_dirty;
  logic       occ_control_lru;
  logic [1:0] hint_control_valid;
  logic [1:0] hint_control_dirty;
  logic       hint_control_lru;
  logic       disp_hint_dirty;
  logic [6:0] disp_hint_dirty_set;
  logic       disp_hint_dirty_way;
  logic       fill_kind;
  logic [6:0] fill_set;
  logic       fill_way;

  cte_cache_state u_occ_state (
    .clk           (core_clk),
    .rst_n         (occ_rst_n),
    .lookup_index  (s3_req[16:10]),
    .lookup_valid  (occ_valid),
    .touch_en      (issue_write),
    .touch_index   (s4_req[16:10]),
    .touch_way     (s4_occ_way),
    .dirty_en      (issue_write || (disp_release && !disp_rejected)),
    .dirty_index   (issue_write ? s4_req[16:10] : disp_req[16:10]),
    .dirty_way     (issue_write ? s4_occ_way : disp_occ_way),
    .fill_en       (fill_done && !fill_kind),
    .fill_index    (fill_set),
    .fill_way      (fill_way),
    .control_index (control_state_index),
    .control_valid (occ_control_valid),
    .control_dirty (occ_control_dirty),
    .control_lru   (occ_control_lru),
    .invalidate_en (control_state_invalidate && !control_state_kind),
    .clean_en      (control_state_clean && !control_state_kind),
    .control_way   (control_state_way)
  );

  cte_cache_state u_hint_state (
    .clk           (core_clk),
    .rst_n         (hint_rst_n),
    .lookup_index  (s3_req[15:9]),
    .lookup_valid  (hint_valid),
    .touch_en      (issue_read || issue_write),
    .touch_index   (s4_req[15:9]),
    .touch_way     (s4_hint_way),
    .dirty_en      (issue_write || disp_hint_dirty),
    .dirty_index   (issue_write ? s4_req[15:9] : disp_hint_dirty_set),
    .dirty_way     (issue_write ? s4_hint_way : disp_hint_dirty_way),
    .fill_en       (fill_done && fill_kind),
    .fill_index    (fill_set),
    .fill_way      (fill_way),
    .control_index (control_active ? control_state_index : disp_state_index),
    .control_valid (hint_control_valid),
    .control_dirty (hint_control_dirty),
    .control_lru   (hint_control_lru),
    .invalidate_en (control_state_invalidate && control_state_kind),
    .clean_en      (control_state_clean && control_state_kind),
    .control_way   (control_state_way)
  );

  // ---------------------------------------------------------------------------
  // Metadata port
  logic         wb_start;
  logic [31:0]  wb_key;
  logic [255:0] wb_data;
  logic         md_wb_busy;
  logic         fetch_start;
  logic [30:0]  fetch_key;
  logic [6:0]   fetch_set;
  logic         fetch_way;
  logic         fetch_busy;
  logic         md_idle;
  logic         md_clear;
  logic         md_response_pending;
  logic         fill_valid;
  logic         fill_half;
  logic [127:0] fill_data;
  logic         fill_take;
  logic [3:0]   fill_target;

  cte_slice_md u_md (
    .clk              (core_clk),
    .rst_n            (md_rst_n),
    .epoch            (epoch),
    .wb_start         (wb_start),
    .wb_key           (wb_key),
    .wb_data          (wb_data),
    .wb_busy          (md_wb_busy),
    .fetch_start      (fetch_start),
    .fetch_kind       (evict_kind_q),
    .fetch_key        (fetch_key),
    .fetch_set        (fetch_set),
    .fetch_way        (fetch_way),
    .fetch_busy       (fetch_busy),
    .idle             (md_idle),
    .response_pending (md_response_pending),
    .fill_valid       (fill_valid),
    .fill_kind        (fill_kind),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_half        (fill_half),
    .fill_data        (fill_data),
    .fill_take        (fill_take),
    .fill_done        (fill_done),
    .md_req_valid     (md_req_valid),
    .md_req_write     (md_req_write),
    .md_req_addr      (md_req_addr),
    .md_req_data      (md_req_data),
    .md_req_id        (md_req_id),
    .md_req_ready     (md_req_ready),
    .md_rsp_valid     (md_rsp_valid),
    .md_rsp_data      (md_rsp_data),
    .md_rsp_id        (md_rsp_id),
    .md_rsp_ready     (md_rsp_ready)
  );

  // Fills write straight into the macros while no task runs
  assign fill_take = fill_valid && !hold && !(yield && |(fill_target & dispatch_mems));
  assign fill_target = 4'd1 << {fill_way, fill_half};

  // ---------------------------------------------------------------------------
  // FLUSH
  logic flush_running;
  logic flush_req;
  logic flush_done;

  assign flush_req = flush_pending && !flush_running && replay_count == 3'd0 && !s3_valid && !s4_valid &&
                     !hold && !fetch_busy;
  assign status_flush = flush_pending;

  always_ff @(posedge core_clk) begin
    if (!control_rst_n) begin
      flush_pending <= 1'b0;
      flush_running <= 1'b0;
    end else begin
      if (ring_flush) flush_pending <= 1'b1;
      if (flush_req) flush_running <= 1'b1;
      if (flush_done) begin
        flush_pending <= 1'b0;
        flush_running <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Controller and displacement
  logic [3:0]   control_mem_ce;
  logic [3:0]   control_mem_we;
  logic [31:0]  control_mem_addr;
  logic [511:0] control_mem_wdata;
  logic [1:0]   control_tag_ce;
  logic [13:0]  control_tag_addr;
  logic [127:0] control_tag_wdata;

  // Displacement and FLUSH take the macros once the pipeline is empty. Vector loads
  // and evictions take single cycles between request reads.
  assign drained = !s3_valid && !s4_valid && !slot_valid;
  assign own = displace_active && drained;
  assign control_own = control_quiesce ? drained : !slot_valid && !yield;
  assign control_using = control_own && (control_macro_request || control_quiesce);

  cte_control u_control (
    .clk              (core_clk),
    .rst_n            (control_rst_n),
    .vload_req        (vload_req),
    .vload_set        (s4_req[16:10]),
    .vload_way        (s4_occ_way),
    .evict_req        (evict_req),
    .evict_kind       (evict_kind),
    .evict_set        (evict_set),
    .evict_tag        (evict_tag),
    .flush_req        (flush_req),
    .flush_done       (flush_done),
    .own              (control_own),
    .active           (control_active),
    .macro_request    (control_macro_request),
    .quiesce          (control_quiesce),
    .head_pop         (replay_pop),
    .mem_ce           (control_mem_ce),
    .mem_we           (control_mem_we),
    .mem_addr         (control_mem_addr),
    .mem_wdata        (control_mem_wdata),
    .mem_rdata        (mem_rdata),
    .tag_ce           (control_tag_ce),
    .tag_we           (control_tag_we),
    .tag_addr         (control_tag_addr),
    .tag_wdata        (control_tag_wdata),
    .tag_rdata        (tag_rdata),
    .vector           (vector),
    .vector_load      (control_vector_load),
    .vector_load_data (control_vector_data),
    .vector_modify    (issue_write || (disp_release && !disp_rejected)),
    .vector_valid     (vector_valid),
    .vector_set       (vector_set),
    .vector_way       (vector_way),
    .buffer_valid     (buffer_valid),
    .buffer_set       (buffer_set),
    .buffer_way       (buffer_way),
    .buffer_half      (buffer_half),
    .buffer_data      (buffer_data),
    .buffer_drop      (control_buffer_drop),
    .state_kind       (control_state_kind),
    .state_index      (control_state_index),
    .state_valid      (control_state_kind ? hint_control_valid : occ_control_valid),
    .state_dirty      (control_state_kind ? hint_control_dirty : occ_control_dirty),
    .state_lru        (control_state_kind ? hint_control_lru : occ_control_lru),
    .state_invalidate (control_state_invalidate),
    .state_clean      (control_state_clean),
    .state_way        (control_state_way),
    .md_wb_busy       (md_wb_busy),
    .md_idle          (md_clear),
    .wb_start         (wb_start),
    .wb_key           (wb_key),
    .wb_data          (wb_data),
    .fetch_start      (fetch_start),
    .fetch_key        (fetch_key),
    .fetch_set        (fetch_set),
    .fetch_way        (fetch_way)
  );

  always_ff @(posedge core_clk) begin
    if (evict_req) evict_kind_q <= evict_kind;
  end

  logic         disp_tag_ce;
  logic [6:0]   disp_tag_addr;
  logic [3:0]   disp_mem_ce;
  logic [3:0]   disp_mem_we;
  logic [31:0]  disp_mem_addr;
  logic [511:0] disp_mem_wdata;
  logic [4:0]   disp_ift_index;
  logic         ift_read_valid;
  logic [29:0]  ift_read_set;
  logic [7:0]   ift_read_start;
  logic [1:0]   ift_read_length;
  logic         disp_cmd_push;
  logic [67:0]  disp_cmd;

  cte_displace #(
    .IFT_DEPTH (IFT_DEPTH)
  ) u_displace (
    .clk                   (core_clk),
    .rst_n                 (displace_rst_n),
    .start                 (disp_start),
    .start_page            (s4_req[39:9]),
    .start_line            (s4_req[5:0]),
    .start_tag             (s4_req[51:40]),
    .start_size            (s4_req[53:52]),
    .start_nibble          (s4_nibble),
    .start_hint_way        (s4_hint_way),
    .own                   (own),
    .active                (displace_active),
    .done                  (disp_done),
    .buddy_miss            (disp_buddy_miss),
    .rejected              (disp_rejected),
    .tag_ce                (disp_tag_ce),
    .tag_addr              (disp_tag_addr),
    .tag_rdata             (tag_rdata[127:64]),
    .state_index           (disp_state_index),
    .state_valid           (hint_control_valid),
    .mem_ce                (disp_mem_ce),
    .mem_we                (disp_mem_we),
    .mem_addr              (disp_mem_addr),
    .mem_wdata             (disp_mem_wdata),
    .mem_rdata             (mem_rdata),
    .buffer_valid          (buffer_valid),
    .buffer_modified       (buffer_modified),
    .buffer_set            (buffer_set),
    .buffer_way            (buffer_way),
    .buffer_half           (buffer_half),
    .buffer_data           (buffer_data),
    .buffer_write          (disp_buffer_write),
    .buffer_index          (disp_buffer_index),
    .buffer_write_set      (disp_buffer_set),
    .buffer_write_way      (disp_buffer_way),
    .buffer_write_half     (disp_buffer_half),
    .buffer_write_modified (disp_buffer_modified),
    .buffer_write_data     (disp_buffer_data),
    .hint_dirty_en         (disp_hint_dirty),
    .hint_dirty_set        (disp_hint_dirty_set),
    .hint_dirty_way        (disp_hint_dirty_way),
    .vector                (vector),
    .vector_load           (disp_vector_load),
    .vector_load_data      (disp_vector_data),
    .ift_index             (disp_ift_index),
    .ift_valid             (ift_read_valid),
    .ift_set               (ift_read_set),
    .ift_start             (ift_read_start),
    .ift_length_m1         (ift_read_length),
    .cmd_room              (cmdq_count < 3'd5 && !s5_valid),
    .cmd_push              (disp_cmd_push),
    .cmd                   (disp_cmd)
  );

  // ---------------------------------------------------------------------------
  // In-flight table
  logic       done_valid_q;
  logic [5:0] done_id_q;

  always_ff @(posedge core_clk) begin
    if (!issue_rst_n) done_valid_q <= 1'b0;
    else done_valid_q <= cmd_done_valid;
  end

  // The id is loaded in every cycle, so that cmd_done_valid drives no clock gate enable
  always_ff @(posedge core_clk) begin
    done_id_q <= cmd_done_id;
  end

  cte_inflight_table #(
    .IFT_DEPTH (IFT_DEPTH)
  ) u_inflight_table (
    .clk             (core_clk),
    .rst_n           (issue_rst_n),
    .alloc_en        (issue_read),
    .alloc_set       (x_set),
    .alloc_start     (read_start),
    .alloc_length_m1 (s4_nibble[3:2]),
    .alloc_index     (ift_alloc_index),
    .done_en         (done_valid_q && done_id_q[5] == epoch),
    .done_index      (done_id_q[4:0]),
    .read_index      (disp_ift_index),
    .read_valid      (ift_read_valid),
    .read_set        (ift_read_set),
    .read_start      (ift_read_start),
    .read_length_m1  (ift_read_length),
    .count           (ift_count)
  );

  // ---------------------------------------------------------------------------
  // Command output
  logic [67:0] out_cmd;

  cte_cmd_queue u_cmd_queue (
    .clk       (core_clk),
    .rst_n     (issue_rst_n),
    .push      (s5_valid || disp_cmd_push),
    .push_cmd  (s5_valid ? s5_cmd : disp_cmd),
    .ready     (cmd_ready),
    .out_valid (cmd_valid),
    .out_cmd   (out_cmd),
    .count     (cmdq_count)
  );

  assign cmd_op = out_cmd[67:66];
  assign cmd_addr = out_cmd[65:28];
  assign cmd_len = out_cmd[27:26];
  assign cmd_dst = out_cmd[25:18];
  assign cmd_tag = out_cmd[17:6];
  assign cmd_id = out_cmd[5:0];

  // ---------------------------------------------------------------------------
  // Macro scheduler: tasks own the macros alone, then fill writes, hint write-backs
  // and request reads
  logic [3:0]   fill_mems;
  logic [3:0]   slot_mems;
  logic [3:0]   mem_ce;
  logic [3:0]   mem_we;
  logic [31:0]  mem_addr;
  logic [511:0] mem_wdata;
  logic [1:0]   tag_ce;
  logic [1:0]   tag_we;
  logic [13:0]  tag_addr;
  logic [127:0] tag_wdata;

  assign fill_mems = fill_take ? fill_target : 4'd0;
  assign slot_mems = 4'd1 << {slot_way, slot_half};
  assign slot_write = slot_valid && !own && !(|(fill_mems & slot_mems)) && !(yield && |(slot_mems & dispatch_mems));
  assign write_mems = fill_mems | (slot_write ? slot_mems : 4'd0);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mem_ce[k] = 1'b0;
      mem_we[k] = 1'b0;
      mem_addr[8*k +: 8] = {1'b1, source_req[15:9]};
      mem_wdata[128*k +: 128] = fill_data;
      if (own || control_using) begin
        mem_ce[k] = control_active ? control_mem_ce[k] : disp_mem_ce[k];
        mem_we[k] = control_active ? control_mem_we[k] : disp_mem_we[k];
        mem_addr[8*k +: 8] = control_active ? control_mem_addr[8*k +: 8] : disp_mem_addr[8*k +: 8];
        mem_wdata[128*k +: 128] = control_active ? control_mem_wdata[128*k +: 128] : disp_mem_wdata[128*k +: 128];
      end else if (fill_mems[k]) begin
        mem_ce[k] = 1'b1;
        mem_we[k] = 1'b1;
        mem_addr[8*k +: 8] = {fill_kind, fill_set};
      end else if (slot_write && slot_mems[k]) begin
        mem_ce[k] = 1'b1;
        mem_we[k] = 1'b1;
        mem_addr[8*k +: 8] = {1'b1, slot_set};
        mem_wdata[128*k +: 128] = slot_data;
      end else if (dispatch && dispatch_mems[k]) begin
        mem_ce[k] = 1'b1;
      end
    end
  end

  always_comb begin
    tag_ce = {2{dispatch}};
    tag_we = 2'd0;
    tag_addr = {source_req[15:9], source_req[16:10]};
    tag_wdata = control_tag_wdata;
    if (own || control_using) begin
      if (control_active) begin
        tag_ce = control_tag_ce;
        tag_we = control_tag_we;
        tag_addr = control_tag_addr;
      end else begin
        tag_ce = {disp_tag_ce, 1'b0};
        tag_addr = {disp_tag_addr, 7'd0};
      end
    end
  end

  cte_sram_256x128 u_mem0 (
    .clk   (core_clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[7:0]),
    .wdata (mem_wdata[127:0]),
    .rdata (mem_rdata[127:0])
  );

  cte_sram_256x128 u_mem1 (
    .clk   (core_clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[15:8]),
    .wdata (mem_wdata[255:128]),
    .rdata (mem_rdata[255:128])
  );

  cte_sram_256x128 u_mem2 (
    .clk   (core_clk),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[23:16]),
    .wdata (mem_wdata[383:256]),
    .rdata (mem_rdata[383:256])
  );

  cte_sram_256x128 u_mem3 (
    .clk   (core_clk),
    .ce    (mem_ce[3]),
    .we    (mem_we[3]),
    .addr  (mem_addr[31:24]),
    .wdata (mem_wdata[511:384]),
    .rdata (mem_rdata[511:384])
  );

  cte_sram_128x64 u_tag0 (
    .clk   (core_clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr[6:0]),
    .wdata (tag_wdata[63:0]),
    .rdata (tag_rdata[63:0])
  );

  cte_sram_128x64 u_tag1 (
    .clk   (core_clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr[13:7]),
    .wdata (tag_wdata[127:64]),
    .rdata (tag_rdata[127:64])
  );

  // ---------------------------------------------------------------------------
  // Status and busy
  cte_status u_status (
    .clk          (core_clk),
    .rst_n        (core_ring_rst_n),
    .clear        (ring_clear),
    .count_en     (cfg_count_en),
    .fail_en      (disp_done && disp_rejected),
    .fail_line    (disp_req[39:0]),
    .border_en    (issue_write && fit_border),
    .fail         (status_fail),
    .fail_addr    (status_fail_addr),
    .fail_count   (status_fail_count),
    .border_count (status_border_count)
  );

  // ---------------------------------------------------------------------------
  // Work handed to the top and not yet passed on at its ports: a command in the
  // command port's output or spare register (cmd_held), a metadata word in a
  // register of the metadata crossbar or of a metadata port (md_held, which the
  // top registers once). Each pin is sampled here once more, so the cycles that
  // a hand-over takes to show on it are covered by the hand-over's own history:
  // one cycle for a command, two for a metadata word.
  logic       cmd_held_q;
  logic       cmd_sent_q;
  logic       md_held_q;
  logic [1:0] md_sent_q;

  always_ff @(posedge core_clk) begin
    if (!issue_rst_n) begin
      cmd_held_q <= 1'b0;
      cmd_sent_q <= 1'b0;
    end else begin
      cmd_held_q <= cmd_held;
      cmd_sent_q <= cmd_valid && cmd_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!md_rst_n) begin
      md_held_q <= 1'b0;
      md_sent_q <= 2'b00;
    end else begin
      md_held_q <= md_held;
      md_sent_q <= {md_sent_q[0], md_req_valid && md_req_ready};
    end
  end

  // Every metadata word of the slice has left it and been taken at a metadata
  // port: a FLUSH ends only then.
  assign md_clear = md_idle && md_sent_q == 2'b00 && !md_held_q;

  assign status_busy = !iq_empty || s3_valid || s4_valid || s5_valid || replay_count != 3'd0 || hold ||
                       disp_squash || ift_count != 6'd0 || fetch_busy || !md_clear || md_response_pending ||
                       flush_pending || cmd_valid || cmd_sent_q || cmd_held_q || slot_valid || done_valid_q;

  // busy leaves from a register, so the root gate's enable starts beside the pin. Its rise is
  // one cycle late, which the gate's hold after a launch and ring_wake cover.
  always_ff @(posedge core_clk) begin
    busy <= status_busy || status_pending;
  end

endmodule
