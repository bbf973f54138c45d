// Payload buffer

module txg_paybuf (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // completions
    input  wire         cpl_valid,
    input  wire [7:0]   cpl_tag,
    input  wire [2:0]   cpl_line,
    input  wire [511:0] cpl_data,

    // tag allocation
    input  wire         tag_write,
    input  wire [7:0]   tag_write_tag,
    input  wire [7:0]   tag_write_chunk0,
    input  wire [7:0]   tag_write_chunk1,
    input  wire [3:0]   tag_write_lines,
    output wire         tag_free,
    output wire [7:0]   tag_free_tag,

    // stitcher reads
    input  wire         read_enable,
    input  wire [9:0]   read_address,
    output wire [511:0] read_data,
    input  wire [9:0]   check_address,
    output wire         check_valid,
    output wire         write_yield,

    // stitcher parking writes
    input  wire         park_write,
    output wire         park_ready,
    input  wire [9:0]   park_address,
    input  wire [511:0] park_data
);

    assign tag_free = 1'b0;
    assign tag_free_tag = 8'd0;
    assign read_data = 512'd0;
    assign check_valid = 1'b0;
    assign write_yield = 1'b0;
    assign park_ready = 1'b0;

endmodule
