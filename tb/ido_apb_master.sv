module ido_apb_master
  import ido_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int DONE = 0;
  localparam int ABORTED = 1;
  localparam int TIMED_OUT = 2;
  localparam real SKEW = 0.1;

  int timeout = 40;
  int access_cycles = 4;
  int slow_window = 4;
  int since_release = 0;
  int started_at = 0;
  int unsigned rng = 32'h6D2B79F5;
  bit busy = 1'b0;
  logic select = 1'b0;
  logic enable = 1'b0;

  // queued accesses, run one at a time by the loop below
  bit req_write = 1'b0;
  logic [11:0] req_address = '0;
  logic [31:0] req_data = '0;
  logic [3:0] req_strobe = '0;
  int req_count = 0;
  int done_count = 0;

  // outcome of the last access
  logic [31:0] last_rdata = '0;
  bit last_error = 1'b0;
  int last_status = DONE;
  int last_cycles = 0;
  real last_end = 0.0;
  int longest = 0;

  // the bus is idle while its own reset is low, unless the requester's flip-flops reset on the clock, in
  // which case psel and penable fall only after the next pclk edge
  bit clocked_reset = 1'b0;

  assign psel = select && (presetn || clocked_reset);
  assign penable = enable && (presetn || clocked_reset);

  initial begin
    paddr = '0;
    pwrite = 1'b0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
      input logic [3:0] strobe, input bit at_edge);
    int cycles;
    string kind;
    kind = write ? "write" : "read";
    busy = 1'b1;
    if (!at_edge) begin
      @(posedge pclk);
      while (!presetn)
        @(posedge pclk);
    end
    rng = xorshift(rng);
    last_status = DONE;
    last_error = 1'b0;
    last_rdata = '0;
    last_cycles = 0;

    // signals change a little after the edge, as from a flip-flop
    #(SKEW);
    started_at = since_release;
    select = 1'b1;
    enable = 1'b0;
    paddr = address;
    pwrite = write;
    pwdata = write ? data : rng;
    pstrb = write ? strobe : 4'b0000;
    pprot = rng[31:29];

    // setup phase
    @(posedge pclk);
    if (!presetn) begin
      #(SKEW);
      select = 1'b0;
      last_status = ABORTED;
      busy = 1'b0;
      return;
    end
    #(SKEW);
    enable = 1'b1;

    // access phase
    cycles = 0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (!presetn) begin
        last_status = ABORTED;
        #(SKEW);
        select = 1'b0;
        enable = 1'b0;
        break;
      end
      if (pready) begin
        last_rdata = prdata;
        last_error = pslverr;
        last_cycles = cycles;
        last_end = $realtime;
        if (cycles > longest)
          longest = cycles;

        // an answered access takes the crossing's fixed time, up to two cycles more just after presetn
        if (!pslverr && started_at >= slow_window && cycles != access_cycles)
          error($sformatf("APB %0s of %03h: pready in access cycle %0d, expected cycle %0d", kind, address, cycles,
              access_cycles));
        if (!pslverr && started_at < slow_window && (cycles < access_cycles || cycles > access_cycles + 2))
          error($sformatf("APB %0s of %03h just after presetn: pready in access cycle %0d, expected cycle %0d to %0d",
              kind, address, cycles, access_cycles, access_cycles + 2));
        #(SKEW);
        select = 1'b0;
        enable = 1'b0;
        break;
      end
      if (cycles >= timeout) begin
        if (write)
          error($sformatf("APB write of %03h: no pready in %0d cycles", address, timeout));
        else
          error($sformatf("APB read of %03h: no pready in %0d cycles", address, timeout));
        last_status = TIMED_OUT;
        #(SKEW);
        select = 1'b0;
        enable = 1'b0;
        break;
      end
    end
    busy = 1'b0;
  endtask

  // no answer from the second edge of presetn on
  int reset_edges = 0;

  always @(posedge pclk)
    if (presetn) begin
      reset_edges = 0;
    end else begin
      reset_edges++;
      if (reset_edges >= 2 && pready)
        error($sformatf("apb_pready high at the pclk edge %0d of presetn", reset_edges));
    end

  always @(posedge pclk)
    if (!presetn)
      since_release <= 0;
    else if (since_release < 1000)
      since_release <= since_release + 1;

  task automatic request(input bit write, input logic [11:0] address, input logic [31:0] data,
      input logic [3:0] strobe);
    int ticket;
    req_write = write;
    req_address = address;
    req_data = data;
    req_strobe = strobe;
    req_count++;
    ticket = req_count;
    wait (done_count == ticket);
  endtask

  initial begin
    forever begin
      @(posedge pclk);
      if (req_count != done_count && presetn) begin
        access(req_write, req_address, req_data, req_strobe, 1'b1);
        done_count++;
      end
    end
  end

endmodule
