// The ring node's command outputs, for the proof of survivor 102: a START leaves only after five
// edges that took core_active low and a finished handshake (RING_START), and cmd_kind and cmd_req
// change only in the order of the handshake, with cmd_kind held through a ring reset (RING_KIND).
// The core side is free apart from the assumptions below.
module ring_start_check (
  input logic       ring_clk,
  input logic       ring_rst_n,
  input logic       core_rst_flag,
  input logic       core_active,
  input logic       cmd_ack,
  input logic       cmd_req,
  input logic [1:0] cmd_kind,
  input logic       command_idle
);

  localparam logic [1:0] KIND_START = 2'd0;

  // Every trace starts in reset
  logic started = 1'b0;

  always_ff @(posedge ring_clk) begin
    started <= 1'b1;
  end

  // Inputs at the last edge
  logic active_before;
  logic ack_before;
  logic request_before;
  logic reset_before;
  logic [1:0] kind_before;

  always_ff @(posedge ring_clk) begin
    active_before <= core_active;
    ack_before <= cmd_ack;
    request_before <= cmd_req;
    reset_before <= !ring_rst_n;
    kind_before <= cmd_kind;
  end

  // core_active taken low at the last six edges out of reset, this edge in bit 0
  logic [5:0] taken_low;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      taken_low <= '0;
    end else begin
      taken_low <= {taken_low[4:0], !core_active};
    end
  end

  // Since cmd_req last rose: a ring reset, the core reset flag, and cmd_ack taken high and then
  // low. The checks read the handshake as it stood before the edge that moved cmd_req.
  logic request_since_reset;
  logic reset_seen;
  logic ring_reset_seen;
  logic flag_seen;
  logic ack_high_seen;
  logic ack_cycle_done;
  logic ack_high_before;
  logic ack_done_before;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_since_reset <= 1'b0;
    end else if (cmd_req) begin
      request_since_reset <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reset_seen <= 1'b1;
    end else if (core_rst_flag) begin
      reset_seen <= 1'b1;
    end else if (cmd_req && !request_before) begin
      reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      flag_seen <= 1'b0;
    end else if (cmd_req && !request_before) begin
      flag_seen <= core_rst_flag;
    end else if (core_rst_flag) begin
      flag_seen <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_reset_seen <= 1'b1;
      ack_high_seen <= 1'b0;
      ack_cycle_done <= 1'b0;
    end else if (cmd_req && !request_before) begin
      ring_reset_seen <= 1'b0;
      ack_high_seen <= cmd_ack;
      ack_cycle_done <= 1'b0;
    end else begin
      if (cmd_ack) begin
        ack_high_seen <= 1'b1;
      end
      if (ack_high_seen && !cmd_ack) begin
        ack_cycle_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    ack_high_before <= ack_high_seen;
    ack_done_before <= ack_cycle_done;
  end

  // The core acknowledges only a request that it saw since the node's reset, and raises
  // core_active only for a START that the node still has in flight, unless a ring reset or the
  // core reset flag came since cmd_req rose
  always_comb begin
    if (!started) begin
      assume (!ring_rst_n);
    end else begin
      if (ring_rst_n && cmd_ack) begin
        assume (cmd_req || ack_before);
        assume (request_since_reset);
      end
      if (core_active && !active_before) begin
        assume (reset_seen || (cmd_ack && !command_idle && cmd_kind == KIND_START));
      end
    end
  end

`ifdef RING_START
  always_comb begin
    if (started && ring_rst_n && cmd_req && !request_before && cmd_kind == KIND_START) begin
      assert (taken_low[5:1] == 5'b11111);
      assert (!ring_reset_seen && !flag_seen && ack_done_before);
    end
  end
`endif

`ifdef RING_KIND
  // A ring reset that falls after the edge which raised cmd_req hides that rise, and the new kind
  // is then first seen in the reset
  always_comb begin
    if (started && cmd_kind != kind_before) begin
      assert (!request_before && (ring_rst_n ? cmd_req : !reset_before));
    end
    if (started && ring_rst_n && request_before && !cmd_req) begin
      assert (ack_high_before || flag_seen);
    end
  end
`endif

endmodule

bind acq_ring_node ring_start_check u_start_check (
  .ring_clk(ring_clk),
  .ring_rst_n(ring_rst_n),
  .core_rst_flag(core_rst_flag),
  .core_active(core_active),
  .cmd_ack(cmd_ack),
  .cmd_req(cmd_req),
  .cmd_kind(cmd_kind),
  .command_idle(command_state == COMMAND_IDLE)
);
