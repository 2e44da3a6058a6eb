module hdr_decode (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,

    // ingress register
    input  logic [127:0] header,
    input  logic         pasid_valid,
    input  logic [19:0]  pasid,
    input  logic         force_ido,

    // decode for the ingress stage
    output logic         memory_write,
    output logic         well_formed,
    output logic         poisoned,
    output logic [8:0]   data_credits,
    output logic [2:0]   beats,
    output logic [4:0]   lookup_set,
    output logic [36:0]  lookup_key,

    // allocation stage registers
    input  logic         load,
    output logic         alloc_valid,
    output logic [36:0]  alloc_key,
    output logic [4:0]   alloc_set,
    output logic         alloc_alias_way,
    output logic         alloc_strict,
    output logic [1:0]   alloc_beats_m1,
    output logic         alloc_extra,
    output logic [3:0]   alloc_credits_m1,
    output logic [127:0] alloc_header
);

    // fields
    logic [2:0]  format;
    logic [4:0]  kind;
    logic [2:0]  traffic_class;
    logic        ido;
    logic [9:0]  length;
    logic [15:0] requester;
    logic [3:0]  last_be;
    logic [3:0]  first_be;
    logic [61:0] address;

    assign format        = header[31:29];
    assign kind          = header[28:24];
    assign traffic_class = header[22:20];
    assign ido           = header[18];
    assign poisoned      = header[14];
    assign length        = header[9:0];
    assign requester     = header[63:48];
    assign last_be       = header[39:36];
    assign first_be      = header[35:32];
    assign address       = format[0] ? {header[95:64], header[127:98]} : {32'd0, header[95:66]};

    assign memory_write = ((format == 3'b010) || (format == 3'b011)) && (kind == 5'b00000);

    // checks
    logic        length_ok;
    logic [10:0] page_end;
    logic        page_ok;
    logic        be_ok;

    assign length_ok = (length != 10'd0) && (length <= 10'd64);
    assign page_end  = {1'b0, address[9:0]} + {4'd0, length[6:0]};
    assign page_ok   = page_end <= 11'd1024;
    assign be_ok     = (length == 10'd1) ? (last_be == 4'd0) : ((first_be != 4'd0) && (last_be != 4'd0));
    assign well_formed = length_ok && page_ok && be_ok;

    // credits and beats, where a length of zero means 1024 dwords; a TLP without data (Fmt 000
    // or 001) holds no data credit
    logic [10:0] length_dw;
    logic [2:0]  out_beats;
    logic        no_data;

    assign length_dw    = (length == 10'd0) ? 11'd1024 : {1'b0, length};
    assign no_data      = format[2:1] == 2'b00;
    assign data_credits = no_data ? 9'd0 : 9'((length_dw + 11'd3) >> 2);
    assign beats        = 3'((length[6:0] + 7'd15) >> 4);
    assign out_beats    = 3'(({3'd0, address[3:0]} + length[6:0] + 7'd15) >> 4);

    // stream key and set hash
    logic [36:0] key;
    logic [5:0]  hash;

    assign key  = {pasid_valid, pasid & {20{pasid_valid}}, requester};
    assign hash = key[5:0] ^ key[11:6] ^ key[17:12] ^ key[23:18] ^ key[29:24] ^ key[35:30] ^ {5'd0, key[36]};

    assign lookup_set = hash[4:0];
    assign lookup_key = key;

    // header row: address 61:0, length-1 67:62, first BE 71:68, last BE 75:72, TC 78:76, key 115:79, awlen 118:116
    logic [127:0] row;
    logic [5:0]   length_m1;

    assign length_m1 = 6'(length[6:0] - 7'd1);
    assign row       = {9'd0, out_beats - 3'd1, key, traffic_class, last_be, first_be, length_m1, address};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alloc_valid <= 1'b0;
        end else begin
            alloc_valid <= load;
        end
    end

    logic load_clk;

    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_enable),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
        alloc_key        <= key;
        alloc_set        <= hash[4:0];
        alloc_alias_way  <= hash[5];
        alloc_strict     <= !ido && !force_ido;
        alloc_beats_m1   <= 2'(beats - 3'd1);
        alloc_extra      <= out_beats != beats;
        alloc_credits_m1 <= 4'(data_credits - 9'd1);
        alloc_header     <= row;
    end

endmodule
