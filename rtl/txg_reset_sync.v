// Reset synchronizer

module txg_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst_sync_n
);

    reg stage0;
    reg stage1;

    // Both edges of the reset pass through two flops, so the reset starts and
    // ends at a clock edge and every flop can use it synchronously.
    always @(posedge clk) begin
        stage0 <= rst_n;
        stage1 <= stage0;
    end

    assign rst_sync_n = stage1;

endmodule
