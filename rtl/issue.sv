module issue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hold,

    // picked entry
    input  logic         pick_valid,
    input  logic [5:0]   pick_entry,
    input  logic [5:0]   pick_slot,
    input  logic [1:0]   pick_beats_m1,
    input  logic         pick_extra,
    input  logic         pick_single,
    output logic         pick_enable,

    // location table
    output logic         locate_valid,
    output logic [7:0]   locate_home,
    input  logic         locate_bank,

    // payload read
    output logic         read_valid,
    output logic [7:0]   read_home,
    output logic         read_bank,
    output logic         select_bank,
    output logic         read_load,

    // header read
    output logic         header_read,
    output logic [5:0]   header_address,
    input  logic [127:0] header_data,

    // beat in the read register
    output logic         beat_valid,
    output logic         beat_first,
    output logic         beat_flush,
    output logic [2:0]   beat_index,
    output logic [3:0]   beat_offset,
    output logic [6:0]   beat_end,
    output logic [3:0]   beat_first_be,
    output logic [3:0]   beat_last_be,
    output logic         beat_single,
    output logic [2:0]   beat_count_m1,
    output logic [61:0]  beat_address,
    output logic [2:0]   beat_class,
    output logic [36:0]  beat_key,
    output logic [5:0]   beat_id
);

    // one slot a cycle, a read for each input beat, then a flush slot when the aligned write is one beat longer
    logic [5:0] sequence_entry_q;
    logic [2:0] sequence_beat_q;
    logic [1:0] sequence_reads_q;
    logic       sequence_flush_q;

    logic       slot_valid;
    logic       slot_read;
    logic       slot_first;
    logic [7:0] slot_home;
    logic [2:0] slot_index;
    logic [5:0] next_entry;
    logic [2:0] next_beat;
    logic [1:0] next_reads;
    logic       next_flush;
    logic       busy_after;

    always_comb begin
        slot_valid = 1'b0;
        slot_read  = 1'b0;
        slot_first = 1'b0;
        slot_home  = {sequence_entry_q, sequence_beat_q[1:0]};
        slot_index = sequence_beat_q;
        next_entry = sequence_entry_q;
        next_beat  = sequence_beat_q;
        next_reads = sequence_reads_q;
        next_flush = sequence_flush_q;
        if (pick_valid) begin
            slot_valid = 1'b1;
            slot_read  = 1'b1;
            slot_first = 1'b1;
            slot_home  = {pick_entry, 2'd0};
            slot_index = 3'd0;
            next_entry = pick_entry;
            next_beat  = 3'd1;
            next_reads = pick_beats_m1;
            next_flush = pick_extra;
        end else if (sequence_reads_q != 2'd0) begin
            slot_valid = 1'b1;
            slot_read  = 1'b1;
            next_beat  = sequence_beat_q + 3'd1;
            next_reads = sequence_reads_q - 2'd1;
        end else if (sequence_flush_q) begin
            slot_valid = 1'b1;
            next_flush = 1'b0;
        end
    end

    assign busy_after  = pick_valid ? !pick_single : ((sequence_reads_q > 2'd1) || ((sequence_reads_q != 2'd0) && sequence_flush_q));
    assign pick_enable = !hold && !busy_after;

    assign locate_valid = slot_read && !hold;
    assign locate_home  = slot_home;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sequence_reads_q <= '0;
            sequence_flush_q <= 1'b0;
        end else if (!hold) begin
            sequence_reads_q <= next_reads;
            sequence_flush_q <= next_flush;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold) begin
            sequence_entry_q <= next_entry;
            sequence_beat_q  <= next_beat;
        end
    end

    // slot register, then the slot whose read the macros hold
    logic       a_valid_q;
    logic       a_read_q;
    logic       a_first_q;
    logic [7:0] a_home_q;
    logic       a_bank_q;
    logic [2:0] a_index_q;
    logic [5:0] a_id_q;

    logic       b_valid_q;
    logic       b_read_q;
    logic       b_first_q;
    logic [7:0] b_home_q;
    logic       b_bank_q;
    logic [2:0] b_index_q;
    logic [5:0] b_id_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_valid_q <= 1'b0;
            b_valid_q <= 1'b0;
        end else if (!hold) begin
            a_valid_q <= slot_valid;
            b_valid_q <= a_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold) begin
            a_read_q  <= slot_read;
            a_first_q <= slot_first;
            a_home_q  <= slot_home;
            a_bank_q  <= locate_bank;
            a_index_q <= slot_index;
            a_id_q    <= pick_slot;
            b_read_q  <= a_read_q;
            b_first_q <= a_first_q;
            b_home_q  <= a_home_q;
            b_bank_q  <= a_bank_q;
            b_index_q <= a_index_q;
            b_id_q    <= a_id_q;
        end
    end

    // while held, the macros repeat the read of the slot they hold so that their output stays valid
    assign read_valid     = hold ? (b_valid_q && b_read_q) : (a_valid_q && a_read_q);
    assign read_home      = hold ? b_home_q : a_home_q;
    assign read_bank      = hold ? b_bank_q : a_bank_q;
    assign header_read    = hold ? (b_valid_q && b_first_q) : (a_valid_q && a_first_q);
    assign header_address = hold ? b_home_q[7:2] : a_home_q[7:2];

    assign select_bank = b_bank_q;
    assign read_load   = !hold && b_valid_q && b_read_q;

    // read register stage, beat control and the write's fields
    logic       c_valid_q;
    logic       c_first_q;
    logic       c_flush_q;
    logic [2:0] c_index_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c_valid_q <= 1'b0;
        end else if (!hold) begin
            c_valid_q <= b_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold) begin
            c_first_q <= b_first_q;
            c_flush_q <= !b_read_q;
            c_index_q <= b_index_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold && b_valid_q && b_first_q) begin
            beat_offset   <= header_data[3:0];
            beat_end      <= {3'd0, header_data[3:0]} + {1'b0, header_data[67:62]};
            beat_first_be <= header_data[71:68];
            beat_last_be  <= header_data[75:72];
            beat_single   <= header_data[67:62] == 6'd0;
            beat_count_m1 <= header_data[118:116];
            beat_address  <= header_data[61:0];
            beat_class    <= header_data[78:76];
            beat_key      <= header_data[115:79];
            beat_id       <= b_id_q;
        end
    end

    assign beat_valid = c_valid_q;
    assign beat_first = c_first_q;
    assign beat_flush = c_flush_q;
    assign beat_index = c_index_q;

endmodule
