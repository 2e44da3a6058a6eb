module apb_regs #(
    parameter int ENTRIES = 48
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        presetn,
    input  logic        scan_mode,

    // request from the pclk domain, held stable until acknowledged
    input  logic        request_toggle,
    input  logic [11:0] request_address,
    input  logic        request_write,
    input  logic [31:0] request_data,
    input  logic [3:0]  request_strobe,
    output logic        acknowledge_toggle,
    output logic [31:0] response_data,
    output logic        response_error,

    // events
    input  logic        malformed_event,
    input  logic        unsupported_event,
    input  logic        poisoned_event,
    input  logic        no_credit_event,
    input  logic        unexpected_event,
    input  logic        error_event,
    input  logic        alias_event,

    // status
    input  logic [6:0]  allocated_count,
    input  logic        initial_credits_done,
    input  logic [63:0] slot_idle,
    input  logic [63:0] slot_error,
    input  logic [63:0] alloc_row,
    input  logic [63:0] retire_row,

    // control
    output logic        force_ido,
    output logic [5:0]  slot_select,
    output logic        row_read,
    output logic        error_clear_low,
    output logic        error_clear_high,
    output logic [31:0] error_clear_mask
);

    logic apb_live_n;
    logic request;
    logic handshake_rst_n;

    reset_sync u_apb_reset (
        .clk         (clk),
        .async_rst_n (presetn),
        .scan_mode   (scan_mode),
        .rst_n       (apb_live_n)
    );

    sync_cell u_request_sync (
        .clk (clk),
        .d   (request_toggle),
        .q   (request)
    );

    assign handshake_rst_n = rst_n && apb_live_n;

    // request seen, then answered on the next cycle; none starts while either reset holds the
    // handshake, whose synchronized request toggle may still show an access from before the reset
    logic seen_q;
    logic answer_q;
    logic start;

    assign start = handshake_rst_n && (request != seen_q) && !answer_q;

    always_ff @(posedge clk) begin
        if (!handshake_rst_n) begin
            seen_q             <= 1'b0;
            answer_q           <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end else begin
            answer_q <= start;
            if (start) begin
                seen_q <= request;
            end
            if (answer_q) begin
                acknowledge_toggle <= seen_q;
            end
        end
    end

    // decode
    logic [9:0] word;
    logic       aligned;
    logic       known;
    logic       write;
    logic       write_ctrl;
    logic       write_err_status;
    logic       write_slot_err_low;
    logic       write_slot_err_high;
    logic       write_slot_select;
    logic [6:0] clear_counter;

    assign word    = request_address[11:2];
    assign aligned = request_address[1:0] == 2'b00;
    assign known   = aligned && (word <= 10'h014);
    assign write   = start && request_write && known;

    assign write_ctrl          = write && (word == 10'h002) && request_strobe[0];
    assign write_err_status    = write && (word == 10'h004) && request_strobe[0];
    assign write_slot_err_low  = write && (word == 10'h00E);
    assign write_slot_err_high = write && (word == 10'h00F);
    assign write_slot_select   = write && (word == 10'h010) && request_strobe[0];

    always_comb begin
        for (int c = 0; c < 7; c++) begin
            clear_counter[c] = write && (word == 10'(5 + c));
        end
    end

    always_comb begin
        for (int b = 0; b < 32; b++) begin
            error_clear_mask[b] = request_data[b] && request_strobe[b / 8];
        end
    end

    assign error_clear_low  = write_slot_err_low;
    assign error_clear_high = write_slot_err_high;
    assign row_read         = start && !request_write;

    // control registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            force_ido   <= 1'b0;
            slot_select <= '0;
        end else begin
            if (write_ctrl) begin
                force_ido <= request_data[0];
            end
            if (write_slot_select) begin
                slot_select <= request_data[5:0];
            end
        end
    end

    // error status, set wins over clear
    logic [5:0] events;
    logic [5:0] err_status_q;

    assign events = {error_event, unexpected_event, no_credit_event, poisoned_event, unsupported_event, malformed_event};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            err_status_q <= '0;
        end else if (write_err_status) begin
            err_status_q <= (err_status_q & ~request_data[5:0]) | events;
        end else begin
            err_status_q <= err_status_q | events;
        end
    end

    // saturating counters, cleared by any write
    logic [6:0]  counter_events;
    logic [15:0] counter_q [7];

    assign counter_events = {alias_event, events};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int c = 0; c < 7; c++) begin
                counter_q[c] <= '0;
            end
        end else begin
            for (int c = 0; c < 7; c++) begin
                if (clear_counter[c]) begin
                    counter_q[c] <= {15'd0, counter_events[c]};
                end else if (counter_events[c] && (counter_q[c] != 16'hFFFF)) begin
                    counter_q[c] <= counter_q[c] + 16'd1;
                end
            end
        end
    end

    // read data on the answer cycle
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        case (word)
            10'h000: read_value = 32'h4944_4F01;
            10'h001: read_value = {8'd0, 8'd64, 8'd16, 8'(ENTRIES)};
            10'h002: read_value = {31'd0, force_ido};
            10'h003: read_value = {23'd0, initial_credits_done, 1'b0, allocated_count};
            10'h004: read_value = {26'd0, err_status_q};
            10'h005: read_value = {16'd0, counter_q[0]};
            10'h006: read_value = {16'd0, counter_q[1]};
            10'h007: read_value = {16'd0, counter_q[2]};
            10'h008: read_value = {16'd0, counter_q[3]};
            10'h009: read_value = {16'd0, counter_q[4]};
            10'h00A: read_value = {16'd0, counter_q[5]};
            10'h00B: read_value = {16'd0, counter_q[6]};
            10'h00C: read_value = slot_idle[31:0];
            10'h00D: read_value = slot_idle[63:32];
            10'h00E: read_value = slot_error[31:0];
            10'h00F: read_value = slot_error[63:32];
            10'h010: read_value = {26'd0, slot_select};
            10'h011: read_value = alloc_row[31:0];
            10'h012: read_value = alloc_row[63:32];
            10'h013: read_value = retire_row[31:0];
            10'h014: read_value = retire_row[63:32];
            default: read_value = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_data  <= '0;
            response_error <= 1'b0;
        end else if (answer_q) begin
            response_data  <= (known && !request_write) ? read_value : 32'd0;
            response_error <= !known;
        end
    end

endmodule
