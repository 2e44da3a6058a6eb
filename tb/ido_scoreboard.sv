module ido_scoreboard
  import ido_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic [5:0]   awid,
  input logic [63:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [2:0]   awsize,
  input logic [1:0]   awburst,
  input logic [3:0]   awcache,
  input logic [2:0]   awprot,
  input logic [3:0]   awqos,
  input logic [36:0]  awuser,
  input logic         awvalid,
  input logic         awready,
  input logic [511:0] wdata,
  input logic [63:0]  wstrb,
  input logic         wlast,
  input logic         wvalid,
  input logic         wready,
  input logic [5:0]   bid,
  input logic [1:0]   bresp,
  input logic         bvalid,
  input logic         bready
);

  localparam int unsigned NONE = 32'hFFFF_FFFF;

  typedef struct {
    logic [127:0] hdr;
    logic [PAYLOAD_BITS-1:0] data;
    logic [36:0] key;
    bit strict;
    logic [63:0] awaddr;
    int beats;
    int credits;
    longint arrival;
    longint last_beat;
    bit issued;
    longint aw_edge;
    logic [5:0] awid;
    longint first_w_edge;
    bit w_done;
    bit retired;
    longint b_edge;
    logic [1:0] bresp;
    bit dropped;
  } write_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0] strobe;
    logic last;
    longint edge_number;
  } beat_t;

  write_t writes [int unsigned];
  int unsigned next_number = 0;
  int unsigned live [$];
  int unsigned unissued [$];
  int unsigned by_id [64][$];
  int unsigned aw_order [$];
  beat_t w_pending [$];
  int w_index = 0;
  longint cyc = 0;
  longint last_progress = 0;
  int stall_limit = 4000;
  bit stall_reported = 1'b0;

  // counts since reset or since the test cleared them
  longint aw_count = 0;
  longint w_beats = 0;
  longint b_count = 0;
  longint retired_header = 0;
  longint retired_data = 0;
  int unexpected_responses = 0;
  int error_responses = 0;
  longint w_edges [$];
  bit record_w_edges = 1'b0;

  // slot state that the registers show
  int unsigned last_on_slot [64];
  int unsigned last_retired_on_slot [64];
  logic [1:0] last_retired_resp [64];
  logic [63:0] slot_error = '0;
  bit error_recorded [64];
  int unsigned error_number [64];
  logic [63:0] error_address [64];

  initial begin
    for (int s = 0; s < 64; s++) begin
      last_on_slot[s] = NONE;
      last_retired_on_slot[s] = NONE;
      last_retired_resp[s] = 2'b00;
      error_recorded[s] = 1'b0;
      error_number[s] = NONE;
      error_address[s] = '0;
    end
  end

  // test interface

  function automatic int unsigned expect_write(input tlp_t tlp, input bit strict, input longint arrival);
    write_t w;
    int unsigned number;
    number = next_number++;
    w.hdr = tlp.hdr;
    w.data = tlp.data;
    w.key = tlp_key(tlp);
    w.strict = strict;
    w.awaddr = hdr_address(tlp.hdr);
    w.beats = write_beats(tlp.hdr);
    w.credits = data_credits(tlp.hdr);
    w.arrival = arrival;
    w.last_beat = -1;
    w.issued = 1'b0;
    w.aw_edge = -1;
    w.awid = '0;
    w.first_w_edge = -1;
    w.w_done = 1'b0;
    w.retired = 1'b0;
    w.b_edge = -1;
    w.bresp = 2'b00;
    w.dropped = 1'b0;
    writes[number] = w;
    live.push_back(number);
    unissued.push_back(number);
    return number;
  endfunction

  function automatic void set_last_beat(input int unsigned number, input longint edge_number);
    if (writes.exists(number))
      writes[number].last_beat = edge_number;
  endfunction

  function automatic bit quiet();
    return live.size() == 0 && w_pending.size() == 0 && aw_order.size() == 0;
  endfunction

  function automatic void clear_counts();
    unexpected_responses = 0;
    error_responses = 0;
  endfunction

  function automatic void clear_slot_errors(input logic [63:0] mask);
    slot_error = slot_error & ~mask;
  endfunction

  function automatic string describe(input int unsigned number);
    write_t w;
    if (!writes.exists(number))
      return $sformatf("write %0d (unknown)", number);
    w = writes[number];
    if (w.strict)
      return $sformatf("write %0d (requester %04h pasid %0d/%05h addr %h len %0d, IDO clear)", number,
          w.key[15:0], w.key[36], w.key[35:16], w.awaddr, length_dw(w.hdr));
    return $sformatf("write %0d (requester %04h pasid %0d/%05h addr %h len %0d)", number,
        w.key[15:0], w.key[36], w.key[35:16], w.awaddr, length_dw(w.hdr));
  endfunction

  function automatic void remove(ref int unsigned queue [$], input int unsigned number);
    for (int i = 0; i < queue.size(); i++)
      if (queue[i] == number) begin
        queue.delete(i);
        return;
      end
  endfunction

  function automatic void flush();
    foreach (live[i])
      writes[live[i]].dropped = 1'b1;
    live.delete();
    unissued.delete();
    for (int s = 0; s < 64; s++) begin
      by_id[s].delete();
      last_on_slot[s] = NONE;
      error_recorded[s] = 1'b0;
    end
    slot_error = '0;
    aw_order.delete();
    w_pending.delete();
    w_index = 0;
    retired_header = 0;
    retired_data = 0;
    unexpected_responses = 0;
    error_responses = 0;
  endfunction

  // aw

  function automatic void take_aw();
    int unsigned number;
    int found;
    write_t n;
    write_t e;
    logic [5:0] hash;
    found = -1;
    foreach (unissued[i]) begin
      write_t c;
      c = writes[unissued[i]];
      if (c.awaddr == awaddr && c.key == awuser && c.beats == int'(awlen) + 1) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      error($sformatf("AW not expected: id %0d addr %h len %0d user %h", awid, awaddr, awlen, awuser));
      aw_order.push_back(NONE);
      return;
    end
    number = unissued[found];
    unissued.delete(found);
    n = writes[number];

    // fields
    if (awsize != 3'd6 || awburst != 2'b01 || awcache != 4'b0011 || awprot != 3'b010)
      error($sformatf("%s: AW size %0d burst %0d cache %0d prot %0d", describe(number), awsize, awburst,
          awcache, awprot));
    if (awqos != {1'b0, n.hdr[22:20]})
      error($sformatf("%s: awqos %0d, expected %0d", describe(number), awqos, n.hdr[22:20]));
    hash = hash6(n.key);
    if (awid[4:0] != hash[4:0])
      error($sformatf("%s: awid %0d is not in set %0d", describe(number), awid, hash[4:0]));

    // one ID leaves in allocation order
    if (last_on_slot[awid] != NONE && last_on_slot[awid] > number)
      error($sformatf("%s left on ID %0d after younger write %0d", describe(number), awid, last_on_slot[awid]));

    // older writes that this one may not pass
    foreach (live[i]) begin
      if (live[i] >= number)
        break;
      e = writes[live[i]];
      if (!must_follow(e.key, n.key, n.strict))
        continue;
      if (!e.issued) begin
        error($sformatf("%s on ID %0d passed older %s, which has not issued", describe(number), awid,
            describe(live[i])));
      end else if (e.awid != awid) begin
        error($sformatf("%s on ID %0d passed older %s on ID %0d before its response", describe(number),
            awid, describe(live[i]), e.awid));
      end
    end

    writes[number].issued = 1'b1;
    writes[number].aw_edge = cyc;
    writes[number].awid = awid;
    if (last_on_slot[awid] == NONE || last_on_slot[awid] < number)
      last_on_slot[awid] = number;
    by_id[awid].push_back(number);
    aw_order.push_back(number);
    aw_count++;
  endfunction

  // w

  function automatic void report_data(input int unsigned number, input logic [511:0] seen,
      input logic [511:0] expected, input logic [511:0] mask);
    int lanes;
    int first;
    lanes = 0;
    first = -1;
    for (int lane = 0; lane < 16; lane++)
      if ((seen[32*lane +: 32] & mask[32*lane +: 32]) !== (expected[32*lane +: 32] & mask[32*lane +: 32])) begin
        lanes++;
        if (first < 0)
          first = lane;
      end
    error($sformatf("%s beat %0d: wdata differs in %0d DW lanes, first lane %0d reads %08h, expected %08h",
        describe(number), w_index, lanes, first, seen[32*first +: 32] & mask[32*first +: 32],
        expected[32*first +: 32] & mask[32*first +: 32]));
  endfunction

  function automatic void match_w();
    logic [511:0] data;
    logic [63:0] strobe;
    logic [511:0] mask;
    beat_t beat;
    int unsigned number;
    while (w_pending.size() > 0 && aw_order.size() > 0) begin
      beat = w_pending.pop_front();
      number = aw_order[0];
      if (number != NONE) begin
        write_t w;
        w = writes[number];
        if (w_index == 0)
          writes[number].first_w_edge = beat.edge_number;
        w_beat(w.hdr, w.data, w_index, data, strobe);
        mask = strobe_mask(strobe);
        if (beat.strobe !== strobe)
          error($sformatf("%s beat %0d: wstrb %h, expected %h", describe(number), w_index, beat.strobe, strobe));
        else if ((beat.data & mask) !== (data & mask))
          report_data(number, beat.data, data, mask);
        if (beat.last != (w_index == w.beats - 1))
          error($sformatf("%s beat %0d of %0d: wlast %0d", describe(number), w_index, w.beats, beat.last));
      end
      w_index++;
      if (beat.last) begin
        if (number != NONE)
          writes[number].w_done = 1'b1;
        void'(aw_order.pop_front());
        w_index = 0;
      end
    end
  endfunction

  // b

  function automatic void take_b();
    int unsigned number;
    write_t w;
    b_count++;
    if (by_id[bid].size() == 0) begin
      unexpected_responses++;
      return;
    end
    number = by_id[bid].pop_front();
    w = writes[number];
    if (!w.w_done)
      error($sformatf("%s: response before its W burst was checked", describe(number)));
    writes[number].retired = 1'b1;
    writes[number].b_edge = cyc;
    writes[number].bresp = bresp;
    remove(live, number);
    retired_header++;
    retired_data += w.credits;
    last_retired_on_slot[bid] = number;
    last_retired_resp[bid] = bresp;
    if (bresp != 2'b00) begin
      error_responses++;
      if (!slot_error[bid]) begin
        error_recorded[bid] = 1'b1;
        error_number[bid] = number;
        error_address[bid] = w.awaddr;
      end
      slot_error[bid] = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    cyc++;
    if (!rst_n) begin
      flush();
      last_progress = cyc;
    end else begin
      if (awvalid && awready) begin
        take_aw();
        last_progress = cyc;
      end
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        beat.edge_number = cyc;
        w_pending.push_back(beat);
        w_beats++;
        if (record_w_edges)
          w_edges.push_back(cyc);
        last_progress = cyc;
      end
      match_w();
      if (bvalid && bready) begin
        take_b();
        last_progress = cyc;
      end
      if (live.size() == 0)
        last_progress = cyc;
      if (cyc - last_progress > stall_limit && !stall_reported) begin
        stall_reported = 1'b1;
        error($sformatf("no AXI progress for %0d cycles with %0d writes in flight; oldest %s issued %0d",
            stall_limit, live.size(), describe(live[0]), writes[live[0]].issued));
      end
    end
  end

endmodule
