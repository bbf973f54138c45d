// Translation tracker

module txg_tracker #(
    parameter TRACKER_DEPTH = 16
) (
    input  wire                     clk,
    input  wire                     rst_sync_n,
    input  wire                     scan_en,
    input  wire                     port_open,

    // splitter lookups
    input  wire                     split_valid,
    output wire                     split_ready,
    input  wire [3:0]               split_queue,
    input  wire [51:0]              split_page,
    input  wire [6:0]               split_ring,
    input  wire                     split_last_packet,

    // replay lookups
    input  wire                     replay_valid,
    output wire                     replay_ready,
    input  wire [3:0]               replay_queue,
    input  wire [51:0]              replay_page,
    input  wire [6:0]               replay_ring,

    // lookup results
    output reg                      done_valid,
    output reg                      done_replay,
    output reg  [6:0]               done_ring,
    output reg  [3:0]               done_queue,
    output reg                      done_last_packet,
    output reg  [4:0]               done_entry,
    output wire [15:0]              split_in_flight,

    // reference releases
    input  wire                     issue_release,
    input  wire [4:0]               issue_release_entry,
    input  wire                     walk_release,
    input  wire [4:0]               walk_release_entry,

    // entry states
    output wire [TRACKER_DEPTH-1:0] entry_valid,
    output wire [TRACKER_DEPTH-1:0] entry_faulted,

    // host page reads
    input  wire                     result_read,
    input  wire [4:0]               result_entry,
    output wire [45:0]              result_page,

    // queue registers
    input  wire [335:0]             queue_pasid,

    // translation port
    output reg                      ats_req_valid,
    input  wire                     ats_req_ready,
    output reg  [95:0]              ats_req_data,
    input  wire                     ats_rsp_valid,
    input  wire [51:0]              ats_rsp_data
);

    localparam INDEX_BITS    = (TRACKER_DEPTH > 16) ? 5 : 4;
    localparam STATE_FREE    = 2'd0;
    localparam STATE_WAITING = 2'd1;
    localparam STATE_VALID   = 2'd2;
    localparam STATE_FAULTED = 2'd3;

    // lookup register
    reg         lookup_valid;
    reg         lookup_replay;
    reg  [3:0]  lookup_queue;
    reg  [51:0] lookup_page;
    reg  [6:0]  lookup_ring;
    reg         lookup_last_packet;

    // answer input register
    reg         answer_valid;
    reg  [45:0] answer_page;
    reg  [4:0]  answer_tag;
    reg         answer_fault;

    // request transfers
    reg         request_sent;
    reg  [4:0]  request_sent_entry;
    reg  [TRACKER_DEPTH-1:0] entry_sent;

    // entry table
    reg  [1:0]  entry_state [0:TRACKER_DEPTH-1];
    reg  [7:0]  entry_count [0:TRACKER_DEPTH-1];
    wire [55:0] entry_key   [0:TRACKER_DEPTH-1];

    wire [TRACKER_DEPTH-1:0] entry_free;
    wire [TRACKER_DEPTH-1:0] entry_match;
    wire [TRACKER_DEPTH-1:0] entry_answered;
    wire [TRACKER_DEPTH-1:0] entry_allocate;
    wire [TRACKER_DEPTH-1:0] free_first;

    wire        free_any;
    wire        hit;
    wire        allocate;
    wire        lookup_done;
    wire        lookup_load;
    wire [55:0] lookup_key;
    reg  [4:0]  hit_entry;
    reg  [4:0]  free_entry;
    wire        answer_accepted;

    // request queue in allocation order
    reg  [4:0]  pending_entry [0:TRACKER_DEPTH-1];
    reg  [4:0]  pending_write;
    reg  [4:0]  pending_read;
    reg  [5:0]  pending_count;
    wire        request_load;
    wire [4:0]  request_entry;
    wire [55:0] request_key;
    wire [20:0] request_pasid;
    wire        lookup_clk;
    wire        request_clk;

    integer k;

    // Accept a new lookup when the held one surely completes
    assign replay_ready = !lookup_valid || free_any;
    assign split_ready = replay_ready && !replay_valid;
    assign lookup_load = replay_ready && (replay_valid || split_valid);

    // Hold the lookup under compare
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            lookup_valid <= 1'b0;
        end else if (lookup_load) begin
            lookup_valid <= 1'b1;
        end else if (lookup_done) begin
            lookup_valid <= 1'b0;
        end
    end

    txg_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (lookup_load),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        lookup_replay <= replay_valid;
        lookup_queue <= replay_valid ? replay_queue : split_queue;
        lookup_page <= replay_valid ? replay_page : split_page;
        lookup_ring <= replay_valid ? replay_ring : split_ring;
        lookup_last_packet <= split_last_packet && !replay_valid;
    end

    assign lookup_key = {lookup_queue, lookup_page};

    // Register the translation answer
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            answer_valid <= 1'b0;
        end else begin
            answer_valid <= ats_rsp_valid && port_open;
        end
    end

    always @(posedge clk) begin
        answer_page <= ats_rsp_data[45:0];
        answer_tag <= ats_rsp_data[50:46];
        answer_fault <= ats_rsp_data[51];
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

    // Compare every entry with the lookup
    genvar i;
    generate
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin : entry
            wire       gated_clk;
            reg [55:0] key;
            wire       release_issue;
            wire       release_walk;
            wire       increment;
            wire [7:0] count_next;

            assign entry_free[i] = entry_state[i] == STATE_FREE;
            assign entry_match[i] = (entry_state[i] == STATE_WAITING || entry_state[i] == STATE_VALID) && key == lookup_key;
            assign entry_answered[i] = answer_valid && answer_tag == i && entry_state[i] == STATE_WAITING && entry_sent[i];
            assign entry_allocate[i] = allocate && free_first[i];
            assign entry_valid[i] = entry_state[i] == STATE_VALID;
            assign entry_faulted[i] = entry_state[i] == STATE_FAULTED;
            assign entry_key[i] = key;

            // Load the page only in the cycle that allocates the entry
            txg_clock_gate u_key_gate (
                .clk         (clk),
                .enable      (entry_allocate[i]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                key <= lookup_key;
            end

            // Count the fragments that refer to the entry
            assign release_issue = issue_release && issue_release_entry == i;
            assign release_walk = walk_release && walk_release_entry == i;
            assign increment = lookup_valid && entry_match[i];
            assign count_next = entry_count[i] + {7'd0, increment} - {7'd0, release_issue} - {7'd0, release_walk};

            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    entry_count[i] <= 8'd0;
                end else if (entry_allocate[i]) begin
                    entry_count[i] <= 8'd1;
                end else begin
                    entry_count[i] <= count_next;
                end
            end

            // Note the transfer of the entry's request
            // The transfer is registered, so an answer that arrives at the edge of its
            // own request's transfer still finds the bit clear and is ignored.
            always @(posedge clk) begin
                if (!rst_sync_n || entry_allocate[i]) begin
                    entry_sent[i] <= 1'b0;
                end else if (request_sent && request_sent_entry == i) begin
                    entry_sent[i] <= 1'b1;
                end
            end

            // Step the entry state
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    entry_state[i] <= STATE_FREE;
                end else if (entry_allocate[i]) begin
                    entry_state[i] <= STATE_WAITING;
                end else if (entry_answered[i]) begin
                    entry_state[i] <= answer_fault ? STATE_FAULTED : STATE_VALID;
                end else if ((entry_state[i] == STATE_VALID || entry_state[i] == STATE_FAULTED) && entry_count[i] == 8'd0 && !increment) begin
                    entry_state[i] <= STATE_FREE;
                end
            end

            // Check that references stay balanced
            always @(posedge clk) begin
                if (checking && rst_sync_n) begin
                    assert (!((release_issue || release_walk) && entry_count[i] == 8'd0));
                    assert (!(release_issue && release_walk && entry_count[i] == 8'd1));
                    assert (!(increment && entry_count[i] == 8'd255));
                end
            end
        end
    endgenerate

    // Pick the lowest free entry
    assign free_first = entry_free & (~entry_free + {{(TRACKER_DEPTH-1){1'b0}}, 1'b1});
    assign free_any = |entry_free;
    assign hit = |entry_match;
    assign allocate = lookup_valid && !hit && free_any;
    assign lookup_done = lookup_valid && (hit || free_any);

    // Encode the hit and the free entry
    always @(*) begin
        hit_entry = 5'd0;
        free_entry = 5'd0;
        for (k = 0; k < TRACKER_DEPTH; k = k + 1) begin
            hit_entry = hit_entry | (entry_match[k] ? k[4:0] : 5'd0);
            free_entry = free_entry | (free_first[k] ? k[4:0] : 5'd0);
        end
    end

    // Check that a page has one live entry at most
    always @(posedge clk) begin
        if (checking && rst_sync_n) begin
            assert ((entry_match & (entry_match - {{(TRACKER_DEPTH-1){1'b0}}, 1'b1})) == {TRACKER_DEPTH{1'b0}});
        end
    end

    // Show which queues have a fragment between the splitter and its list
    assign split_in_flight = ((lookup_valid && !lookup_replay) ? (16'd1 << lookup_queue) : 16'd0) | ((done_valid && !done_replay) ? (16'd1 << done_queue) : 16'd0);

    // Report the entry of each lookup
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= lookup_done;
        end
    end

    always @(posedge clk) begin
        if (lookup_done) begin
            done_replay <= lookup_replay;
            done_ring <= lookup_ring;
            done_queue <= lookup_queue;
            done_last_packet <= lookup_last_packet;
            done_entry <= hit ? hit_entry : free_entry;
        end
    end

    // Queue the requests in allocation order
    always @(posedge clk) begin
        if (allocate) begin
            pending_entry[pending_write[INDEX_BITS-1:0]] <= free_entry;
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            pending_write <= 5'd0;
            pending_read <= 5'd0;
            pending_count <= 6'd0;
        end else begin
            if (allocate) begin
                pending_write <= (pending_write == TRACKER_DEPTH - 1) ? 5'd0 : pending_write + 5'd1;
            end
            if (request_load) begin
                pending_read <= (pending_read == TRACKER_DEPTH - 1) ? 5'd0 : pending_read + 5'd1;
            end
            pending_count <= pending_count + {5'd0, allocate} - {5'd0, request_load};
        end
    end

    // Build the request at the head of the queue
    assign request_load = pending_count != 6'd0 && (!ats_req_valid || ats_req_ready);
    assign request_entry = pending_entry[pending_read[INDEX_BITS-1:0]];
    assign request_key = entry_key[request_entry[INDEX_BITS-1:0]];
    assign request_pasid = queue_pasid[request_key[55:52] * 21 +: 21];

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            ats_req_valid <= 1'b0;
        end else if (request_load) begin
            ats_req_valid <= 1'b1;
        end else if (ats_req_ready) begin
            ats_req_valid <= 1'b0;
        end
    end

    txg_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_load),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        ats_req_data <= {14'd0, request_key[55:52], request_entry, request_pasid, request_key[51:0]};
    end

    // Register each request transfer
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            request_sent <= 1'b0;
        end else begin
            request_sent <= ats_req_valid && ats_req_ready;
        end
    end

    always @(posedge clk) begin
        request_sent_entry <= ats_req_data[77:73];
    end

    // Store the host page of each answered entry
    assign answer_accepted = |entry_answered;

    txg_regfile_32x46 u_result_mem (
        .clk           (clk),
        .write_enable  (answer_accepted && !answer_fault),
        .write_address (answer_tag),
        .write_data    (answer_page),
        .read_enable   (result_read),
        .read_address  (result_entry),
        .read_data     (result_page)
    );

endmodule
