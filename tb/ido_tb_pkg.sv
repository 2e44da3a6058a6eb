package ido_tb_pkg;

  localparam int MAX_BEATS = 5;
  localparam int PAYLOAD_BITS = MAX_BEATS * 512;
  localparam int MAX_ERRORS = 20;

  localparam int OUT_FORWARD = 0;
  localparam int OUT_NO_CREDIT = 1;
  localparam int OUT_UNSUPPORTED = 2;
  localparam int OUT_MALFORMED = 3;
  localparam int OUT_POISONED = 4;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERR_STATUS = 12'h010;
  localparam logic [11:0] REG_CNT_MALFORMED = 12'h014;
  localparam logic [11:0] REG_CNT_UNSUPPORTED = 12'h018;
  localparam logic [11:0] REG_CNT_POISONED = 12'h01C;
  localparam logic [11:0] REG_CNT_NO_CREDIT = 12'h020;
  localparam logic [11:0] REG_CNT_UNEXPECTED = 12'h024;
  localparam logic [11:0] REG_CNT_ERROR = 12'h028;
  localparam logic [11:0] REG_CNT_ALIAS = 12'h02C;
  localparam logic [11:0] REG_SLOT_IDLE_LO = 12'h030;
  localparam logic [11:0] REG_SLOT_IDLE_HI = 12'h034;
  localparam logic [11:0] REG_SLOT_ERR_LO = 12'h038;
  localparam logic [11:0] REG_SLOT_ERR_HI = 12'h03C;
  localparam logic [11:0] REG_SLOT_SEL = 12'h040;
  localparam logic [11:0] REG_ALLOC_ROW_LO = 12'h044;
  localparam logic [11:0] REG_ALLOC_ROW_HI = 12'h048;
  localparam logic [11:0] REG_RETIRE_ROW_LO = 12'h04C;
  localparam logic [11:0] REG_RETIRE_ROW_HI = 12'h050;
  localparam logic [31:0] ID_VALUE = 32'h49444F01;

  // err_status bits
  localparam int ERR_MALFORMED = 0;
  localparam int ERR_UNSUPPORTED = 1;
  localparam int ERR_POISONED = 2;
  localparam int ERR_NO_CREDIT = 3;
  localparam int ERR_UNEXPECTED = 4;
  localparam int ERR_RESPONSE = 5;

  typedef struct {
    int unsigned serial;
    logic [127:0] hdr;
    logic pasid_valid;
    logic [19:0] pasid;
    logic [PAYLOAD_BITS-1:0] data;
    int beats;
    int gap;
    int lead;
    bit without_credit;
    int latency;
    logic [1:0] bresp;
  } tlp_t;

  typedef struct {
    logic [15:0] requester;
    logic pasid_valid;
    logic [19:0] pasid;
  } stream_t;

  // failures

  int unsigned error_count = 0;

  function automatic void error(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("error: %0.3f ns: %s", $realtime, message);
  endfunction

  // header fields

  function automatic logic [127:0] make_header(input logic [2:0] fmt, input logic [4:0] kind,
      input logic [2:0] tc, input logic ido, input logic ep, input logic [9:0] length,
      input logic [15:0] requester, input logic [7:0] tag, input logic [3:0] last_be,
      input logic [3:0] first_be, input logic [63:0] address);
    /* verilator no_inline_task */
    logic [127:0] hdr;
    hdr = '0;
    hdr[31:29] = fmt;
    hdr[28:24] = kind;
    hdr[22:20] = tc;
    hdr[18] = ido;
    hdr[14] = ep;
    hdr[9:0] = length;
    hdr[63:48] = requester;
    hdr[47:40] = tag;
    hdr[39:36] = last_be;
    hdr[35:32] = first_be;
    if (fmt[0]) begin
      hdr[95:64] = address[63:32];
      hdr[127:98] = address[31:2];
    end else begin
      hdr[95:66] = address[31:2];
    end
    return hdr;
  endfunction

  function automatic int length_dw(input logic [127:0] hdr);
    /* verilator no_inline_task */
    return (hdr[9:0] == 10'd0) ? 1024 : int'(hdr[9:0]);
  endfunction

  function automatic logic [63:0] hdr_address(input logic [127:0] hdr);
    /* verilator no_inline_task */
    if (hdr[29])
      return {hdr[95:64], hdr[127:98], 2'b00};
    return {32'd0, hdr[95:66], 2'b00};
  endfunction

  function automatic logic [15:0] hdr_requester(input logic [127:0] hdr);
    /* verilator no_inline_task */
    return hdr[63:48];
  endfunction

  // a TLP without data (Fmt 000 or 001) holds no data credit, whatever its Length field
  function automatic int data_credits(input logic [127:0] hdr);
    /* verilator no_inline_task */
    if (hdr[31:30] == 2'b00)
      return 0;
    return (length_dw(hdr) + 3) / 4;
  endfunction

  function automatic bit is_memory_write(input logic [127:0] hdr);
    /* verilator no_inline_task */
    return (hdr[31:29] == 3'b010 || hdr[31:29] == 3'b011) && hdr[28:24] == 5'b00000;
  endfunction

  function automatic bit malformed(input logic [127:0] hdr, input int beats);
    /* verilator no_inline_task */
    int length;
    logic [63:0] address;
    length = length_dw(hdr);
    address = hdr_address(hdr);
    if (hdr[9:0] == 10'd0 || length > 64)
      return 1'b1;
    if (int'(address[11:2]) * 4 + 4 * length > 4096)
      return 1'b1;
    if (length == 1 && hdr[39:36] != 4'd0)
      return 1'b1;
    if (length > 1 && (hdr[35:32] == 4'd0 || hdr[39:36] == 4'd0))
      return 1'b1;
    return beats != (length + 15) / 16;
  endfunction

  function automatic int classify(input logic [127:0] hdr, input int beats, input bit credit);
    /* verilator no_inline_task */
    if (!credit)
      return OUT_NO_CREDIT;
    if (!is_memory_write(hdr))
      return OUT_UNSUPPORTED;
    if (malformed(hdr, beats))
      return OUT_MALFORMED;
    if (hdr[14])
      return OUT_POISONED;
    return OUT_FORWARD;
  endfunction

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUT_FORWARD: return "forwarded";
      OUT_NO_CREDIT: return "no credit";
      OUT_UNSUPPORTED: return "unsupported";
      OUT_MALFORMED: return "malformed";
      OUT_POISONED: return "poisoned";
      default: return "unknown";
    endcase
  endfunction

  // streams

  function automatic logic [36:0] stream_key(input logic pasid_valid, input logic [19:0] pasid,
      input logic [15:0] requester);
    /* verilator no_inline_task */
    return {pasid_valid, pasid_valid ? pasid : 20'd0, requester};
  endfunction

  function automatic logic [5:0] hash6(input logic [36:0] key);
    /* verilator no_inline_task */
    return key[5:0] ^ key[11:6] ^ key[17:12] ^ key[23:18] ^ key[29:24] ^ key[35:30] ^ {5'b0, key[36]};
  endfunction

  function automatic logic [36:0] tlp_key(input tlp_t tlp);
    /* verilator no_inline_task */
    return stream_key(tlp.pasid_valid, tlp.pasid, hdr_requester(tlp.hdr));
  endfunction

  // the older write must have its response before the younger one leaves on another ID
  function automatic bit must_follow(input logic [36:0] older_key, input logic [36:0] younger_key,
      input bit younger_strict);
    /* verilator no_inline_task */
    if (older_key == younger_key || younger_strict)
      return 1'b1;
    return older_key[15:0] == younger_key[15:0] && older_key[36] != younger_key[36];
  endfunction

  // axi mapping

  function automatic int write_beats(input logic [127:0] hdr);
    /* verilator no_inline_task */
    logic [63:0] address;
    address = hdr_address(hdr);
    return (int'(address[5:2]) + length_dw(hdr) + 15) / 16;
  endfunction

  function automatic logic [3:0] dw_enable(input logic [127:0] hdr, input int index);
    /* verilator no_inline_task */
    if (index == 0)
      return hdr[35:32];
    if (index == length_dw(hdr) - 1)
      return hdr[39:36];
    return 4'hF;
  endfunction

  function automatic void w_beat(input logic [127:0] hdr, input logic [PAYLOAD_BITS-1:0] payload,
      input int beat, output logic [511:0] data, output logic [63:0] strobe);
    /* verilator no_inline_task */
    int offset;
    int length;
    int index;
    logic [3:0] enable;
    logic [63:0] address;
    address = hdr_address(hdr);
    offset = int'(address[5:2]);
    length = length_dw(hdr);
    data = '0;
    strobe = '0;
    for (int lane = 0; lane < 16; lane++) begin
      index = 16 * beat + lane - offset;
      if (index >= 0 && index < length && index < 80) begin
        enable = dw_enable(hdr, index);
        strobe[4*lane +: 4] = enable;
        for (int b = 0; b < 4; b++)
          if (enable[b])
            data[32*lane + 8*b +: 8] = payload[32*index + 8*b +: 8];
      end
    end
  endfunction

  function automatic logic [511:0] strobe_mask(input logic [63:0] strobe);
    /* verilator no_inline_task */
    logic [511:0] mask;
    for (int b = 0; b < 64; b++)
      mask[8*b +: 8] = {8{strobe[b]}};
    return mask;
  endfunction

  // payload words

  function automatic logic [31:0] mix32(input logic [31:0] value);
    /* verilator no_inline_task */
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] make_payload(input int unsigned serial);
    /* verilator no_inline_task */
    logic [PAYLOAD_BITS-1:0] payload;
    for (int index = 0; index < PAYLOAD_BITS / 32; index++)
      payload[32*index +: 32] = mix32(serial * 32'h9E3779B9 + index);
    return payload;
  endfunction

  function automatic int unsigned xorshift(input int unsigned state);
    /* verilator no_inline_task */
    int unsigned x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
