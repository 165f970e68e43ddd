// Displacement controller, started when no candidate of a written line is free.
// It checks that the buddy page's hint entry is cached, loads the set's four hint
// words into the hint buffer, and tries the line's candidates in order: a candidate
// with at most two blockers succeeds when each blocker, in increasing line order,
// fits one of its own candidates. It then issues the MOVEs, each after the in-flight
// table shows no overlapping READ, and the WRITE, or REJECT when no candidate works.
module cte_displace #(
  parameter int IFT_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [39:9]  start_page,
  input  logic [5:0]   start_line,
  input  logic [11:0]  start_tag,
  input  logic [1:0]   start_size,
  input  logic [3:0]   start_nibble,
  input  logic         start_hint_way,
  input  logic         own,
  output logic         active,
  output logic         done,
  output logic         buddy_miss,
  output logic         rejected,
  // buddy tag lookup
  output logic         tag_ce,
  output logic [6:0]   tag_addr,
  input  logic [63:0]  tag_rdata,
  output logic [6:0]   state_index,
  input  logic [1:0]   state_valid,
  // macros
  output logic [3:0]   mem_ce,
  output logic [3:0]   mem_we,
  output logic [31:0]  mem_addr,
  output logic [511:0] mem_wdata,
  input  logic [511:0] mem_rdata,
  // hint buffer
  input  logic [3:0]   buffer_valid,
  input  logic [3:0]   buffer_modified,
  input  logic [27:0]  buffer_set,
  input  logic [3:0]   buffer_way,
  input  logic [3:0]   buffer_half,
  input  logic [511:0] buffer_data,
  output logic         buffer_write,
  output logic [1:0]   buffer_index,
  output logic [6:0]   buffer_write_set,
  output logic         buffer_write_way,
  output logic         buffer_write_half,
  output logic         buffer_write_modified,
  output logic [127:0] buffer_write_data,
  output logic         hint_dirty_en,
  output logic [6:0]   hint_dirty_set,
  output logic         hint_dirty_way,
  // vector register
  input  logic [255:0] vector,
  output logic         vector_load,
  output logic [255:0] vector_load_data,
  // in-flight table
  output logic [4:0]   ift_index,
  input  logic         ift_valid,
  input  logic [29:0]  ift_set,
  input  logic [7:0]   ift_start,
  input  logic [1:0]   ift_length_m1,
  // commands
  input  logic         cmd_room,
  output logic         cmd_push,
  output logic [67:0]  cmd
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] TAG_READ = 4'd1;
  localparam logic [3:0] TAG_CHECK = 4'd2;
  localparam logic [3:0] STORE = 4'd3;
  localparam logic [3:0] LOAD_READ = 4'd4;
  localparam logic [3:0] LOAD_WRITE = 4'd5;
  localparam logic [3:0] SCAN = 4'd6;
  localparam logic [3:0] BUILD = 4'd7;
  localparam logic [3:0] PLACE = 4'd8;
  localparam logic [3:0] CHECK = 4'd9;
  localparam logic [3:0] MOVE = 4'd10;
  localparam logic [3:0] WRITE = 4'd11;
  localparam logic [3:0] UPDATE = 4'd12;
  localparam logic [3:0] REJECT = 4'd13;

  logic [3:0]   state;
  logic [39:9]  page_addr;
  logic [5:0]   page_line;
  logic [11:0]  tag;
  logic [1:0]   size;
  logic [3:0]   old_nibble;
  logic         page_way;
  logic         buddy_way;
  logic [1:0]   step;
  logic [1:0]   candidate;
  logic [6:0]   scan_line;
  logic [1:0]   blocker_count;
  logic [1:0]   blocker_way;
  logic [4:0]   ift_scan;
  logic [13:0]  blocker_line;
  logic [15:0]  blocker_start;
  logic [3:0]   blocker_length;
  logic [15:0]  moved_start;
  logic [3:0]   moved_way;
  logic [255:0] trial;

  logic [29:0]  set_addr;
  logic [6:0]   line;
  logic [31:0]  line_candidates;
  logic [31:0]  other_candidates;
  logic [6:0]   other_line;
  logic [3:0]   other_nibble;
  logic [7:0]   other_start;
  logic         other_overlaps;
  logic [7:0]   target_start;
  logic [7:0]   mask_start;
  logic [1:0]   mask_length;
  logic [255:0] place_mask;
  logic [3:0]   nibbles [128];
  logic [127:0] words [4];
  logic [7:0]   place_start;
  logic         place_free;
  logic         ift_conflict;
  logic [1:0]   entry_index;
  logic         entry_page;
  logic [6:0]   entry_set;
  logic         entry_way;
  logic [6:0]   update_line;
  logic [3:0]   update_nibble;
  logic [127:0] update_word;

  function automatic logic overlap(input logic [7:0] start_a, input logic [1:0] length_a,
                                   input logic [7:0] start_b, input logic [1:0] length_b);
    logic [7:0] a_to_b;
    logic [7:0] b_to_a;
    a_to_b = start_b - start_a;
    b_to_a = start_a - start_b;
    overlap = a_to_b <= {6'd0, length_a} || b_to_a <= {6'd0, length_b};
  endfunction

  // Stay active in the result cycle, so the pipeline restarts only after the request is released
  assign active = state != IDLE || done;
  assign set_addr = page_addr[39:10];
  assign line = {page_addr[9], page_line};

  // Candidates of the written line and of the line under test
  cte_hash u_line_hash (
    .set_addr   (set_addr),
    .line       (line),
    .candidates (line_candidates)
  );

  assign other_line = state == SCAN ? scan_line : blocker_line[7*step[0] +: 7];

  cte_hash u_other_hash (
    .set_addr   (set_addr),
    .line       (other_line),
    .candidates (other_candidates)
  );

  // Blocker scan
  genvar n;
  generate
    for (n = 0; n < 128; n++) begin : g_nibble
      assign nibbles[n] = buffer_data[4*n +: 4];
    end
    for (n = 0; n < 4; n++) begin : g_word
      assign words[n] = buffer_data[128*n +: 128];
    end
  endgenerate

  assign other_nibble = nibbles[other_line];
  assign other_start = other_candidates[8*other_nibble[1:0] +: 8];
  assign target_start = line_candidates[8*candidate +: 8];
  assign other_overlaps = scan_line != line && overlap(other_start, other_nibble[3:2], target_start, size);

  // One window mask, shared by the trial build steps and the blocker placement
  always_comb begin
    mask_start = place_start;
    mask_length = blocker_length[2*step[0] +: 2];
    if (state == BUILD) begin
      case (step)
        2'd0: begin
          mask_start = line_candidates[8*old_nibble[1:0] +: 8];
          mask_length = old_nibble[3:2];
        end
        2'd1: begin
          mask_start = blocker_start[7:0];
          mask_length = blocker_length[1:0];
        end
        2'd2: begin
          mask_start = blocker_start[15:8];
          mask_length = blocker_length[3:2];
        end
        default: begin
          mask_start = target_start;
          mask_length = size;
        end
      endcase
    end
  end

  cte_window_mask u_mask (
    .start     (mask_start),
    .length_m1 (mask_length),
    .mask      (place_mask)
  );

  assign place_start = other_candidates[8*blocker_way +: 8];
  // A blocker may not move onto the window of a blocker still to be moved, whose
  // MOVE must read those sectors first
  assign place_free = ~|(trial & place_mask) &&
                      !(step == 2'd0 && blocker_count == 2'd2 &&
                        overlap(place_start, blocker_length[1:0], blocker_start[15:8], blocker_length[3:2]));

  // Order behind outstanding READs
  assign ift_index = ift_scan;
  assign ift_conflict = ift_valid && ift_set == set_addr &&
                        (overlap(ift_start, ift_length_m1, blocker_start[8*step[0] +: 8], blocker_length[2*step[0] +: 2]) ||
                         overlap(ift_start, ift_length_m1, moved_start[8*step[0] +: 8], blocker_length[2*step[0] +: 2]));

  // Hint words of both buddy pages: entry {page bit, half}
  assign entry_index = state == UPDATE ? update_line[6:5] : step;
  assign entry_page = entry_index[1];
  assign entry_set = {page_addr[15:10], entry_page};
  assign entry_way = entry_page == page_addr[9] ? page_way : buddy_way;

  assign update_line = step == blocker_count ? line : blocker_line[7*step[0] +: 7];
  assign update_nibble = step == blocker_count ? {size, candidate} : {blocker_length[2*step[0] +: 2], moved_way[2*step[0] +: 2]};

  generate
    for (n = 0; n < 32; n++) begin : g_update
      assign update_word[4*n +: 4] = update_line[4:0] == 5'(n) ? update_nibble : words[update_line[6:5]][4*n +: 4];
    end
  endgenerate

  // Outputs
  always_comb begin
    tag_ce = 1'b0;
    tag_addr = {page_addr[15:10], ~page_addr[9]};
    state_index = {page_addr[15:10], ~page_addr[9]};
    mem_ce = 4'd0;
    mem_we = 4'd0;
    mem_addr = {4{1'b1, buffer_set[7*step +: 7]}};
    mem_wdata = {4{words[step]}};
    buffer_write = 1'b0;
    buffer_index = entry_index;
    buffer_write_set = entry_set;
    buffer_write_way = entry_way;
    buffer_write_half = entry_index[0];
    buffer_write_modified = 1'b0;
    buffer_write_data = mem_rdata[128*{entry_way, entry_index[0]} +: 128];
    hint_dirty_en = 1'b0;
    hint_dirty_set = entry_set;
    hint_dirty_way = entry_way;
    vector_load = 1'b0;
    vector_load_data = trial;
    cmd_push = 1'b0;
    cmd = {2'd2, set_addr, blocker_start[8*step[0] +: 8], blocker_length[2*step[0] +: 2],
           moved_start[8*step[0] +: 8], tag, 6'd0};
    case (state)
      TAG_READ: tag_ce = own;
      STORE: begin
        if (buffer_valid[step] && buffer_modified[step]) begin
          mem_ce[{buffer_way[step], buffer_half[step]}] = 1'b1;
          mem_we[{buffer_way[step], buffer_half[step]}] = 1'b1;
        end
      end
      LOAD_READ: begin
        mem_addr = {4{1'b1, entry_set}};
        mem_ce[{entry_way, entry_index[0]}] = 1'b1;
      end
      LOAD_WRITE: buffer_write = 1'b1;
      MOVE: cmd_push = cmd_room;
      WRITE: begin
        cmd_push = cmd_room;
        cmd = {2'd1, set_addr, target_start, size, 8'd0, tag, 6'd0};
        vector_load = cmd_room;
      end
      UPDATE: begin
        buffer_write = 1'b1;
        buffer_write_modified = 1'b1;
        buffer_write_data = update_word;
        hint_dirty_en = 1'b1;
      end
      REJECT: begin
        cmd_push = cmd_room;
        cmd = {2'd3, set_addr, line_candidates[8*old_nibble[1:0] +: 8], old_nibble[3:2], 8'd0, tag, 6'd0};
      end
      default: begin
      end
    endcase
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (start) begin
      page_addr <= start_page;
      page_line <= start_line;
      tag <= start_tag;
      size <= start_size;
      old_nibble <= start_nibble;
      page_way <= start_hint_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      buddy_miss <= 1'b0;
      rejected <= 1'b0;
      step <= 2'd0;
      candidate <= 2'd0;
      scan_line <= 7'd0;
      blocker_count <= 2'd0;
      blocker_way <= 2'd0;
      ift_scan <= 5'd0;
      buddy_way <= 1'b0;
    end else begin
      done <= 1'b0;
      buddy_miss <= 1'b0;
      rejected <= 1'b0;
      case (state)
        IDLE: begin
          if (start) state <= TAG_READ;
        end
        TAG_READ: begin
          if (own) state <= TAG_CHECK;
        end
        TAG_CHECK: begin
          step <= 2'd0;
          if (state_valid[0] && tag_rdata[31:0] == {8'd0, page_addr[39:16]}) begin
            buddy_way <= 1'b0;
            state <= STORE;
          end else if (state_valid[1] && tag_rdata[63:32] == {8'd0, page_addr[39:16]}) begin
            buddy_way <= 1'b1;
            state <= STORE;
          end else begin
            state <= IDLE;
            done <= 1'b1;
            buddy_miss <= 1'b1;
          end
        end
        STORE: begin
          step <= step + 2'd1;
          if (step == 2'd3) state <= LOAD_READ;
        end
        LOAD_READ: state <= LOAD_WRITE;
        LOAD_WRITE: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            state <= SCAN;
            candidate <= 2'd0;
            scan_line <= 7'd0;
            blocker_count <= 2'd0;
          end else begin
            state <= LOAD_READ;
          end
        end
        SCAN: begin
          scan_line <= scan_line + 7'd1;
          if (other_overlaps && blocker_count != 2'd2) begin
            if (blocker_count[0]) begin
              blocker_line[13:7] <= scan_line;
              blocker_start[15:8] <= other_start;
              blocker_length[3:2] <= other_nibble[3:2];
            end else begin
              blocker_line[6:0] <= scan_line;
              blocker_start[7:0] <= other_start;
              blocker_length[1:0] <= other_nibble[3:2];
            end
            blocker_count <= blocker_count + 2'd1;
          end
          if (other_overlaps && blocker_count == 2'd2) begin
            if (candidate == 2'd3) begin
              state <= REJECT;
            end else begin
              candidate <= candidate + 2'd1;
              scan_line <= 7'd0;
              blocker_count <= 2'd0;
            end
          end else if (scan_line == 7'd127) begin
            state <= BUILD;
            step <= 2'd0;
          end
        end
        BUILD: begin
          case (step)
            2'd0: trial <= vector & ~place_mask;
            2'd1: if (blocker_count != 2'd0) trial <= trial & ~place_mask;
            2'd2: if (blocker_count == 2'd2) trial <= trial & ~place_mask;
            default: trial <= trial | place_mask;
          endcase
          step <= step + 2'd1;
          blocker_way <= 2'd0;
          if (step == 2'd3) state <= blocker_count == 2'd0 ? CHECK : PLACE;
        end
        PLACE: begin
          if (place_free) begin
            trial <= trial | place_mask;
            if (step[0]) begin
              moved_start[15:8] <= place_start;
              moved_way[3:2] <= blocker_way;
            end else begin
              moved_start[7:0] <= place_start;
              moved_way[1:0] <= blocker_way;
            end
            blocker_way <= 2'd0;
            step <= step + 2'd1;
            ift_scan <= 5'd0;
            if (step + 2'd1 == blocker_count) begin
              state <= CHECK;
              step <= 2'd0;
            end
          end else if (blocker_way == 2'd3) begin
            if (candidate == 2'd3) begin
              state <= REJECT;
            end else begin
              candidate <= candidate + 2'd1;
              scan_line <= 7'd0;
              blocker_count <= 2'd0;
              state <= SCAN;
            end
          end else begin
            blocker_way <= blocker_way + 2'd1;
          end
        end
        CHECK: begin
          if (step == blocker_count) begin
            state <= WRITE;
          end else if (!ift_conflict) begin
            if (ift_scan == 5'(IFT_DEPTH - 1)) state <= MOVE;
            else ift_scan <= ift_scan + 5'd1;
          end
        end
        MOVE: begin
          if (cmd_room) begin
            step <= step + 2'd1;
            ift_scan <= 5'd0;
            state <= CHECK;
          end
        end
        WRITE: begin
          if (cmd_room) begin
            step <= 2'd0;
            state <= UPDATE;
          end
        end
        UPDATE: begin
          step <= step + 2'd1;
          if (step == blocker_count) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        REJECT: begin
          if (cmd_room) begin
            state <= IDLE;
            done <= 1'b1;
            rejected <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
