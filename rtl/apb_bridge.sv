module apb_bridge (
    input  logic        pclk,
    input  logic        presetn,
    input  logic        core_reset_n,
    input  logic        scan_mode,

    // APB4 completer
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // request held for the core domain
    output logic        request_toggle,
    output logic [11:0] request_address,
    output logic        request_write,
    output logic [31:0] request_data,
    output logic [3:0]  request_strobe,

    // response from the core domain
    input  logic        acknowledge_toggle,
    input  logic [31:0] response_data,
    input  logic        response_error
);

    logic apb_rst_n;
    logic core_live_n;
    logic acknowledge;

    reset_sync u_apb_reset (
        .clk         (pclk),
        .async_rst_n (presetn),
        .scan_mode   (scan_mode),
        .rst_n       (apb_rst_n)
    );

    // core reset seen in pclk, asserted at once and released two pclk edges after rst_n
    reset_sync u_core_reset (
        .clk         (pclk),
        .async_rst_n (core_reset_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_live_n)
    );

    sync_cell u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge_toggle),
        .q   (acknowledge)
    );

    logic start;
    logic pending_q;

    // an access starts in its setup phase, or in its access phase when its setup fell inside the reset release
    assign start = apb_psel && (!apb_penable || (!pending_q && !apb_pready));

    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            pending_q      <= 1'b0;
            request_toggle <= 1'b0;
            apb_pready     <= 1'b0;
            apb_pslverr    <= 1'b0;
            apb_prdata     <= '0;
        end else begin
            apb_pready <= 1'b0;
            if (!core_live_n) begin
                // answer at once with an error while the core is in reset
                pending_q      <= 1'b0;
                request_toggle <= 1'b0;
                if (start || pending_q) begin
                    apb_pready  <= 1'b1;
                    apb_pslverr <= 1'b1;
                    apb_prdata  <= '0;
                end
            end else if (pending_q) begin
                if (acknowledge == request_toggle) begin
                    pending_q   <= 1'b0;
                    apb_pready  <= 1'b1;
                    apb_pslverr <= response_error;
                    apb_prdata  <= response_data;
                end
            end else if (start) begin
                pending_q      <= 1'b1;
                request_toggle <= !request_toggle;
            end
        end
    end

    // the fields load only on the edge that flips the request toggle, never in either reset, so an
    // access cut by presetn in its setup phase leaves them as they were
    logic launch;

    assign launch = apb_rst_n && core_live_n && start && !pending_q;

    always_ff @(posedge pclk) begin
        if (launch) begin
            request_address <= apb_paddr;
            request_write   <= apb_pwrite;
            request_data    <= apb_pwdata;
            request_strobe  <= apb_pstrb;
        end
    end

endmodule
