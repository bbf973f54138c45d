// Payload stitcher

module txg_stitcher (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // payload stream
    output wire         tx_tvalid,
    input  wire         tx_tready,
    output wire [511:0] tx_tdata,
    output wire [63:0]  tx_tkeep,
    output wire         tx_tlast,
    output wire [3:0]   tx_tdest,

    // fragment lists
    input  wire [15:0]  queue_ready,
    input  wire [15:0]  queue_paused,
    output wire         info_request,
    output wire [3:0]   info_queue,
    input  wire         info_valid,
    input  wire [6:0]   info_index,
    input  wire         info_present,
    input  wire         info_issued,
    input  wire [63:0]  info_word,
    output wire         pop,
    output wire [3:0]   pop_queue,
    output wire         release_entry,
    output wire [6:0]   release_index,
    output wire [7:0]   release_chunk0,
    output wire [7:0]   release_chunk1,
    output wire         release_two,
    output wire [15:0]  parked,

    // payload buffer reads
    output wire         read_enable,
    output wire [9:0]   read_address,
    input  wire [511:0] read_data,
    output wire [9:0]   check_address,
    input  wire         check_valid,
    input  wire         write_yield,

    // parking writes
    output wire         park_write,
    input  wire         park_ready,
    output wire [9:0]   park_address,
    output wire [511:0] park_data
);

    assign tx_tvalid = 1'b0;
    assign tx_tdata = 512'd0;
    assign tx_tkeep = 64'd0;
    assign tx_tlast = 1'b0;
    assign tx_tdest = 4'd0;
    assign info_request = 1'b0;
    assign info_queue = 4'd0;
    assign pop = 1'b0;
    assign pop_queue = 4'd0;
    assign release_entry = 1'b0;
    assign release_index = 7'd0;
    assign release_chunk0 = 8'd0;
    assign release_chunk1 = 8'd0;
    assign release_two = 1'b0;
    assign parked = 16'd0;
    assign read_enable = 1'b0;
    assign read_address = 10'd0;
    assign check_address = 10'd0;
    assign park_write = 1'b0;
    assign park_address = 10'd0;
    assign park_data = 512'd0;

endmodule
