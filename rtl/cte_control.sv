// Miss handler and maintenance controller. It loads the vector register, evicts a
// way and starts the fetch for the replay head, and runs FLUSH. Vector loads and
// evictions take single macro cycles between request reads (own), while FLUSH waits
// for an empty pipeline. Evicted and flushed words are assembled from the macros,
// the hint buffer and the vector register.
module cte_control (
  input  logic         clk,
  input  logic         rst_n,
  // tasks
  input  logic         vload_req,
  input  logic [6:0]   vload_set,
  input  logic         vload_way,
  input  logic         evict_req,
  input  logic         evict_kind,
  input  logic [6:0]   evict_set,
  input  logic [23:0]  evict_tag,
  input  logic         flush_req,
  output logic         flush_done,
  input  logic         own,
  output logic         active,
  output logic         macro_request,
  output logic         quiesce,
  input  logic         head_pop,
  // macros
  output logic [3:0]   mem_ce,
  output logic [3:0]   mem_we,
  output logic [31:0]  mem_addr,
  output logic [511:0] mem_wdata,
  input  logic [511:0] mem_rdata,
  output logic [1:0]   tag_ce,
  output logic [1:0]   tag_we,
  output logic [13:0]  tag_addr,
  output logic [127:0] tag_wdata,
  input  logic [127:0] tag_rdata,
  // vector register
  input  logic [255:0] vector,
  output logic         vector_load,
  output logic [255:0] vector_load_data,
  input  logic         vector_modify,
  output logic         vector_valid,
  output logic [6:0]   vector_set,
  output logic         vector_way,
  // hint buffer
  input  logic [3:0]   buffer_valid,
  input  logic [27:0]  buffer_set,
  input  logic [3:0]   buffer_way,
  input  logic [3:0]   buffer_half,
  input  logic [511:0] buffer_data,
  output logic [3:0]   buffer_drop,
  // cache state
  output logic         state_kind,
  output logic [6:0]   state_index,
  input  logic [1:0]   state_valid,
  input  logic [1:0]   state_dirty,
  input  logic         state_lru,
  output logic         state_invalidate,
  output logic         state_clean,
  output logic         state_way,
  // metadata port
  input  logic         md_wb_busy,
  input  logic         md_idle,
  output logic         wb_start,
  output logic [31:0]  wb_key,
  output logic [255:0] wb_data,
  output logic         fetch_start,
  output logic [30:0]  fetch_key,
  output logic [6:0]   fetch_set,
  output logic         fetch_way
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] VL_STORE = 4'd1;
  localparam logic [3:0] VL_READ = 4'd2;
  localparam logic [3:0] VL_LOAD = 4'd3;
  localparam logic [3:0] EV_READ = 4'd4;
  localparam logic [3:0] EV_WRITE = 4'd5;
  localparam logic [3:0] FL_CHECK = 4'd6;
  localparam logic [3:0] FL_WRITE = 4'd7;
  localparam logic [3:0] FL_DRAIN = 4'd8;
  localparam logic [3:0] EV_CAPTURE = 4'd9;

  logic [3:0]   state;
  logic         task_kind;
  logic [6:0]   task_set;
  logic         task_way;
  logic [23:0]  task_tag;
  logic         vector_dirty;
  logic [8:0]   scan;
  logic         victim;
  logic         victim_dirty;
  logic [2:0]   pin_valid;
  logic [2:0]   pin_kind;
  logic [20:0]  pin_set;
  logic [2:0]   pin_way;
  logic         lru_pinned;
  logic [63:0]  tag_word;
  logic [63:0]  victim_word;
  logic [23:0]  old_tag;
  logic [255:0] assembled;
  logic [3:0]   buffer_match;
  logic         vector_match;
  logic [31:0]  old_key;

  assign active = state != IDLE;
  assign quiesce = state == FL_CHECK || state == FL_WRITE || state == FL_DRAIN;

  always_comb begin
    case (state)
      VL_STORE, VL_READ, EV_WRITE: macro_request = 1'b1;
      EV_READ: macro_request = !md_wb_busy;
      default: macro_request = 1'b0;
    endcase
  end

  // Victim: an invalid way first, else the LRU way unless the replay head pinned it
  always_comb begin
    lru_pinned = 1'b0;
    for (int p = 0; p < 3; p++) begin
      if (pin_valid[p] && pin_kind[p] == task_kind && pin_set[7*p +: 7] == task_set && pin_way[p] == state_lru) begin
        lru_pinned = 1'b1;
      end
    end
  end

  // Newest contents of the way at (task_kind, task_set, task_way)
  assign tag_word = task_kind ? tag_rdata[127:64] : tag_rdata[63:0];
  assign old_tag = tag_word[32*task_way +: 24];
  assign vector_match = vector_valid && vector_set == task_set && vector_way == task_way;

  genvar e;
  generate
    for (e = 0; e < 4; e++) begin : g_buffer
      assign buffer_match[e] = task_kind && buffer_valid[e] && buffer_set[7*e +: 7] == task_set && buffer_way[e] == task_way;
    end
  endgenerate

  always_comb begin
    assembled = {mem_rdata[256*task_way+128 +: 128], mem_rdata[256*task_way +: 128]};
    if (!task_kind && vector_match) assembled = vector;
    for (int b = 0; b < 4; b++) begin
      if (buffer_match[b] && buffer_half[b]) assembled[255:128] = buffer_data[128*b +: 128];
      if (buffer_match[b] && !buffer_half[b]) assembled[127:0] = buffer_data[128*b +: 128];
    end
  end

  assign old_key = task_kind ? {1'b1, old_tag, task_set} : {2'b00, old_tag[22:0], task_set};

  // Macro, state and port requests
  always_comb begin
    mem_ce = 4'd0;
    mem_we = 4'd0;
    mem_addr = {4{1'b0, task_set}};
    mem_wdata = {2{vector}};
    tag_ce = 2'd0;
    tag_we = 2'd0;
    tag_addr = {2{task_set}};
    tag_wdata = {2{victim_word}};
    case ({task_kind, task_way})
      2'd0: tag_wdata[31:0] = {8'd0, task_tag};
      2'd1: tag_wdata[63:32] = {8'd0, task_tag};
      2'd2: tag_wdata[95:64] = {8'd0, task_tag};
      default: tag_wdata[127:96] = {8'd0, task_tag};
    endcase
    vector_load = 1'b0;
    vector_load_data = {mem_rdata[256*task_way+128 +: 128], mem_rdata[256*task_way +: 128]};
    buffer_drop = 4'd0;
    state_kind = task_kind;
    state_index = task_set;
    state_invalidate = 1'b0;
    state_clean = 1'b0;
    state_way = task_way;
    wb_start = 1'b0;
    wb_key = old_key;
    wb_data = assembled;
    fetch_start = 1'b0;
    fetch_key = task_kind ? {task_tag, task_set} : {1'b0, task_tag[22:0], task_set};
    fetch_set = task_set;
    fetch_way = task_way;
    case (state)
      VL_STORE: begin
        mem_addr = {4{1'b0, vector_set}};
        if (own && vector_valid && vector_dirty) begin
          mem_ce = vector_way ? 4'b1100 : 4'b0011;
          mem_we = vector_way ? 4'b1100 : 4'b0011;
        end
      end
      VL_READ: begin
        if (own) mem_ce = task_way ? 4'b1100 : 4'b0011;
      end
      VL_LOAD: begin
        vector_load = 1'b1;
      end
      EV_READ: begin
        mem_addr = {4{task_kind, task_set}};
        if (own && !md_wb_busy) begin
          mem_ce = 4'b1111;
          tag_ce[task_kind] = 1'b1;
        end
      end
      EV_CAPTURE: begin
        wb_start = victim_dirty;
      end
      EV_WRITE: begin
        if (own) begin
          tag_ce[task_kind] = 1'b1;
          tag_we[task_kind] = 1'b1;
          state_invalidate = 1'b1;
          buffer_drop = buffer_match;
          fetch_start = 1'b1;
        end
      end
      FL_CHECK: begin
        state_index = scan[8:2];
        state_kind = scan[1];
        state_way = scan[0];
        mem_addr = {4{scan[1], scan[8:2]}};
        tag_addr = {2{scan[8:2]}};
        if (state_valid[scan[0]] && state_dirty[scan[0]] && !md_wb_busy) begin
          mem_ce = 4'b1111;
          tag_ce[scan[1]] = 1'b1;
        end
      end
      FL_WRITE: begin
        state_clean = 1'b1;
        wb_start = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      task_kind <= 1'b0;
      task_set <= 7'd0;
      task_way <= 1'b0;
      task_tag <= 24'd0;
      scan <= 9'd0;
      victim_dirty <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (state)
        IDLE: begin
          if (vload_req) begin
            state <= VL_STORE;
            task_kind <= 1'b0;
            task_set <= vload_set;
            task_way <= vload_way;
          end else if (evict_req) begin
            state <= EV_READ;
            task_kind <= evict_kind;
            task_set <= evict_set;
            task_tag <= evict_tag;
          end else if (flush_req) begin
            state <= FL_CHECK;
            scan <= 9'd0;
          end
        end
        VL_STORE: if (own) state <= VL_READ;
        VL_READ: if (own) state <= VL_LOAD;
        VL_LOAD: state <= IDLE;
        EV_READ: begin
          if (own && !md_wb_busy) begin
            state <= EV_CAPTURE;
            task_way <= victim;
            victim_dirty <= state_valid[victim] && state_dirty[victim];
          end
        end
        EV_CAPTURE: state <= EV_WRITE;
        EV_WRITE: if (own) state <= IDLE;
        FL_CHECK: begin
          task_kind <= scan[1];
          task_set <= scan[8:2];
          task_way <= scan[0];
          if (own) begin
            if (state_valid[scan[0]] && state_dirty[scan[0]]) begin
              if (!md_wb_busy) state <= FL_WRITE;
            end else if (scan == 9'd511) begin
              state <= FL_DRAIN;
            end else begin
              scan <= scan + 9'd1;
            end
          end
        end
        FL_WRITE: begin
          if (scan == 9'd511) state <= FL_DRAIN;
          else state <= FL_CHECK;
          scan <= scan + 9'd1;
        end
        FL_DRAIN: begin
          if (md_idle) begin
            state <= IDLE;
            flush_done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_comb begin
    if (!state_valid[0]) victim = 1'b0;
    else if (!state_valid[1]) victim = 1'b1;
    else victim = state_lru ^ lru_pinned;
  end

  // The victim's tag word is kept for the tag write, because request reads may come in between
  always_ff @(posedge clk) begin
    if (state == EV_CAPTURE) victim_word <= tag_word;
  end

  // Vector register tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      vector_dirty <= 1'b0;
      vector_set <= 7'd0;
      vector_way <= 1'b0;
    end else begin
      if (state == VL_STORE && own) vector_dirty <= 1'b0;
      if (state == VL_LOAD) begin
        vector_valid <= 1'b1;
        vector_set <= task_set;
        vector_way <= task_way;
        vector_dirty <= 1'b0;
      end
      if (state == EV_WRITE && own && !task_kind && vector_match) vector_valid <= 1'b0;
      if (vector_modify) vector_dirty <= 1'b1;
    end
  end

  // Pins of the replay head
  always_ff @(posedge clk) begin
    if (!rst_n || head_pop) begin
      pin_valid <= 3'd0;
    end else if (state == EV_WRITE && own) begin
      for (int p = 2; p >= 0; p--) begin
        if (!pin_valid[p]) begin
          pin_valid <= pin_valid | (3'd1 << p);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == EV_WRITE) begin
      for (int p = 2; p >= 0; p--) begin
        if (!pin_valid[p]) begin
          pin_kind[p] <= task_kind;
          pin_set[7*p +: 7] <= task_set;
          pin_way[p] <= task_way;
        end
      end
    end
  end

endmodule
