module doris_ido #(
    parameter int TRACKER_ENTRIES = 45
) (
    // core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // ingress from the PCIe controller
    input  logic         rx_valid,
    input  logic         rx_sop,
    input  logic         rx_eop,
    input  logic [511:0] rx_data,
    input  logic [127:0] rx_hdr,
    input  logic         rx_pasid_valid,
    input  logic [19:0]  rx_pasid,
    output logic         rx_ph_credit,
    output logic [4:0]   rx_pd_credit,

    // AXI4 write address
    output logic [5:0]   axi_awid,
    output logic [63:0]  axi_awaddr,
    output logic [7:0]   axi_awlen,
    output logic [2:0]   axi_awsize,
    output logic [1:0]   axi_awburst,
    output logic [3:0]   axi_awcache,
    output logic [2:0]   axi_awprot,
    output logic [3:0]   axi_awqos,
    output logic [36:0]  axi_awuser,
    output logic         axi_awvalid,
    input  logic         axi_awready,

    // AXI4 write data
    output logic [511:0] axi_wdata,
    output logic [63:0]  axi_wstrb,
    output logic         axi_wlast,
    output logic         axi_wvalid,
    input  logic         axi_wready,

    // AXI4 write response
    input  logic [5:0]   axi_bid,
    input  logic [1:0]   axi_bresp,
    input  logic         axi_bvalid,
    output logic         axi_bready,

    // APB4 completer
    input  logic         pclk,
    input  logic         presetn,
    input  logic [11:0]  apb_paddr,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    input  logic [2:0]   apb_pprot,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // test
    input  logic         scan_mode,
    input  logic         scan_enable,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // resets and test
    logic core_rst_n;

    reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_rst_n)
    );

    assign scan_out = '0;

    // ingress and decode
    logic [127:0] header;
    logic         pasid_valid;
    logic [19:0]  pasid;
    logic         memory_write;
    logic         well_formed;
    logic         poisoned;
    logic [8:0]   data_credits;
    logic [2:0]   beats;
    logic [4:0]   lookup_set;
    logic [36:0]  lookup_key;
    logic         alloc_request;
    logic         write_request;
    logic [7:0]   write_home;
    logic         write_last;
    logic [511:0] write_data;
    logic         cancel_valid;
    logic [5:0]   cancel_entry;
    logic         malformed_event;
    logic         unsupported_event;
    logic         poisoned_event;
    logic         no_credit_event;
    logic         initial_credits_done;
    logic         credit_header;
    logic [4:0]   credit_data;
    logic         force_ido;
    logic [5:0]   free_index;
    logic         retire_valid;
    logic [4:0]   retire_credits;

    rx_ingress #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_rx_ingress (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_enable          (scan_enable),
        .rx_valid             (rx_valid),
        .rx_sop               (rx_sop),
        .rx_eop               (rx_eop),
        .rx_data              (rx_data),
        .rx_hdr               (rx_hdr),
        .rx_pasid_valid       (rx_pasid_valid),
        .rx_pasid             (rx_pasid),
        .credit_header        (credit_header),
        .credit_data          (credit_data),
        .header               (header),
        .pasid_valid          (pasid_valid),
        .pasid                (pasid),
        .memory_write         (memory_write),
        .well_formed          (well_formed),
        .poisoned             (poisoned),
        .data_credits         (data_credits),
        .beats                (beats),
        .free_index           (free_index),
        .alloc_request        (alloc_request),
        .write_request        (write_request),
        .write_home           (write_home),
        .write_last           (write_last),
        .write_data           (write_data),
        .cancel_valid         (cancel_valid),
        .cancel_entry         (cancel_entry),
        .malformed_event      (malformed_event),
        .unsupported_event    (unsupported_event),
        .poisoned_event       (poisoned_event),
        .no_credit_event      (no_credit_event),
        .retire_valid         (retire_valid),
        .retire_credits       (retire_credits),
        .initial_credits_done (initial_credits_done)
    );

    // no credit leaves while the core is in reset
    assign rx_ph_credit = credit_header && core_rst_n;
    assign rx_pd_credit = credit_data & {5{core_rst_n}};

    logic         alloc_valid;
    logic [36:0]  alloc_key;
    logic [4:0]   alloc_set;
    logic         alloc_alias_way;
    logic         alloc_strict;
    logic [1:0]   alloc_beats_m1;
    logic         alloc_extra;
    logic [3:0]   alloc_credits_m1;
    logic [127:0] alloc_header;

    hdr_decode u_hdr_decode (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_enable      (scan_enable),
        .header           (header),
        .pasid_valid      (pasid_valid),
        .pasid            (pasid),
        .force_ido        (force_ido),
        .memory_write     (memory_write),
        .well_formed      (well_formed),
        .poisoned         (poisoned),
        .data_credits     (data_credits),
        .beats            (beats),
        .lookup_set       (lookup_set),
        .lookup_key       (lookup_key),
        .load             (alloc_request),
        .alloc_valid      (alloc_valid),
        .alloc_key        (alloc_key),
        .alloc_set        (alloc_set),
        .alloc_alias_way  (alloc_alias_way),
        .alloc_strict     (alloc_strict),
        .alloc_beats_m1   (alloc_beats_m1),
        .alloc_extra      (alloc_extra),
        .alloc_credits_m1 (alloc_credits_m1),
        .alloc_header     (alloc_header)
    );

    // slot lookup
    logic [5:0] alloc_slot;
    logic       alias_event;
    logic       busy_way0;
    logic       busy_way1;

    slot_map u_slot_map (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .lookup          (alloc_request),
        .lookup_set      (lookup_set),
        .lookup_key      (lookup_key),
        .alloc_valid     (alloc_valid),
        .alloc_set       (alloc_set),
        .alloc_alias_way (alloc_alias_way),
        .alloc_key       (alloc_key),
        .busy_way0       (busy_way0),
        .busy_way1       (busy_way1),
        .alloc_slot      (alloc_slot),
        .alias_join      (alias_event)
    );

    // tracker
    logic [5:0]   alloc_entry;
    logic [11:0]  alloc_sequence;
    logic         written_valid;
    logic         written_last;
    logic [5:0]   written_entry;
    logic         hold;
    logic         pick_enable;
    logic         pick_valid;
    logic [5:0]   pick_entry;
    logic [5:0]   pick_slot;
    logic [1:0]   pick_beats_m1;
    logic         pick_extra;
    logic         pick_single;
    logic         header_read;
    logic [5:0]   header_address;
    logic [127:0] header_data;
    logic         response_valid;
    logic [5:0]   response_id;
    logic [1:0]   response_code;
    logic [63:0]  slot_error;
    logic [63:0]  slot_error_held;
    logic         error_set;
    logic [5:0]   retire_slot;
    logic [11:0]  retire_sequence;
    logic [1:0]   retire_code;
    logic         retire_first_error;
    logic         unexpected_event;
    logic         error_event;
    logic         steal;
    logic [6:0]   allocated_count;
    logic [63:0]  slot_idle;

    tracker #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_tracker (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_enable         (scan_enable),
        .reserve             (alloc_request),
        .free_index          (free_index),
        .lookup_set          (lookup_set),
        .lookup_requester    (lookup_key[15:0]),
        .lookup_pasid_valid  (lookup_key[36]),
        .alloc_valid         (alloc_valid),
        .alloc_set           (alloc_set),
        .alloc_slot          (alloc_slot),
        .alloc_requester     (alloc_key[15:0]),
        .alloc_pasid_valid   (alloc_key[36]),
        .alloc_strict        (alloc_strict),
        .alloc_beats_m1      (alloc_beats_m1),
        .alloc_extra         (alloc_extra),
        .alloc_credits_m1    (alloc_credits_m1),
        .alloc_header        (alloc_header),
        .busy_way0           (busy_way0),
        .busy_way1           (busy_way1),
        .alloc_entry         (alloc_entry),
        .alloc_sequence      (alloc_sequence),
        .write_valid         (written_valid),
        .write_last          (written_last),
        .write_entry         (written_entry),
        .hold                (hold),
        .pick_enable         (pick_enable),
        .pick_valid          (pick_valid),
        .pick_entry          (pick_entry),
        .pick_slot           (pick_slot),
        .pick_beats_m1       (pick_beats_m1),
        .pick_extra          (pick_extra),
        .pick_single         (pick_single),
        .header_read         (header_read),
        .header_address      (header_address),
        .header_data         (header_data),
        .response_valid      (response_valid),
        .response_id         (response_id),
        .response_code       (response_code),
        .slot_error_held     (slot_error_held),
        .error_set           (error_set),
        .retire_valid        (retire_valid),
        .retire_credits      (retire_credits),
        .retire_slot         (retire_slot),
        .retire_sequence     (retire_sequence),
        .retire_code         (retire_code),
        .retire_first_error  (retire_first_error),
        .unexpected_response (unexpected_event),
        .error_response      (error_event),
        .steal               (steal),
        .cancel_valid        (cancel_valid),
        .cancel_entry        (cancel_entry),
        .allocated_count     (allocated_count),
        .slot_idle           (slot_idle)
    );

    // payload buffer and issue
    logic         locate_valid;
    logic [7:0]   locate_home;
    logic         locate_bank;
    logic         read_valid;
    logic [7:0]   read_home;
    logic         read_bank;
    logic         select_bank;
    logic         read_load;
    logic [511:0] read_data;

    payload_buffer #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_payload_buffer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_enable   (scan_enable),
        .write_request (write_request),
        .write_home    (write_home),
        .write_last    (write_last),
        .write_data    (write_data),
        .written_valid (written_valid),
        .written_last  (written_last),
        .written_entry (written_entry),
        .locate_valid  (locate_valid),
        .locate_home   (locate_home),
        .locate_bank   (locate_bank),
        .read_valid    (read_valid),
        .read_home     (read_home),
        .read_bank     (read_bank),
        .select_bank   (select_bank),
        .read_load     (read_load),
        .read_data     (read_data)
    );

    logic         beat_valid;
    logic         beat_first;
    logic         beat_flush;
    logic [2:0]   beat_index;
    logic [3:0]   beat_offset;
    logic [6:0]   beat_end;
    logic [3:0]   beat_first_be;
    logic [3:0]   beat_last_be;
    logic         beat_single;
    logic [2:0]   beat_count_m1;
    logic [61:0]  beat_address;
    logic [2:0]   beat_class;
    logic [36:0]  beat_key;
    logic [5:0]   beat_id;

    issue u_issue (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .hold           (hold),
        .pick_valid     (pick_valid),
        .pick_entry     (pick_entry),
        .pick_slot      (pick_slot),
        .pick_beats_m1  (pick_beats_m1),
        .pick_extra     (pick_extra),
        .pick_single    (pick_single),
        .pick_enable    (pick_enable),
        .locate_valid   (locate_valid),
        .locate_home    (locate_home),
        .locate_bank    (locate_bank),
        .read_valid     (read_valid),
        .read_home      (read_home),
        .read_bank      (read_bank),
        .select_bank    (select_bank),
        .read_load      (read_load),
        .header_read    (header_read),
        .header_address (header_address),
        .header_data    (header_data),
        .beat_valid     (beat_valid),
        .beat_first     (beat_first),
        .beat_flush     (beat_flush),
        .beat_index     (beat_index),
        .beat_offset    (beat_offset),
        .beat_end       (beat_end),
        .beat_first_be  (beat_first_be),
        .beat_last_be   (beat_last_be),
        .beat_single    (beat_single),
        .beat_count_m1  (beat_count_m1),
        .beat_address   (beat_address),
        .beat_class     (beat_class),
        .beat_key       (beat_key),
        .beat_id        (beat_id)
    );

    // aligner and east port
    logic         out_valid;
    logic         out_first;
    logic         out_last;
    logic [511:0] out_data;
    logic [63:0]  out_strobe;
    logic [61:0]  out_address;
    logic [2:0]   out_count_m1;
    logic [2:0]   out_class;
    logic [36:0]  out_key;
    logic [5:0]   out_id;

    egress_aligner u_egress_aligner (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_enable   (scan_enable),
        .hold          (hold),
        .beat_valid    (beat_valid),
        .beat_first    (beat_first),
        .beat_flush    (beat_flush),
        .beat_index    (beat_index),
        .beat_offset   (beat_offset),
        .beat_end      (beat_end),
        .beat_first_be (beat_first_be),
        .beat_last_be  (beat_last_be),
        .beat_single   (beat_single),
        .beat_count_m1 (beat_count_m1),
        .beat_address  (beat_address),
        .beat_class    (beat_class),
        .beat_key      (beat_key),
        .beat_id       (beat_id),
        .read_data     (read_data),
        .out_valid     (out_valid),
        .out_first     (out_first),
        .out_last      (out_last),
        .out_data      (out_data),
        .out_strobe    (out_strobe),
        .out_address   (out_address),
        .out_count_m1  (out_count_m1),
        .out_class     (out_class),
        .out_key       (out_key),
        .out_id        (out_id)
    );

    logic aw_valid;
    logic w_valid;

    axi_egress u_axi_egress (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_enable    (scan_enable),
        .beat_valid     (out_valid),
        .beat_first     (out_first),
        .beat_last      (out_last),
        .beat_data      (out_data),
        .beat_strobe    (out_strobe),
        .beat_address   (out_address),
        .beat_count_m1  (out_count_m1),
        .beat_class     (out_class),
        .beat_key       (out_key),
        .beat_id        (out_id),
        .steal          (steal),
        .hold           (hold),
        .aw_id          (axi_awid),
        .aw_address     (axi_awaddr),
        .aw_length      (axi_awlen),
        .aw_qos         (axi_awqos),
        .aw_user        (axi_awuser),
        .aw_valid       (aw_valid),
        .aw_ready       (axi_awready),
        .w_data         (axi_wdata),
        .w_strobe       (axi_wstrb),
        .w_last         (axi_wlast),
        .w_valid        (w_valid),
        .w_ready        (axi_wready),
        .b_id           (axi_bid),
        .b_response     (axi_bresp),
        .b_valid        (axi_bvalid),
        .response_valid (response_valid),
        .response_id    (response_id),
        .response_code  (response_code)
    );

    // valids and bready fall with the asynchronously asserted core reset
    assign axi_awvalid = aw_valid && core_rst_n;
    assign axi_wvalid  = w_valid && core_rst_n;
    assign axi_bready  = core_rst_n;

    assign axi_awsize  = 3'd6;
    assign axi_awburst = 2'b01;
    assign axi_awcache = 4'b0011;
    assign axi_awprot  = 3'b010;

    // stream state
    logic        row_read;
    logic [5:0]  slot_select;
    logic        error_clear_low;
    logic        error_clear_high;
    logic [31:0] error_clear_mask;
    logic [63:0] alloc_row;
    logic [63:0] retire_row;

    stream_state u_stream_state (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .alloc_valid        (alloc_valid),
        .alloc_slot         (alloc_slot),
        .alloc_key          (alloc_key),
        .alloc_sequence     (alloc_sequence),
        .alloc_entry        (alloc_entry),
        .error_set          (error_set),
        .error_slot         (response_id),
        .retire_valid       (retire_valid),
        .retire_slot        (retire_slot),
        .retire_sequence    (retire_sequence),
        .retire_code        (retire_code),
        .retire_first_error (retire_first_error),
        .header_data        (header_data),
        .row_read           (row_read),
        .slot_select        (slot_select),
        .error_clear_low    (error_clear_low),
        .error_clear_high   (error_clear_high),
        .error_clear_mask   (error_clear_mask),
        .alloc_row          (alloc_row),
        .retire_row         (retire_row),
        .slot_error         (slot_error),
        .slot_error_held    (slot_error_held)
    );

    // registers behind APB
    logic        request_toggle;
    logic [11:0] request_address;
    logic        request_write;
    logic [31:0] request_data;
    logic [3:0]  request_strobe;
    logic        acknowledge_toggle;
    logic [31:0] response_data;
    logic        response_error;

    apb_bridge u_apb_bridge (
        .pclk               (pclk),
        .presetn            (presetn),
        .core_reset_n       (rst_n),
        .scan_mode          (scan_mode),
        .apb_paddr          (apb_paddr),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_pwdata         (apb_pwdata),
        .apb_pstrb          (apb_pstrb),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_data       (request_data),
        .request_strobe     (request_strobe),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error)
    );

    apb_regs #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_apb_regs (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .presetn              (presetn),
        .scan_mode            (scan_mode),
        .request_toggle       (request_toggle),
        .request_address      (request_address),
        .request_write        (request_write),
        .request_data         (request_data),
        .request_strobe       (request_strobe),
        .acknowledge_toggle   (acknowledge_toggle),
        .response_data        (response_data),
        .response_error       (response_error),
        .malformed_event      (malformed_event),
        .unsupported_event    (unsupported_event),
        .poisoned_event       (poisoned_event),
        .no_credit_event      (no_credit_event),
        .unexpected_event     (unexpected_event),
        .error_event          (error_event),
        .alias_event          (alias_event),
        .allocated_count      (allocated_count),
        .initial_credits_done (initial_credits_done),
        .slot_idle            (slot_idle),
        .slot_error           (slot_error),
        .alloc_row            (alloc_row),
        .retire_row           (retire_row),
        .force_ido            (force_ido),
        .slot_select          (slot_select),
        .row_read             (row_read),
        .error_clear_low      (error_clear_low),
        .error_clear_high     (error_clear_high),
        .error_clear_mask     (error_clear_mask)
    );

endmodule
