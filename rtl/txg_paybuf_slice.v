// Payload buffer byte-lane slice

module txg_paybuf_slice (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // completion data pins of this lane
    input  wire [127:0] cpl_data,

    // write-queue lane fill
    input  wire [7:0]   fill,
    input  wire         park_fill,
    input  wire [127:0] park_data,

    // bank-group access, one per group
    input  wire [3:0]   mem_enable,
    input  wire [3:0]   mem_write,
    input  wire [31:0]  mem_address,
    input  wire [31:0]  write_slot,
    input  wire [3:0]   read_group,

    // slice read register
    output wire [127:0] read_data
);

    genvar slot;
    genvar group;
    integer write_index;
    integer group_index;

    reg  [127:0] cpl_data_q;
    wire [1023:0] lane;
    wire [7:0]   lane_clk;
    reg  [3:0]   edge_enable;
    reg  [3:0]   edge_write;
    reg  [31:0]  edge_address;
    reg  [31:0]  edge_slot;
    reg  [3:0]   edge_read_group;
    reg  [3:0]   access_read_group;
    reg  [511:0] write_data;
    wire [511:0] macro_data;
    reg  [127:0] read_mux;
    reg  [127:0] read_data_q;
    wire         read_clk;

    // Register the completion data next to its pins
    always @(posedge clk) begin
        cpl_data_q <= cpl_data;
    end

    // Fill the write-queue lanes
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : lanes
            txg_clock_gate u_lane_gate (
                .clk         (clk),
                .enable      (fill[slot]),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[slot])
            );
            reg [127:0] data;
            if (slot == 7) begin : shared_lane
                // Slot 7 also takes the stitcher's parking line, so that a park never waits for a gap in the completions
                always @(posedge lane_clk[slot]) begin
                    data <= park_fill ? park_data : cpl_data_q;
                end
            end else begin : plain_lane
                always @(posedge lane_clk[slot]) begin
                    data <= cpl_data_q;
                end
            end
            assign lane[128 * slot +: 128] = data;
        end
    endgenerate

    // Register the accesses at the slice edge
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            edge_enable <= 4'd0;
            edge_write <= 4'd0;
            edge_read_group <= 4'd0;
            access_read_group <= 4'd0;
        end else begin
            edge_enable <= mem_enable;
            edge_write <= mem_write;
            edge_read_group <= read_group;
            access_read_group <= edge_read_group;
        end
    end

    always @(posedge clk) begin
        edge_address <= mem_address;
        edge_slot <= write_slot;
    end

    // Select each group's write data from its slot
    always @(*) begin
        write_data = 512'd0;
        for (write_index = 0; write_index < 32; write_index = write_index + 1) begin
            write_data[128 * (write_index / 8) +: 128] = write_data[128 * (write_index / 8) +: 128] | ({128{edge_slot[write_index]}} & lane[128 * (write_index % 8) +: 128]);
        end
    end

    // Place one macro per bank group
    generate
        for (group = 0; group < 4; group = group + 1) begin : bank
            txg_sram_256x128 u_sram (
                .clk        (clk),
                .enable     (edge_enable[group]),
                .write      (edge_write[group]),
                .address    (edge_address[8 * group +: 8]),
                .write_data (write_data[128 * group +: 128]),
                .read_data  (macro_data[128 * group +: 128])
            );
        end
    endgenerate

    // Select the read group
    always @(*) begin
        read_mux = 128'd0;
        for (group_index = 0; group_index < 4; group_index = group_index + 1) begin
            read_mux = read_mux | ({128{access_read_group[group_index]}} & macro_data[128 * group_index +: 128]);
        end
    end

    // Register the read line
    txg_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (|access_read_group),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_data_q <= read_mux;
    end

    assign read_data = read_data_q;

endmodule
