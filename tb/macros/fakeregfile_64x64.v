// Register file model, 64 words of 64 bits

module fakeregfile_64x64 (
    input  wire          wclk,
    input  wire          wen_in,
    input  wire [5:0]    waddr_in,
    input  wire [63:0]   wdata_in,
    input  wire [63:0]   wmask_in,
    input  wire          rclk,
    input  wire          ren_in,
    input  wire [5:0]    raddr_in,
    output reg  [63:0]   rdata_out
);

    reg [63:0] words [0:63];

    // Write the bits that the mask selects
    always @(posedge wclk) begin
        if (wen_in) begin
            words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read on an enabled edge and hold otherwise
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= words[raddr_in];
        end
    end

endmodule
