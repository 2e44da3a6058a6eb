module payload_buffer #(
    parameter int ENTRIES = 48
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,

    // write from the ingress stage
    input  logic         write_request,
    input  logic [7:0]   write_home,
    input  logic         write_last,
    input  logic [511:0] write_data,
    output logic         written_valid,
    output logic         written_last,
    output logic [5:0]   written_entry,

    // location of a home for the issue sequencer
    input  logic         locate_valid,
    input  logic [7:0]   locate_home,
    output logic         locate_bank,

    // read held in the macros this cycle
    input  logic         read_valid,
    input  logic [7:0]   read_home,
    input  logic         read_bank,

    // read register
    input  logic         select_bank,
    input  logic         read_load,
    output logic [511:0] read_data
);

    localparam int Homes     = 4 * ENTRIES;
    localparam int HomeWidth = $clog2(Homes);

    // write register in the slice channels
    logic         write_valid_q;
    logic [7:0]   write_home_q;
    logic         write_last_q;
    logic [511:0] write_data_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid_q <= 1'b0;
        end else begin
            write_valid_q <= write_request;
        end
    end

    always_ff @(posedge clk) begin
        if (write_request) begin
            write_home_q <= write_home;
            write_last_q <= write_last;
        end
    end

    assign written_valid = write_valid_q;
    assign written_last  = write_last_q;
    assign written_entry = write_home_q[7:2];

    // the write takes the bank that the read leaves free
    logic write_bank;
    logic enable0;
    logic enable1;
    logic write0;
    logic write1;
    logic [7:0] address0;
    logic [7:0] address1;

    assign write_bank = read_valid && !read_bank;
    assign write0     = write_valid_q && !write_bank;
    assign write1     = write_valid_q && write_bank;
    assign enable0    = write0 || (read_valid && !read_bank);
    assign enable1    = write1 || (read_valid && read_bank);
    assign address0   = write0 ? write_home_q : read_home;
    assign address1   = write1 ? write_home_q : read_home;

    // location table
    logic [Homes-1:0] location_q;

    always_ff @(posedge clk) begin
        for (int h = 0; h < Homes; h++) begin
            if (write_valid_q && (write_home_q == 8'(h))) begin
                location_q[h] <= write_bank;
            end
        end
    end

    assign locate_bank = location_q[locate_home[HomeWidth-1:0]];

    // macros and read register, one 128-bit slice each
    logic [511:0] bank0_data;
    logic [511:0] bank1_data;

    for (genvar s = 0; s < 4; s++) begin : g_slice
        logic         write_clk;
        logic         read_clk;
        logic [127:0] write_data_r;
        logic [127:0] read_data_r;

        clock_gate u_write_gate (
            .clk         (clk),
            .enable      (write_request),
            .test_enable (scan_enable),
            .gated_clk   (write_clk)
        );

        always_ff @(posedge write_clk) begin
            write_data_r <= write_data[s*128 +: 128];
        end

        assign write_data_q[s*128 +: 128] = write_data_r;

        sram_256x128 u_bank0 (
            .clk        (clk),
            .enable     (enable0),
            .write      (write0),
            .address    (address0),
            .write_data (write_data_q[s*128 +: 128]),
            .read_data  (bank0_data[s*128 +: 128])
        );

        sram_256x128 u_bank1 (
            .clk        (clk),
            .enable     (enable1),
            .write      (write1),
            .address    (address1),
            .write_data (write_data_q[s*128 +: 128]),
            .read_data  (bank1_data[s*128 +: 128])
        );

        clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_load),
            .test_enable (scan_enable),
            .gated_clk   (read_clk)
        );

        always_ff @(posedge read_clk) begin
            read_data_r <= select_bank ? bank1_data[s*128 +: 128] : bank0_data[s*128 +: 128];
        end

        assign read_data[s*128 +: 128] = read_data_r;
    end

    // the location read of an entry comes after its last write
    always_ff @(posedge clk) begin
        if (rst_n && locate_valid) begin
            assert (!(write_valid_q && (write_home_q[7:2] == locate_home[7:2])));
        end
    end

endmodule
