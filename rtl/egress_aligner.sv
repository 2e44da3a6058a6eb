module egress_aligner (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic         hold,

    // beat in the read register
    input  logic         beat_valid,
    input  logic         beat_first,
    input  logic         beat_flush,
    input  logic [2:0]   beat_index,
    input  logic [3:0]   beat_offset,
    input  logic [6:0]   beat_end,
    input  logic [3:0]   beat_first_be,
    input  logic [3:0]   beat_last_be,
    input  logic         beat_single,
    input  logic [2:0]   beat_count_m1,
    input  logic [61:0]  beat_address,
    input  logic [2:0]   beat_class,
    input  logic [36:0]  beat_key,
    input  logic [5:0]   beat_id,
    input  logic [511:0] read_data,

    // aligned beat
    output logic         out_valid,
    output logic         out_first,
    output logic         out_last,
    output logic [511:0] out_data,
    output logic [63:0]  out_strobe,
    output logic [61:0]  out_address,
    output logic [2:0]   out_count_m1,
    output logic [2:0]   out_class,
    output logic [36:0]  out_key,
    output logic [5:0]   out_id
);

    // rotate by the dword offset, taking the lanes below it from the previous input beat
    logic [511:0] rotated;
    logic [511:0] previous_q;
    logic [511:0] merged;
    logic [63:0]  strobe;

    always_comb begin
        for (int p = 0; p < 16; p++) begin
            // the lane index wraps by masking: a size cast of a signed difference stays signed, and
            // Yosys then reads lanes 8 to 15 out of range where Verilator does not
            rotated[p*32 +: 32] = read_data[32 * ((p - int'(beat_offset)) & 15) +: 32];
        end
    end

    always_comb begin
        for (int p = 0; p < 16; p++) begin
            merged[p*32 +: 32] = (p >= int'(beat_offset)) ? rotated[p*32 +: 32] : previous_q[p*32 +: 32];
        end
    end

    // first dword BE, last dword BE, full dwords between
    logic lower_ok;
    logic upper_ok;
    logic first_dword;
    logic last_dword;

    always_comb begin
        for (int p = 0; p < 16; p++) begin
            lower_ok    = (beat_index != 3'd0) || (4'(p) >= beat_offset);
            upper_ok    = (beat_index < beat_end[6:4]) || ((beat_index == beat_end[6:4]) && (4'(p) <= beat_end[3:0]));
            first_dword = (beat_index == 3'd0) && (4'(p) == beat_offset);
            last_dword  = (beat_index == beat_end[6:4]) && (4'(p) == beat_end[3:0]) && !beat_single;
            if (!(lower_ok && upper_ok)) begin
                strobe[p*4 +: 4] = 4'h0;
            end else if (first_dword) begin
                strobe[p*4 +: 4] = beat_first_be;
            end else if (last_dword) begin
                strobe[p*4 +: 4] = beat_last_be;
            end else begin
                strobe[p*4 +: 4] = 4'hF;
            end
        end
    end

    logic advance;

    assign advance = !hold && beat_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (!hold) begin
            out_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            out_first  <= beat_first;
            out_last   <= beat_index == beat_count_m1;
            out_strobe <= strobe;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && beat_first) begin
            out_address  <= beat_address;
            out_count_m1 <= beat_count_m1;
            out_class    <= beat_class;
            out_key      <= beat_key;
            out_id       <= beat_id;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_slice
        logic         data_clk;
        logic         previous_clk;
        logic [127:0] data_r;
        logic [127:0] previous_r;

        clock_gate u_data_gate (
            .clk         (clk),
            .enable      (advance),
            .test_enable (scan_enable),
            .gated_clk   (data_clk)
        );

        clock_gate u_previous_gate (
            .clk         (clk),
            .enable      (advance && !beat_flush),
            .test_enable (scan_enable),
            .gated_clk   (previous_clk)
        );

        always_ff @(posedge data_clk) begin
            data_r <= merged[s*128 +: 128];
        end

        always_ff @(posedge previous_clk) begin
            previous_r <= rotated[s*128 +: 128];
        end

        assign out_data[s*128 +: 128]   = data_r;
        assign previous_q[s*128 +: 128] = previous_r;
    end

endmodule
