module doris_ido_tb;

  import ido_tb_pkg::*;

  localparam int RESERVED_SET = 31;
  localparam int CASE_WORDS = 48;
  localparam int CASE_LIMIT = 128;
  localparam real SKEW = 0.1;

  // clocks and resets
  real clk_period = 1.25;
  real pclk_period = 10.013;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // ingress
  logic         rx_valid = 1'b0;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [511:0] rx_data = '0;
  logic [127:0] rx_hdr = '0;
  logic         rx_pasid_valid = 1'b0;
  logic [19:0]  rx_pasid = '0;
  logic         rx_ph_credit;
  logic [4:0]   rx_pd_credit;

  // axi
  logic [5:0]   axi_awid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic [36:0]  axi_awuser;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;

  // apb
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // scan, held off
  logic         scan_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic release_next = 1'b0;
  real release_time = 0.0;

  doris_ido dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (rx_valid),
    .rx_sop         (rx_sop),
    .rx_eop         (rx_eop),
    .rx_data        (rx_data),
    .rx_hdr         (rx_hdr),
    .rx_pasid_valid (rx_pasid_valid),
    .rx_pasid       (rx_pasid),
    .rx_ph_credit   (rx_ph_credit),
    .rx_pd_credit   (rx_pd_credit),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awqos      (axi_awqos),
    .axi_awuser     (axi_awuser),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_mode      (scan_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ido_scoreboard u_sb (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awqos   (axi_awqos),
    .awuser  (axi_awuser),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready)
  );

  ido_fabric u_fabric (
    .clk          (clk),
    .rst_n        (rst_n),
    .release_next (release_next),
    .awid         (axi_awid),
    .awaddr       (axi_awaddr),
    .awvalid      (axi_awvalid),
    .awready      (axi_awready),
    .wlast        (axi_wlast),
    .wvalid       (axi_wvalid),
    .wready       (axi_wready),
    .bid          (axi_bid),
    .bresp        (axi_bresp),
    .bvalid       (axi_bvalid),
    .bready       (axi_bready)
  );

  ido_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  ido_port_checks u_checks (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_ph_credit (rx_ph_credit),
    .rx_pd_credit (rx_pd_credit),
    .awid         (axi_awid),
    .awaddr       (axi_awaddr),
    .awlen        (axi_awlen),
    .awsize       (axi_awsize),
    .awburst      (axi_awburst),
    .awcache      (axi_awcache),
    .awprot       (axi_awprot),
    .awqos        (axi_awqos),
    .awuser       (axi_awuser),
    .awvalid      (axi_awvalid),
    .awready      (axi_awready),
    .wdata        (axi_wdata),
    .wstrb        (axi_wstrb),
    .wlast        (axi_wlast),
    .wvalid       (axi_wvalid),
    .wready       (axi_wready),
    .bready       (axi_bready)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned rng = 32'h1;
  int entries = 0;
  int lat64 = 30;
  int lat256 = 160;
  bit force_ido = 1'b0;
  real watchdog_us = 250.0;

  // clocks

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      clk_period = value;
    #1.0;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #1.37;
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // controller model, which sends a queued TLP once it holds its credits and uses a credit in the cycle after its return

  tlp_t tlp_queue [$];
  tlp_t current;
  bit sending = 1'b0;
  int beat_index = 0;
  int gap_left = 0;
  int lead_left = -1;
  int current_outcome = 0;
  int unsigned current_number = 0;
  longint ccyc = 0;
  int since_release = 0;
  int credit_delay = 0;
  longint ph_held = 0;
  longint pd_held = 0;
  longint ph_returned = 0;
  longint pd_returned = 0;
  longint consumed_header = 0;
  longint consumed_data = 0;
  int lost_credits = 0;
  bit credit_excess = 1'b0;
  longint first_credit_edge = -1;
  int expected_outcomes [5];
  int expected_alias = -1;
  bit first_tlp_armed = 1'b0;
  bit reset_noise = 1'b0;
  bit ingress_hold = 1'b0;
  tlp_t first_tlp;
  int unsigned serial = 1;

  // what became of each TLP, by serial
  int unsigned number_of [int unsigned];
  int outcome_of [int unsigned];
  longint sop_of [int unsigned];
  longint eop_of [int unsigned];
  int unsigned sent_serials [$];

  initial
    for (int i = 0; i < 5; i++)
      expected_outcomes[i] = 0;

  function automatic void drive_beat(input tlp_t t, input int beat);
    rx_valid <= 1'b1;
    rx_sop <= beat == 0;
    rx_eop <= beat == t.beats - 1;
    rx_data <= beat < MAX_BEATS ? t.data[512*beat +: 512] : {16{xorshift(t.serial + beat)}};
    if (beat == 0) begin
      rx_hdr <= t.hdr;
      rx_pasid_valid <= t.pasid_valid;
      rx_pasid <= t.pasid;
    end else begin
      rx_hdr <= {4{xorshift(rng + beat)}};
      rx_pasid_valid <= ~t.pasid_valid;
      rx_pasid <= ~t.pasid;
    end
  endfunction

  function automatic void finish_tlp();
    sending = 1'b0;
    eop_of[current.serial] = ccyc + 1;
    expected_outcomes[current_outcome]++;
    if (current_outcome == OUT_FORWARD) begin
      u_sb.set_last_beat(current_number, ccyc + 1);
    end else if (current_outcome != OUT_NO_CREDIT) begin
      consumed_header += 1;
      consumed_data += data_credits(current.hdr);
    end
  endfunction

  function automatic void start_tlp();
    bit credit;
    int need;
    current = tlp_queue.pop_front();
    lead_left = -1;
    need = data_credits(current.hdr);
    credit = ph_held >= 1 && pd_held >= need;
    current_outcome = classify(current.hdr, current.beats, credit);
    if (credit) begin
      ph_held -= 1;
      pd_held -= need;
    end
    outcome_of[current.serial] = current_outcome;
    sop_of[current.serial] = ccyc + 1;
    sent_serials.push_back(current.serial);
    if (current_outcome == OUT_FORWARD) begin
      current_number = u_sb.expect_write(current, !current.hdr[18] && !force_ido, ccyc + 1);
      number_of[current.serial] = current_number;
      if (current.latency > 0 || current.bresp != 2'b00)
        u_fabric.mark(hdr_address(current.hdr), current.latency, current.bresp);
    end
    sending = 1'b1;
    beat_index = 0;
    drive_beat(current, 0);
    if (current.beats == 1)
      finish_tlp();
    else
      gap_left = current.gap;
  endfunction

  always @(posedge clk) begin
    ccyc++;
    rng = xorshift(rng);
    rx_valid <= 1'b0;
    rx_sop <= 1'b0;
    rx_eop <= 1'b0;
    rx_hdr <= {rng, ~rng, rng, ~rng};
    if (!rst_n) begin
      tlp_queue.delete();
      sending = 1'b0;
      lead_left = -1;
      since_release = 0;
      first_credit_edge = -1;
      ph_held = 0;
      pd_held = 0;
      ph_returned = 0;
      pd_returned = 0;
      consumed_header = 0;
      consumed_data = 0;
      credit_excess = 1'b0;
      for (int i = 0; i < 5; i++)
        expected_outcomes[i] = 0;
      if (expected_alias > 0)
        expected_alias = 0;

      // TLP beats while rst_n is low, which the block must ignore
      if (reset_noise) begin
        rx_valid <= 1'b1;
        rx_sop <= rng[0] || rng[1];
        rx_eop <= rng[2];
        rx_data <= {16{rng}};
        rx_hdr <= make_header(rng[3] ? 3'b011 : 3'b010, 5'b00000, 3'd0, rng[4], 1'b0, 10'(rng[12:8]), 16'(rng >> 16),
            8'd0, 4'hF, 4'hF, 64'(rng) << 6);
      end

      // a TLP in the first cycle after reset, which the block must ignore
      if (release_next && first_tlp_armed) begin
        first_tlp_armed = 1'b0;
        drive_beat(first_tlp, 0);
        rx_eop <= 1'b1;
      end
    end else begin
      since_release++;

      // credits
      if (since_release > credit_delay) begin
        if (rx_ph_credit && first_credit_edge < 0)
          first_credit_edge = ccyc;
        ph_held += rx_ph_credit;
        pd_held += rx_pd_credit;
        ph_returned += rx_ph_credit;
        pd_returned += rx_pd_credit;
      end else if (rx_ph_credit || rx_pd_credit != 5'd0) begin
        lost_credits++;
      end

      // an excess stays for every later cycle, so it is reported once until the next rst_n
      if (entries > 0 && !credit_excess) begin
        if (ph_held > entries || pd_held > 16 * entries) begin
          error($sformatf("controller holds %0d header and %0d data credits, more than the %0d and %0d advertised",
              ph_held, pd_held, entries, 16 * entries));
          credit_excess = 1'b1;
        end
        if (ph_returned > entries + u_sb.retired_header + consumed_header) begin
          error($sformatf("header credits returned (%0d) exceed the initial %0d plus retired %0d plus consumed %0d",
              ph_returned, entries, u_sb.retired_header, consumed_header));
          credit_excess = 1'b1;
        end
        if (pd_returned > 16 * entries + u_sb.retired_data + consumed_data) begin
          error($sformatf("data credits returned (%0d) exceed the initial %0d plus retired %0d plus consumed %0d",
              pd_returned, 16 * entries, u_sb.retired_data, consumed_data));
          credit_excess = 1'b1;
        end
      end

      // ingress
      if (!sending) begin
        if (tlp_queue.size() > 0) begin
          if (lead_left < 0)
            lead_left = tlp_queue[0].lead;
          if (lead_left > 0) begin
            lead_left--;
          end else if (!ingress_hold && (tlp_queue[0].without_credit ||
                       (ph_held >= 1 && pd_held >= data_credits(tlp_queue[0].hdr)))) begin
            start_tlp();
          end
        end
      end else if (gap_left > 0) begin
        gap_left--;
      end else begin
        beat_index++;
        drive_beat(current, beat_index);
        if (beat_index == current.beats - 1)
          finish_tlp();
        else
          gap_left = current.gap;
      end
    end
  end

  // small helpers

  function automatic int unsigned random32();
    rng = xorshift(rng);
    return rng;
  endfunction

  function automatic int urange(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random32() % 100 < percent;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void send(input tlp_t t);
    tlp_queue.push_back(t);
  endfunction

  task automatic wait_sent();
    while (tlp_queue.size() > 0 || sending)
      @(posedge clk);
    @(posedge clk);
  endtask

  function automatic bit credits_full();
    return ph_held == entries && pd_held == 16 * entries;
  endfunction

  task automatic drain(input string where, input int limit = 20000);
    int waited;
    wait_sent();
    waited = 0;
    while (!(u_sb.quiet() && u_fabric.quiet()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("%s: %0d writes still in flight after %0d cycles", where, u_sb.live.size(), limit));
    waited = 0;
    while (!credits_full() && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (!credits_full())
      error($sformatf("%s: controller holds %0d of %0d header and %0d of %0d data credits after the block drained",
          where, ph_held, entries, pd_held, 16 * entries));
  endtask

  task automatic wait_issued(input int unsigned tag, input int limit = 5000);
    int waited;
    waited = 0;
    while (waited < limit && !(number_of.exists(tag) && u_sb.writes[number_of[tag]].issued)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("TLP %0d not issued in %0d cycles", tag, limit));
  endtask

  task automatic wait_retired(input int unsigned tag, input int limit = 5000);
    int waited;
    waited = 0;
    while (waited < limit && !(number_of.exists(tag) && u_sb.writes[number_of[tag]].retired)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("TLP %0d not retired in %0d cycles", tag, limit));
  endtask

  // until the fabric holds that many responses that are due
  task automatic wait_held(input int count, input int limit = 2000);
    int waited;
    waited = 0;
    while (u_fabric.due_count() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_fabric.due_count() < count)
      error($sformatf("%0d of %0d responses held at the fabric after %0d cycles", u_fabric.due_count(), count, limit));
  endtask

  function automatic longint aw_edge_of(input int unsigned tag);
    return number_of.exists(tag) ? u_sb.writes[number_of[tag]].aw_edge : -1;
  endfunction

  function automatic longint b_edge_of(input int unsigned tag);
    return number_of.exists(tag) && u_sb.writes[number_of[tag]].retired ? u_sb.writes[number_of[tag]].b_edge : -1;
  endfunction

  function automatic int awid_of(input int unsigned tag);
    return number_of.exists(tag) && u_sb.writes[number_of[tag]].issued ? int'(u_sb.writes[number_of[tag]].awid) : -1;
  endfunction

  // streams

  bit key_used [logic [36:0]];
  logic [31:0] set_busy = 32'h8000_0000;

  function automatic void fresh_sets();
    set_busy = '0;
    set_busy[RESERVED_SET] = 1'b1;
  endfunction

  function automatic bit sets_left();
    return set_busy != '1;
  endfunction

  function automatic stream_t new_stream(input int set, input int way_bit, input bit pasid_valid);
    stream_t s;
    logic [36:0] key;
    logic [5:0] hash;
    int unsigned start;
    start = random32();
    if (set < 0 && !sets_left())
      fresh_sets();
    s.pasid_valid = pasid_valid;
    s.pasid = pasid_valid ? random32() : 20'd0;
    for (int i = 0; i < 65536; i++) begin
      s.requester = 16'(start + i);
      key = stream_key(s.pasid_valid, s.pasid, s.requester);
      hash = hash6(key);
      if (key_used.exists(key))
        continue;
      if ((set >= 0 && hash[4:0] != 5'(set)) || (set < 0 && set_busy[hash[4:0]]))
        continue;
      if (way_bit >= 0 && hash[5] != 1'(way_bit))
        continue;
      key_used[key] = 1'b1;
      set_busy[hash[4:0]] = 1'b1;
      return s;
    end
    error("no requester ID fits the set");
    return s;
  endfunction

  // the same requester with a PASID, for a stream without one
  function automatic stream_t partner(input stream_t s);
    stream_t p;
    logic [36:0] key;
    logic [5:0] hash;
    p.requester = s.requester;
    p.pasid_valid = 1'b1;
    if (!sets_left())
      fresh_sets();
    for (int i = 0; i < 4096; i++) begin
      p.pasid = 20'(random32());
      key = stream_key(p.pasid_valid, p.pasid, p.requester);
      hash = hash6(key);
      if (!key_used.exists(key) && hash[4:0] != 5'(RESERVED_SET) && (!set_busy[hash[4:0]] || i > 2048)) begin
        key_used[key] = 1'b1;
        set_busy[hash[4:0]] = 1'b1;
        return p;
      end
    end
    error("no partner stream");
    return p;
  endfunction

  function automatic int set_of(input stream_t s);
    logic [5:0] hash;
    hash = hash6(stream_key(s.pasid_valid, s.pasid, s.requester));
    return int'(hash[4:0]);
  endfunction

  function automatic int alias_slot_of(input stream_t s);
    return int'(hash6(stream_key(s.pasid_valid, s.pasid, s.requester)));
  endfunction

  // TLPs

  function automatic tlp_t make_tlp(input stream_t s, input int length, input int offset, input bit ido,
      input int line_step = 1);
    tlp_t t;
    logic [63:0] address;
    int line_max;
    int room;
    bit four_dw;
    logic [31:0] noise;
    four_dw = chance(75);
    room = 4096 - 4 * length - 4 * offset;
    line_max = room < 0 ? 0 : room / 64;
    address = '0;
    address[31:12] = 20'(serial);
    address[11:0] = 12'((urange(0, line_max) / line_step) * line_step * 64 + 4 * offset);
    if (four_dw)
      address[47:32] = 16'(random32() | 1);
    t.serial = serial++;
    t.hdr = make_header(four_dw ? 3'b011 : 3'b010, 5'b00000, 3'(random32()), ido, 1'b0, 10'(length),
        s.requester, 8'(random32()), length == 1 ? 4'h0 : 4'hF, 4'hF, address);

    // fields that the block does not use: T9, T8, LN, TH, TD, Attr[1:0], AT, PH and the unused fourth DW
    noise = random32();
    t.hdr[23] = noise[0];
    t.hdr[19] = noise[1];
    t.hdr[17:15] = noise[4:2];
    t.hdr[13:10] = noise[8:5];
    if (four_dw)
      t.hdr[97:96] = noise[10:9];
    else
      t.hdr[127:96] = random32();
    if (!four_dw)
      t.hdr[65:64] = noise[12:11];
    t.pasid_valid = s.pasid_valid;
    t.pasid = s.pasid_valid ? s.pasid : 20'(random32());
    t.data = make_payload(t.serial);
    t.beats = (length + 15) / 16;
    t.gap = 0;
    t.lead = 0;
    t.without_credit = 1'b0;
    t.latency = 0;
    t.bresp = 2'b00;
    return t;
  endfunction

  function automatic tlp_t with_address(input tlp_t t, input logic [63:0] address);
    if (t.hdr[29]) begin
      t.hdr[95:64] = address[63:32];
      t.hdr[127:98] = address[31:2];
    end else begin
      t.hdr[95:66] = address[31:2];
    end
    return t;
  endfunction

  function automatic tlp_t random_enables(input tlp_t t);
    if (length_dw(t.hdr) == 1) begin
      t.hdr[35:32] = 4'(random32());
      t.hdr[39:36] = 4'h0;
    end else begin
      t.hdr[35:32] = 4'(urange(1, 15));
      t.hdr[39:36] = 4'(urange(1, 15));
    end
    return t;
  endfunction

  function automatic tlp_t random_write(input stream_t s, input int ido_pct);
    int length;
    int offset;
    tlp_t t;
    case (urange(0, 5))
      0: length = 1;
      1: length = urange(2, 15);
      2: length = 16;
      3: length = urange(17, 63);
      default: length = 64;
    endcase
    offset = chance(50) ? 0 : urange(0, 15);
    t = make_tlp(s, length, offset, chance(ido_pct));
    if (chance(30))
      t = random_enables(t);
    if (chance(10))
      t.gap = urange(1, 3);
    if (chance(5))
      t.lead = urange(1, 20);
    return t;
  endfunction

  // a TLP that the block consumes without a write: unsupported, malformed or poisoned
  function automatic tlp_t bad_tlp(input stream_t s, input int kind);
    tlp_t t;
    logic [63:0] address;
    t = make_tlp(s, 16, 0, 1'b1);
    case (kind)
      0: begin
        t.hdr[31:29] = 3'b001;
        t.beats = 1;
      end
      1: t.hdr[28:24] = 5'b00100;
      2: t.hdr[28:24] = 5'b10000;
      3: begin
        t.hdr[9:0] = 10'd0;
        t.beats = 1;
      end
      4: begin
        t.hdr[9:0] = 10'd65;
        t.beats = 5;
      end
      5: begin
        address = hdr_address(t.hdr);
        address[11:0] = 12'hFE0;
        t = with_address(t, address);
      end
      6: t.hdr[39:36] = 4'h0;
      7: t.beats = 2;
      8: begin
        t = make_tlp(s, 40, 0, 1'b1);
        t.beats = 2;
      end
      9: t.hdr[14] = 1'b1;
      default: begin
        t = make_tlp(s, 1, 0, 1'b1);
        t.hdr[39:36] = 4'h3;
      end
    endcase
    return t;
  endfunction

  // apb

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    u_apb.request(1'b0, address, 32'd0, 4'h0);
    if (u_apb.last_status != 0 || u_apb.last_error)
      error($sformatf("APB read of %03h: status %0d pslverr %0d", address, u_apb.last_status, u_apb.last_error));
    data = u_apb.last_rdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    u_apb.request(1'b1, address, data, strobe);
    if (u_apb.last_status != 0 || u_apb.last_error)
      error($sformatf("APB write of %03h: status %0d pslverr %0d", address, u_apb.last_status, u_apb.last_error));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic read_idle(output logic [63:0] idle);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_SLOT_IDLE_LO, low);
    reg_read(REG_SLOT_IDLE_HI, high);
    idle = {high, low};
  endtask

  task automatic expect_idle(input logic [63:0] expected, input string what);
    logic [63:0] idle;
    read_idle(idle);
    if (idle !== expected)
      error($sformatf("%s: SLOT_IDLE %016h, expected %016h", what, idle, expected));
  endtask

  task automatic read_rows(input int slot, output logic [63:0] alloc_row, output logic [63:0] retire_row);
    logic [31:0] value;
    reg_write(REG_SLOT_SEL, 32'(slot));
    reg_read(REG_ALLOC_ROW_LO, value);
    alloc_row[31:0] = value;
    reg_read(REG_ALLOC_ROW_HI, value);
    alloc_row[63:32] = value;
    reg_read(REG_RETIRE_ROW_LO, value);
    retire_row[31:0] = value;
    reg_read(REG_RETIRE_ROW_HI, value);
    retire_row[63:32] = value;
  endtask

  task automatic set_force_ido(input bit value);
    reg_write(REG_CTRL, {31'd0, value});
    force_ido = value;
  endtask

  // rising edges of clk after now, up to and including the given time
  function automatic int clk_edges_until(input real at);
    return int'($floor((at - 1.0) / clk_period) - $floor(($realtime - 1.0) / clk_period));
  endfunction

  // an access that lets the held responses, or else the held TLPs, go just after a clk edge, counted from the last
  // one at or before the pclk edge that ends the setup phase; counted from psel instead, the crossing would move the
  // core's cycle of the access by one from try to try
  task automatic access_meeting(input bit write, input logic [11:0] address, input logic [31:0] data, input int edges,
      input bit responses, output logic [31:0] value);
    fork
      u_apb.request(write, address, data, 4'hF);
      begin
        real setup_end;
        wait (apb_psel === 1'b1);
        setup_end = $realtime - SKEW + pclk_period;
        repeat (clk_edges_until(setup_end) + edges) @(posedge clk);
        #(SKEW);
        if (responses)
          u_fabric.hold = 1'b0;
        else
          ingress_hold = 1'b0;
      end
    join
    if (u_apb.last_status != 0 || u_apb.last_error)
      error($sformatf("APB %0s of %03h: status %0d pslverr %0d", write ? "write" : "read", address, u_apb.last_status,
          u_apb.last_error));
    value = u_apb.last_rdata;
  endtask

  // counters and error bits against the model, then cleared
  task automatic check_counters(input string where);
    logic [11:0] address [7];
    int expected [7];
    logic [31:0] value;
    logic [5:0] status;
    logic [63:0] slot_errors;
    address = '{REG_CNT_MALFORMED, REG_CNT_UNSUPPORTED, REG_CNT_POISONED, REG_CNT_NO_CREDIT,
        REG_CNT_UNEXPECTED, REG_CNT_ERROR, REG_CNT_ALIAS};
    expected = '{expected_outcomes[OUT_MALFORMED], expected_outcomes[OUT_UNSUPPORTED],
        expected_outcomes[OUT_POISONED], expected_outcomes[OUT_NO_CREDIT], u_sb.unexpected_responses,
        u_sb.error_responses, expected_alias};
    status = '0;
    for (int i = 0; i < 6; i++)
      status[i] = expected[i] != 0;
    for (int i = 0; i < 7; i++) begin
      reg_read(address[i], value);
      if (i < 6 || expected_alias >= 0)
        if (value !== 32'(expected[i] > 65535 ? 65535 : expected[i]))
          error($sformatf("%s: counter %03h reads %0d, expected %0d", where, address[i], value, expected[i]));
    end
    reg_read(REG_ERR_STATUS, value);
    if (value !== {26'd0, status})
      error($sformatf("%s: ERR_STATUS reads %08h, expected %08h", where, value, {26'd0, status}));
    slot_errors = u_sb.slot_error;
    reg_read(REG_SLOT_ERR_LO, value);
    if (value !== slot_errors[31:0])
      error($sformatf("%s: SLOT_ERR_LO reads %08h, expected %08h", where, value, slot_errors[31:0]));
    reg_read(REG_SLOT_ERR_HI, value);
    if (value !== slot_errors[63:32])
      error($sformatf("%s: SLOT_ERR_HI reads %08h, expected %08h", where, value, slot_errors[63:32]));
    clear_counters();
  endtask

  task automatic clear_counters();
    logic [11:0] address [7];
    address = '{REG_CNT_MALFORMED, REG_CNT_UNSUPPORTED, REG_CNT_POISONED, REG_CNT_NO_CREDIT,
        REG_CNT_UNEXPECTED, REG_CNT_ERROR, REG_CNT_ALIAS};
    for (int i = 0; i < 7; i++)
      reg_write(address[i], random32());
    reg_write(REG_ERR_STATUS, 32'h3F);
    reg_write(REG_SLOT_ERR_LO, 32'hFFFF_FFFF);
    reg_write(REG_SLOT_ERR_HI, 32'hFFFF_FFFF);
    for (int i = 0; i < 5; i++)
      expected_outcomes[i] = 0;
    u_sb.clear_counts();
    u_sb.clear_slot_errors('1);
    if (expected_alias > 0)
      expected_alias = 0;
  endtask

  task automatic check_quiet_state(input string where);
    expect_reg(REG_STATUS, 32'h0000_0100, {where, ", STATUS"});
    expect_idle('1, where);
  endtask

  // resets

  task automatic release_core();
    @(negedge clk);
    release_next = 1'b1;
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    release_next = 1'b0;
    release_time = $realtime;
  endtask

  // a wait that does not end on a rising edge of clk, so that an asynchronous change is not sampled at once
  task automatic settle(input real delay);
    real at;
    real phase;
    at = $realtime + delay;
    phase = at - 1.0 - clk_period * $floor((at - 1.0) / clk_period);
    if (phase < 0.05)
      delay = delay + 0.1;
    else if (phase > clk_period - 0.05)
      delay = delay + 0.2;
    #(delay);
  endtask

  task automatic assert_core();
    settle(0.1 + clk_period * 0.8 * real'(random32() % 1000) / 1000.0);
    rst_n = 1'b0;
  endtask

  task automatic core_reset(input int pclk_cycles = 4);
    assert_core();
    repeat (pclk_cycles) @(posedge pclk);
    release_core();
  endtask

  task automatic apb_reset(input int pclk_cycles = 4);
    #(0.1 + pclk_period * 0.1 * real'(random32() % 1000) / 1000.0);
    presetn = 1'b0;
    repeat (pclk_cycles) @(posedge pclk);
    #(SKEW);
    presetn = 1'b1;
  endtask

  task automatic wait_credits(input string where);
    int waited;
    waited = 0;
    while (!credits_full() && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!credits_full())
      error($sformatf("%s: %0d of %0d header and %0d of %0d data credits arrived", where, ph_held, entries,
          pd_held, 16 * entries));
  endtask

  task automatic boot();
    logic [31:0] value;
    #0.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    #60.0;
    @(posedge pclk);
    #(SKEW);
    presetn = 1'b1;
    release_core();

    // the APB side sees the core out of reset after its own synchronizer
    repeat (4) @(posedge pclk);
    reg_read(REG_ID, value);
    if (value !== ID_VALUE)
      error($sformatf("ID reads %08h", value));
    reg_read(REG_CONFIG, value);
    entries = int'(value[7:0]);
    if (entries < 32 || entries > 64 || value[31:8] !== 24'h00_40_10) begin
      error($sformatf("CONFIG reads %08h", value));
      if (entries < 32 || entries > 64)
        entries = 48;
    end
    u_checks.entries = entries;
    lat64 = 30 * entries / 48;
    lat256 = 160 * entries / 48;
    u_fabric.latency = lat64;
    wait_credits("after the first reset");
    expect_reg(REG_STATUS, 32'h0000_0100, "STATUS after reset");
  endtask

  // rate over a window of writes that follow a warm-up
  task automatic measure_rate(input stream_t streams [], input int length, input int offset, input int line_step,
      input int warm, input int window, input int tail, output real ingress_pct, output real w_pct);
    int unsigned first;
    longint start;
    longint stop;
    longint in_beats;
    longint w_count;
    int total;
    first = sent_serials.size();
    total = warm + window + tail;
    u_sb.w_edges.delete();
    u_sb.record_w_edges = 1'b1;
    for (int i = 0; i < total; i++)
      send(make_tlp(streams[i % streams.size()], length, offset, 1'b1, line_step));
    drain("rate run", 40000);
    u_sb.record_w_edges = 1'b0;
    start = sop_of[sent_serials[first + warm]];
    stop = sop_of[sent_serials[first + warm + window]];
    in_beats = 0;
    for (int i = warm; i < warm + window; i++)
      in_beats += (length + 15) / 16;
    w_count = 0;
    foreach (u_sb.w_edges[i])
      if (u_sb.w_edges[i] >= start && u_sb.w_edges[i] < stop)
        w_count++;
    ingress_pct = 100.0 * real'(in_beats) / real'(stop - start);
    w_pct = 100.0 * real'(w_count) / real'(stop - start);
  endtask

  function automatic real lesser(input real a, input real b);
    return a < b ? a : b;
  endfunction

  // workload

  task automatic test_workload();
    stream_t streams [];
    int longest;
    int one;
    real in64;
    real w64;
    real in256;
    real w256;
    tlp_t t;
    streams = new [16];
    for (int i = 0; i < 16; i++)
      streams[i] = new_stream(2 * i, int'(random32() % 2), i % 4 == 3);

    // idle issue latency, each write alone in the block on idle channels
    longest = 0;
    for (int i = 0; i < 16; i++) begin
      case (i % 4)
        0: t = make_tlp(streams[i], 16, 0, 1'b1);
        1: t = make_tlp(streams[i], 1, urange(0, 15), 1'b1);
        2: t = make_tlp(streams[i], 8, urange(0, 8), 1'b0);
        default: t = make_tlp(streams[i], 16 * (1 + i / 4), 0, 1'b1);
      endcase
      send(t);
      drain("idle write");
      if (number_of.exists(t.serial)) begin
        longint aw;
        longint w;
        aw = u_sb.writes[number_of[t.serial]].aw_edge;
        w = u_sb.writes[number_of[t.serial]].first_w_edge;
        one = int'((aw > w ? aw : w) - eop_of[t.serial]);
        if (one > longest)
          longest = one;
      end
    end
    $display("FIGURE idle_issue_cycles %0d", longest);
    if (longest > 12)
      error($sformatf("idle issue latency %0d cycles, over the 12 allowed", longest));

    // 64-byte writes at line rate
    u_fabric.latency = lat64;
    measure_rate(streams, 16, 0, 1, 200, 2200, 100, in64, w64);
    $display("FIGURE rate_64b_pct %0.2f", lesser(in64, w64));
    $display("rate_64b: ingress %0.2f%%, W channel %0.2f%%, response latency %0d cycles", in64, w64, lat64);

    // 256-byte writes at line rate
    u_fabric.latency = lat256;
    measure_rate(streams, 64, 0, 4, 100, 2000, 60, in256, w256);
    $display("FIGURE rate_256b_pct %0.2f", lesser(in256, w256));
    $display("rate_256b: ingress %0.2f%%, W channel %0.2f%%, response latency %0d cycles", in256, w256, lat256);

    if (lesser(in64, w64) < 100.0)
      error($sformatf("64-byte writes ran at %0.2f%% of line rate", lesser(in64, w64)));
    if (lesser(in256, w256) < 100.0)
      error($sformatf("256-byte writes ran at %0.2f%% of line rate", lesser(in256, w256)));
    u_fabric.latency = lat64;
    check_counters("workload");
    check_quiet_state("workload");
  endtask

  // ordering

  task automatic back_to_back(input stream_t s, input bit ido, input string what);
    int unsigned tags [$];
    tlp_t t;
    for (int i = 0; i < 32; i++) begin
      t = make_tlp(s, 1, urange(0, 15), ido);
      tags.push_back(t.serial);
      send(t);
    end
    drain(what);
    for (int i = 1; i < 32; i++)
      if (aw_edge_of(tags[i]) != aw_edge_of(tags[i-1]) + 1) begin
        error($sformatf("%s: write %0d of one stream issued %0d cycles after the one ahead, expected 1", what, i,
            aw_edge_of(tags[i]) - aw_edge_of(tags[i-1])));
        break;
      end
  endtask

  task automatic stream_rate(input stream_t s, input string what);
    int unsigned first;
    longint start;
    longint stop;
    longint w_count;
    real rate;
    first = sent_serials.size();
    u_sb.w_edges.delete();
    u_sb.record_w_edges = 1'b1;
    for (int i = 0; i < 400; i++)
      send(make_tlp(s, 16, 0, 1'b0));
    drain(what);
    u_sb.record_w_edges = 1'b0;
    start = sop_of[sent_serials[first + 50]];
    stop = sop_of[sent_serials[first + 350]];
    w_count = 0;
    foreach (u_sb.w_edges[i])
      if (u_sb.w_edges[i] >= start && u_sb.w_edges[i] < stop)
        w_count++;
    rate = lesser(100.0 * 300.0 / real'(stop - start), 100.0 * real'(w_count) / real'(stop - start));
    $display("%s: %0.2f%% of line rate", what, rate);
    if (rate < 95.0)
      error($sformatf("%s ran at %0.2f%% of line rate, expected near 100%%", what, rate));
  endtask

  // P is slow, Q has IDO clear and must wait for P's response unless force_ido is set, and the R writes pass P
  task automatic passing(input bit forced, input string what);
    stream_t a;
    stream_t b;
    tlp_t p;
    tlp_t q;
    tlp_t r;
    int unsigned r_tags [$];
    logic [31:0] value;
    logic [63:0] idle;
    int slot_p;
    a = new_stream(-1, -1, 1'b0);
    b = new_stream(-1, -1, 1'b1);
    p = make_tlp(a, 16, 0, 1'b1);
    p.latency = 700;
    q = make_tlp(b, 16, 0, 1'b0);
    send(p);
    send(q);
    for (int i = 0; i < 8; i++) begin
      r = make_tlp(new_stream(-1, -1, chance(50)), urange(1, 64), urange(0, 15), 1'b1);
      r_tags.push_back(r.serial);
      send(r);
    end
    foreach (r_tags[i])
      wait_retired(r_tags[i]);
    if (!forced) begin
      cycles(20);
      reg_read(REG_STATUS, value);
      if (b_edge_of(p.serial) < 0 && value[6:0] != 7'd2)
        error($sformatf("%s: STATUS shows %0d writes in flight, expected 2", what, value[6:0]));
      read_idle(idle);
      slot_p = awid_of(p.serial);
      if (b_edge_of(p.serial) < 0 && (slot_p < 0 || idle[slot_p] !== 1'b0 || $countones(~idle) != 2))
        error($sformatf("%s: SLOT_IDLE %016h with P on slot %0d and Q waiting", what, idle, slot_p));
    end
    drain(what);
    foreach (r_tags[i])
      if (aw_edge_of(r_tags[i]) > b_edge_of(p.serial))
        error($sformatf("%s: IDO write %0d did not pass the slow write", what, i));
    if (!forced && aw_edge_of(q.serial) <= b_edge_of(p.serial))
      error($sformatf("%s: IDO-clear write issued at %0d, before the older write's response at %0d", what,
          aw_edge_of(q.serial), b_edge_of(p.serial)));
    if (forced && aw_edge_of(q.serial) > b_edge_of(p.serial))
      error($sformatf("%s: with force_ido the IDO-clear write still waited for the older response", what));
  endtask

  task automatic mixed_pasid();
    stream_t plain;
    stream_t with_pasid;
    tlp_t w1;
    tlp_t w2;
    tlp_t w3;
    tlp_t w4;
    plain = new_stream(-1, -1, 1'b0);
    with_pasid = partner(plain);
    w1 = make_tlp(plain, 16, 0, 1'b1);
    w1.latency = 500;
    w2 = make_tlp(with_pasid, 32, 3, 1'b1);
    w3 = make_tlp(new_stream(-1, -1, 1'b0), 16, 0, 1'b1);
    w4 = make_tlp(plain, 1, 0, 1'b1);
    send(w1);
    send(w2);
    send(w3);
    send(w4);
    drain("mixed PASID");
    if (aw_edge_of(w2.serial) <= b_edge_of(w1.serial))
      error("mixed PASID: a PASID write passed the same requester's write without PASID");
    if (aw_edge_of(w3.serial) >= b_edge_of(w1.serial))
      error("mixed PASID: another requester's IDO write did not pass the stalled write");

    // the other way round
    w1 = make_tlp(with_pasid, 16, 0, 1'b1);
    w1.latency = 400;
    w2 = make_tlp(plain, 16, 0, 1'b1);
    send(w1);
    send(w2);
    drain("mixed PASID, PASID first");
    if (aw_edge_of(w2.serial) <= b_edge_of(w1.serial))
      error("mixed PASID: a write without PASID passed the same requester's PASID write");
  endtask

  task automatic new_stream_pair();
    stream_t b;
    stream_t d;
    stream_t e;
    stream_t f;
    tlp_t t1;
    tlp_t t2;
    tlp_t t3;
    int set_b;
    int set_d;
    logic [5:0] hash;

    // a new stream's two writes on consecutive headers share the claimed slot (R1)
    set_b = 3;
    b = new_stream(set_b, -1, 1'b0);
    t1 = make_tlp(b, 1, 0, 1'b1);
    t1.latency = 300;
    t2 = make_tlp(b, 1, 0, 1'b1);
    send(t1);
    send(t2);
    drain("R1 back-to-back new stream");
    if (awid_of(t1.serial) != set_b || awid_of(t2.serial) != set_b)
      error($sformatf("R1: new stream wrote on IDs %0d and %0d, expected both on %0d", awid_of(t1.serial),
          awid_of(t2.serial), set_b));

    // a claim that overwrites a tag makes the old key miss on the next header
    set_d = 5;
    d = new_stream(set_d, -1, 1'b1);
    e = new_stream(set_d, -1, 1'b0);
    t1 = make_tlp(d, 16, 0, 1'b1);
    send(t1);
    drain("R1 first tag");
    if (awid_of(t1.serial) != set_d)
      error($sformatf("R1: first stream of set %0d on ID %0d", set_d, awid_of(t1.serial)));
    t1 = make_tlp(e, 1, 0, 1'b1);
    t1.latency = 400;
    t2 = make_tlp(d, 1, 0, 1'b1);
    t2.latency = 400;
    f = new_stream(set_d, -1, 1'b1);
    t3 = make_tlp(f, 1, 0, 1'b1);
    t3.lead = 2;
    send(t1);
    send(t2);
    send(t3);
    drain("R1 overwritten tag");
    hash = hash6(stream_key(f.pasid_valid, f.pasid, f.requester));
    if (awid_of(t1.serial) != set_d || awid_of(t2.serial) != 32 + set_d)
      error($sformatf("R1: new stream on ID %0d and the overwritten stream on ID %0d, expected %0d and %0d",
          awid_of(t1.serial), awid_of(t2.serial), set_d, 32 + set_d));
    if (awid_of(t3.serial) != int'(hash))
      error($sformatf("R1: third stream of a full set on ID %0d, expected alias slot %0d", awid_of(t3.serial), hash));
    if (expected_alias >= 0)
      expected_alias++;
  endtask

  task automatic three_streams();
    stream_t a;
    stream_t b;
    stream_t c;
    stream_t g;
    tlp_t a1;
    tlp_t b1;
    tlp_t c1;
    tlp_t c2;
    tlp_t g1;
    tlp_t c3;
    tlp_t a2;
    int s;

    // A and B hold the ways and C joins A's slot as an alias, so after B retires C must not claim (R2)
    s = 9;
    a = new_stream(s, -1, 1'b0);
    b = new_stream(s, -1, 1'b1);
    c = new_stream(s, 0, 1'b0);
    g = new_stream(s, 1, 1'b0);
    a1 = make_tlp(a, 16, 0, 1'b1);
    a1.latency = 900;
    b1 = make_tlp(b, 16, 0, 1'b1);
    b1.latency = 100;
    c1 = make_tlp(c, 16, 0, 1'b1);
    c1.latency = 900;
    send(a1);
    send(b1);
    send(c1);
    wait_retired(b1.serial);
    cycles(10);
    c2 = make_tlp(c, 16, 0, 1'b1);
    c2.latency = 50;
    g1 = make_tlp(g, 16, 0, 1'b1);
    g1.latency = 50;
    send(c2);
    send(g1);
    drain("R2 three streams");
    if (awid_of(a1.serial) != s || awid_of(b1.serial) != 32 + s)
      error($sformatf("R2: first two streams on IDs %0d and %0d", awid_of(a1.serial), awid_of(b1.serial)));
    if (awid_of(c1.serial) != s || awid_of(c2.serial) != s)
      error($sformatf("R2: aliased stream on IDs %0d and %0d, expected both on %0d", awid_of(c1.serial),
          awid_of(c2.serial), s));
    if (awid_of(g1.serial) != 32 + s)
      error($sformatf("R2: new stream of a flagged set on ID %0d, expected alias slot %0d", awid_of(g1.serial), 32 + s));
    if (expected_alias >= 0)
      expected_alias += 3;

    // once the set drains the flags are clear and claims start again
    c3 = make_tlp(c, 16, 0, 1'b1);
    c3.latency = 200;
    a2 = make_tlp(a, 16, 0, 1'b1);
    send(c3);
    send(a2);
    drain("R2 after the drain");
    if (awid_of(c3.serial) != s || awid_of(a2.serial) != 32 + s)
      error($sformatf("R2: after the drain, claims on IDs %0d and %0d, expected %0d and %0d", awid_of(c3.serial),
          awid_of(a2.serial), s, 32 + s));
  endtask

  // in eight sets at once, A and B hold both ways and C joins one as an alias; after the other way drains, the
  // flag must still send C and a new stream G to C's slot instead of a claim of the idle way
  task automatic alias_sets(input int first_set, input int parity);
    stream_t c [8];
    stream_t g [8];
    tlp_t held [8][3];
    tlp_t c2 [8];
    tlp_t g1 [8];
    tlp_t other [8];
    int way [8];
    int set;
    int slot;
    for (int i = 0; i < 8; i++) begin
      set = first_set + i;
      way[i] = (set + parity) % 2;
      c[i] = new_stream(set, way[i], chance(50));
      g[i] = new_stream(set, way[i], chance(50));
      held[i][0] = make_tlp(new_stream(set, -1, chance(50)), 16, 0, 1'b1);
      held[i][1] = make_tlp(new_stream(set, -1, chance(50)), 16, 0, 1'b1);
      held[i][2] = make_tlp(c[i], urange(1, 16), 0, 1'b1);
      held[i][0].latency = way[i] == 0 ? 500 : 20;
      held[i][1].latency = way[i] == 1 ? 500 : 20;
      held[i][2].latency = 500;
      for (int k = 0; k < 3; k++)
        send(held[i][k]);
    end
    for (int i = 0; i < 8; i++)
      wait_retired(held[i][1 - way[i]].serial);
    cycles(10);

    // each pair follows a claim in an idle set outside the eight
    for (int i = 0; i < 8; i++) begin
      other[i] = make_tlp(new_stream((first_set + 8 + i) % 32, -1, chance(50)), 1, 0, 1'b1);
      c2[i] = make_tlp(c[i], urange(1, 16), 0, 1'b1);
      g1[i] = make_tlp(g[i], 16, 0, 1'b1);
      send(other[i]);
      send(c2[i]);
      send(g1[i]);
    end
    drain("aliases in many sets");
    for (int i = 0; i < 8; i++) begin
      set = first_set + i;
      slot = 32 * way[i] + set;
      if (awid_of(held[i][0].serial) != set || awid_of(held[i][1].serial) != 32 + set)
        error($sformatf("aliases in many sets: new streams of set %0d on IDs %0d and %0d", set,
            awid_of(held[i][0].serial), awid_of(held[i][1].serial)));
      if (awid_of(held[i][2].serial) != slot || awid_of(c2[i].serial) != slot || awid_of(g1[i].serial) != slot)
        error($sformatf("aliases in many sets: set %0d with a flag on slot %0d, aliases on IDs %0d, %0d and %0d", set,
            slot, awid_of(held[i][2].serial), awid_of(c2[i].serial), awid_of(g1[i].serial)));
      if (awid_of(other[i].serial) != (set + 8) % 32)
        error($sformatf("aliases in many sets: new stream of idle set %0d on ID %0d", (set + 8) % 32,
            awid_of(other[i].serial)));
      if (sop_of[g1[i].serial] > b_edge_of(held[i][2].serial))
        error($sformatf("aliases in many sets: set %0d drained before its last new stream came", set));
    end
    if (expected_alias >= 0)
      expected_alias += 24;
  endtask

  task automatic random_traffic(input int count, input int ido_pct, input int bad_pct, input int slow_pct,
      input int error_pct);
    stream_t pool [];
    tlp_t t;
    pool = new [14];
    for (int i = 0; i < 4; i++)
      pool[i] = new_stream(12, -1, chance(50));
    for (int i = 4; i < 10; i++)
      pool[i] = new_stream(-1, -1, i < 6 ? 1'b0 : chance(50));
    pool[10] = partner(pool[4]);
    pool[11] = partner(pool[5]);
    pool[12] = new_stream(13, -1, 1'b0);
    pool[13] = new_stream(13, -1, 1'b1);
    for (int i = 0; i < count; i++) begin
      if (chance(bad_pct)) begin
        t = bad_tlp(pool[urange(0, 13)], urange(0, 10));
      end else begin
        t = random_write(pool[urange(0, 13)], ido_pct);
        if (chance(slow_pct))
          t.latency = urange(200, 600);
        if (chance(error_pct))
          t.bresp = chance(50) ? 2'b10 : 2'b11;
      end
      send(t);
    end
  endtask

  // writes that all became ready during a stall leave oldest first
  task automatic oldest_first();
    int unsigned tags [$];
    tlp_t t;
    u_fabric.aw_hold = 400;
    u_fabric.w_hold = 400;
    for (int i = 0; i < 24; i++) begin
      t = make_tlp(new_stream(-1, -1, chance(50)), 16 * urange(1, 4), 0, 1'b1);
      tags.push_back(t.serial);
      send(t);
    end
    drain("oldest first");
    for (int i = 1; i < 24; i++)
      if (aw_edge_of(tags[i]) <= aw_edge_of(tags[i-1])) begin
        error($sformatf("oldest first: write %0d of 24 issued before the older write %0d, both ready during the stall",
            i, i - 1));
        break;
      end
  endtask

  // the older of two writes on one slot, held in entries 15 and 38, retires alone on its response even though
  // the younger one has already issued
  task automatic distant_pair();
    stream_t s;
    stream_t others [4];
    tlp_t first;
    tlp_t second;
    tlp_t t;
    logic [31:0] value;
    int younger;
    int slot;
    younger = entries > 38 ? 38 : entries - 1;
    s = new_stream(-1, -1, 1'b0);
    for (int i = 0; i < 4; i++)
      others[i] = new_stream((set_of(s) + 1 + i) % RESERVED_SET, -1, chance(50));

    // entries below the first write
    for (int i = 0; i < 15; i++) begin
      t = make_tlp(others[i % 4], 1, urange(0, 15), 1'b1);
      t.latency = 1500;
      send(t);
    end
    first = make_tlp(s, 16, 0, 1'b1);
    first.latency = 1200;
    send(first);
    wait_issued(first.serial);
    slot = awid_of(first.serial);
    reg_write(REG_SLOT_SEL, 32'(slot));
    reg_read(REG_ALLOC_ROW_HI, value);
    if (value[22:17] != 6'd15)
      error($sformatf("distant pair: first write in entry %0d, expected 15", value[22:17]));

    // entries between, then the second write
    for (int i = 16; i < younger; i++) begin
      t = make_tlp(others[i % 4], 1, urange(0, 15), 1'b1);
      t.latency = 1500;
      send(t);
    end
    second = make_tlp(s, 16, 0, 1'b1);
    send(second);
    wait_issued(second.serial);
    reg_read(REG_ALLOC_ROW_HI, value);
    if (value[22:17] != 6'(younger))
      error($sformatf("distant pair: second write in entry %0d, expected %0d", value[22:17], younger));
    if (awid_of(second.serial) != slot)
      error($sformatf("distant pair: second write on ID %0d, the first on %0d", awid_of(second.serial), slot));
    if (b_edge_of(first.serial) >= 0)
      error("distant pair: the first write retired before the second one issued");

    drain("distant pair");
    expect_reg(REG_CNT_UNEXPECTED, 32'(u_sb.unexpected_responses), "distant pair, unexpected responses");
    check_quiet_state("distant pair");
  endtask

  task automatic test_ordering();
    stream_t s;
    expected_alias = 0;

    // same stream, back to back
    s = new_stream(-1, -1, 1'b0);
    back_to_back(s, 1'b1, "back-to-back IDO writes");
    back_to_back(s, 1'b0, "back-to-back IDO-clear writes");
    stream_rate(new_stream(-1, -1, 1'b1), "one stream of IDO-clear writes");

    // cross-stream passing and R3
    passing(1'b0, "R3");
    set_force_ido(1'b1);
    passing(1'b1, "force_ido");
    set_force_ido(1'b0);

    // R4
    mixed_pasid();
    oldest_first();
    distant_pair();

    // R1 and R2
    new_stream_pair();
    three_streams();
    for (int parity = 0; parity < 2; parity++)
      for (int first = 0; first < 32; first += 8)
        alias_sets(first, parity);
    check_counters("ordering, directed");

    // mixed traffic with colliding sets
    expected_alias = -1;
    u_fabric.jitter = 150;
    random_traffic(600, 60, 0, 5, 0);
    drain("ordering, random", 40000);
    u_fabric.jitter = 0;
    check_counters("ordering, random");
    check_quiet_state("ordering");
  endtask

  // stalls

  task automatic test_stalls();
    stream_t pool [];
    tlp_t t;
    pool = new [10];
    for (int i = 0; i < 10; i++)
      pool[i] = new_stream(-1, -1, chance(50));
    u_fabric.jitter = 100;
    for (int phase = 0; phase < 3; phase++) begin
      u_fabric.aw_stall_pct = phase == 1 ? 0 : 30;
      u_fabric.w_stall_pct = phase == 2 ? 0 : 30;
      u_fabric.long_stall_permil = 6;
      u_fabric.long_stall_max = 90;
      for (int i = 0; i < 150; i++) begin
        if (chance(60))
          t = make_tlp(pool[urange(0, 9)], 64, chance(50) ? 0 : urange(1, 15), chance(70));
        else
          t = random_write(pool[urange(0, 9)], 70);
        send(t);
      end
      drain($sformatf("stalls, phase %0d", phase), 60000);
    end
    u_fabric.aw_stall_pct = 0;
    u_fabric.w_stall_pct = 0;
    u_fabric.long_stall_permil = 0;
    u_fabric.jitter = 0;
    check_counters("stalls");
    check_quiet_state("stalls");
  endtask

  // offsets, short writes and the model's cases

  logic [127:0] case_memory [0:1 + CASE_WORDS * CASE_LIMIT - 1];

  task automatic run_cases();
    int count;
    int base;
    int outcome;
    int mismatches;
    tlp_t t;
    logic [511:0] data;
    logic [63:0] strobe;
    logic [511:0] mask;
    for (int i = 0; i < 1 + CASE_WORDS * CASE_LIMIT; i++)
      case_memory[i] = '0;
    $readmemh("tests/cases/ido_cases.hex", case_memory);
    if (case_memory[0][127:96] != 32'h49444F43 || case_memory[0][47:32] != 16'(CASE_WORDS)) begin
      error("tests/cases/ido_cases.hex: not a case file");
      return;
    end
    count = int'(case_memory[0][31:0]);
    if (count > CASE_LIMIT)
      count = CASE_LIMIT;
    mismatches = 0;
    for (int c = 0; c < count; c++) begin
      base = 1 + CASE_WORDS * c;
      t.serial = serial++;
      t.hdr = case_memory[base];
      t.pasid = case_memory[base + 1][19:0];
      t.pasid_valid = case_memory[base + 1][20];
      t.beats = int'(case_memory[base + 1][27:24]);
      for (int w = 0; w < 4 * MAX_BEATS; w++)
        t.data[128*w +: 128] = case_memory[base + 3 + w];
      t.gap = 0;
      t.lead = 0;
      t.without_credit = 1'b0;
      t.latency = 0;
      t.bresp = 2'b00;

      // the bench's rules against the model's
      outcome = classify(t.hdr, t.beats, 1'b1);
      if (outcome != int'(case_memory[base + 1][34:32]) ||
          data_credits(t.hdr) != int'(case_memory[base + 1][63:48]) ||
          tlp_key(t) != case_memory[base + 2][36:0] ||
          hash6(tlp_key(t)) != case_memory[base + 2][53:48])
        mismatches++;
      if (outcome == OUT_FORWARD) begin
        if (hdr_address(t.hdr) != case_memory[base + 1][127:64] ||
            write_beats(t.hdr) - 1 != int'(case_memory[base + 1][47:40]) ||
            {1'b0, t.hdr[22:20]} != case_memory[base + 2][43:40])
          mismatches++;
        for (int b = 0; b < write_beats(t.hdr); b++) begin
          w_beat(t.hdr, t.data, b, data, strobe);
          mask = strobe_mask(strobe);
          if (strobe != case_memory[base + 23 + 5 * b + 4][63:0] ||
              (data & mask) != ({case_memory[base + 23 + 5 * b + 3], case_memory[base + 23 + 5 * b + 2],
                case_memory[base + 23 + 5 * b + 1], case_memory[base + 23 + 5 * b]} & mask))
            mismatches++;
        end
      end
      if (mismatches > 0) begin
        error($sformatf("case %0d: the bench and the reference model disagree", c));
        mismatches = 0;
      end
      send(t);
    end
    drain("model cases");
    $display("model cases: %0d sent", count);
  endtask

  task automatic test_offset();
    stream_t streams [];
    stream_t s;
    real in_pct;
    real w_pct;
    tlp_t t;
    streams = new [12];
    for (int i = 0; i < 12; i++)
      streams[i] = new_stream(-1, -1, chance(50));

    run_cases();
    check_counters("model cases");

    // short and offset writes
    for (int i = 0; i < 300; i++) begin
      s = streams[urange(0, 11)];
      t = make_tlp(s, chance(40) ? urange(1, 4) : urange(5, 64), urange(0, 15), chance(70));
      if (chance(70))
        t = random_enables(t);
      send(t);
    end
    drain("short writes");

    // offset rates (R8)
    u_fabric.latency = lat64;
    measure_rate(streams, 16, 1 + int'(random32() % 15), 1, 100, 1000, 60, in_pct, w_pct);
    $display("offset 64-byte writes: ingress %0.2f%%, W channel %0.2f%% (stated 50%%)", in_pct, w_pct);
    if (in_pct < 49.5)
      error($sformatf("64-byte writes at a DW offset ran at %0.2f%%, below the stated 50%%", in_pct));
    u_fabric.latency = lat256;
    measure_rate(streams, 64, 1 + int'(random32() % 15), 1, 60, 500, 40, in_pct, w_pct);
    $display("offset 256-byte writes: ingress %0.2f%%, W channel %0.2f%% (stated 80%%)", in_pct, w_pct);
    if (in_pct < 79.5)
      error($sformatf("256-byte writes at a DW offset ran at %0.2f%%, below the stated 80%%", in_pct));
    u_fabric.latency = lat64;
    check_counters("offset");
    check_quiet_state("offset");
  endtask

  // errors

  task automatic short_eop();
    stream_t s;
    stream_t others [];
    tlp_t t;
    s = new_stream(-1, -1, 1'b0);
    others = new [3];
    for (int i = 0; i < 3; i++)
      others[i] = new_stream(-1, -1, 1'b1);

    // rx_eop comes early, after the header has taken an entry (S3)
    t = make_tlp(s, 64, 0, 1'b1);
    t.beats = 2;
    t.gap = 6;
    send(t);
    t = make_tlp(s, 48, 0, 1'b0);
    t.beats = 2;
    t.gap = 2;
    send(t);

    // and late: beats past the count
    t = make_tlp(s, 16, 0, 1'b1);
    t.beats = 3;
    t.gap = 4;
    send(t);

    // later writes of that slot, and strict writes of others, must go
    for (int i = 0; i < 6; i++) begin
      send(make_tlp(s, urange(1, 64), urange(0, 15), i % 2 == 0));
      send(make_tlp(others[i % 3], 16, 0, 1'b0));
    end
    drain("S3 short rx_eop");
  endtask

  // the beat past a TLP's count must not reach the next entry's homes
  task automatic beats_past_count();
    tlp_t x0;
    tlp_t x1;
    tlp_t x2;
    tlp_t m;
    x0 = make_tlp(new_stream(-1, -1, 1'b0), 16, 0, 1'b1);
    x0.latency = 500;
    x1 = make_tlp(new_stream(-1, -1, 1'b0), 16, 0, 1'b1);
    x1.latency = 5;
    x2 = make_tlp(new_stream(-1, -1, 1'b1), 64, 0, 1'b0);
    send(x0);
    send(x1);
    send(x2);
    wait_retired(x1.serial);
    cycles(10);
    m = make_tlp(new_stream(-1, -1, 1'b0), 64, 0, 1'b1);
    m.beats = 5;
    send(m);
    drain("beats past the count");
    if (aw_edge_of(x2.serial) <= b_edge_of(x0.serial))
      error("beats past the count: the IDO-clear write did not wait for the slow write");
  endtask

  task automatic no_credit_cases();
    stream_t s;
    tlp_t t;
    tlp_t extra;
    s = new_stream(-1, -1, 1'b0);

    // out of header credits
    for (int i = 0; i < entries; i++) begin
      t = make_tlp(s, 1, 0, 1'b1);
      t.latency = 400;
      send(t);
    end
    wait_sent();
    extra = make_tlp(new_stream(-1, -1, 1'b0), 16, 0, 1'b1);
    extra.without_credit = 1'b1;
    send(extra);
    drain("no header credit");

    // enough header credits, too few data credits
    for (int i = 0; i < entries - 2; i++) begin
      t = make_tlp(s, 64, 0, 1'b1);
      t.latency = 400;
      send(t);
    end
    wait_sent();
    extra = make_tlp(s, 16, 0, 1'b1);
    extra.hdr[9:0] = 10'd200;
    extra.without_credit = 1'b1;
    send(extra);
    send(make_tlp(s, 16, 0, 1'b1));
    drain("no data credit");
  endtask

  task automatic error_response_rows();
    stream_t pool [];
    stream_t s;
    tlp_t t;
    int unsigned base_number;
    int base_seq;
    int slot;
    int slot_t;
    int unsigned first_error;
    logic [63:0] alloc_row;
    logic [63:0] retire_row;
    logic [63:0] expect_err;
    logic [31:0] value;
    int seq;
    pool = new [8];
    for (int i = 0; i < 8; i++)
      pool[i] = new_stream(2 * i + 1, 0, i % 2 == 1);
    s = pool[0];

    // sequence numbers from a write alone in the block
    t = make_tlp(s, 16, 0, 1'b1);
    send(t);
    drain("R10 calibration");
    slot = awid_of(t.serial);
    base_number = number_of[t.serial];
    read_rows(slot, alloc_row, retire_row);
    base_seq = int'(alloc_row[48:37]);
    if (alloc_row[15:0] != s.requester || alloc_row[36] != s.pasid_valid || alloc_row[54:49] != 6'd0 ||
        alloc_row[63:55] != 9'd0)
      error($sformatf("R10: allocation row %016h of slot %0d after one write to an idle block", alloc_row, slot));
    if (retire_row[11:0] != alloc_row[48:37] || retire_row[13:12] != 2'b00 || retire_row[31:27] != 5'd0)
      error($sformatf("R10: retirement row %016h of slot %0d after one write", retire_row, slot));

    // errors under load
    u_fabric.latency = lat64;
    first_error = 0;
    slot_t = -1;
    for (int i = 0; i < 480; i++) begin
      t = make_tlp(pool[i % 8], (i % 3 == 0) ? 64 : 16, 0, 1'b1);
      if (i == 80) begin
        t.bresp = 2'b10;
        first_error = t.serial;
      end
      if (i == 240)
        t.bresp = 2'b11;
      if (i == 161)
        t.bresp = 2'b10;
      send(t);
    end
    drain("R10 load");
    slot_t = -1;
    foreach (sent_serials[i])
      if (outcome_of[sent_serials[i]] == OUT_FORWARD && u_sb.writes[number_of[sent_serials[i]]].bresp == 2'b10 &&
          u_sb.writes[number_of[sent_serials[i]]].awid != 6'(slot))
        slot_t = int'(u_sb.writes[number_of[sent_serials[i]]].awid);
    expect_err = '0;
    expect_err[slot] = 1'b1;
    if (slot_t >= 0)
      expect_err[slot_t] = 1'b1;
    reg_read(REG_SLOT_ERR_LO, value);
    if (value !== expect_err[31:0])
      error($sformatf("R10: SLOT_ERR_LO %08h, expected %08h", value, expect_err[31:0]));
    reg_read(REG_SLOT_ERR_HI, value);
    if (value !== expect_err[63:32])
      error($sformatf("R10: SLOT_ERR_HI %08h, expected %08h", value, expect_err[63:32]));
    read_rows(slot, alloc_row, retire_row);
    seq = (base_seq + int'(number_of[first_error] - base_number)) % 4096;
    if (retire_row[14] !== 1'b1 || retire_row[26:15] != 12'(seq) ||
        retire_row[63:32] != u_sb.writes[number_of[first_error]].awaddr[37:6])
      error($sformatf("R10: retirement row %016h of slot %0d, expected the first error at sequence %0d, address bits %08h",
          retire_row, slot, seq, u_sb.writes[number_of[first_error]].awaddr[37:6]));
    seq = (base_seq + int'(u_sb.last_retired_on_slot[slot] - base_number)) % 4096;
    if (retire_row[11:0] != 12'(seq) || retire_row[13:12] != u_sb.last_retired_resp[slot])
      error($sformatf("R10: retirement row %016h of slot %0d, expected last sequence %0d with response %0d",
          retire_row, slot, seq, u_sb.last_retired_resp[slot]));
    seq = (base_seq + int'(u_sb.last_on_slot[slot] - base_number)) % 4096;
    if (alloc_row[48:37] != 12'(seq) || alloc_row[15:0] != s.requester || alloc_row[54:49] >= 6'(entries))
      error($sformatf("R10: allocation row %016h of slot %0d, expected sequence %0d", alloc_row, slot, seq));

    // cleared alone, the next error is recorded again
    reg_write(slot < 32 ? REG_SLOT_ERR_LO : REG_SLOT_ERR_HI, 32'(1) << (slot % 32));
    u_sb.slot_error[slot] = 1'b0;
    expect_err[slot] = 1'b0;
    reg_read(REG_SLOT_ERR_LO, value);
    if (value !== expect_err[31:0])
      error($sformatf("R10: SLOT_ERR_LO %08h after clearing slot %0d, expected %08h", value, slot, expect_err[31:0]));
    reg_read(REG_SLOT_ERR_HI, value);
    if (value !== expect_err[63:32])
      error($sformatf("R10: SLOT_ERR_HI %08h after clearing slot %0d, expected %08h", value, slot, expect_err[63:32]));
    t = make_tlp(s, 16, 0, 1'b1);
    t.bresp = 2'b10;
    send(t);
    send(make_tlp(s, 16, 0, 1'b1));
    drain("R10 second error");
    read_rows(slot, alloc_row, retire_row);
    seq = (base_seq + int'(number_of[t.serial] - base_number)) % 4096;
    if (retire_row[14] !== 1'b1 || retire_row[26:15] != 12'(seq) ||
        retire_row[63:32] != u_sb.writes[number_of[t.serial]].awaddr[37:6])
      error($sformatf("R10: after a clear, retirement row %016h does not record the new error (sequence %0d)",
          retire_row, seq));
  endtask

  // a SLOT_ERR clear against the error response of the slot's next write, swept over the clk edges of the clear
  task automatic clear_meets_error();
    stream_t s;
    tlp_t first;
    tlp_t second;
    int slot;
    int kept;
    int recorded;
    logic [11:0] error_register;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] row_low;
    logic [31:0] row_high;
    logic [31:0] expected_low;
    logic [31:0] expected_high;
    logic [11:0] first_sequence;
    logic [11:0] second_sequence;
    s = new_stream(-1, -1, 1'b0);
    kept = 0;
    recorded = 0;
    for (int edges = -6; edges <= 41; edges++) begin

      // the first error since the bit was cleared
      first = make_tlp(s, 16, 0, 1'b1);
      first.bresp = 2'b10;
      send(first);
      drain("SLOT_ERR clear, first error");
      if (edges == -6) begin
        slot = awid_of(first.serial);
        error_register = slot < 32 ? REG_SLOT_ERR_LO : REG_SLOT_ERR_HI;
        mask = 32'(1) << (slot % 32);
        reg_write(REG_SLOT_SEL, 32'(slot));
      end
      reg_read(error_register, value);
      reg_read(REG_RETIRE_ROW_LO, row_low);
      first_sequence = row_low[11:0];
      second_sequence = first_sequence + 12'd1;
      if ((value & mask) == 0 || row_low != {5'd0, first_sequence, 1'b1, 2'b10, first_sequence})
        error($sformatf("SLOT_ERR clear: after a first error on slot %0d, SLOT_ERR %08h and retirement row %08h",
            slot, value, row_low));

      // the next write's error response, held until the clear is on its way
      second = make_tlp(s, 16, 0, 1'b1);
      second.bresp = 2'b10;
      u_fabric.hold = 1'b1;
      send(second);
      wait_held(1);
      access_meeting(1'b1, error_register, mask, edges, 1'b1, value);
      wait_retired(second.serial);
      reg_read(error_register, value);
      reg_read(REG_RETIRE_ROW_LO, row_low);
      reg_read(REG_RETIRE_ROW_HI, row_high);

      // a response before the clear is wiped with its bit; in the clear's cycle or after it, it sets the bit again
      // and is the first error
      if ((value & mask) != 0) begin
        recorded++;
        expected_low = {5'd0, second_sequence, 1'b1, 2'b10, second_sequence};
        expected_high = u_sb.writes[number_of[second.serial]].awaddr[37:6];
      end else begin
        kept++;
        expected_low = {5'd0, first_sequence, 1'b1, 2'b10, second_sequence};
        expected_high = u_sb.writes[number_of[first.serial]].awaddr[37:6];
      end
      if (row_low != expected_low || row_high != expected_high)
        error($sformatf("SLOT_ERR clear of slot %0d, error response of sequence %0d released at clk edge %0d of the write: bit %0d, retirement row %08h_%08h, expected %08h_%08h",
            slot, second_sequence, edges, (value & mask) != 0, row_high, row_low, expected_high, expected_low));
      reg_write(error_register, mask);
      u_sb.clear_slot_errors(64'(1) << slot);
    end
    $display("SLOT_ERR clear against an error response: %0d responses before the clear, %0d at or after it", kept,
        recorded);
    if (kept == 0 || recorded == 0)
      error("SLOT_ERR clear: the sweep never crossed the clear");
  endtask

  // a Message without data: Fmt 001, Type 10000, Length 0 and code ERR_COR
  function automatic tlp_t message_tlp(input stream_t s);
    tlp_t t;
    t = make_tlp(s, 1, 0, 1'b0);
    t.hdr = make_header(3'b001, 5'b10000, 3'd0, 1'b0, 1'b0, 10'd0, s.requester, 8'(random32()), 4'h3, 4'h0, '0);
    t.beats = 1;
    return t;
  endfunction

  task automatic expect_message_credits(input string where, input longint header_before, input longint data_before);
    wait_sent();
    cycles(40);
    if (ph_returned - header_before != 1 || pd_returned - data_before != 0)
      error($sformatf("%s: %0d header and %0d data credits returned, expected 1 and 0", where,
          ph_returned - header_before, pd_returned - data_before));
  endtask

  // a Message without data consumes one header credit and no data credit
  task automatic message_without_data();
    stream_t s;
    int writes;
    longint header_before;
    longint data_before;
    s = new_stream(-1, -1, 1'b0);

    // five header credits and 80 data credits left, the other entries held by 64 DW writes
    writes = entries - 5;
    u_fabric.hold = 1'b1;
    for (int i = 0; i < writes; i++)
      send(make_tlp(s, 64, 0, 1'b1));
    wait_sent();
    wait_held(writes);
    if (ph_held != 5 || pd_held != 80)
      error($sformatf("Message among held writes: controller holds %0d header and %0d data credits, expected 5 and 80",
          ph_held, pd_held));
    header_before = ph_returned;
    data_before = pd_returned;
    send(message_tlp(s));
    expect_message_credits("Message on 5 header and 80 data credits", header_before, data_before);
    expect_reg(REG_CNT_NO_CREDIT, 32'd0, "CNT_NO_CREDIT after a Message on 80 data credits");
    expect_reg(REG_CNT_UNSUPPORTED, 32'd1, "CNT_UNSUPPORTED after a Message on 80 data credits");
    u_fabric.hold = 1'b0;
    drain("Message among held writes");
    check_counters("Message among held writes");

    // at full credits
    header_before = ph_returned;
    data_before = pd_returned;
    send(message_tlp(s));
    expect_message_credits("Message at full credits", header_before, data_before);
    expect_reg(REG_CNT_UNSUPPORTED, 32'd1, "CNT_UNSUPPORTED after a Message at full credits");
    drain("Message at full credits");
    check_counters("Message at full credits");
  endtask

  task automatic unexpected_responses();
    stream_t pool [];
    pool = new [4];
    for (int i = 0; i < 4; i++)
      pool[i] = new_stream(-1, -1, 1'b0);
    u_fabric.inject(6'(RESERVED_SET));
    cycles(5);
    u_fabric.inject(6'(32 + RESERVED_SET));
    for (int i = 0; i < 100; i++)
      send(random_write(pool[i % 4], 80));
    cycles(40);
    u_fabric.inject(6'(RESERVED_SET));
    cycles(1);
    u_fabric.inject(6'(32 + RESERVED_SET));
    drain("unexpected responses");
  endtask

  task automatic test_errors();
    stream_t pool [];

    // a clear against a response, and a Message without data
    clear_meets_error();
    check_counters("SLOT_ERR clear against an error response");
    message_without_data();

    pool = new [6];
    for (int i = 0; i < 6; i++)
      pool[i] = new_stream(-1, -1, chance(50));

    // every kind of consumed TLP among writes
    for (int kind = 0; kind <= 10; kind++) begin
      send(bad_tlp(pool[kind % 6], kind));
      send(random_write(pool[(kind + 1) % 6], 70));
    end
    drain("consumed TLPs");
    check_counters("consumed TLPs");
    for (int i = 0; i < 200; i++)
      send(chance(20) ? bad_tlp(pool[urange(0, 5)], urange(0, 10)) : random_write(pool[urange(0, 5)], 60));
    drain("consumed TLPs among writes");
    check_counters("consumed TLPs among writes");

    short_eop();
    beats_past_count();
    check_counters("S3");
    no_credit_cases();
    check_counters("no credit");
    unexpected_responses();
    check_counters("unexpected responses");
    error_response_rows();
    check_counters("R10");
    check_quiet_state("errors");
  endtask

  // registers

  // half the slots at a time held by slow writes, each ending in an error response
  task automatic every_slot();
    int unsigned tags [$];
    logic [63:0] busy;
    logic [31:0] value;
    stream_t s;
    tlp_t t;
    for (int half = 0; half < 2; half++) begin
      tags.delete();
      busy = '0;
      for (int set = 16 * half; set < 16 * half + 16; set++)
        for (int way = 0; way < 2; way++) begin
          s = new_stream(set, -1, chance(50));
          t = make_tlp(s, urange(1, 16), 0, 1'b1);
          t.latency = 600;
          t.bresp = (set + way) % 2 == 0 ? 2'b10 : 2'b11;
          tags.push_back(t.serial);
          busy[32 * way + set] = 1'b1;
          send(t);
        end
      foreach (tags[i])
        wait_issued(tags[i]);
      foreach (tags[i])
        if (awid_of(tags[i]) != 32 * (i % 2) + 16 * half + i / 2)
          error($sformatf("every slot: new stream %0d of set %0d on ID %0d, expected %0d", i % 2, 16 * half + i / 2,
              awid_of(tags[i]), 32 * (i % 2) + 16 * half + i / 2));
      expect_idle(~busy, $sformatf("every slot, half %0d in flight", half));
      expect_reg(REG_STATUS, 32'h0000_0120, "STATUS with 32 writes in flight");
      foreach (tags[i])
        if (b_edge_of(tags[i]) >= 0)
          error("every slot: a slow write retired before SLOT_IDLE was read");
      drain("every slot");
      expect_idle('1, $sformatf("every slot, half %0d retired", half));
    end
  endtask

  // clears of SLOT_ERR by data and byte strobes, from every bit set
  task automatic slot_error_clears();
    logic [63:0] data [6];
    logic [7:0] strobe [6];
    logic [63:0] model;
    logic [31:0] mask;
    data = '{64'h0000_0000_0000_0000, 64'hF0F0_0F0F_0F0F_F0F0, 64'hFFFF_FFFF_FFFF_FFFF, 64'hA5A5_C3C3_3C3C_5A5A,
        64'hFFFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF};
    strobe = '{8'hFF, 8'b1101_1011, 8'b0010_0100, 8'hFF, 8'hFF, 8'hFF};
    model = u_sb.slot_error;
    if (model !== '1)
      error($sformatf("every slot: the bench expects SLOT_ERR %016h after an error on every slot", model));
    expect_reg(REG_SLOT_ERR_LO, model[31:0], "SLOT_ERR_LO with every slot in error");
    expect_reg(REG_SLOT_ERR_HI, model[63:32], "SLOT_ERR_HI with every slot in error");
    for (int i = 0; i < 6; i++)
      for (int half = 0; half < 2; half++) begin
        mask = data[i][32*half +: 32];
        reg_write(half == 0 ? REG_SLOT_ERR_LO : REG_SLOT_ERR_HI, mask, strobe[i][4*half +: 4]);
        for (int b = 0; b < 4; b++)
          if (!strobe[i][4*half + b])
            mask[8*b +: 8] = 8'h00;
        model[32*half +: 32] = model[32*half +: 32] & ~mask;
        u_sb.clear_slot_errors(~model);
        expect_reg(REG_SLOT_ERR_LO, model[31:0], $sformatf("SLOT_ERR_LO after write %0d to SLOT_ERR_%0s", i,
            half == 0 ? "LO" : "HI"));
        expect_reg(REG_SLOT_ERR_HI, model[63:32], $sformatf("SLOT_ERR_HI after write %0d to SLOT_ERR_%0s", i,
            half == 0 ? "LO" : "HI"));
      end
  endtask

  // row reads that meet the first row writes of a slot after rst_n, swept over the clk edges of the read; the RAMs
  // still hold the rows of the round before the reset, which must never show
  int row_meetings [4][2];

  task automatic count_meeting(input int read, input string what, input int edges, input logic [31:0] value,
      input logic [31:0] old_row, input logic [31:0] new_row);
    if (value == old_row)
      row_meetings[read][0]++;
    else if (value == new_row)
      row_meetings[read][1]++;
    else
      error($sformatf("%s, released at clk edge %0d of the read: %08h, expected %08h from before the write or %08h from after it",
          what, edges, value, old_row, new_row));
  endtask

  task automatic reads_meet_first_writes();
    stream_t a;
    stream_t b;
    tlp_t t;
    logic [36:0] key;
    logic [31:0] value;
    string what [4];
    what = '{"ALLOC_ROW_HI against the first allocation after rst_n",
        "RETIRE_ROW_LO against the first retirement after rst_n",
        "RETIRE_ROW_LO against the first error after a good write", "RETIRE_ROW_HI against the first error"};
    for (int i = 0; i < 4; i++)
      row_meetings[i] = '{0, 0};
    fresh_sets();
    a = new_stream(-1, -1, 1'b1);
    b = new_stream(-1, -1, 1'b0);
    key = stream_key(a.pasid_valid, a.pasid, a.requester);

    // each round after rst_n: sequence 0 on slot B, then sequence 1 and 2 on A and sequence 3 on B
    for (int edges = -6; edges <= 42; edges++) begin
      core_reset();
      wait_credits("row reads against row writes");
      send(make_tlp(b, 16, 0, 1'b1));
      drain("row reads, slot B");
      reg_write(REG_SLOT_SEL, 32'(set_of(a)));

      // allocation row of A
      t = make_tlp(a, 16, 0, 1'b1);
      ingress_hold = 1'b1;
      u_fabric.hold = 1'b1;
      send(t);
      access_meeting(1'b0, REG_ALLOC_ROW_HI, 32'd0, edges, 1'b0, value);
      count_meeting(0, what[0], edges, value, 32'd0, {27'd1, key[36:32]});

      // retirement row of A, first written
      wait_held(1);
      access_meeting(1'b0, REG_RETIRE_ROW_LO, 32'd0, edges, 1'b1, value);
      wait_retired(t.serial);
      count_meeting(1, what[1], edges, value, 32'd0, 32'h0000_0001);

      // first error of A
      t = make_tlp(a, 16, 0, 1'b1);
      t.bresp = 2'b10;
      u_fabric.hold = 1'b1;
      send(t);
      wait_held(1);
      access_meeting(1'b0, REG_RETIRE_ROW_LO, 32'd0, edges, 1'b1, value);
      wait_retired(t.serial);
      count_meeting(2, what[2], edges, value, 32'h0000_0001, {5'd0, 12'd2, 1'b1, 2'b10, 12'd2});

      // first error of B, in the address half
      reg_write(REG_SLOT_SEL, 32'(set_of(b)));
      t = make_tlp(b, 16, 0, 1'b1);
      t.bresp = 2'b10;
      u_fabric.hold = 1'b1;
      send(t);
      wait_held(1);
      access_meeting(1'b0, REG_RETIRE_ROW_HI, 32'd0, edges, 1'b1, value);
      wait_retired(t.serial);
      count_meeting(3, what[3], edges, value, 32'd0, u_sb.writes[number_of[t.serial]].awaddr[37:6]);
    end
    for (int i = 0; i < 4; i++) begin
      $display("%s: %0d reads before the write, %0d after it", what[i], row_meetings[i][0], row_meetings[i][1]);
      if (row_meetings[i][0] == 0 || row_meetings[i][1] == 0)
        error($sformatf("%s: the sweep never crossed the row write", what[i]));
    end
    core_reset();
    after_core_reset("after the row reads");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [63:0] alloc_row;
    logic [63:0] retire_row;
    logic [63:0] idle;
    stream_t s;
    stream_t u;
    stream_t pool [];
    tlp_t t;
    tlp_t t1;
    tlp_t t2;
    int unsigned tags [$];
    int slots [$];
    int unsigned base_number;
    int base_seq;
    int slot;
    int seq;
    logic [11:0] unmapped [$];
    logic [11:0] mapped [3];
    stream_t x;
    stream_t y;
    tlp_t e1;
    tlp_t e2;
    tlp_t e3;
    reads_meet_first_writes();
    expected_alias = 0;

    // read-only values
    expect_reg(REG_ID, ID_VALUE, "ID");
    reg_write(REG_ID, 32'h1234_5678);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_CONFIG, 32'h0);
    expect_reg(REG_CONFIG, {8'd0, 8'd64, 8'd16, 8'(entries)}, "CONFIG after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'h0000_0100, "STATUS after a write");
    reg_write(REG_SLOT_IDLE_LO, 32'h0);
    expect_reg(REG_SLOT_IDLE_LO, 32'hFFFF_FFFF, "SLOT_IDLE_LO after a write");

    // read-write fields and their byte strobes
    expect_reg(REG_CTRL, 32'h0, "CTRL after reset");
    reg_write(REG_CTRL, 32'hFFFF_FFFF, 4'b1110);
    expect_reg(REG_CTRL, 32'h0, "CTRL written without its byte");
    reg_write(REG_CTRL, 32'hFFFF_FFFF, 4'b0001);
    expect_reg(REG_CTRL, 32'h1, "CTRL");
    reg_write(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'h0, "CTRL cleared");
    expect_reg(REG_SLOT_SEL, 32'h0, "SLOT_SEL after reset");
    reg_write(REG_SLOT_SEL, 32'hFFFF_FFFF);
    expect_reg(REG_SLOT_SEL, 32'h3F, "SLOT_SEL");
    reg_write(REG_SLOT_SEL, 32'h0000_0015, 4'b0000);
    expect_reg(REG_SLOT_SEL, 32'h3F, "SLOT_SEL written without strobes");
    for (int i = 0; i < 8; i++) begin
      value = random32();
      reg_write(REG_SLOT_SEL, value);
      expect_reg(REG_SLOT_SEL, {26'd0, value[5:0]}, "SLOT_SEL read after its write");
      reg_write(REG_CTRL, {31'd0, value[6]});
      expect_reg(REG_CTRL, {31'd0, value[6]}, "CTRL read after its write");
    end
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_SLOT_SEL, 32'h0000_0015);
    expect_reg(REG_SLOT_SEL, 32'h15, "SLOT_SEL");

    // addresses outside the map
    unmapped = {12'h054, 12'h058, 12'h07C, 12'h444, 12'hFFC, 12'h002, 12'h009, 12'h041};
    mapped = '{12'h000, REG_CTRL, REG_SLOT_SEL};
    for (int b = 7; b < 12; b++)
      foreach (mapped[j])
        unmapped.push_back(mapped[j] | 12'(1 << b));
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      u_apb.request(1'b0, address, 32'd0, 4'h0);
      if (u_apb.last_status != 0 || u_apb.last_error !== 1'b1 || u_apb.last_rdata !== 32'd0)
        error($sformatf("read of unmapped %03h: pslverr %0d, prdata %08h", address, u_apb.last_error,
            u_apb.last_rdata));
      u_apb.request(1'b1, address, 32'hFFFF_FFFF, 4'hF);
      if (u_apb.last_status != 0 || u_apb.last_error !== 1'b1)
        error($sformatf("write of unmapped %03h: pslverr %0d", address, u_apb.last_error));
    end
    expect_reg(REG_CTRL, 32'h0, "CTRL after writes outside the map");
    expect_reg(REG_SLOT_SEL, 32'h15, "SLOT_SEL after writes outside the map");

    // each error bit, cleared by bit and by byte
    pool = new [4];
    for (int i = 0; i < 4; i++)
      pool[i] = new_stream(-1, -1, chance(50));
    send(bad_tlp(pool[0], 3));
    send(bad_tlp(pool[1], 1));
    send(bad_tlp(pool[1], 0));
    for (int i = 0; i < 3; i++)
      send(bad_tlp(pool[2], 9));
    t = make_tlp(pool[3], 16, 0, 1'b1);
    t.bresp = 2'b10;
    send(t);
    drain("register events");
    u_fabric.inject(6'(RESERVED_SET));
    cycles(20);
    expect_reg(REG_CNT_MALFORMED, 32'd1, "CNT_MALFORMED");
    expect_reg(REG_CNT_UNSUPPORTED, 32'd2, "CNT_UNSUPPORTED");
    expect_reg(REG_CNT_POISONED, 32'd3, "CNT_POISONED");
    expect_reg(REG_CNT_UNEXPECTED, 32'd1, "CNT_UNEXPECTED_RESPONSE");
    expect_reg(REG_CNT_ERROR, 32'd1, "CNT_ERROR_RESPONSE");
    expect_reg(REG_ERR_STATUS, 32'h37, "ERR_STATUS");
    reg_write(REG_ERR_STATUS, 32'h3F, 4'b0000);
    expect_reg(REG_ERR_STATUS, 32'h37, "ERR_STATUS written without strobes");
    reg_write(REG_ERR_STATUS, 32'h05);
    expect_reg(REG_ERR_STATUS, 32'h32, "ERR_STATUS after clearing two bits");
    reg_write(REG_CNT_POISONED, 32'd0);
    expect_reg(REG_CNT_POISONED, 32'd0, "CNT_POISONED after its clear");
    expect_reg(REG_CNT_UNSUPPORTED, 32'd2, "CNT_UNSUPPORTED after another counter's clear");
    clear_counters();
    expect_reg(REG_ERR_STATUS, 32'h0, "ERR_STATUS after its clear");
    expect_reg(REG_CNT_UNSUPPORTED, 32'h0, "CNT_UNSUPPORTED after its clear");

    // slot error bits in two bytes of the low word and in the high word, cleared a byte at a time
    fresh_sets();
    x = new_stream(4, -1, 1'b0);
    y = new_stream(4, -1, 1'b1);
    t = make_tlp(x, 16, 0, 1'b1);
    t.latency = 300;
    e1 = make_tlp(y, 16, 0, 1'b1);
    e1.bresp = 2'b10;
    e2 = make_tlp(new_stream(2, -1, 1'b0), 16, 0, 1'b1);
    e2.bresp = 2'b11;
    e3 = make_tlp(new_stream(20, -1, 1'b0), 16, 0, 1'b1);
    e3.bresp = 2'b10;
    send(t);
    send(e1);
    send(e2);
    send(e3);
    drain("slot errors");
    if (awid_of(e1.serial) != 36 || awid_of(e2.serial) != 2 || awid_of(e3.serial) != 20)
      error($sformatf("slot errors: writes on IDs %0d, %0d and %0d, expected 36, 2 and 20", awid_of(e1.serial),
          awid_of(e2.serial), awid_of(e3.serial)));
    expect_reg(REG_SLOT_ERR_LO, 32'h0010_0004, "SLOT_ERR_LO");
    expect_reg(REG_SLOT_ERR_HI, 32'h0000_0010, "SLOT_ERR_HI");
    reg_write(REG_SLOT_ERR_LO, 32'hFFFF_FFFF, 4'b0001);
    expect_reg(REG_SLOT_ERR_LO, 32'h0010_0000, "SLOT_ERR_LO after clearing byte 0");
    reg_write(REG_SLOT_ERR_LO, 32'h0000_0000, 4'b1111);
    expect_reg(REG_SLOT_ERR_LO, 32'h0010_0000, "SLOT_ERR_LO after writing zeros");
    reg_write(REG_SLOT_ERR_HI, 32'h0000_0010, 4'b0001);
    expect_reg(REG_SLOT_ERR_HI, 32'h0, "SLOT_ERR_HI after its clear");
    u_sb.slot_error[2] = 1'b0;
    u_sb.slot_error[36] = 1'b0;
    check_counters("slot errors");

    // slot idle and writes in flight while three writes wait for responses
    for (int i = 0; i < 3; i++) begin
      t = make_tlp(new_stream(-1, -1, 1'b0), 16, 0, 1'b1);
      t.latency = 500;
      tags.push_back(t.serial);
      send(t);
    end
    foreach (tags[i])
      wait_issued(tags[i]);
    cycles(10);
    read_idle(idle);
    expect_reg(REG_STATUS, 32'h0000_0103, "STATUS with three writes in flight");
    foreach (tags[i])
      if (idle[awid_of(tags[i])] !== 1'b0)
        error($sformatf("SLOT_IDLE shows slot %0d idle with a write in flight", awid_of(tags[i])));
    if ($countones(idle) != 61)
      error($sformatf("SLOT_IDLE %016h with three busy slots", idle));
    drain("slot idle");
    check_quiet_state("slot idle");
    every_slot();
    slot_error_clears();

    // rows of an idle block: entry 0, then entries 0 and 1 back to back
    s = new_stream(6, -1, 1'b1);
    u = new_stream(7, -1, 1'b0);
    t = make_tlp(s, 16, 0, 1'b1);
    send(t);
    drain("rows");
    slot = awid_of(t.serial);
    base_number = number_of[t.serial];
    read_rows(slot, alloc_row, retire_row);
    base_seq = int'(alloc_row[48:37]);
    if (alloc_row != {9'd0, 6'd0, alloc_row[48:37], 1'b1, s.pasid, s.requester})
      error($sformatf("allocation row %016h of slot %0d", alloc_row, slot));
    if (retire_row[11:0] != alloc_row[48:37] || retire_row[13:12] != 2'b00 || retire_row[31:27] != 5'd0)
      error($sformatf("retirement row %016h of slot %0d", retire_row, slot));
    t1 = make_tlp(s, 1, 0, 1'b1);
    t2 = make_tlp(u, 1, 0, 1'b1);
    t1.latency = 60;
    send(t1);
    send(t2);
    drain("rows, two writes");
    read_rows(awid_of(t2.serial), alloc_row, retire_row);
    seq = (base_seq + 2) % 4096;
    if (alloc_row != {9'd0, 6'd1, 12'(seq), 1'b0, 20'd0, u.requester})
      error($sformatf("allocation row %016h of slot %0d, expected entry 1 and sequence %0d", alloc_row,
          awid_of(t2.serial), seq));
    if (retire_row[11:0] != 12'(seq) || retire_row[13:12] != 2'b00)
      error($sformatf("retirement row %016h of slot %0d, expected sequence %0d", retire_row, awid_of(t2.serial), seq));
    read_rows(slot, alloc_row, retire_row);
    if (alloc_row[48:37] != 12'((base_seq + 1) % 4096) || alloc_row[54:49] != 6'd0)
      error($sformatf("allocation row %016h of slot %0d, expected entry 0 and sequence %0d", alloc_row, slot,
          (base_seq + 1) % 4096));

    // idle after the sequence number wraps (S4)
    pool = new [8];
    for (int i = 0; i < 8; i++)
      pool[i] = new_stream(-1, -1, chance(50));
    for (int i = 0; i < 4100; i++)
      send(make_tlp(pool[i % 8], 1, urange(0, 15), 1'b1));
    t = make_tlp(s, 16, 0, 1'b1);
    send(t);
    drain("sequence wrap", 40000);
    check_quiet_state("after the sequence number wrapped");
    read_rows(awid_of(t.serial), alloc_row, retire_row);
    seq = (base_seq + int'(number_of[t.serial] - base_number)) % 4096;
    if (alloc_row[48:37] != 12'(seq) || retire_row[11:0] != 12'(seq))
      error($sformatf("rows after the wrap: allocation %016h, retirement %016h, expected sequence %0d", alloc_row,
          retire_row, seq));

    // idle after a reset in mid-traffic (S4)
    for (int i = 0; i < 200; i++) begin
      t = random_write(pool[i % 8], 70);
      t.latency = urange(40, 300);
      send(t);
    end
    cycles(300);
    reg_write(REG_SLOT_SEL, 32'h2A);
    core_reset();
    wait_credits("after a reset in mid-traffic");
    check_quiet_state("after a reset in mid-traffic");
    expect_reg(REG_SLOT_SEL, 32'h0, "SLOT_SEL after rst_n");
    for (int i = 0; i < 40; i++)
      send(random_write(pool[i % 8], 70));
    drain("after a reset in mid-traffic");
    check_quiet_state("traffic after a reset");
    check_counters("registers");
  endtask

  // resets

  task automatic background_traffic(input int count);
    stream_t pool [];
    tlp_t t;
    pool = new [8];
    for (int i = 0; i < 8; i++)
      pool[i] = new_stream(-1, -1, chance(50));
    for (int i = 0; i < count; i++) begin
      t = chance(10) ? bad_tlp(pool[urange(0, 7)], urange(0, 10)) : random_write(pool[urange(0, 7)], 70);
      if (chance(20))
        t.latency = urange(100, 400);
      send(t);
    end
  endtask

  task automatic after_core_reset(input string where);
    logic [31:0] value;
    wait_credits(where);
    reg_read(REG_SLOT_SEL, value);
    if (value !== 32'd0)
      error($sformatf("%s: SLOT_SEL %08h after rst_n", where, value));
    check_quiet_state(where);
  endtask

  // rows of a stream's way-0 slot after a core reset, blank before its first write
  task automatic expect_fresh_rows(input stream_t s, input int sequence_number, input string where);
    logic [36:0] key;
    logic [5:0] hash;
    logic [63:0] alloc_row;
    logic [63:0] retire_row;
    logic [63:0] expected_alloc;
    logic [63:0] expected_retire;
    key = stream_key(s.pasid_valid, s.pasid, s.requester);
    hash = hash6(key);
    expected_alloc = sequence_number < 0 ? 64'd0 : {9'd0, 6'd0, 12'(sequence_number), key};
    expected_retire = sequence_number < 0 ? 64'd0 : {50'd0, 2'b00, 12'(sequence_number)};
    read_rows({1'b0, hash[4:0]}, alloc_row, retire_row);
    if (alloc_row !== expected_alloc || retire_row !== expected_retire)
      error($sformatf("%s: slot %0d rows %016h and %016h, expected %016h and %016h", where, {1'b0, hash[4:0]},
          alloc_row, retire_row, expected_alloc, expected_retire));
  endtask

  // rst_n at each edge of a lone write's way from its header to the AXI output registers
  task automatic reset_behind_header();
    stream_t s;
    tlp_t t;
    logic [5:0] hash;
    string where;
    for (int stage = 0; stage < 8; stage++) begin
      drain("before a reset behind a header");
      s = new_stream(-1, -1, chance(50));
      t = make_tlp(s, 16, 0, 1'b1);
      send(t);
      do
        @(posedge clk);
      while (!(rx_valid && rx_sop));
      repeat (stage) @(posedge clk);
      settle(0.2 + clk_period * 0.5 * real'(random32() % 1000) / 1000.0);
      rst_n = 1'b0;
      repeat (4) @(posedge pclk);
      release_core();
      where = $sformatf("rst_n %0d edges after a header", stage);
      after_core_reset(where);
      if (number_of.exists(t.serial) && u_sb.writes[number_of[t.serial]].issued)
        error($sformatf("%s: the write cut by rst_n reached AXI", where));

      // the cut write leaves no row, and the next writes start from entry 0 and sequence 0
      expect_fresh_rows(s, -1, {where, ", cut write"});
      hash = hash6(stream_key(s.pasid_valid, s.pasid, s.requester));
      for (int sequence_number = 0; sequence_number < 2; sequence_number++) begin
        t = make_tlp(s, 16, 0, 1'b1);
        send(t);
        drain(where);
        if (awid_of(t.serial) != int'({1'b0, hash[4:0]}))
          error($sformatf("%s: write on AXI ID %0d, expected way 0 of set %0d", where, awid_of(t.serial),
              hash[4:0]));
        expect_fresh_rows(s, sequence_number, $sformatf("%s, write %0d after it", where, sequence_number));
      end
      check_counters(where);
    end
  endtask

  // rst_n 0 to 3 edges after the edge that takes an unexpected response: the reset clears the response with
  // everything else, so the counter and ERR_STATUS read zero after it. At 1 edge the response has reached the
  // tracker's unexpected_response register, which feeds the register block in the first edge after the reset
  // unless the reset has cleared it
  task automatic response_before_reset();
    int counted;
    string where;
    for (int delay = 0; delay < 4; delay++) begin
      where = $sformatf("rst_n %0d edges after an unexpected response", delay);
      drain({where, ", before it"});
      counted = u_sb.unexpected_responses;
      u_fabric.inject(6'(RESERVED_SET));
      do begin
        @(posedge clk);
        #(SKEW);
      end while (u_sb.unexpected_responses == counted);
      repeat (delay) @(posedge clk);
      #(SKEW);
      rst_n = 1'b0;
      repeat (4) @(posedge pclk);
      release_core();
      after_core_reset(where);
      check_counters(where);
    end
  endtask

  // presetn alone leaves the core registers, and the first access after it may be a write
  task automatic write_after_presetn();
    set_force_ido(1'b1);
    for (int round = 0; round < 2; round++) begin
      cycles(urange(20, 200));
      apb_reset(4 + round);
      u_apb.access(1'b1, REG_SLOT_SEL, 32'(round + 40), 4'hF, 1'b1);
      if (u_apb.last_status != 0 || u_apb.last_error)
        error($sformatf("APB write in the first cycle after presetn: status %0d pslverr %0d", u_apb.last_status,
            u_apb.last_error));
      expect_reg(REG_SLOT_SEL, 32'(round + 40), "SLOT_SEL written in the first cycle after presetn");
      expect_reg(REG_CTRL, 32'd1, "CTRL kept through presetn");
    end
    set_force_ido(1'b0);
  endtask

  // presetn alone with the port idle runs no access again; one write since the last presetn leaves the request
  // toggle at 1
  task automatic presetn_repeats_nothing();
    stream_t s;
    s = new_stream(-1, -1, 1'b0);
    apb_reset();
    reg_write(REG_CNT_MALFORMED, random32());
    expected_outcomes[OUT_MALFORMED] = 0;
    for (int i = 0; i < 3; i++)
      send(bad_tlp(s, 10));
    drain("malformed TLPs before presetn");
    cycles(urange(10, 100));
    apb_reset();
    expect_reg(REG_CNT_MALFORMED, 32'd3, "CNT_MALFORMED after presetn alone, its clear the last access before it");
    check_counters("presetn after a counter clear");
  endtask

  // a CTRL write cut by presetn in its setup phase, from a requester whose psel falls only at the next pclk edge
  task automatic write_cut_in_setup();
    logic [31:0] value;
    real delay;
    real first_delay;
    int taken;
    taken = 0;
    first_delay = 0.0;
    apb_reset();
    for (int attempt = 0; attempt < 24; attempt++) begin
      delay = 0.5 + 0.7 * real'(attempt) / 23.0;
      reg_write(REG_SLOT_SEL, 32'(attempt));
      u_apb.clocked_reset = 1'b1;
      fork
        u_apb.access(1'b1, REG_CTRL, {31'd0, !force_ido}, 4'hF, 1'b0);
        begin
          wait (apb_psel === 1'b1);
          #(delay);
          presetn = 1'b0;
          repeat (4) @(posedge pclk);
          #(SKEW);
          presetn = 1'b1;
        end
      join
      u_apb.clocked_reset = 1'b0;
      if (u_apb.last_status != 1)
        error($sformatf("CTRL write with presetn %0.2f ns into its setup phase: status %0d, expected dropped", delay,
            u_apb.last_status));
      reg_read(REG_CTRL, value);
      if (value !== {31'd0, force_ido}) begin
        if (taken == 0)
          first_delay = delay;
        taken++;
        reg_write(REG_CTRL, {31'd0, force_ido});
      end
      expect_reg(REG_SLOT_SEL, 32'(attempt), "SLOT_SEL written before a cut CTRL write");
    end
    if (taken > 0)
      error($sformatf("CTRL write cut by presetn in its setup phase took effect in %0d of 24 tries, first with presetn %0.2f ns into the setup phase",
          taken, first_delay));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    stream_t s;
    tlp_t t;
    int lost;
    presetn_repeats_nothing();
    write_cut_in_setup();
    s = new_stream(-1, -1, 1'b0);

    // rst_n alone in mid-traffic, with a TLP, a response and an APB access in the first cycle after it
    for (int round = 0; round < 3; round++) begin
      u_fabric.jitter = 60;
      u_fabric.w_stall_pct = round == 1 ? 20 : 0;
      background_traffic(300);
      reg_write(REG_SLOT_SEL, 32'h15);
      cycles(urange(100, 700));
      first_tlp = make_tlp(s, 16, 0, 1'b1);
      first_tlp_armed = 1'b1;
      u_fabric.armed = 1'b1;
      u_fabric.armed_id = 6'(RESERVED_SET);
      reset_noise = round != 0;
      assert_core();
      repeat (4) @(posedge pclk);
      release_core();
      reset_noise = 1'b0;
      u_fabric.w_stall_pct = 0;
      t = make_tlp(s, 16, 0, 1'b1);
      send(t);
      if (round == 1)
        repeat (2) @(posedge pclk);
      u_apb.request(1'b0, REG_STATUS, 32'd0, 4'h0);
      if (u_apb.last_status != 0 || (!u_apb.last_error && u_apb.last_rdata[6:0] > 7'd1))
        error($sformatf("APB read right after rst_n: status %0d pslverr %0d data %08h", u_apb.last_status,
            u_apb.last_error, u_apb.last_rdata));

      // read before the last initial credit can have gone out
      if (u_apb.last_status == 0 && !u_apb.last_error && u_apb.last_rdata[8] &&
          u_apb.last_end - release_time < real'(18 + entries) * clk_period)
        error($sformatf("STATUS %08h read %0.1f ns after rst_n rose shows the initial credits all returned",
            u_apb.last_rdata, u_apb.last_end - release_time));
      after_core_reset($sformatf("rst_n in mid-traffic, round %0d", round));
      if (!number_of.exists(t.serial) || sop_of[t.serial] != first_credit_edge + 1)
        error("the first write after rst_n did not go in the cycle after the first credit");
      background_traffic(100);
      drain("after rst_n");
      check_counters("after rst_n");
    end
    reset_behind_header();
    response_before_reset();

    // presetn alone in mid-traffic and in mid-access, with an APB access in its first cycle after
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_SLOT_SEL, 32'(round + 7));
      background_traffic(300);
      cycles(urange(50, 300));
      fork
        u_apb.request(1'b0, REG_CNT_MALFORMED, 32'd0, 4'h0);
        begin
          wait (apb_psel === 1'b1);
          cycles(urange(0, 40));
          apb_reset();
          u_apb.access(1'b0, REG_ID, 32'd0, 4'h0, 1'b1);
          if (u_apb.last_status != 0 || u_apb.last_error || u_apb.last_rdata !== ID_VALUE)
            error($sformatf("APB read in the first cycle after presetn: status %0d pslverr %0d data %08h",
                u_apb.last_status, u_apb.last_error, u_apb.last_rdata));
        end
      join
      expect_reg(REG_SLOT_SEL, 32'(round + 7), "SLOT_SEL kept through presetn");
      drain("presetn in mid-traffic");
      check_counters("presetn in mid-traffic");
    end
    write_after_presetn();

    // both together, at the minimum length
    for (int round = 0; round < 2; round++) begin
      background_traffic(200);
      reg_write(REG_SLOT_SEL, 32'h33);
      cycles(urange(50, 400));
      settle(0.2 + real'(random32() % 1000) / 1000.0);
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (4) @(posedge pclk);
      if (round == 0) begin
        #(SKEW);
        presetn = 1'b1;
        release_core();
      end else begin
        release_core();
        @(posedge pclk);
        #(SKEW);
        presetn = 1'b1;
      end
      after_core_reset("both resets");
      drain("after both resets");
      check_counters("after both resets");
    end

    // an access while the core is in reset ends at once with pslverr
    assert_core();
    repeat (4) @(posedge pclk);
    u_apb.request(1'b0, REG_ID, 32'd0, 4'h0);
    if (u_apb.last_status != 0 || !u_apb.last_error || u_apb.last_cycles != 1)
      error($sformatf("APB read during rst_n: status %0d pslverr %0d after %0d access cycles", u_apb.last_status,
          u_apb.last_error, u_apb.last_cycles));
    u_apb.request(1'b1, REG_SLOT_SEL, 32'h11, 4'hF);
    if (u_apb.last_status != 0 || !u_apb.last_error || u_apb.last_cycles != 1)
      error($sformatf("APB write during rst_n: status %0d pslverr %0d after %0d access cycles", u_apb.last_status,
          u_apb.last_error, u_apb.last_cycles));
    release_core();
    after_core_reset("APB access during rst_n");

    // the controller leaves reset 16 cycles after rst_n (S2)
    background_traffic(100);
    cycles(200);
    credit_delay = 16;
    lost = lost_credits;
    core_reset();
    wait_credits("controller released 16 cycles after rst_n");
    if (lost_credits != lost)
      error($sformatf("%0d credit pulses came before the controller left reset", lost_credits - lost));
    credit_delay = 0;
    background_traffic(100);
    drain("after the late controller");
    check_counters("after the late controller");

    // from random states
    for (int round = 0; round < 4; round++) begin
      int kind;
      kind = urange(0, 2);
      u_fabric.jitter = urange(0, 200);
      u_fabric.aw_stall_pct = urange(0, 30);
      u_fabric.w_stall_pct = urange(0, 30);
      background_traffic(250);
      cycles(urange(30, 900));
      if (kind == 0)
        core_reset(urange(4, 6));
      else if (kind == 1)
        apb_reset(urange(4, 6));
      else
        fork
          core_reset(4);
          apb_reset(4);
        join
      u_fabric.aw_stall_pct = 0;
      u_fabric.w_stall_pct = 0;
      drain($sformatf("random reset %0d", round), 40000);
      if (kind != 1)
        after_core_reset($sformatf("random reset %0d", round));
      check_counters($sformatf("random reset %0d", round));
    end
    u_fabric.jitter = 0;
  endtask

  // resets swept across an APB crossing

  task automatic test_crossing();
    logic [31:0] value;
    real fall;
    real offset;
    bit write;
    int kind;
    int strict_errors;
    strict_errors = 0;
    for (int step = 0; step < 52; step++) begin
      for (kind = 0; kind < 3; kind++) begin
        if (kind == 2 && step % 4 != 0)
          continue;
        write = step % 2 == 1;
        offset = 0.1 + real'(step) * clk_period;
        @(posedge pclk);
        fall = 0.0;
        fork
          u_apb.access(write, write ? REG_SLOT_SEL : REG_ID, 32'h15, 4'hF, 1'b1);
          begin
            settle(offset);
            fall = $realtime;
            if (kind != 1)
              rst_n = 1'b0;
            if (kind != 0)
              presetn = 1'b0;
            repeat (4) @(posedge pclk);
            if (kind != 0) begin
              #(SKEW);
              presetn = 1'b1;
            end
            if (kind != 1)
              release_core();
          end
        join

        // the access ended, with correct data if it ended without an error
        if (u_apb.last_status == 2)
          error($sformatf("crossing step %0d kind %0d: access hung", step, kind));
        if (u_apb.last_status == 0 && !u_apb.last_error && !write && u_apb.last_rdata !== ID_VALUE)
          error($sformatf("crossing step %0d kind %0d: read returned %08h", step, kind, u_apb.last_rdata));
        if (kind == 0 && u_apb.last_status == 0 && !u_apb.last_error && fall > 0.0 &&
            u_apb.last_end - fall > 3.0 * pclk_period)
          strict_errors++;

        // both ends are idle again, so the next accesses see their own data
        if (kind != 1)
          wait_credits($sformatf("crossing step %0d", step));
        else
          repeat (4) @(posedge pclk);
        expect_reg(REG_ID, ID_VALUE, $sformatf("crossing step %0d kind %0d, ID", step, kind));
        reg_write(REG_SLOT_SEL, 32'(step));
        expect_reg(REG_SLOT_SEL, 32'(step), $sformatf("crossing step %0d kind %0d, SLOT_SEL", step, kind));
        expect_reg(REG_CONFIG, {8'd0, 8'd64, 8'd16, 8'(entries)}, $sformatf("crossing step %0d, CONFIG", step));
        if (kind != 1)
          expect_reg(REG_CTRL, 32'd0, $sformatf("crossing step %0d, CTRL", step));
      end
    end
    if (strict_errors > 0)
      error($sformatf("%0d accesses ended without pslverr although rst_n fell over 3 pclk cycles before", strict_errors));
    send(make_tlp(new_stream(-1, -1, 1'b0), 16, 0, 1'b1));
    drain("crossing");
    check_quiet_state("crossing");
  endtask

  // random mix

  task automatic test_random();
    for (int phase = 0; phase < 5; phase++) begin
      u_fabric.jitter = urange(0, 250);
      u_fabric.latency = urange(1, 2 * lat64);
      u_fabric.aw_stall_pct = chance(50) ? urange(0, 40) : 0;
      u_fabric.w_stall_pct = chance(50) ? urange(0, 40) : 0;
      u_fabric.long_stall_permil = chance(30) ? 4 : 0;
      u_fabric.long_stall_max = 60;
      if (phase == 2)
        set_force_ido(1'b1);
      if (phase == 3)
        set_force_ido(1'b0);
      random_traffic(400, urange(20, 90), 8, 5, 3);
      if (phase == 1 || phase == 4) begin
        cycles(urange(100, 800));
        u_fabric.inject(6'(RESERVED_SET));
      end
      if (phase == 3) begin
        cycles(urange(100, 800));
        core_reset();
        force_ido = 1'b0;
        after_core_reset("random, reset");
      end
      drain($sformatf("random phase %0d", phase), 60000);
      check_counters($sformatf("random phase %0d", phase));
    end
    u_fabric.aw_stall_pct = 0;
    u_fabric.w_stall_pct = 0;
    u_fabric.long_stall_permil = 0;
    u_fabric.latency = lat64;
    check_quiet_state("random");
  endtask

  // run

  task automatic finish_run();
    if (!u_sb.quiet())
      error($sformatf("%0d writes never completed", u_sb.live.size()));
    $display("%s: %0d writes checked, %0d AXI responses, APB access phases of at most %0d pclk cycles, %0d errors",
        test_name, u_sb.aw_count, u_sb.b_count, u_apb.longest, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = xorshift(seed * 32'h9E3779B9 + 32'h1);
    for (int i = 0; i < test_name.len(); i++)
      rng = xorshift(rng ^ test_name[i]);
    u_fabric.rng = xorshift(rng ^ 32'h5bd1e995);
    u_apb.rng = xorshift(rng ^ 32'h27d4eb2d);
    $display("doris_ido_tb: test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
    boot();
    case (test_name)
      "workload": test_workload();
      "ordering": test_ordering();
      "stalls": test_stalls();
      "offset": test_offset();
      "errors": test_errors();
      "registers": test_registers();
      "resets": test_resets();
      "crossing": test_crossing();
      "random": test_random();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #(watchdog_us * 1000.0);
    error($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  always @(posedge clk)
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end

endmodule
