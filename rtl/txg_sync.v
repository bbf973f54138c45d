// Two-flop synchronizer

module txg_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg stage0;
    reg stage1;

    // Sample twice in the destination clock
    always @(posedge clk) begin
        stage0 <= d;
        stage1 <= stage0;
    end

    assign q = stage1;

endmodule
