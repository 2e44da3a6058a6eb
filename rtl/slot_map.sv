module slot_map (
    input  logic        clk,
    input  logic        rst_n,

    // tag read, ingress stage
    input  logic        lookup,
    input  logic [4:0]  lookup_set,
    input  logic [36:0] lookup_key,

    // compare and claim, allocation stage
    input  logic        alloc_valid,
    input  logic [4:0]  alloc_set,
    input  logic        alloc_alias_way,
    input  logic [36:0] alloc_key,
    input  logic        busy_way0,
    input  logic        busy_way1,
    output logic [5:0]  alloc_slot,
    output logic        alias_join
);

    logic [45:0] tag_way0;
    logic [45:0] tag_way1;
    logic [31:0] tag_valid0_q;
    logic [31:0] tag_valid1_q;
    logic [31:0] alias0_q;
    logic [31:0] alias1_q;

    // claim of the header one cycle ahead, which the tag read missed
    logic        claim_q;
    logic        claim_way_q;
    logic        ahead_same_set_q;
    logic        ahead_same_key_q;

    // flags of the set read one stage ahead, replaced by the update of the header ahead when it is in the same set
    logic        look_valid0_q;
    logic        look_valid1_q;
    logic        look_alias0_q;
    logic        look_alias1_q;
    logic        ahead_valid_q;
    logic        ahead_alias0_q;
    logic        ahead_alias1_q;
    logic        alias_next0;
    logic        alias_next1;
    logic        alias0;
    logic        alias1;

    logic        bypass0;
    logic        bypass1;
    logic        hit0;
    logic        hit1;
    logic        alias_active;
    logic        claim;
    logic        claim_way;
    logic        way;

    regfile_32x46 u_tags_way0 (
        .clk           (clk),
        .read_enable   (lookup),
        .read_address  (lookup_set),
        .read_data     (tag_way0),
        .write_enable  (alloc_valid && claim && !claim_way),
        .write_address (alloc_set),
        .write_data    ({9'd0, alloc_key})
    );

    regfile_32x46 u_tags_way1 (
        .clk           (clk),
        .read_enable   (lookup),
        .read_address  (lookup_set),
        .read_data     (tag_way1),
        .write_enable  (alloc_valid && claim && claim_way),
        .write_address (alloc_set),
        .write_data    ({9'd0, alloc_key})
    );

    // compare, with the claim ahead bypassed in
    assign bypass0 = claim_q && !claim_way_q && ahead_same_set_q;
    assign bypass1 = claim_q && claim_way_q && ahead_same_set_q;
    assign hit0    = bypass0 ? ahead_same_key_q : (look_valid0_q && (tag_way0[36:0] == alloc_key));
    assign hit1    = bypass1 ? ahead_same_key_q : (look_valid1_q && (tag_way1[36:0] == alloc_key));

    // a flagged alias holds only while its slot has entries
    assign alias0       = (ahead_valid_q && ahead_same_set_q) ? ahead_alias0_q : look_alias0_q;
    assign alias1       = (ahead_valid_q && ahead_same_set_q) ? ahead_alias1_q : look_alias1_q;
    assign alias_active = (alias0 && busy_way0) || (alias1 && busy_way1);

    always_comb begin
        claim      = 1'b0;
        claim_way  = 1'b0;
        alias_join = 1'b0;
        way        = alloc_alias_way;
        if (hit0) begin
            way = 1'b0;
        end else if (hit1) begin
            way = 1'b1;
        end else if (alias_active) begin
            alias_join = alloc_valid;
        end else if (!busy_way0) begin
            claim     = 1'b1;
            claim_way = 1'b0;
            way       = 1'b0;
        end else if (!busy_way1) begin
            claim     = 1'b1;
            claim_way = 1'b1;
            way       = 1'b1;
        end else begin
            alias_join = alloc_valid;
        end
    end

    assign alloc_slot = {way, alloc_set};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            claim_q <= 1'b0;
        end else begin
            claim_q <= alloc_valid && claim;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ahead_valid_q <= 1'b0;
        end else begin
            ahead_valid_q <= alloc_valid;
        end
    end

    always_ff @(posedge clk) begin
        claim_way_q      <= claim_way;
        ahead_same_set_q <= lookup_set == alloc_set;
        ahead_same_key_q <= lookup_key == alloc_key;
        look_valid0_q    <= tag_valid0_q[lookup_set];
        look_valid1_q    <= tag_valid1_q[lookup_set];
        look_alias0_q    <= alias0_q[lookup_set];
        look_alias1_q    <= alias1_q[lookup_set];
        ahead_alias0_q   <= alias_next0;
        ahead_alias1_q   <= alias_next1;
    end

    // tag valid and alias flags
    assign alias_next0 = (alias_join && !way) || (alias0 && busy_way0);
    assign alias_next1 = (alias_join && way) || (alias1 && busy_way1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid0_q <= '0;
            tag_valid1_q <= '0;
            alias0_q     <= '0;
            alias1_q     <= '0;
        end else if (alloc_valid) begin
            if (claim && !claim_way) begin
                tag_valid0_q[alloc_set] <= 1'b1;
            end
            if (claim && claim_way) begin
                tag_valid1_q[alloc_set] <= 1'b1;
            end
            alias0_q[alloc_set] <= alias_next0;
            alias1_q[alloc_set] <= alias_next1;
        end
    end

    // no key may sit in both ways of a set
    always_ff @(posedge clk) begin
        if (rst_n && alloc_valid) begin
            assert (!(hit0 && hit1));
        end
    end

endmodule
