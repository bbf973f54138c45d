// Descriptor input

module txg_desc_in (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // descriptor port
    input  wire         desc_valid,
    output reg          desc_ready,
    input  wire [1:0]   desc_kind,
    input  wire [84:0]  desc_body,

    // beats seen at the pins
    output wire [15:0]  accept_queue,

    // entries
    output wire         entry_valid,
    output wire [3:0]   entry_queue,
    output wire [63:0]  entry_iova,
    output wire [16:0]  entry_length,
    output wire         entry_last,

    // registers
    output wire [15:0]  requester_id,
    output wire [335:0] queue_pasid
);

    localparam KIND_ENTRY = 2'd0;
    localparam KIND_WRITE = 2'd1;

    reg         beat_valid;
    reg  [1:0]  beat_kind;
    reg  [84:0] beat_body;
    wire        register_write;

    // Open the port once the reset has ended
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            desc_ready <= 1'b0;
        end else begin
            desc_ready <= 1'b1;
        end
    end

    // Decode the queue of an entry at the pins
    assign accept_queue = (desc_valid && desc_ready && desc_kind == KIND_ENTRY) ? (16'd1 << desc_body[83:80]) : 16'd0;

    // Register the beat
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= desc_valid && desc_ready;
        end
    end

    always @(posedge clk) begin
        beat_kind <= desc_kind;
        beat_body <= desc_body;
    end

    // Pass entries on
    assign entry_valid = beat_valid && beat_kind == KIND_ENTRY;
    assign entry_queue = beat_body[83:80];
    assign entry_iova = beat_body[63:0];
    assign entry_length = {beat_body[79:64] == 16'd0, beat_body[79:64]};
    assign entry_last = beat_body[84];

    // Write the registers
    assign register_write = beat_valid && beat_kind == KIND_WRITE;

    txg_desc_register #(
        .WIDTH (16)
    ) u_requester_id (
        .clk         (clk),
        .rst_sync_n  (rst_sync_n),
        .scan_en     (scan_en),
        .write       (register_write && beat_body[7:0] == 8'h00),
        .write_data  (beat_body[79:64]),
        .value       (requester_id)
    );

    genvar q;
    generate
        for (q = 0; q < 16; q = q + 1) begin : pasid
            localparam [7:0] ADDRESS = 8'h10 + q;

            txg_desc_register #(
                .WIDTH (21)
            ) u_queue_pasid (
                .clk         (clk),
                .rst_sync_n  (rst_sync_n),
                .scan_en     (scan_en),
                .write       (register_write && beat_body[7:0] == ADDRESS),
                .write_data  (beat_body[84:64]),
                .value       (queue_pasid[q*21 +: 21])
            );
        end
    endgenerate

endmodule
