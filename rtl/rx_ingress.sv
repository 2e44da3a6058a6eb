module rx_ingress #(
    parameter int ENTRIES = 48
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,

    // west port
    input  logic         rx_valid,
    input  logic         rx_sop,
    input  logic         rx_eop,
    input  logic [511:0] rx_data,
    input  logic [127:0] rx_hdr,
    input  logic         rx_pasid_valid,
    input  logic [19:0]  rx_pasid,
    output logic         credit_header,
    output logic [4:0]   credit_data,

    // ingress register, to the decoder
    output logic [127:0] header,
    output logic         pasid_valid,
    output logic [19:0]  pasid,

    // decode
    input  logic         memory_write,
    input  logic         well_formed,
    input  logic         poisoned,
    input  logic [8:0]   data_credits,
    input  logic [2:0]   beats,

    // entry reservation and payload write
    input  logic [5:0]   free_index,
    output logic         alloc_request,
    output logic         write_request,
    output logic [7:0]   write_home,
    output logic         write_last,
    output logic [511:0] write_data,

    // end of a consumed or cancelled write
    output logic         cancel_valid,
    output logic [5:0]   cancel_entry,
    output logic         malformed_event,
    output logic         unsupported_event,
    output logic         poisoned_event,
    output logic         no_credit_event,

    // credits of retired writes
    input  logic         retire_valid,
    input  logic [4:0]   retire_credits,

    output logic         initial_credits_done
);

    localparam int BootEnd = 15 + ENTRIES;

    // port registers
    logic valid_q;
    logic sop_q;
    logic eop_q;
    logic live_q;
    logic data_clk;
    logic header_clk;

    always_ff @(posedge clk) begin
        valid_q <= rx_valid;
        sop_q   <= rx_sop;
        eop_q   <= rx_eop;
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (rx_valid),
        .test_enable (scan_enable),
        .gated_clk   (data_clk)
    );

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (rx_sop),
        .test_enable (scan_enable),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge data_clk) begin
        write_data <= rx_data;
    end

    always_ff @(posedge header_clk) begin
        header      <= rx_hdr;
        pasid_valid <= rx_pasid_valid;
        pasid       <= rx_pasid;
    end

    // beats sampled while in reset are dropped
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live_q <= 1'b0;
        end else begin
            live_q <= 1'b1;
        end
    end

    // framing
    localparam logic [1:0] Forward   = 2'd0;
    localparam logic [1:0] Poisoned  = 2'd1;
    localparam logic [1:0] Consumed  = 2'd2;
    localparam logic [1:0] NoCredit  = 2'd3;

    logic        open_q;
    logic [1:0]  class_q;
    logic        class_malformed_q;
    logic [2:0]  index_q;
    logic [2:0]  expected_q;
    logic [5:0]  entry_q;
    logic [8:0]  credits_q;

    logic [6:0]  available_header_q;
    logic [10:0] available_data_q;

    logic        beat;
    logic        start;
    logic        more;
    logic        credit_ok;
    logic        frame_bad;
    logic [1:0]  start_class;
    logic        start_malformed;
    logic        frame_end;
    logic        frame_ok;

    assign beat  = valid_q && live_q;
    assign start = beat && sop_q && !open_q;
    assign more  = beat && open_q;

    assign credit_ok = (available_header_q != 7'd0) && (available_data_q >= {2'd0, data_credits});
    assign frame_bad = eop_q ? (beats != 3'd1) : (beats == 3'd1);

    always_comb begin
        start_malformed = 1'b0;
        if (!credit_ok) begin
            start_class = NoCredit;
        end else if (!memory_write) begin
            start_class = Consumed;
        end else if (!well_formed || frame_bad) begin
            start_class     = Consumed;
            start_malformed = 1'b1;
        end else if (poisoned) begin
            start_class = Poisoned;
        end else begin
            start_class = Forward;
        end
    end

    assign alloc_request = start && (start_class == Forward);
    assign frame_end     = more && eop_q;
    assign frame_ok      = index_q == (expected_q - 3'd1);

    // payload write, only beats up to the expected count
    assign write_request = alloc_request || (more && (class_q == Forward) && (index_q < expected_q));
    assign write_home    = start ? {free_index, 2'd0} : {entry_q, index_q[1:0]};
    assign write_last    = start ? eop_q : (eop_q && frame_ok);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_q <= 1'b0;
        end else if (start) begin
            open_q <= !eop_q;
        end else if (frame_end) begin
            open_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            class_q           <= start_class;
            class_malformed_q <= start_malformed;
            index_q           <= 3'd1;
            expected_q        <= beats;
            entry_q           <= free_index;
            credits_q         <= data_credits;
        end else if (more && (index_q != 3'd7)) begin
            index_q <= index_q + 3'd1;
        end
    end

    // outcome at the last beat
    logic       end_valid;
    logic [1:0] end_class;
    logic       end_malformed;
    logic [8:0] end_credits;
    logic       end_cancel;

    always_comb begin
        end_valid     = 1'b0;
        end_class     = start_class;
        end_malformed = start_malformed;
        end_credits   = data_credits;
        end_cancel    = 1'b0;
        if (start && eop_q) begin
            end_valid = 1'b1;
        end else if (frame_end) begin
            end_valid     = 1'b1;
            end_class     = class_q;
            end_malformed = class_malformed_q || (((class_q == Forward) || (class_q == Poisoned)) && !frame_ok);
            end_credits   = credits_q;
            end_cancel    = (class_q == Forward) && !frame_ok;
        end
    end

    logic       return_valid_q;
    logic [8:0] return_credits_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cancel_valid      <= 1'b0;
            malformed_event   <= 1'b0;
            unsupported_event <= 1'b0;
            poisoned_event    <= 1'b0;
            no_credit_event   <= 1'b0;
            return_valid_q    <= 1'b0;
        end else begin
            cancel_valid      <= end_valid && end_cancel;
            malformed_event   <= end_valid && end_malformed;
            unsupported_event <= end_valid && (end_class == Consumed) && !end_malformed;
            poisoned_event    <= end_valid && (end_class == Poisoned) && !end_malformed;
            no_credit_event   <= end_valid && (end_class == NoCredit);
            return_valid_q    <= end_valid && (end_class != NoCredit) && ((end_class != Forward) || end_cancel);
        end
    end

    always_ff @(posedge clk) begin
        cancel_entry     <= entry_q;
        return_credits_q <= end_credits;
    end

    // credit return, after the start delay and the initial advertisement
    logic [6:0]  boot_q;
    logic        boot_pulse;
    logic [6:0]  queue_header_q;
    logic [10:0] queue_data_q;
    logic [6:0]  total_header;
    logic [10:0] total_data;
    logic        next_header;
    logic [4:0]  next_data;
    logic        header_q;
    logic [4:0]  data_q;

    assign boot_pulse = (boot_q >= 7'd15) && (boot_q < 7'(BootEnd));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            boot_q <= '0;
        end else if (boot_q != 7'(BootEnd)) begin
            boot_q <= boot_q + 7'd1;
        end
    end

    assign initial_credits_done = boot_q == 7'(BootEnd);

    assign total_header = queue_header_q + {6'd0, retire_valid} + {6'd0, return_valid_q};
    assign total_data   = queue_data_q + {6'd0, retire_credits & {5{retire_valid}}} + {2'd0, return_credits_q & {9{return_valid_q}}};

    always_comb begin
        if (boot_pulse) begin
            next_header = 1'b1;
            next_data   = 5'd16;
        end else begin
            next_header = total_header != 7'd0;
            next_data   = (total_data >= 11'd16) ? 5'd16 : total_data[4:0];
        end
    end

    logic [6:0]  header_taken;
    logic [10:0] data_taken;

    assign header_taken = boot_pulse ? 7'd0 : {6'd0, next_header};
    assign data_taken   = boot_pulse ? 11'd0 : {6'd0, next_data};

    // the controller's credits by this block's count, from the cycle a credit is on the port
    logic        consume;
    logic [10:0] consume_data;

    assign consume      = start && credit_ok;
    assign consume_data = consume ? {2'd0, data_credits} : 11'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_header_q     <= '0;
            queue_data_q       <= '0;
            header_q           <= 1'b0;
            data_q             <= '0;
            available_header_q <= '0;
            available_data_q   <= '0;
        end else begin
            queue_header_q     <= total_header - header_taken;
            queue_data_q       <= total_data - data_taken;
            header_q           <= next_header;
            data_q             <= next_data;
            available_header_q <= available_header_q + {6'd0, header_q} - {6'd0, consume};
            available_data_q   <= available_data_q + {6'd0, data_q} - consume_data;
        end
    end

    assign credit_header = header_q;
    assign credit_data   = data_q;

endmodule
