// Slice ring node with its registers and the crossings into core_clk.
// CTRL and CMD are held on ring_clk and handed over with a toggle each, whose
// synchronized edge loads the core copy (CMD becomes a one-cycle pulse). The
// status goes the other way as a snapshot: the ring side asks with a toggle as
// soon as the previous snapshot has arrived, and the core side captures the
// status into a held register and answers with its own toggle.
module cte_slice_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_wake,
  input  logic        core_clk,
  output logic        core_ring_rst_n,
  output logic        cfg_count_en,
  output logic        cmd_flush,
  output logic        cmd_clear,
  input  logic        status_fail,
  input  logic        status_flush,
  input  logic        status_busy,
  input  logic [39:0] status_fail_addr,
  input  logic [15:0] status_fail_count,
  input  logic [15:0] status_border_count,
  output logic        status_pending
);

  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_CMD = 6'd2;
  localparam logic [5:0] REG_STATUS = 6'd3;
  localparam logic [5:0] REG_FAIL_ADDR_LOW = 6'd4;
  localparam logic [5:0] REG_FAIL_ADDR_MID = 6'd5;
  localparam logic [5:0] REG_FAIL_ADDR_HIGH = 6'd6;
  localparam logic [5:0] REG_FAIL_COUNT = 6'd7;
  localparam logic [5:0] REG_BORDER_COUNT = 6'd8;
  localparam logic [15:0] SLICE_ID = 16'h534C;
  localparam int STATUS_BITS = 75;

  logic [5:0]  reg_addr;
  logic        reg_write;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  cte_ring_node u_node (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .reg_addr  (reg_addr),
    .reg_write (reg_write),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // ring side: held CTRL and CMD words and their toggles
  logic ctrl_count_en;
  logic ctrl_toggle;
  logic ctrl_ack;
  logic cmd_flush_held;
  logic cmd_clear_held;
  logic cmd_toggle;
  logic cmd_ack;
  logic ctrl_write;
  logic cmd_write;

  assign ctrl_write = reg_write && reg_addr == REG_CTRL;
  assign cmd_write = reg_write && reg_addr == REG_CMD;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ctrl_count_en <= 1'b1;
      ctrl_toggle <= 1'b0;
      cmd_toggle <= 1'b0;
    end else begin
      if (ctrl_write) begin
        ctrl_count_en <= reg_wdata[1];
        ctrl_toggle <= !ctrl_toggle;
      end
      if (cmd_write)
        cmd_toggle <= !cmd_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cmd_flush_held <= 1'b0;
      cmd_clear_held <= 1'b0;
    end else if (cmd_write) begin
      cmd_flush_held <= reg_wdata[0];
      cmd_clear_held <= reg_wdata[1];
    end
  end

  // Wake rises in the same edge as the toggle, from its next value, so that
  // the core side sees the transfer before the next frame can follow.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_wake <= 1'b0;
    else
      ring_wake <= ((ctrl_toggle ^ ctrl_write) != ctrl_ack) || ((cmd_toggle ^ cmd_write) != cmd_ack);
  end

  // core side: reset and toggle synchronizers
  logic ctrl_toggle_core;
  logic ctrl_seen;
  logic cmd_toggle_core;
  logic cmd_seen;
  logic cmd_edge;

  cte_reset_sync u_core_ring_rst (
    .clk         (core_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (core_ring_rst_n)
  );

  cte_sync u_ctrl_sync (
    .clk (core_clk),
    .d   (ctrl_toggle),
    .q   (ctrl_toggle_core)
  );

  cte_sync u_cmd_sync (
    .clk (core_clk),
    .d   (cmd_toggle),
    .q   (cmd_toggle_core)
  );

  assign cmd_edge = cmd_toggle_core != cmd_seen;

  // core copies
  always_ff @(posedge core_clk) begin
    if (!core_ring_rst_n) begin
      ctrl_seen <= 1'b0;
      cfg_count_en <= 1'b1;
      cmd_seen <= 1'b0;
      cmd_flush <= 1'b0;
      cmd_clear <= 1'b0;
    end else begin
      ctrl_seen <= ctrl_toggle_core;
      if (ctrl_toggle_core != ctrl_seen)
        cfg_count_en <= ctrl_count_en;
      cmd_seen <= cmd_toggle_core;
      cmd_flush <= cmd_edge && cmd_flush_held;
      cmd_clear <= cmd_edge && cmd_clear_held;
    end
  end

  // acknowledge back to the ring side
  cte_sync u_ctrl_ack_sync (
    .clk (ring_clk),
    .d   (ctrl_seen),
    .q   (ctrl_ack)
  );

  cte_sync u_cmd_ack_sync (
    .clk (ring_clk),
    .d   (cmd_seen),
    .q   (cmd_ack)
  );

  // status snapshot, core side
  logic [STATUS_BITS-1:0] status_live;
  logic [STATUS_BITS-1:0] status_held;
  logic                   snap_request;
  logic                   snap_request_core;
  logic                   snap_answer;
  logic                   snap_capture;

  assign status_live = {status_border_count, status_fail_count, status_fail_addr, status_busy, status_flush, status_fail};

  cte_sync u_snap_request_sync (
    .clk (core_clk),
    .d   (snap_request),
    .q   (snap_request_core)
  );

  assign snap_capture = snap_request_core != snap_answer;

  always_ff @(posedge core_clk) begin
    if (!core_ring_rst_n) begin
      snap_answer <= 1'b0;
      status_held <= '0;
    end else if (snap_capture) begin
      snap_answer <= snap_request_core;
      status_held <= status_live;
    end
  end

  assign status_pending = status_live != status_held;

  // status snapshot, ring side
  logic                   snap_answer_ring;
  logic                   snap_arrived;
  logic [STATUS_BITS-1:0] status_ring;

  cte_sync u_snap_answer_sync (
    .clk (ring_clk),
    .d   (snap_answer),
    .q   (snap_answer_ring)
  );

  assign snap_arrived = snap_answer_ring == snap_request;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snap_request <= 1'b0;
      status_ring <= '0;
    end else if (snap_arrived) begin
      snap_request <= !snap_request;
      status_ring <= status_held;
    end
  end

  // register read
  logic [2:0]  ring_flags;
  logic [39:0] ring_fail_addr;
  logic [15:0] ring_fail_count;
  logic [15:0] ring_border_count;

  assign {ring_border_count, ring_fail_count, ring_fail_addr, ring_flags} = status_ring;

  always_comb begin
    case (reg_addr)
      REG_ID:             reg_rdata = SLICE_ID;
      REG_CTRL:           reg_rdata = {14'd0, ctrl_count_en, 1'b0};
      REG_STATUS:         reg_rdata = {13'd0, ring_flags};
      REG_FAIL_ADDR_LOW:  reg_rdata = ring_fail_addr[15:0];
      REG_FAIL_ADDR_MID:  reg_rdata = ring_fail_addr[31:16];
      REG_FAIL_ADDR_HIGH: reg_rdata = {8'd0, ring_fail_addr[39:32]};
      REG_FAIL_COUNT:     reg_rdata = ring_fail_count;
      REG_BORDER_COUNT:   reg_rdata = ring_border_count;
      default:            reg_rdata = 16'd0;
    endcase
  end

endmodule
