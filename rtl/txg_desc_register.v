// Configuration register

module txg_desc_register #(
    parameter WIDTH = 16
) (
    input  wire             clk,
    input  wire             rst_sync_n,
    input  wire             scan_en,
    input  wire             write,
    input  wire [WIDTH-1:0] write_data,
    output reg  [WIDTH-1:0] value
);

    wire gated_clk;

    // Clock the register on a write and during reset
    txg_clock_gate u_gate (
        .clk         (clk),
        .enable      (write || !rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!rst_sync_n) begin
            value <= {WIDTH{1'b0}};
        end else begin
            value <= write_data;
        end
    end

endmodule
