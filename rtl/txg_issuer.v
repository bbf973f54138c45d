// Read issuer

module txg_issuer #(
    parameter TRACKER_DEPTH = 16
) (
    input  wire                     clk,
    input  wire                     rst_sync_n,
    input  wire                     scan_en,

    // queue heads
    input  wire [15:0]              head_valid,
    input  wire [79:0]              head_entry,
    input  wire [111:0]             head_ring,

    // entry states
    input  wire [TRACKER_DEPTH-1:0] entry_valid,
    input  wire [TRACKER_DEPTH-1:0] entry_faulted,

    // issue and fault reports
    input  wire                     ring_port_free,
    output wire                     issue,
    output wire [3:0]               issue_queue,
    output wire [6:0]               issue_ring,
    output wire                     fault,
    output wire [3:0]               fault_queue,
    input  wire [63:0]              ring_data,

    // tracker
    output wire                     result_read,
    output wire [4:0]               result_entry,
    input  wire [45:0]              result_page,
    output reg                      issue_release,
    output reg  [4:0]               issue_release_entry,

    // allocation parity
    output wire [6:0]               parity_index,
    input  wire                     parity_bit,

    // registers
    input  wire [15:0]              requester_id,

    // tags
    output reg                      tag_write,
    output reg  [7:0]               tag_write_tag,
    output reg  [7:0]               tag_write_chunk0,
    output reg  [7:0]               tag_write_chunk1,
    output reg  [3:0]               tag_write_lines,

    // issued lines
    output wire                     issued_valid,
    output wire [3:0]               issued_queue,
    output wire [3:0]               issued_lines,
    output wire                     issued_last,

    // entry list records
    output reg                      record_free,
    output reg  [5:0]               record_free_index,

    // read port
    output reg                      rd_req_valid,
    input  wire                     rd_req_ready,
    output reg  [127:0]             rd_req_data,

    // read transfers
    output reg                      read_sent,
    output reg  [7:0]               read_sent_tag
);

    // Index the entry states with as many bits as the depth needs
    localparam INDEX_BITS = (TRACKER_DEPTH > 16) ? 5 : 4;

    // head states
    reg  [15:0] head_ready;
    reg  [15:0] head_faulted;
    reg  [15:0] recent_first;
    reg  [15:0] recent_second;
    wire [15:0] ready_now;
    wire [15:0] faulted_now;
    wire [15:0] ready_high;
    wire [15:0] pick;
    wire [15:0] fault_pick;
    reg  [15:0] choice_mask;
    reg  [3:0]  pick_queue;
    reg  [3:0]  fault_pick_queue;
    wire        credit;
    integer     n;

    // ring read stage
    reg         read_valid;
    reg  [6:0]  read_ring;
    wire [9:0]  read_length;
    wire [9:0]  end_offset;
    wire [3:0]  lines;
    wire [75:0] request;

    // request queue
    wire [75:0] queue_word [0:3];
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;
    wire        output_load;
    wire [75:0] queue_head;
    wire        output_clk;

    genvar q;

    // Find the heads whose translation has come back
    generate
        for (q = 0; q < 16; q = q + 1) begin : head
            wire [INDEX_BITS-1:0] entry_index;

            assign entry_index = head_entry[q*5 +: INDEX_BITS];

            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    head_ready[q] <= 1'b0;
                    head_faulted[q] <= 1'b0;
                end else begin
                    head_ready[q] <= head_valid[q] && entry_valid[entry_index];
                    head_faulted[q] <= head_valid[q] && entry_faulted[entry_index];
                end
            end
        end
    endgenerate

    // Skip a queue for two cycles after it was served, because its head is being refreshed
    assign ready_now = head_ready & ~recent_first & ~recent_second;
    assign faulted_now = head_faulted & ~recent_first & ~recent_second;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            recent_first <= 16'd0;
            recent_second <= 16'd0;
        end else begin
            recent_first <= (issue ? pick : 16'd0) | (fault ? fault_pick : 16'd0);
            recent_second <= recent_first;
        end
    end

    // Choose a ready queue round robin
    assign credit = {2'd0, read_valid} + queue_count <= 3'd3;
    assign ready_high = ready_now & choice_mask;
    assign pick = (ready_high != 16'd0) ? (ready_high & (~ready_high + 16'd1)) : (ready_now & (~ready_now + 16'd1));
    assign issue = pick != 16'd0 && ring_port_free && credit;

    always @(*) begin
        pick_queue = 4'd0;
        fault_pick_queue = 4'd0;
        for (n = 0; n < 16; n = n + 1) begin
            pick_queue = pick_queue | (pick[n] ? n[3:0] : 4'd0);
            fault_pick_queue = fault_pick_queue | (fault_pick[n] ? n[3:0] : 4'd0);
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            choice_mask <= 16'd0;
        end else if (issue) begin
            choice_mask <= ~(pick | (pick - 16'd1));
        end
    end

    assign issue_queue = pick_queue;
    assign issue_ring = head_ring[pick_queue*7 +: 7];
    assign result_read = issue;
    assign result_entry = head_entry[pick_queue*5 +: 5];

    // Report one faulted head a cycle
    assign fault_pick = faulted_now & (~faulted_now + 16'd1);
    assign fault = fault_pick != 16'd0;
    assign fault_queue = fault_pick_queue;

    // Release the reference of the issued fragment
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            read_valid <= 1'b0;
            issue_release <= 1'b0;
        end else begin
            read_valid <= issue;
            issue_release <= issue;
        end
    end

    always @(posedge clk) begin
        read_ring <= issue_ring;
        issue_release_entry <= result_entry;
    end

    // Build the request from the ring word and the host page
    assign parity_index = read_ring;
    assign read_length = ring_data[21:12];
    assign end_offset = {1'b0, ring_data[8:0]} + read_length - 10'd1;
    assign lines = {1'b0, end_offset[8:6]} - {1'b0, ring_data[8:6]} + 4'd1;
    assign request = {parity_bit, read_ring, read_length, result_page, ring_data[11:0]};

    // Report the lines of each issued read
    assign issued_valid = read_valid;
    assign issued_queue = ring_data[43:40];
    assign issued_lines = lines;
    assign issued_last = ring_data[38];

    // Announce the tag to the payload buffer
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            tag_write <= 1'b0;
            record_free <= 1'b0;
        end else begin
            tag_write <= read_valid;
            record_free <= read_valid && ring_data[39];
        end
    end

    always @(posedge clk) begin
        tag_write_tag <= {parity_bit, read_ring};
        tag_write_chunk0 <= ring_data[29:22];
        tag_write_chunk1 <= ring_data[37:30];
        tag_write_lines <= lines;
        record_free_index <= ring_data[49:44];
    end

    // Queue the requests for the port
    generate
        for (q = 0; q < 4; q = q + 1) begin : slot
            wire        slot_clk;
            reg  [75:0] slot_word;

            txg_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (read_valid && queue_write == q),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_word <= request;
            end

            assign queue_word[q] = slot_word;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (read_valid) begin
                queue_write <= queue_write + 2'd1;
            end
            if (output_load) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, read_valid} - {2'd0, output_load};
        end
    end

    // Judge nothing before the synchronized reset has acted
    // The flag starts at 0 in simulation, from a random start state too, and
    // serves the checks only.
    reg checking;

    initial begin
        checking = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            checking <= 1'b1;
        end
    end

    // Check that the queue never overflows
    always @(posedge clk) begin
        if (checking && rst_sync_n) begin
            assert (!(queue_count == 3'd4 && read_valid && !output_load));
        end
    end

    // Drive the read port
    assign queue_head = queue_word[queue_read];
    assign output_load = queue_count != 3'd0 && (!rd_req_valid || rd_req_ready);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            rd_req_valid <= 1'b0;
        end else if (output_load) begin
            rd_req_valid <= 1'b1;
        end else if (rd_req_ready) begin
            rd_req_valid <= 1'b0;
        end
    end

    txg_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        rd_req_data <= {30'd0, requester_id, queue_head[75:68], queue_head[67:58], 6'd0, queue_head[57:0]};
    end

    // Report each read transfer with its tag
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            read_sent <= 1'b0;
        end else begin
            read_sent <= rd_req_valid && rd_req_ready;
        end
    end

    always @(posedge clk) begin
        read_sent_tag <= rd_req_data[81:74];
    end

endmodule
