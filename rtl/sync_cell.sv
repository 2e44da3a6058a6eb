module sync_cell (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic meta;

    // two stages, no reset, so that the first stage takes nothing but the foreign signal
    always_ff @(posedge clk) begin
        meta <= d;
        q    <= meta;
    end

endmodule
