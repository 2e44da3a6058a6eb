module ido_fabric
  import ido_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        release_next,
  input  logic [5:0]  awid,
  input  logic [63:0] awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic [5:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready
);

  typedef struct {
    logic [5:0] id;
    logic [1:0] resp;
    int latency;
    longint aw_edge;
  } request_t;

  typedef struct {
    logic [5:0] id;
    logic [1:0] resp;
    longint due;
  } response_t;

  // settings
  int latency = 30;
  int jitter = 0;
  int aw_stall_pct = 0;
  int w_stall_pct = 0;
  int long_stall_permil = 0;
  int long_stall_max = 1;
  int unsigned rng = 32'h2545F491;
  int special_latency [logic [63:0]];
  logic [1:0] special_resp [logic [63:0]];
  bit armed = 1'b0;
  logic [5:0] armed_id = '0;

  // responses wait while hold is set; one that is due goes on the edge after the release
  bit hold = 1'b0;

  request_t requests [$];
  longint wlast_edges [$];
  response_t pending [$];
  longint last_due [64];
  int aw_hold = 0;
  int w_hold = 0;
  longint cyc = 0;
  int responses_sent = 0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    for (int s = 0; s < 64; s++)
      last_due[s] = 0;
  end

  function automatic int unsigned next_random();
    rng = xorshift(rng);
    return rng;
  endfunction

  function automatic void mark(input logic [63:0] address, input int response_latency, input logic [1:0] resp);
    if (response_latency > 0)
      special_latency[address] = response_latency;
    if (resp != 2'b00)
      special_resp[address] = resp;
  endfunction

  function automatic void inject(input logic [5:0] id);
    response_t r;
    r.id = id;
    r.resp = 2'b00;
    r.due = cyc;
    pending.push_back(r);
  endfunction

  function automatic int due_count();
    int count;
    count = 0;
    foreach (pending[i])
      if (pending[i].due <= cyc + 1)
        count++;
    return count;
  endfunction

  function automatic bit quiet();
    return requests.size() == 0 && wlast_edges.size() == 0 && pending.size() == 0 && !bvalid;
  endfunction

  function automatic bit ready_now(ref int hold, input int stall_pct);
    if (hold > 0) begin
      hold--;
      return 1'b0;
    end
    if (long_stall_permil > 0 && next_random() % 1000 < long_stall_permil) begin
      hold = int'(next_random() % long_stall_max);
      return 1'b0;
    end
    if (stall_pct > 0 && next_random() % 100 < stall_pct)
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    cyc++;
    if (!rst_n) begin
      requests.delete();
      wlast_edges.delete();
      pending.delete();
      special_latency.delete();
      special_resp.delete();
      for (int s = 0; s < 64; s++)
        last_due[s] = 0;
      aw_hold = 0;
      w_hold = 0;
      awready <= 1'b1;
      wready <= 1'b1;
      bvalid <= 1'b0;

      // a response in the first cycle after reset, which matches nothing
      if (release_next && armed) begin
        bvalid <= 1'b1;
        bid <= armed_id;
        bresp <= 2'b00;
        armed = 1'b0;
      end
    end else begin
      if (awvalid && awready) begin
        request_t r;
        r.id = awid;
        r.latency = latency + (jitter > 0 ? int'(next_random() % (jitter + 1)) : 0);
        r.resp = 2'b00;
        if (special_latency.exists(awaddr)) begin
          r.latency = special_latency[awaddr];
          special_latency.delete(awaddr);
        end
        if (special_resp.exists(awaddr)) begin
          r.resp = special_resp[awaddr];
          special_resp.delete(awaddr);
        end
        r.aw_edge = cyc;
        requests.push_back(r);
      end
      if (wvalid && wready && wlast)
        wlast_edges.push_back(cyc);

      // pair bursts with requests in AW order
      while (requests.size() > 0 && wlast_edges.size() > 0) begin
        request_t r;
        response_t p;
        longint wlast_edge;
        r = requests.pop_front();
        wlast_edge = wlast_edges.pop_front();
        p.id = r.id;
        p.resp = r.resp;
        p.due = wlast_edge + r.latency;
        if (p.due < r.aw_edge + 1)
          p.due = r.aw_edge + 1;
        if (p.due <= last_due[r.id])
          p.due = last_due[r.id] + 1;
        last_due[r.id] = p.due;
        pending.push_back(p);
      end

      // one response at a time, earliest due first; one ID stays in order
      if (!bvalid || bready) begin
        int best;
        best = -1;
        foreach (pending[i])
          if (!hold && pending[i].due <= cyc + 1 && (best < 0 || pending[i].due < pending[best].due))
            best = i;
        if (best >= 0) begin
          bvalid <= 1'b1;
          bid <= pending[best].id;
          bresp <= pending[best].resp;
          pending.delete(best);
          responses_sent++;
        end else begin
          bvalid <= 1'b0;
        end
      end

      awready <= ready_now(aw_hold, aw_stall_pct);
      wready <= ready_now(w_hold, w_stall_pct);
    end
  end

endmodule
