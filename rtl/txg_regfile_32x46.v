// Register file wrapper, 32 words of 46 bits

module txg_regfile_32x46 (
    input  wire          clk,
    input  wire          write_enable,
    input  wire [4:0]    write_address,
    input  wire [45:0]   write_data,
    input  wire          read_enable,
    input  wire [4:0]    read_address,
    output wire [45:0]   read_data
);

    // Write every bit of the word
    fakeregfile_32x46 u_macro (
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({46{1'b1}}),
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
