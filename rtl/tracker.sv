module tracker #(
    parameter int ENTRIES = 48
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,

    // reservation and slot compare in the ingress stage
    input  logic         reserve,
    output logic [5:0]   free_index,
    input  logic [4:0]   lookup_set,
    input  logic [15:0]  lookup_requester,
    input  logic         lookup_pasid_valid,

    // allocation
    input  logic         alloc_valid,
    input  logic [4:0]   alloc_set,
    input  logic [5:0]   alloc_slot,
    input  logic [15:0]  alloc_requester,
    input  logic         alloc_pasid_valid,
    input  logic         alloc_strict,
    input  logic [1:0]   alloc_beats_m1,
    input  logic         alloc_extra,
    input  logic [3:0]   alloc_credits_m1,
    input  logic [127:0] alloc_header,
    output logic         busy_way0,
    output logic         busy_way1,
    output logic [5:0]   alloc_entry,
    output logic [11:0]  alloc_sequence,

    // payload write register
    input  logic         write_valid,
    input  logic         write_last,
    input  logic [5:0]   write_entry,

    // issue
    input  logic         hold,
    input  logic         pick_enable,
    output logic         pick_valid,
    output logic [5:0]   pick_entry,
    output logic [5:0]   pick_slot,
    output logic [1:0]   pick_beats_m1,
    output logic         pick_extra,
    output logic         pick_single,

    // header rows
    input  logic         header_read,
    input  logic [5:0]   header_address,
    output logic [127:0] header_data,

    // write response
    input  logic         response_valid,
    input  logic [5:0]   response_id,
    input  logic [1:0]   response_code,
    input  logic [63:0]  slot_error_held,
    output logic         error_set,
    output logic         retire_valid,
    output logic [4:0]   retire_credits,
    output logic [5:0]   retire_slot,
    output logic [11:0]  retire_sequence,
    output logic [1:0]   retire_code,
    output logic         retire_first_error,
    output logic         unexpected_response,
    output logic         error_response,
    output logic         steal,

    // cancel of a malformed write
    input  logic         cancel_valid,
    input  logic [5:0]   cancel_entry,

    // status
    output logic [6:0]   allocated_count,
    output logic [63:0]  slot_idle
);

    localparam int Pairs      = ENTRIES * (ENTRIES - 1) / 2;
    localparam int EntryWidth = $clog2(ENTRIES);

    function automatic int pair_index(input int older_entry, input int younger_entry);
        return older_entry * ENTRIES - older_entry * (older_entry + 1) / 2 + younger_entry - older_entry - 1;
    endfunction

    // entry state
    logic [ENTRIES-1:0] used_q;
    logic [ENTRIES-1:0] valid_q;
    logic [ENTRIES-1:0] issued_q;
    logic [ENTRIES-1:0] complete_q;

    // entry fields, written at allocation
    logic [5:0]         slot_q      [ENTRIES];
    logic [15:0]        requester_q [ENTRIES];
    logic [ENTRIES-1:0] pasid_valid_q;
    logic [11:0]        sequence_q  [ENTRIES];
    logic [1:0]         beats_q     [ENTRIES];
    logic [ENTRIES-1:0] extra_q;
    logic [3:0]         credits_q   [ENTRIES];

    // same-slot rows wait for issue, order rows for retirement
    logic [ENTRIES-1:0] same_q  [ENTRIES];
    logic [ENTRIES-1:0] order_q [ENTRIES];

    // age pairs, set while the lower index is the older entry
    logic [Pairs-1:0]   age_q;
    logic [ENTRIES-1:0] older [ENTRIES];

    logic [ENTRIES-1:0] reserve_hot;
    logic [ENTRIES-1:0] alloc_hot;
    logic [ENTRIES-1:0] done_hot;
    logic [ENTRIES-1:0] retire_hot;
    logic [ENTRIES-1:0] cancel_hot;
    logic [ENTRIES-1:0] free_hot;
    logic [ENTRIES-1:0] reserved_hot_q;
    logic [5:0]         reserved_index_q;
    logic [11:0]        sequence_count_q;

    // lowest free entry
    always_comb begin
        free_index = '0;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (!used_q[i]) begin
                free_index = 6'(i);
            end
        end
    end

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            reserve_hot[i] = reserve && (free_index == 6'(i));
            done_hot[i]    = write_valid && write_last && (write_entry == 6'(i));
            cancel_hot[i]  = cancel_valid && (cancel_entry == 6'(i));
        end
    end

    assign alloc_hot = reserved_hot_q & {ENTRIES{alloc_valid}};
    assign free_hot  = retire_hot | cancel_hot;

    always_ff @(posedge clk) begin
        if (reserve) begin
            reserved_hot_q   <= reserve_hot;
            reserved_index_q <= free_index;
        end
    end

    assign alloc_entry    = reserved_index_q;
    assign alloc_sequence = sequence_count_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            used_q           <= '0;
            valid_q          <= '0;
            complete_q       <= '0;
            sequence_count_q <= '0;
        end else begin
            used_q     <= (used_q | reserve_hot) & ~free_hot;
            valid_q    <= (valid_q | alloc_hot) & ~free_hot;
            complete_q <= (complete_q | done_hot) & ~free_hot;
            if (alloc_valid) begin
                sequence_count_q <= sequence_count_q + 12'd1;
            end
        end
    end

    // age relation, as "k is older than i"
    for (genvar i = 0; i < ENTRIES; i++) begin : g_older_row
        for (genvar k = 0; k < ENTRIES; k++) begin : g_older_column
            if (k < i) begin : g_lower
                assign older[i][k] = age_q[pair_index(k, i)];
            end else if (k > i) begin : g_upper
                assign older[i][k] = ~age_q[pair_index(i, k)];
            end else begin : g_self
                assign older[i][k] = 1'b0;
            end
        end
    end

    // a new entry is younger than every other
    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            for (int j = 0; j < ENTRIES; j++) begin
                if ((j > i) && alloc_hot[i]) begin
                    age_q[pair_index(i, j)] <= 1'b0;
                end else if ((j > i) && alloc_hot[j]) begin
                    age_q[pair_index(i, j)] <= 1'b1;
                end
            end
        end
    end

    // slot and requester compares one stage ahead, so that allocation only selects and masks
    logic [ENTRIES-1:0] ahead_way0_q;
    logic [ENTRIES-1:0] ahead_way1_q;
    logic [ENTRIES-1:0] ahead_requester_q;
    logic [ENTRIES-1:0] last_alloc_q;
    logic               last_way_q;
    logic               last_same_set_q;
    logic               last_requester_q;

    always_ff @(posedge clk) begin
        if (reserve) begin
            for (int i = 0; i < ENTRIES; i++) begin
                ahead_way0_q[i]      <= slot_q[i] == {1'b0, lookup_set};
                ahead_way1_q[i]      <= slot_q[i] == {1'b1, lookup_set};
                ahead_requester_q[i] <= (requester_q[i] == lookup_requester) && (pasid_valid_q[i] != lookup_pasid_valid);
            end
        end
    end

    // alloc_set loads lookup_set on reserve, so its compare with the set of this allocation is registered here
    always_ff @(posedge clk) begin
        last_alloc_q     <= alloc_hot;
        last_way_q       <= alloc_slot[5];
        last_same_set_q  <= !reserve || (lookup_set == alloc_set);
        last_requester_q <= (alloc_requester == lookup_requester) && (alloc_pasid_valid != lookup_pasid_valid);
    end

    // rows of the new entry, for either way
    logic               last_live;
    logic               last_way0;
    logic               last_way1;
    logic [ENTRIES-1:0] earlier_way0;
    logic [ENTRIES-1:0] earlier_way1;
    logic [ENTRIES-1:0] same_way0;
    logic [ENTRIES-1:0] same_way1;
    logic [ENTRIES-1:0] requester_row;
    logic [ENTRIES-1:0] order_mask;

    // the entry allocated on the edge of those compares had other fields then, so its bits come from here
    assign last_live     = |(last_alloc_q & valid_q);
    assign last_way0     = last_same_set_q && !last_way_q;
    assign last_way1     = last_same_set_q && last_way_q;
    assign earlier_way0  = ahead_way0_q & ~last_alloc_q & valid_q;
    assign earlier_way1  = ahead_way1_q & ~last_alloc_q & valid_q;
    assign same_way0     = earlier_way0 | (last_alloc_q & valid_q & {ENTRIES{last_way0}});
    assign same_way1     = earlier_way1 | (last_alloc_q & valid_q & {ENTRIES{last_way1}});
    assign requester_row = (ahead_requester_q & ~last_alloc_q) | (last_alloc_q & {ENTRIES{last_requester_q}});
    assign order_mask    = valid_q & (alloc_strict ? {ENTRIES{1'b1}} : requester_row);

    assign busy_way0 = (|earlier_way0) || (last_live && last_way0);
    assign busy_way1 = (|earlier_way1) || (last_live && last_way1);

    // both ways' rows are staged, and the way chosen late selects one of them a cycle later
    logic               stage_clk;
    logic [ENTRIES-1:0] stage_way0_q;
    logic [ENTRIES-1:0] stage_way1_q;
    logic [ENTRIES-1:0] stage_order_q;
    logic [ENTRIES-1:0] stage_same;
    logic [ENTRIES-1:0] stage_order;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (alloc_valid),
        .test_enable (scan_enable),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_way0_q  <= same_way0;
        stage_way1_q  <= same_way1;
        stage_order_q <= order_mask;
    end

    assign stage_same  = last_way_q ? stage_way1_q : stage_way0_q;
    assign stage_order = stage_order_q & ~stage_same;

    // entry fields at allocation, dependency rows from the stage on the next edge
    for (genvar i = 0; i < ENTRIES; i++) begin : g_row
        logic               row_clk;
        logic               matrix_clk;
        logic [ENTRIES-1:0] same_r;
        logic [ENTRIES-1:0] order_r;
        logic [5:0]         slot_r;
        logic [15:0]        requester_r;
        logic               pasid_valid_r;
        logic [11:0]        sequence_r;
        logic [1:0]         beats_r;
        logic               extra_r;
        logic [3:0]         credits_r;

        clock_gate u_row_gate (
            .clk         (clk),
            .enable      (alloc_hot[i]),
            .test_enable (scan_enable),
            .gated_clk   (row_clk)
        );

        clock_gate u_matrix_gate (
            .clk         (clk),
            .enable      (last_alloc_q[i]),
            .test_enable (scan_enable),
            .gated_clk   (matrix_clk)
        );

        always_ff @(posedge row_clk) begin
            slot_r        <= alloc_slot;
            requester_r   <= alloc_requester;
            pasid_valid_r <= alloc_pasid_valid;
            sequence_r    <= sequence_count_q;
            beats_r       <= alloc_beats_m1;
            extra_r       <= alloc_extra;
            credits_r     <= alloc_credits_m1;
        end

        always_ff @(posedge matrix_clk) begin
            same_r  <= stage_same;
            order_r <= stage_order;
        end

        assign same_q[i]        = same_r;
        assign order_q[i]       = order_r;
        assign slot_q[i]        = slot_r;
        assign requester_q[i]   = requester_r;
        assign pasid_valid_q[i] = pasid_valid_r;
        assign sequence_q[i]    = sequence_r;
        assign beats_q[i]       = beats_r;
        assign extra_q[i]       = extra_r;
        assign credits_q[i]     = credits_r;
    end

    // ready, oldest ready and slot head
    logic [ENTRIES-1:0] older_valid [ENTRIES];
    logic [ENTRIES-1:0] same_live [ENTRIES];
    logic [ENTRIES-1:0] blocked_same;
    logic [ENTRIES-1:0] blocked_order;
    logic [ENTRIES-1:0] head;
    logic [ENTRIES-1:0] ready;
    logic [ENTRIES-1:0] oldest;
    logic [ENTRIES-1:0] commit;
    logic [ENTRIES-1:0] pick_q;
    logic               pick_valid_q;

    // the entry allocated on the last edge is younger than every other, and its rows are still in the stage
    logic               stage_blocked_same;
    logic               stage_blocked_order;

    assign stage_blocked_same  = |(stage_same & valid_q & ~last_alloc_q & ~issued_q);
    assign stage_blocked_order = |(stage_order & valid_q & ~last_alloc_q);

    // head is read only for issued entries, and a staged entry has not issued, so its stale row is harmless
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            older_valid[i] = older[i] & valid_q;
            same_live[i]   = same_q[i] & older_valid[i];
            head[i]        = ~|same_live[i];
            if (last_alloc_q[i]) begin
                blocked_same[i]  = stage_blocked_same;
                blocked_order[i] = stage_blocked_order;
            end else begin
                blocked_same[i]  = |(same_live[i] & ~issued_q);
                blocked_order[i] = |(order_q[i] & older_valid[i]);
            end
        end
    end

    assign ready = valid_q & complete_q & ~issued_q & ~blocked_same & ~blocked_order;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            oldest[i] = ready[i] && !(|(ready & older[i]));
        end
    end

    assign commit = oldest & {ENTRIES{pick_enable}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issued_q     <= '0;
            pick_q       <= '0;
            pick_valid_q <= 1'b0;
        end else begin
            issued_q <= (issued_q | commit) & ~free_hot;
            if (!hold) begin
                pick_q       <= commit;
                // the age order is total over valid entries, so a ready entry always has an
                // oldest one and the valid bit needs no age reduction
                pick_valid_q <= |ready & pick_enable;
            end
        end
    end

    // fields of the picked entry
    logic [ENTRIES-1:0] single;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            single[i] = (beats_q[i] == 2'd0) && !extra_q[i];
        end
    end

    always_comb begin
        pick_entry    = '0;
        pick_slot     = '0;
        pick_beats_m1 = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            pick_entry    = pick_entry | (6'(i) & {6{pick_q[i]}});
            pick_slot     = pick_slot | (slot_q[i] & {6{pick_q[i]}});
            pick_beats_m1 = pick_beats_m1 | (beats_q[i] & {2{pick_q[i]}});
        end
    end

    assign pick_valid  = pick_valid_q;
    assign pick_extra  = |(extra_q & pick_q);
    assign pick_single = |(single & pick_q);

    // a response retires the oldest entry of its slot, which must have issued
    logic [ENTRIES-1:0] match;
    logic               matched;
    logic [5:0]         match_entry;
    logic [3:0]         match_credits;
    logic [11:0]        match_sequence;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            match[i] = response_valid && valid_q[i] && issued_q[i] && head[i] && (slot_q[i] == response_id);
        end
    end

    assign matched    = |match;
    assign retire_hot = match;
    assign error_set  = matched && (response_code != 2'b00);

    always_comb begin
        match_entry    = '0;
        match_credits  = '0;
        match_sequence = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            match_entry    = match_entry | (6'(i) & {6{match[i]}});
            match_credits  = match_credits | (credits_q[i] & {4{match[i]}});
            match_sequence = match_sequence | (sequence_q[i] & {12{match[i]}});
        end
    end

    logic [5:0] retire_entry_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retire_valid        <= 1'b0;
            retire_first_error  <= 1'b0;
            unexpected_response <= 1'b0;
            error_response      <= 1'b0;
        end else begin
            retire_valid        <= matched;
            retire_first_error  <= error_set && !slot_error_held[response_id];
            unexpected_response <= response_valid && !matched;
            error_response      <= error_set;
        end
    end

    always_ff @(posedge clk) begin
        if (matched) begin
            retire_entry_q  <= match_entry;
            retire_credits  <= {1'b0, match_credits} + 5'd1;
            retire_sequence <= match_sequence;
            retire_slot     <= response_id;
            retire_code     <= response_code;
        end
    end

    // the first error of a slot borrows the header read port for one cycle
    assign steal = retire_first_error;

    logic       header_enable;
    logic [6:0] header_row;

    assign header_enable = steal || header_read;
    assign header_row    = {1'b0, steal ? retire_entry_q : header_address};

    regfile_128x64 u_header_low (
        .clk           (clk),
        .read_enable   (header_enable),
        .read_address  (header_row),
        .read_data     (header_data[63:0]),
        .write_enable  (alloc_valid),
        .write_address ({1'b0, reserved_index_q}),
        .write_data    (alloc_header[63:0])
    );

    regfile_128x64 u_header_high (
        .clk           (clk),
        .read_enable   (header_enable),
        .read_address  (header_row),
        .read_data     (header_data[127:64]),
        .write_enable  (alloc_valid),
        .write_address ({1'b0, reserved_index_q}),
        .write_data    (alloc_header[127:64])
    );

    // slot idle, set the cycle after a slot's last entry is freed
    logic       cancel_done_q;
    logic [5:0] cancel_slot_q;
    logic [5:0] cancel_slot;
    logic       retire_slot_live;
    logic       cancel_slot_live;
    logic [63:0] idle_q;

    always_comb begin
        cancel_slot = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            cancel_slot = cancel_slot | (slot_q[i] & {6{cancel_hot[i]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cancel_done_q <= 1'b0;
        end else begin
            cancel_done_q <= cancel_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (cancel_valid) begin
            cancel_slot_q <= cancel_slot;
        end
    end

    always_comb begin
        retire_slot_live = 1'b0;
        cancel_slot_live = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            retire_slot_live = retire_slot_live | (valid_q[i] && (slot_q[i] == retire_slot));
            cancel_slot_live = cancel_slot_live | (valid_q[i] && (slot_q[i] == cancel_slot_q));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle_q <= '1;
        end else begin
            for (int s = 0; s < 64; s++) begin
                if (alloc_valid && (alloc_slot == 6'(s))) begin
                    idle_q[s] <= 1'b0;
                end else if (retire_valid && !retire_slot_live && (retire_slot == 6'(s))) begin
                    idle_q[s] <= 1'b1;
                end else if (cancel_done_q && !cancel_slot_live && (cancel_slot_q == 6'(s))) begin
                    idle_q[s] <= 1'b1;
                end
            end
        end
    end

    assign slot_idle = idle_q;

    // entries allocated
    logic [6:0] count_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_q <= '0;
        end else begin
            count_q <= count_q + {6'd0, alloc_valid} - {6'd0, matched} - {6'd0, cancel_valid};
        end
    end

    assign allocated_count = count_q;

    // credits keep an entry free for every header that holds one
    always_ff @(posedge clk) begin
        if (rst_n && reserve) begin
            assert (!used_q[free_index[EntryWidth-1:0]]);
        end
    end

    // an entry whose rows are staged cannot have issued
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(|(last_alloc_q & issued_q)));
        end
    end

    // a home is never written once its entry has issued
    always_ff @(posedge clk) begin
        if (rst_n && write_valid) begin
            assert (!issued_q[write_entry[EntryWidth-1:0]]);
        end
    end

    // the pick's valid bit equals that of the age reduction
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert ((|commit) == (|ready & pick_enable));
        end
    end

endmodule
