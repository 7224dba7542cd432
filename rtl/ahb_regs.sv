// ============================================================================
//  ahb_regs.sv   AHB-Lite register slave and palette master copy
// ============================================================================

module ahb_regs
  import ink_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // AHB-Lite slave
  input  logic                 hsel,
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [2:0]           hburst,
  input  logic [3:0]           hprot,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic [31:0]          hrdata,
  output logic                 irq,

  // other domains
  input  logic                 core_ok,
  input  logic                 pixel_ok,
  input  logic                 store_online,
  input  logic                 pool_event,
  output logic                 pool_seen,

  // margin crossing
  output logic                 cfg_load,
  output logic [MARGIN_W-1:0]  cfg_data,
  input  logic                 cfg_busy,

  // command crossing
  output logic                 cmd_load,
  output logic [14:0]          cmd_data,
  input  logic                 cmd_busy,
  input  logic                 cmd_done,
  input  logic [63:0]          cmd_result,

  // palette crossing
  output logic                 pal_load,
  output logic [PALETTE_W-1:0] pal_data,
  input  logic                 pal_busy,

  output logic                 blend_enable
);

  // ==========================================================================
  //  Register map
  // ==========================================================================
  localparam logic [9:0] WORD_CTRL   = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_MARGIN = 10'h002;
  localparam logic [9:0] WORD_RETIRE = 10'h003;
  localparam logic [9:0] WORD_COMMIT = 10'h004;

  localparam logic [1:0] CMD_RETIRE  = 2'd1;
  localparam logic [1:0] CMD_DIRTY   = 2'd2;

  typedef enum logic [2:0] {
    ACCESS_NONE,
    ACCESS_CTRL,
    ACCESS_STATUS,
    ACCESS_MARGIN,
    ACCESS_RETIRE,
    ACCESS_COMMIT,
    ACCESS_PALETTE,
    ACCESS_DIRTY
  } access_t;

  typedef enum logic [1:0] {
    DIRTY_IDLE,
    DIRTY_QUEUED,
    DIRTY_SENT
  } dirty_state_t;

  // ==========================================================================
  //  State
  // ==========================================================================

  // bus response
  logic                  ready_q;
  logic                  error_q;
  logic [31:0]           rdata_q;

  // data phase
  logic                  data_valid_q;
  logic                  data_write_q;
  access_t               data_access_q;
  logic [7:0]            data_word_q;

  // registers
  logic [1:0]            ctrl_q;
  logic                  pool_q;
  logic                  pool_seen_q;
  logic [MARGIN_W-1:0]   margin_q;
  logic [12:0]           retire_q;
  logic [15:0][29:0]     palette_q;
  logic                  irq_q;

  // crossings
  logic                  cfg_pending_q;
  logic                  cmd_pending_q;
  logic [14:0]           cmd_q;
  logic                  commit_pending_q;
  dirty_state_t          dirty_q;

  // ==========================================================================
  //  Address phase
  // ==========================================================================
  logic    data_waiting;
  logic    address_taken;
  access_t address_access;

  // a data phase that is still waiting holds off the next address phase
  assign data_waiting  = data_valid_q & ~ready_q;
  assign address_taken = hsel & htrans[1] & hready & ~data_waiting;

  always_comb begin
    address_access = ACCESS_NONE;
    if (haddr[11:2] == WORD_CTRL) begin
      address_access = ACCESS_CTRL;
    end else if (haddr[11:2] == WORD_STATUS) begin
      address_access = ACCESS_STATUS;
    end else if (haddr[11:2] == WORD_MARGIN) begin
      address_access = ACCESS_MARGIN;
    end else if (haddr[11:2] == WORD_RETIRE) begin
      address_access = ACCESS_RETIRE;
    end else if (haddr[11:2] == WORD_COMMIT) begin
      address_access = ACCESS_COMMIT;
    end else if (haddr[11:6] == 6'b000001) begin
      address_access = ACCESS_PALETTE;
    end else if (haddr[11:10] == 2'b10) begin
      address_access = ACCESS_DIRTY;
    end
  end

  // ==========================================================================
  //  Register writes
  // ==========================================================================
  logic        write_fire;
  logic        ctrl_write;
  logic        status_write;
  logic        margin_write;
  logic        retire_write;
  logic        commit_write;
  logic        palette_write;
  logic [3:0]  palette_entry;

  // a write lands at the end of its last data-phase cycle
  assign write_fire    = data_valid_q & data_write_q & ready_q & ~error_q;
  assign ctrl_write    = write_fire & (data_access_q == ACCESS_CTRL);
  assign status_write  = write_fire & (data_access_q == ACCESS_STATUS);
  assign margin_write  = write_fire & (data_access_q == ACCESS_MARGIN);
  assign retire_write  = write_fire & (data_access_q == ACCESS_RETIRE);
  assign commit_write  = write_fire & (data_access_q == ACCESS_COMMIT) & hwdata[0];
  assign palette_write = write_fire & (data_access_q == ACCESS_PALETTE);
  assign palette_entry = data_word_q[3:0];

  // ==========================================================================
  //  Crossing loads
  // ==========================================================================
  logic dirty_send;
  logic dirty_result;

  // Each load waits in a pending flag until the crossing is free, because a
  // resending crossing can turn busy on its own when its peer leaves reset.
  assign cfg_load = cfg_pending_q & ~cfg_busy;
  assign pal_load = commit_pending_q & ~pal_busy;
  assign cmd_load = cmd_pending_q & ~cmd_busy & core_ok;

  assign dirty_send   = (dirty_q == DIRTY_QUEUED) & ~cmd_pending_q & ~cmd_busy & core_ok;
  assign dirty_result = (dirty_q == DIRTY_SENT) & ~cmd_pending_q & cmd_done & core_ok;

  // ==========================================================================
  //  Next register values
  // ==========================================================================
  logic [1:0]           ctrl_next;
  logic                 pool_set;
  logic                 pool_next;
  logic [MARGIN_W-1:0]  margin_next;
  logic [12:0]          retire_next;
  logic                 cfg_pending_next;
  logic                 cmd_pending_next;
  logic                 commit_pending_next;
  logic                 cfg_outstanding;
  logic                 cmd_outstanding;
  logic                 pal_outstanding;

  assign ctrl_next   = ctrl_write ? hwdata[1:0] : ctrl_q;
  assign margin_next = margin_write ? hwdata[MARGIN_W-1:0] : margin_q;
  assign retire_next = retire_write ? hwdata[12:0] : retire_q;

  // The pool toggle is cleared by a core reset, so a change is counted only
  // while the core is up.
  assign pool_set  = core_ok & (pool_event != pool_seen_q);
  assign pool_next = pool_set | (pool_q & ~(status_write & hwdata[0]));

  // new requests win over a load in the same cycle
  assign cfg_pending_next    = margin_write | (cfg_pending_q & ~cfg_load);
  assign commit_pending_next = commit_write | (commit_pending_q & ~pal_load);

  always_comb begin
    cmd_pending_next = cmd_pending_q & ~cmd_load;
    if (retire_write | dirty_send) begin
      cmd_pending_next = 1'b1;
    end
    if (!core_ok) begin
      cmd_pending_next = 1'b0;
    end
  end

  // A transfer is outstanding in the next cycle if it is still pending, or if
  // the crossing is busy now or is loaded now with its peer up. A busy flag
  // that falls in the next cycle costs one wait state.
  assign cfg_outstanding = cfg_pending_next | cfg_busy | (cfg_load & core_ok);
  assign cmd_outstanding = cmd_pending_next | cmd_busy | cmd_load;
  assign pal_outstanding = commit_pending_next | pal_busy | (pal_load & pixel_ok);

  // ==========================================================================
  //  Read data
  // ==========================================================================
  logic [29:0] palette_read;
  logic [31:0] read_data;
  logic [31:0] dirty_data;

  // a write to the same entry ending now is forwarded
  always_comb begin
    palette_read = palette_q[haddr[5:2]];
    if (palette_write && (palette_entry == haddr[5:2])) begin
      palette_read = hwdata[29:0];
    end
  end

  always_comb begin
    read_data = '0;
    case (address_access)
      ACCESS_CTRL: begin
        read_data[1:0] = ctrl_next;
      end
      ACCESS_STATUS: begin
        read_data[0] = pool_next;
        read_data[1] = store_online;
        read_data[2] = cmd_outstanding;
        read_data[3] = pal_outstanding;
        read_data[4] = core_ok;
        read_data[5] = pixel_ok;
      end
      ACCESS_MARGIN: begin
        read_data[MARGIN_W-1:0] = margin_next;
      end
      ACCESS_RETIRE: begin
        read_data[12:0] = retire_next;
      end
      ACCESS_PALETTE: begin
        read_data[29:0] = palette_read;
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  assign dirty_data = data_word_q[0] ? cmd_result[63:32] : cmd_result[31:0];

  // ==========================================================================
  //  Response
  // ==========================================================================
  logic        ready_next;
  logic        error_next;
  logic [31:0] rdata_next;
  access_t     wait_access;
  logic        wait_write;
  logic        wait_check;

  // the access whose next data-phase cycle is being decided
  always_comb begin
    wait_access = data_access_q;
    wait_write  = data_write_q;
    wait_check  = data_waiting & ~error_q;
    if (address_taken) begin
      wait_access = address_access;
      wait_write  = hwrite;
      wait_check  = 1'b1;
    end
  end

  always_comb begin
    ready_next = 1'b1;
    error_next = 1'b0;
    rdata_next = '0;

    if (data_waiting && error_q) begin
      // second cycle of an ERROR response
      ready_next = 1'b1;
      error_next = 1'b1;
    end else if (wait_check) begin
      if (!wait_write && (wait_access == ACCESS_DIRTY)) begin
        ready_next = 1'b0;
        if (!core_ok) begin
          error_next = 1'b1;
        end else if (dirty_result && !address_taken) begin
          ready_next = 1'b1;
          rdata_next = dirty_data;
        end
      end else if (wait_write && (wait_access == ACCESS_RETIRE)) begin
        ready_next = 1'b0;
        if (!core_ok) begin
          error_next = 1'b1;
        end else if (!cmd_outstanding) begin
          ready_next = 1'b1;
        end
      end else if (wait_write && (wait_access == ACCESS_MARGIN)) begin
        ready_next = ~(core_ok & cfg_outstanding);
      end else if (wait_write && ((wait_access == ACCESS_PALETTE) || (wait_access == ACCESS_COMMIT))) begin
        ready_next = ~(pixel_ok & pal_outstanding);
      end else if (address_taken && !hwrite) begin
        rdata_next = read_data;
      end
    end
  end

  // ==========================================================================
  //  Sequential
  // ==========================================================================

  // bus response and data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b1;
      error_q       <= 1'b0;
      rdata_q       <= '0;
      data_valid_q  <= 1'b0;
      data_write_q  <= 1'b0;
      data_access_q <= ACCESS_NONE;
      data_word_q   <= '0;
    end else begin
      ready_q <= ready_next;
      error_q <= error_next;
      rdata_q <= rdata_next;
      if (address_taken) begin
        data_valid_q  <= 1'b1;
        data_write_q  <= hwrite;
        data_access_q <= address_access;
        data_word_q   <= haddr[9:2];
      end else if (!data_waiting) begin
        data_valid_q  <= 1'b0;
      end
    end
  end

  // control, status and margin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q      <= '0;
      pool_q      <= 1'b0;
      pool_seen_q <= pool_event;
      margin_q    <= MARGIN_W'(4);
      retire_q    <= '0;
      irq_q       <= 1'b0;
    end else begin
      ctrl_q      <= ctrl_next;
      pool_q      <= pool_next;
      pool_seen_q <= pool_event;
      margin_q    <= margin_next;
      retire_q    <= retire_next;
      irq_q       <= pool_next & ctrl_next[1];
    end
  end

  // working palette
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      palette_q <= '0;
    end else if (palette_write) begin
      for (int entry = 0; entry < 16; entry++) begin
        if (palette_entry == 4'(entry)) begin
          palette_q[entry] <= hwdata[29:0];
        end
      end
    end
  end

  // crossing requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending_q    <= 1'b0;
      cmd_pending_q    <= 1'b0;
      commit_pending_q <= 1'b0;
      cmd_q            <= '0;
    end else begin
      cfg_pending_q    <= cfg_pending_next;
      cmd_pending_q    <= cmd_pending_next;
      commit_pending_q <= commit_pending_next;
      if (retire_write) begin
        cmd_q <= {CMD_RETIRE, hwdata[12:0]};
      end else if (dirty_send) begin
        cmd_q <= {CMD_DIRTY, 6'd0, data_word_q[7:1]};
      end
    end
  end

  // dirty-bitmap read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_q <= DIRTY_IDLE;
    end else if (!core_ok) begin
      dirty_q <= DIRTY_IDLE;
    end else if (address_taken && !hwrite && (address_access == ACCESS_DIRTY)) begin
      dirty_q <= DIRTY_QUEUED;
    end else if (dirty_send) begin
      dirty_q <= DIRTY_SENT;
    end else if (dirty_result) begin
      dirty_q <= DIRTY_IDLE;
    end
  end

  // ==========================================================================
  //  Outputs
  // ==========================================================================
  logic bus_unused;

  assign hreadyout    = ready_q | ~rst_n;  // hresetn can fall between edges
  assign hresp        = error_q;
  assign hrdata       = rdata_q;
  assign irq          = irq_q;
  assign cfg_data     = margin_q;
  assign cmd_data     = cmd_q;
  assign pal_data     = palette_q;
  assign blend_enable = ctrl_q[0];
  assign pool_seen    = pool_seen_q;

  // every access is a word access
  assign bus_unused = ^{htrans[0], hsize, hburst, hprot, haddr[1:0], hwdata[31:30]};

endmodule
