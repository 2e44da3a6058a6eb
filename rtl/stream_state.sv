module stream_state (
    input  logic         clk,
    input  logic         rst_n,

    // allocation
    input  logic         alloc_valid,
    input  logic [5:0]   alloc_slot,
    input  logic [36:0]  alloc_key,
    input  logic [11:0]  alloc_sequence,
    input  logic [5:0]   alloc_entry,

    // response and retirement
    input  logic         error_set,
    input  logic [5:0]   error_slot,
    input  logic         retire_valid,
    input  logic [5:0]   retire_slot,
    input  logic [11:0]  retire_sequence,
    input  logic [1:0]   retire_code,
    input  logic         retire_first_error,
    input  logic [127:0] header_data,

    // register window
    input  logic         row_read,
    input  logic [5:0]   slot_select,
    input  logic         error_clear_low,
    input  logic         error_clear_high,
    input  logic [31:0]  error_clear_mask,
    output logic [63:0]  alloc_row,
    output logic [63:0]  retire_row,
    output logic [63:0]  slot_error,
    output logic [63:0]  slot_error_held
);

    // allocation row: requester 15:0, PASID 35:16, PASID valid 36, sequence 48:37, entry 54:49
    logic        alloc_write_q;
    logic [5:0]  alloc_slot_q;
    logic [63:0] alloc_data_q;
    logic [63:0] alloc_read;
    logic [63:0] alloc_written_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alloc_write_q <= 1'b0;
        end else begin
            alloc_write_q <= alloc_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (alloc_valid) begin
            alloc_slot_q <= alloc_slot;
            alloc_data_q <= {9'd0, alloc_entry, alloc_sequence, alloc_key};
        end
    end

    regfile_64x64 u_alloc_rows (
        .clk           (clk),
        .read_enable   (row_read),
        .read_address  (slot_select),
        .read_data     (alloc_read),
        .write_enable  (alloc_write_q),
        .write_address (alloc_slot_q),
        .write_data    (alloc_data_q)
    );

    // retirement row: sequence 11:0, response 13:12, error recorded 14,
    // first erroring sequence 26:15, its awaddr[37:6] 63:32
    logic        first_valid_q;
    logic [5:0]  first_slot_q;
    logic [11:0] first_sequence_q;
    logic [1:0]  first_code_q;
    logic        first_error_q;

    logic        second_valid_q;
    logic [5:0]  second_slot_q;
    logic [63:0] second_data_q;
    logic        second_error_q;

    logic [63:0] retire_read;
    logic [63:0] retire_written_q;
    logic [63:0] recorded_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_valid_q  <= 1'b0;
            second_valid_q <= 1'b0;
        end else begin
            first_valid_q  <= retire_valid;
            second_valid_q <= first_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (retire_valid) begin
            first_slot_q     <= retire_slot;
            first_sequence_q <= retire_sequence;
            first_code_q     <= retire_code;
            first_error_q    <= retire_first_error;
        end
    end

    // the header row read on the cycle after retirement holds the erroring write's address
    always_ff @(posedge clk) begin
        if (first_valid_q) begin
            second_slot_q  <= first_slot_q;
            second_error_q <= first_error_q;
            second_data_q  <= {header_data[35:4], 5'd0, first_sequence_q, 1'b1, first_code_q, first_sequence_q};
        end
    end

    regfile_64x64_masked u_retire_rows (
        .clk           (clk),
        .read_enable   (row_read),
        .read_address  (slot_select),
        .read_data     (retire_read),
        .write_enable  (second_valid_q),
        .write_address (second_slot_q),
        .write_data    (second_data_q),
        .write_mask    ({{50{second_error_q}}, 14'h3FFF})
    );

    // row flags and sticky slot errors
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alloc_written_q  <= '0;
            retire_written_q <= '0;
            recorded_q       <= '0;
            slot_error       <= '0;
        end else begin
            if (alloc_write_q) begin
                alloc_written_q[alloc_slot_q] <= 1'b1;
            end
            if (second_valid_q) begin
                retire_written_q[second_slot_q] <= 1'b1;
            end
            if (second_valid_q && second_error_q) begin
                recorded_q[second_slot_q] <= 1'b1;
            end
            for (int s = 0; s < 64; s++) begin
                if (error_set && (error_slot == 6'(s))) begin
                    slot_error[s] <= 1'b1;
                end else if (error_clear_low && (s < 32) && error_clear_mask[s % 32]) begin
                    slot_error[s] <= 1'b0;
                end else if (error_clear_high && (s >= 32) && error_clear_mask[s % 32]) begin
                    slot_error[s] <= 1'b0;
                end
            end
        end
    end

    // a row reads as zero until it is written; the selected slot's flags are taken at the edge at
    // which the RAM takes the row, so a write at that edge is either in both or in neither
    logic alloc_written_read_q;
    logic retire_written_read_q;
    logic recorded_read_q;

    always_ff @(posedge clk) begin
        if (row_read) begin
            alloc_written_read_q  <= alloc_written_q[slot_select];
            retire_written_read_q <= retire_written_q[slot_select];
            recorded_read_q       <= recorded_q[slot_select];
        end
    end

    assign alloc_row  = alloc_read & {64{alloc_written_read_q}};
    assign retire_row = {retire_read[63:15] & {49{recorded_read_q}}, recorded_read_q, retire_read[13:0] & {14{retire_written_read_q}}};

    // a slot error bit that a clear of this cycle removes counts as clear to a response of the
    // same cycle, whose error is then the slot's first
    always_comb begin
        for (int s = 0; s < 64; s++) begin
            slot_error_held[s] = slot_error[s]
                && !(error_clear_low && (s < 32) && error_clear_mask[s % 32])
                && !(error_clear_high && (s >= 32) && error_clear_mask[s % 32]);
        end
    end

endmodule
