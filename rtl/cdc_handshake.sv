// ============================================================================
//  cdc_handshake.sv   Toggle handshake carrying held data across clocks
// ============================================================================

// Only req_toggle, ack_toggle, held_data and held_back cross between the two
// clocks. The held registers change only together with their toggle and stay
// stable until the toggle has been synchronized, so they need a datapath-only
// delay limit and no synchronizer.
//
// src_peer_ok and dst_peer_ok are the other side's reset, synchronized into
// this clock. Each reset must be held for at least four cycles of the slower
// clock, so that the peer sees it and its cleared toggle has come back.

module cdc_handshake #(
  parameter int               FWD_W    = 8,
  parameter int               BACK_W   = 1,
  parameter int               RESEND   = 0,
  parameter int               AUTO_ACK = 1,
  parameter logic [FWD_W-1:0] INIT     = '0
) (
  // source side
  input  logic              src_clk,
  input  logic              src_rst_n,
  input  logic              src_peer_ok,
  input  logic              src_load,
  input  logic [FWD_W-1:0]  src_data,
  output logic              src_busy,
  output logic              src_done,
  output logic [BACK_W-1:0] src_back,

  // destination side
  input  logic              dst_clk,
  input  logic              dst_rst_n,
  input  logic              dst_peer_ok,
  output logic              dst_valid,
  output logic [FWD_W-1:0]  dst_data,
  input  logic              dst_ack,
  input  logic [BACK_W-1:0] dst_back
);

  // ==========================================================================
  //  Source side
  // ==========================================================================
  logic              src_reset_late_n;
  logic              req_toggle;
  logic [FWD_W-1:0]  held_data;
  logic              ack_sync;
  logic              busy;
  logic              done;
  logic [BACK_W-1:0] back;
  logic              resend_pending;
  logic              src_running;
  logic              link_up;
  logic              settled;
  logic              accept_load;
  logic              start;

  // ack_toggle is driven from the destination side below
  logic              ack_toggle;
  logic [BACK_W-1:0] held_back;

  sync_bit #(.WIDTH(1)) u_ack_sync (
    .clk (src_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // The toggle and held data are cleared one cycle after the reset is seen,
  // so the peer's synchronized copy of src_rst_n falls first and the peer
  // never takes the clearing edge for a transfer.
  always_ff @(posedge src_clk) begin
    src_reset_late_n <= src_rst_n;
  end

  assign src_running = src_rst_n & src_reset_late_n;
  assign link_up     = src_running & src_peer_ok;
  assign settled     = (ack_sync == req_toggle);
  assign src_busy    = busy | ~settled;
  assign accept_load = src_running & src_load & ~src_busy;
  assign start       = link_up & ~busy & settled & (src_load | resend_pending);

  // held data, kept through a peer reset
  always_ff @(posedge src_clk) begin
    if (!src_reset_late_n) begin
      held_data <= INIT;
    end else if (accept_load) begin
      held_data <= src_data;
    end
  end

  // request toggle
  always_ff @(posedge src_clk) begin
    if (!src_reset_late_n || !src_peer_ok) begin
      req_toggle <= 1'b0;
    end else if (start) begin
      req_toggle <= ~req_toggle;
    end
  end

  // resend whenever the link comes back up
  always_ff @(posedge src_clk) begin
    if (!link_up) begin
      resend_pending <= (RESEND != 0);
    end else if (start) begin
      resend_pending <= 1'b0;
    end
  end

  // busy until the acknowledge comes back
  always_ff @(posedge src_clk) begin
    if (!link_up) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start | (busy & ~settled);
      done <= busy & settled;
    end
  end

  // response
  always_ff @(posedge src_clk) begin
    if (link_up && busy && settled) begin
      back <= held_back;
    end
  end

  assign src_done = done;
  assign src_back = back;

  // ==========================================================================
  //  Destination side
  // ==========================================================================
  logic              dst_reset_late_n;
  logic              req_sync;
  logic              req_seen;
  logic              ack_wait;
  logic              valid;
  logic [FWD_W-1:0]  data;
  logic              dst_running;
  logic              req_change;
  logic              ack_event;

  sync_bit #(.WIDTH(1)) u_req_sync (
    .clk (dst_clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  // same late clear of ack_toggle as on the source side
  always_ff @(posedge dst_clk) begin
    dst_reset_late_n <= dst_rst_n;
  end

  assign dst_running = dst_rst_n & dst_reset_late_n & dst_peer_ok;
  assign req_change  = req_sync ^ req_seen;
  assign ack_event   = (AUTO_ACK != 0) ? req_change : (ack_wait & dst_ack);

  // capture
  always_ff @(posedge dst_clk) begin
    if (!dst_running) begin
      req_seen <= 1'b0;
      valid    <= 1'b0;
    end else begin
      valid <= req_change;
      if (req_change) begin
        req_seen <= req_sync;
      end
    end
  end

  // Received data is kept through a reset of the source side, which sends
  // its held value again once the link is up.
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n || !dst_reset_late_n) begin
      data <= INIT;
    end else if (dst_running && req_change) begin
      data <= held_data;
    end
  end

  // waiting for dst_ack
  always_ff @(posedge dst_clk) begin
    if (!dst_running || AUTO_ACK != 0) begin
      ack_wait <= 1'b0;
    end else if (req_change) begin
      ack_wait <= 1'b1;
    end else if (dst_ack) begin
      ack_wait <= 1'b0;
    end
  end

  // acknowledge toggle and response
  always_ff @(posedge dst_clk) begin
    if (!dst_reset_late_n || !dst_peer_ok) begin
      ack_toggle <= 1'b0;
    end else if (dst_running && ack_event) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_running && ack_event) begin
      held_back <= dst_back;
    end
  end

  assign dst_valid = valid;
  assign dst_data  = data;

endmodule
