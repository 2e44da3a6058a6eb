module axi_egress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,

    // aligned beat
    input  logic         beat_valid,
    input  logic         beat_first,
    input  logic         beat_last,
    input  logic [511:0] beat_data,
    input  logic [63:0]  beat_strobe,
    input  logic [61:0]  beat_address,
    input  logic [2:0]   beat_count_m1,
    input  logic [2:0]   beat_class,
    input  logic [36:0]  beat_key,
    input  logic [5:0]   beat_id,

    // stall of the read pipeline
    input  logic         steal,
    output logic         hold,

    // east port
    output logic [5:0]   aw_id,
    output logic [63:0]  aw_address,
    output logic [7:0]   aw_length,
    output logic [3:0]   aw_qos,
    output logic [36:0]  aw_user,
    output logic         aw_valid,
    input  logic         aw_ready,
    output logic [511:0] w_data,
    output logic [63:0]  w_strobe,
    output logic         w_last,
    output logic         w_valid,
    input  logic         w_ready,
    input  logic [5:0]   b_id,
    input  logic [1:0]   b_response,
    input  logic         b_valid,

    // captured response
    output logic         response_valid,
    output logic [5:0]   response_id,
    output logic [1:0]   response_code
);

    localparam int AddressWidth = 62 + 3 + 3 + 37 + 6;

    logic                    hold_q;
    logic                    push;
    logic                    push_address;

    // an address enters with the first data beat of its write
    assign push         = !hold_q && beat_valid;
    assign push_address = push && beat_first;

    // write data output and skid registers
    logic         w_valid_q;
    logic         w_skid_valid_q;
    logic         w_take;
    logic         w_out_load;
    logic         w_skid_load;
    logic         w_skid_valid_next;
    logic [576:0] w_beat;
    logic [576:0] w_out_q;

    assign w_beat            = {beat_last, beat_strobe, beat_data};
    assign w_take            = !w_valid_q || w_ready;
    assign w_out_load        = w_take && (w_skid_valid_q || push);
    assign w_skid_load       = !w_take && push;
    assign w_skid_valid_next = w_take ? 1'b0 : (w_skid_valid_q || push);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_valid_q      <= 1'b0;
            w_skid_valid_q <= 1'b0;
        end else begin
            if (w_take) begin
                w_valid_q <= w_skid_valid_q || push;
            end
            w_skid_valid_q <= w_skid_valid_next;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_w_slice
        localparam int Low   = s * 144;
        localparam int Width = (s == 3) ? 145 : 144;

        logic             out_clk;
        logic             skid_clk;
        logic [Width-1:0] out_r;
        logic [Width-1:0] skid_r;

        clock_gate u_out_gate (
            .clk         (clk),
            .enable      (w_out_load),
            .test_enable (scan_enable),
            .gated_clk   (out_clk)
        );

        clock_gate u_skid_gate (
            .clk         (clk),
            .enable      (w_skid_load),
            .test_enable (scan_enable),
            .gated_clk   (skid_clk)
        );

        always_ff @(posedge out_clk) begin
            out_r <= w_skid_valid_q ? skid_r : w_beat[Low +: Width];
        end

        always_ff @(posedge skid_clk) begin
            skid_r <= w_beat[Low +: Width];
        end

        assign w_out_q[Low +: Width] = out_r;
    end

    assign w_data   = w_out_q[511:0];
    assign w_strobe = w_out_q[575:512];
    // the output register has no reset, so wlast is qualified to be known from reset on
    assign w_last   = w_out_q[576] && w_valid_q;
    assign w_valid  = w_valid_q;

    // write address output and skid registers
    logic                    aw_valid_q;
    logic                    aw_skid_valid_q;
    logic                    aw_take;
    logic                    aw_out_load;
    logic                    aw_skid_load;
    logic                    aw_skid_valid_next;
    logic [AddressWidth-1:0] aw_beat;
    logic [AddressWidth-1:0] aw_out_q;
    logic [AddressWidth-1:0] aw_skid_q;
    logic                    aw_out_clk;
    logic                    aw_skid_clk;

    assign aw_beat            = {beat_id, beat_key, beat_class, beat_count_m1, beat_address};
    assign aw_take            = !aw_valid_q || aw_ready;
    assign aw_out_load        = aw_take && (aw_skid_valid_q || push_address);
    assign aw_skid_load       = !aw_take && push_address;
    assign aw_skid_valid_next = aw_take ? 1'b0 : (aw_skid_valid_q || push_address);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_valid_q      <= 1'b0;
            aw_skid_valid_q <= 1'b0;
        end else begin
            if (aw_take) begin
                aw_valid_q <= aw_skid_valid_q || push_address;
            end
            aw_skid_valid_q <= aw_skid_valid_next;
        end
    end

    clock_gate u_aw_out_gate (
        .clk         (clk),
        .enable      (aw_out_load),
        .test_enable (scan_enable),
        .gated_clk   (aw_out_clk)
    );

    clock_gate u_aw_skid_gate (
        .clk         (clk),
        .enable      (aw_skid_load),
        .test_enable (scan_enable),
        .gated_clk   (aw_skid_clk)
    );

    always_ff @(posedge aw_out_clk) begin
        aw_out_q <= aw_skid_valid_q ? aw_skid_q : aw_beat;
    end

    always_ff @(posedge aw_skid_clk) begin
        aw_skid_q <= aw_beat;
    end

    assign aw_address = {aw_out_q[61:0], 2'b00};
    assign aw_length  = {5'd0, aw_out_q[64:62]};
    assign aw_qos     = {1'b0, aw_out_q[67:65]};
    assign aw_user    = aw_out_q[104:68];
    assign aw_id      = aw_out_q[110:105];
    assign aw_valid   = aw_valid_q;

    // one registered stall, for a full skid register or a header read taken by a retirement
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_q <= 1'b0;
        end else begin
            hold_q <= w_skid_valid_next || aw_skid_valid_next || steal;
        end
    end

    assign hold = hold_q;

    // response capture
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= b_valid;
        end
    end

    always_ff @(posedge clk) begin
        response_id   <= b_id;
        response_code <= b_response;
    end

endmodule
