module reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic scan_mode,
    output logic rst_n
);

    logic meta;
    logic held;

    // asserted at once, released on the second edge
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            meta <= 1'b0;
            held <= 1'b0;
        end else begin
            meta <= 1'b1;
            held <= meta;
        end
    end

    // scan takes the reset straight from its pin
    assign rst_n = scan_mode ? async_rst_n : held;

endmodule
