// ============================================================================
//  regs_master.svh   AHB-Lite master tasks shared by the register benches
// ============================================================================

// Included inside a bench module that declares clk, hresetn, the ahb_regs
// bus signals and a check task.

  // ==========================================================================
  //  Bus master
  // ==========================================================================
  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic        check_data;
    logic [31:0] expect_data;
    logic        expect_error;
    int          min_waits;
    int          max_waits;
    string       label;
  } transfer_t;

  typedef struct {
    logic        error;
    logic [31:0] data;
    int          waits;
    int          error_waits;
    logic        error_last;
  } result_t;

  transfer_t queue[$];
  result_t   results[$];
  int        longest_wait = 0;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  task automatic add(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     input logic check_data, input logic [31:0] expect_data,
                     input logic expect_error, input int min_waits, input int max_waits,
                     input string label);
    transfer_t t;
    t.sel          = 1'b1;
    t.trans        = NONSEQ;
    t.write        = write;
    t.addr         = addr;
    t.wdata        = wdata;
    t.check_data   = check_data;
    t.expect_data  = expect_data;
    t.expect_error = expect_error;
    t.min_waits    = min_waits;
    t.max_waits    = max_waits;
    t.label        = label;
    queue.push_back(t);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] wdata, input string label);
    add(1'b1, addr, wdata, 1'b0, '0, 1'b0, 0, 0, label);
  endtask

  task automatic read_ok(input logic [11:0] addr, input logic [31:0] expect_data, input string label);
    add(1'b0, addr, $urandom, 1'b1, expect_data, 1'b0, 0, 0, label);
  endtask

  task automatic idle(input logic [1:0] trans, input string label);
    transfer_t t;
    t.sel          = 1'b1;
    t.trans        = trans;
    t.write        = 1'b1;
    t.addr         = 12'h000;
    t.wdata        = 32'hFFFF_FFFF;
    t.check_data   = 1'b0;
    t.expect_data  = '0;
    t.expect_error = 1'b0;
    t.min_waits    = 0;
    t.max_waits    = 0;
    t.label        = label;
    queue.push_back(t);
  endtask

  task automatic drive_address(input int index);
    if (index < queue.size()) begin
      hsel   = queue[index].sel;
      htrans = queue[index].trans;
      hwrite = queue[index].write;
      haddr  = queue[index].addr;
    end else begin
      hsel   = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      haddr  = 12'($urandom);
    end
  endtask

  // Issues the queue back to back, each address phase overlapping the data
  // phase before it, and records every response. Call just after a clock edge.
  task automatic run();
    int      count;
    int      address;
    int      data;
    int      waits;
    int      error_waits;
    logic    error_last;
    logic    ready;
    logic    error;
    logic [31:0] rdata;
    count       = queue.size();
    address     = 0;
    data        = -1;
    waits       = 0;
    error_waits = 0;
    error_last  = 1'b0;
    results.delete();
    drive_address(0);
    while (1) begin
      @(negedge clk);
      ready = hreadyout;
      error = hresp;
      rdata = hrdata;
      if (data >= 0) begin
        if (ready) begin
          result_t r;
          r.error       = error;
          r.data        = rdata;
          r.waits       = waits;
          r.error_waits = error_waits;
          r.error_last  = error_last;
          results.push_back(r);
          waits       = 0;
          error_waits = 0;
          error_last  = 1'b0;
        end else begin
          waits++;
          error_last = error;
          if (error) begin
            error_waits++;
          end
          if (waits > longest_wait) begin
            longest_wait = waits;
          end
          if (waits > 500) begin
            check(1'b0, $sformatf("%s: hreadyout stuck low", queue[data].label));
            hresetn = 1'b0;
            break;
          end
        end
      end
      @(posedge clk);
      #1;
      if (ready) begin
        data = address;
        address++;
        if (data >= count) begin
          break;
        end
        drive_address(address);
        hwdata = queue[data].wdata;
      end
    end
    drive_address(count);
  endtask

  // compares every recorded response with its transfer
  task automatic verify();
    for (int i = 0; i < queue.size(); i++) begin
      transfer_t t;
      result_t   r;
      t = queue[i];
      if (i >= results.size()) begin
        check(1'b0, $sformatf("%s: no response", t.label));
        continue;
      end
      r = results[i];
      if ($test$plusargs("verbose")) begin
        $display("%-55s waits %0d error %0d data %h", t.label, r.waits, r.error, r.data);
      end
      if (t.expect_error) begin
        check(r.error && r.error_last && (r.error_waits == 1),
              $sformatf("%s: two-cycle ERROR (error %0d, error cycles %0d)", t.label, r.error, r.error_waits));
      end else begin
        check(!r.error && (r.error_waits == 0),
              $sformatf("%s: OKAY expected", t.label));
      end
      check((r.waits >= t.min_waits) && (r.waits <= t.max_waits),
            $sformatf("%s: %0d wait states, expected %0d to %0d", t.label, r.waits, t.min_waits, t.max_waits));
      if (t.check_data) begin
        check(r.data == t.expect_data,
              $sformatf("%s: read %h, expected %h", t.label, r.data, t.expect_data));
      end
    end
    queue.delete();
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask
