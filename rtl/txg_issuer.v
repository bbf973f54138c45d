// Read issuer

module txg_issuer #(
    parameter TRACKER_DEPTH = 16
) (
    input  wire                     clk,
    input  wire                     rst_sync_n,
    input  wire                     scan_en,

    // store heads
    input  wire [15:0]              head_valid,
    input  wire [79:0]              head_entry,
    output wire [3:0]               head_read_queue,
    input  wire [41:0]              head_word,
    input  wire [111:0]             head_stamp,
    input  wire [15:0]              store_busy,
    input  wire [15:0]              queue_held,
    input  wire [15:0]              queue_stopped,
    input  wire [15:0]              queue_parking,

    // entry states
    input  wire [TRACKER_DEPTH-1:0] entry_valid,
    input  wire [TRACKER_DEPTH-1:0] entry_faulted,

    // issue and fault reports
    output wire                     issue,
    output wire [3:0]               issue_queue,
    output reg                      ring_write,
    output reg  [6:0]               ring_write_index,
    output reg  [63:0]              ring_write_word,
    output reg  [3:0]               ring_write_queue,
    output wire                     fault,
    output wire [3:0]               fault_queue,

    // pool state for the stitcher
    output reg  [15:0]              queue_starved,
    input  wire [3:0]               sending_queue,
    input  wire                     sending_open,

    // returns to the pools
    input  wire                     release_entry,
    input  wire [6:0]               release_index,
    input  wire [7:0]               release_chunk0,
    input  wire [7:0]               release_chunk1,
    input  wire                     release_two,
    input  wire                     release_ring,
    input  wire                     free_ring,
    input  wire [6:0]               free_ring_index,

    // tracker
    output wire                     result_read,
    output wire [4:0]               result_entry,
    input  wire [45:0]              result_page,
    output reg                      issue_release,
    output reg  [4:0]               issue_release_entry,

    // registers
    input  wire [15:0]              requester_id,

    // tags
    output reg                      tag_write,
    output reg  [7:0]               tag_write_tag,
    output reg  [7:0]               tag_write_chunk0,
    output reg  [7:0]               tag_write_chunk1,
    output reg  [3:0]               tag_write_lines,
    output reg  [3:0]               tag_write_queue,

    // entry list records
    output reg                      record_free,
    output reg  [5:0]               record_free_index,

    // read port
    output reg                      rd_req_valid,
    input  wire                     rd_req_ready,
    output reg  [127:0]             rd_req_data
);

    // Index the entry states with as many bits as the depth needs
    localparam INDEX_BITS = (TRACKER_DEPTH > 16) ? 5 : 4;
    localparam [6:0] RING_MARGIN  = 7'd16;
    localparam [7:0] CHUNK_MARGIN = 8'd32;

    // head states
    reg  [15:0] head_ready;
    reg  [15:0] head_faulted;
    reg  [15:0] recent_first;
    reg  [15:0] recent_second;
    wire [15:0] ready_now;
    wire [15:0] faulted_now;
    reg  [255:0] head_older;
    wire [15:0] ready_oldest;
    wire [15:0] ready_open;
    wire [15:0] candidates;
    wire [15:0] pick;
    wire [15:0] fault_pick;
    reg         fired;
    reg  [3:0]  pick_queue;
    reg  [3:0]  fault_pick_queue;
    wire        pick_valid;
    wire        credit;
    integer     n;

    // focus
    wire [15:0] sending_select;
    reg  [15:0] sending_wait;
    wire [15:0] sending_focus;
    reg  [15:0] stay;
    wire [15:0] focus;
    wire [15:0] focus_ready;
    wire        focus_starved;
    reg         shared_free;

    // allocate stage
    reg         alloc_valid;
    reg  [3:0]  alloc_queue;
    reg  [41:0] alloc_word;
    reg  [4:0]  alloc_entry;
    wire [11:0] alloc_addr;
    wire [9:0]  alloc_length;
    wire        alloc_two;
    wire        alloc_last_entry;
    wire        alloc_last_packet;
    wire [5:0]  alloc_record;
    wire [4:0]  alloc_offset;
    wire        alloc_whole_short;
    wire [4:0]  alloc_fragments;
    wire        alloc_first;
    wire [15:0] queue_select;
    wire        fire;

    // pools
    reg  [127:0] ring_free;
    reg  [251:0] chunk_free;
    reg  [127:0] parity;
    reg          prefer_odd;
    reg  [15:0]  packet_open;
    reg  [15:0]  packet_known;
    reg  [7:0]   owed_count;
    wire [7:0]   owed_need;
    reg  [6:0]   shared_ring_count;
    reg  [7:0]   shared_chunk_count;

    // ring choice
    wire [111:0] ring_shared;
    wire [111:0] ring_shared_first;
    wire         ring_shared_any;
    wire         shared_held_back;
    wire         shared_admitted;
    wire         whole_admitted;
    wire         whole_fits;
    wire         alone;
    wire [1:0]   ring_returned;
    wire         ring_taken;
    wire [1:0]   chunks_returned;
    wire [1:0]   chunks_taken;
    wire         ring_reserve;
    wire         ring_ok;
    reg  [6:0]   ring_index;
    wire [127:0] ring_take;
    integer      ring_bit;

    // chunk choice
    wire [109:0] chunk_even;
    wire [109:0] chunk_odd;
    wire [109:0] chunk_even_first;
    wire [109:0] chunk_odd_first;
    wire         chunk_even_any;
    wire         chunk_odd_any;
    reg  [7:0]   chunk_even_index;
    reg  [7:0]   chunk_odd_index;
    wire [7:0]   reserve_even_index;
    wire [7:0]   reserve_odd_index;
    wire         reserve_even_free;
    wire         reserve_odd_free;
    wire         shared_pair;
    wire         reserve_pair;
    wire         use_even;
    wire         use_odd;
    wire         use_reserve_even;
    wire         chunk_ok;
    wire [7:0]   chunk0;
    wire [7:0]   chunk1;
    wire [251:0] chunk_take;
    wire [251:0] chunk_even_full;
    wire [251:0] chunk_odd_full;
    wire [251:0] reserve_even_full;
    wire [251:0] reserve_odd_full;
    wire [251:0] chunk_return;
    integer      chunk_bit;

    // request stage
    reg         read_valid;
    reg  [6:0]  read_ring;
    reg         read_parity;
    reg  [11:0] read_addr;
    reg  [9:0]  read_length;
    reg  [7:0]  read_chunk0;
    reg  [7:0]  read_chunk1;
    reg         read_last_entry;
    reg  [5:0]  read_record;
    reg  [3:0]  read_queue;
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
    genvar j;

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

    // Skip a faulted queue for two cycles after its report, because its head is being refreshed
    assign ready_now = head_ready & ~recent_first & ~recent_second & ~queue_parking;
    assign faulted_now = head_faulted & ~recent_first & ~recent_second;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            recent_first <= 16'd0;
            recent_second <= 16'd0;
            fired <= 1'b0;
        end else begin
            recent_first <= fault ? fault_pick : 16'd0;
            recent_second <= recent_first;
            fired <= fire;
        end
    end

    // Serve the sending queue while its packet is not whole and it waits for
    // shared entries, else the queue whose packet waits for the margin
    // The sending queue's claim is registered, one cycle late, to keep it off the pick path.
    assign sending_select = 16'd1 << sending_queue;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            sending_wait <= 16'd0;
        end else begin
            sending_wait <= sending_open ? (sending_select & queue_starved) : 16'd0;
        end
    end

    assign sending_focus = sending_wait & store_busy & ~queue_stopped;
    assign focus = (sending_focus != 16'd0) ? sending_focus : (stay & store_busy & ~queue_stopped);
    assign focus_ready = focus & ready_now & (shared_free ? 16'hffff : ~queue_starved);
    assign focus_starved = (focus & queue_starved) != 16'd0;

    // Order the heads by their cut stamps
    // Row q holds the queues whose head was cut before q's head.
    generate
        for (q = 0; q < 16; q = q + 1) begin : age
            for (j = 0; j < 16; j = j + 1) begin : than
                wire [6:0] distance;

                assign distance = head_stamp[q*7 +: 7] - head_stamp[j*7 +: 7];

                always @(posedge clk) begin
                    head_older[16 * q + j] <= q != j && distance != 7'd0 && !distance[6];
                end
            end

            assign ready_oldest[q] = ready_now[q] && (ready_now & head_older[16 * q +: 16]) == 16'd0;
        end
    endgenerate

    // Issue the oldest ready head, so that packets become whole in the ring one
    // at a time and in the order in which they were cut
    // Stamps wrap, and a head that waited for many cuts can compare wrongly and
    // leave no oldest head, so the lowest ready queue is taken then.
    // While a packet waits for the margin, the open packets go first, because the
    // stitcher may wait for one of them and the margin grows only as it sends.
    assign ready_open = ready_now & packet_open;
    assign candidates = (sending_focus == 16'd0 && focus != 16'd0 && ready_open != 16'd0) ? ready_open :
                        (focus_ready != 16'd0) ? focus_ready : (ready_oldest != 16'd0) ? ready_oldest : ready_now;

    // Pick no head in the cycle after an issue, while the issued queue's head
    // is refreshed. Any other queue would be picked ahead of that queue's next
    // fragment, which is older.
    assign credit = {2'd0, alloc_valid} + {2'd0, read_valid} + queue_count <= 3'd3;
    assign pick = candidates & (~candidates + 16'd1);
    assign pick_valid = pick != 16'd0 && credit && !fired;

    always @(*) begin
        pick_queue = 4'd0;
        fault_pick_queue = 4'd0;
        for (n = 0; n < 16; n = n + 1) begin
            pick_queue = pick_queue | (pick[n] ? n[3:0] : 4'd0);
            fault_pick_queue = fault_pick_queue | (fault_pick[n] ? n[3:0] : 4'd0);
        end
    end

    assign head_read_queue = pick_queue;

    // Report one faulted head a cycle
    assign fault_pick = faulted_now & (~faulted_now + 16'd1);
    assign fault = fault_pick != 16'd0;
    assign fault_queue = fault_pick_queue;

    // Read the picked head from the store
    // A head picked in the cycle that its queue issues is the issued fragment again, so it is dropped.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            alloc_valid <= 1'b0;
        end else begin
            alloc_valid <= pick_valid && !(fire && pick_queue == alloc_queue);
        end
    end

    always @(posedge clk) begin
        alloc_queue <= pick_queue;
        alloc_word <= head_word;
        alloc_entry <= head_entry[pick_queue*5 +: 5];
    end

    assign {alloc_fragments, alloc_whole_short, alloc_offset, alloc_record, alloc_last_packet, alloc_last_entry, alloc_two,
            alloc_length, alloc_addr} = alloc_word;
    assign queue_select = 16'd1 << alloc_queue;
    assign alloc_first = !packet_open[alloc_queue];

    // Leave shared entries and chunks to the focus queue while it waits for them
    assign shared_held_back = focus_starved && (focus & queue_select) == 16'd0;

    // Note whether a fragment of any size would find shared resources
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            shared_free <= 1'b0;
        end else begin
            shared_free <= ring_shared != 112'd0 && chunk_even != 110'd0 && chunk_odd != 110'd0;
        end
    end

    // Start a packet on shared resources only while a margin is left for the
    // packets already started, so that started packets can be completed.
    // A packet held whole in one entry may take the margin if its fragments, two
    // chunks each, fit beside the later fragments still owed to the open packets
    // of that kind, or if no other queue has a fragment waiting. Open packets of
    // unknown length keep the whole margin.
    assign alone = ((store_busy | queue_held) & ~queue_select) == 16'd0;
    assign owed_need = owed_count + {3'd0, alloc_fragments};
    assign whole_fits = {1'b0, shared_ring_count} >= owed_need && {1'b0, shared_chunk_count} >= {owed_need, 1'b0};
    assign whole_admitted = alloc_first && alloc_whole_short && (packet_open & ~packet_known) == 16'd0 && (whole_fits || alone);
    assign shared_admitted = !alloc_first || whole_admitted || (shared_ring_count > RING_MARGIN && shared_chunk_count > CHUNK_MARGIN);

    // Take a shared ring entry, else the queue's own
    assign ring_shared = ring_free[127:16];
    assign ring_shared_first = ring_shared & (~ring_shared + 112'd1);
    assign ring_shared_any = ring_shared != 112'd0 && !shared_held_back && shared_admitted;
    assign ring_reserve = (ring_free[15:0] & queue_select) != 16'd0;
    assign ring_ok = ring_shared_any || ring_reserve;
    assign ring_take = ring_shared_any ? {ring_shared_first, 16'd0} : {112'd0, queue_select};

    always @(*) begin
        ring_index = 7'd0;
        for (ring_bit = 0; ring_bit < 128; ring_bit = ring_bit + 1) begin
            ring_index = ring_index | (ring_take[ring_bit] ? ring_bit[6:0] : 7'd0);
        end
    end

    // Split the shared chunks into even and odd banks
    generate
        for (j = 0; j < 110; j = j + 1) begin : bank
            assign chunk_even[j] = chunk_free[32 + 2 * j];
            assign chunk_odd[j] = chunk_free[33 + 2 * j];
        end
        for (j = 0; j < 126; j = j + 1) begin : spread
            if (j < 16) begin : reserve
                assign chunk_even_full[2 * j] = 1'b0;
                assign chunk_odd_full[2 * j + 1] = 1'b0;
                assign chunk_even_full[2 * j + 1] = 1'b0;
                assign chunk_odd_full[2 * j] = 1'b0;
                assign reserve_even_full[2 * j] = queue_select[j];
                assign reserve_odd_full[2 * j + 1] = queue_select[j];
            end else begin : shared
                assign chunk_even_full[2 * j] = chunk_even_first[j - 16];
                assign chunk_odd_full[2 * j + 1] = chunk_odd_first[j - 16];
                assign chunk_even_full[2 * j + 1] = 1'b0;
                assign chunk_odd_full[2 * j] = 1'b0;
                assign reserve_even_full[2 * j] = 1'b0;
                assign reserve_odd_full[2 * j + 1] = 1'b0;
            end
            assign reserve_even_full[2 * j + 1] = 1'b0;
            assign reserve_odd_full[2 * j] = 1'b0;
        end
    endgenerate

    assign chunk_even_first = chunk_even & (~chunk_even + 110'd1);
    assign chunk_odd_first = chunk_odd & (~chunk_odd + 110'd1);
    assign chunk_even_any = chunk_even != 110'd0 && !shared_held_back && shared_admitted;
    assign chunk_odd_any = chunk_odd != 110'd0 && !shared_held_back && shared_admitted;

    always @(*) begin
        chunk_even_index = 8'd0;
        chunk_odd_index = 8'd0;
        for (chunk_bit = 0; chunk_bit < 110; chunk_bit = chunk_bit + 1) begin
            chunk_even_index = chunk_even_index | (chunk_even_first[chunk_bit] ? (8'd32 + 8'd2 * chunk_bit[7:0]) : 8'd0);
            chunk_odd_index = chunk_odd_index | (chunk_odd_first[chunk_bit] ? (8'd33 + 8'd2 * chunk_bit[7:0]) : 8'd0);
        end
    end

    // Choose the chunks of the fragment
    assign reserve_even_index = {3'd0, alloc_queue, 1'b0};
    assign reserve_odd_index = {3'd0, alloc_queue, 1'b1};
    assign reserve_even_free = (chunk_free[31:0] & reserve_even_full[31:0]) != 32'd0;
    assign reserve_odd_free = (chunk_free[31:0] & reserve_odd_full[31:0]) != 32'd0;
    assign shared_pair = chunk_even_any && chunk_odd_any;
    assign reserve_pair = reserve_even_free && reserve_odd_free;
    assign use_even = chunk_even_any && (!prefer_odd || !chunk_odd_any);
    assign use_odd = chunk_odd_any && !use_even;
    assign use_reserve_even = reserve_even_free;
    assign chunk_ok = alloc_two ? (shared_pair || reserve_pair) : (chunk_even_any || chunk_odd_any || reserve_even_free || reserve_odd_free);

    assign chunk0 = alloc_two ? (shared_pair ? chunk_even_index : reserve_even_index) :
                    use_even ? chunk_even_index :
                    use_odd ? chunk_odd_index :
                    use_reserve_even ? reserve_even_index : reserve_odd_index;
    assign chunk1 = alloc_two ? (shared_pair ? chunk_odd_index : reserve_odd_index) : 8'd0;

    assign chunk_take = alloc_two ? (shared_pair ? (chunk_even_full | chunk_odd_full) : (reserve_even_full | reserve_odd_full)) :
                        use_even ? chunk_even_full :
                        use_odd ? chunk_odd_full :
                        use_reserve_even ? reserve_even_full : reserve_odd_full;

    // Issue the fragment when its ring entry and chunks are there
    assign fire = alloc_valid && ring_ok && chunk_ok;
    assign issue = fire;
    assign issue_queue = alloc_queue;
    assign result_read = fire;
    assign result_entry = alloc_entry;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            queue_starved <= 16'd0;
        end else if (alloc_valid) begin
            queue_starved <= (queue_starved & ~queue_select) | ((ring_ok && chunk_ok) ? 16'd0 : queue_select);
        end
    end

    // Follow a packet of several fragments that waits for the margin until it starts
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            stay <= 16'd0;
        end else if (stay == 16'd0 && alloc_valid && !fire && alloc_first && !alloc_last_packet) begin
            stay <= queue_select;
        end else if (fire && (stay & queue_select) != 16'd0) begin
            stay <= 16'd0;
        end else if ((stay & queue_stopped) != 16'd0) begin
            stay <= 16'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            prefer_odd <= 1'b0;
        end else if (fire && !alloc_two) begin
            prefer_odd <= !prefer_odd;
        end
    end

    // Count the shared entries and chunks that are free
    assign ring_returned = {1'b0, free_ring && free_ring_index >= 7'd16} + {1'b0, release_entry && release_ring && release_index >= 7'd16};
    assign ring_taken = fire && ring_shared_any;
    assign chunks_returned = {1'b0, release_entry && release_chunk0 >= 8'd32} + {1'b0, release_entry && release_two && release_chunk1 >= 8'd32};
    assign chunks_taken = !fire ? 2'd0 : alloc_two ? (shared_pair ? 2'd2 : 2'd0) : {1'b0, use_even || use_odd};

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            shared_ring_count <= 7'd112;
            shared_chunk_count <= 8'd220;
            packet_open <= 16'd0;
        end else begin
            shared_ring_count <= shared_ring_count + {5'd0, ring_returned} - {6'd0, ring_taken};
            shared_chunk_count <= shared_chunk_count + {6'd0, chunks_returned} - {6'd0, chunks_taken};
            if (fire) begin
                packet_open <= (packet_open & ~queue_select) | (alloc_last_packet ? 16'd0 : queue_select);
            end
        end
    end

    // Count the later fragments owed to open packets held whole in one entry
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            packet_known <= 16'd0;
            owed_count <= 8'd0;
        end else if (fire && alloc_first) begin
            packet_known <= (packet_known & ~queue_select) | ((alloc_whole_short && !alloc_last_packet) ? queue_select : 16'd0);
            owed_count <= owed_count + ((alloc_whole_short && !alloc_last_packet) ? {3'd0, alloc_fragments} - 8'd1 : 8'd0);
        end else if (fire && (packet_known & queue_select) != 16'd0) begin
            packet_known <= packet_known & ~(alloc_last_packet ? queue_select : 16'd0);
            owed_count <= owed_count - 8'd1;
        end
    end

    // Return released entries and chunks to the pools
    assign chunk_return = (release_entry ? (252'd1 << release_chunk0) : 252'd0) | ((release_entry && release_two) ? (252'd1 << release_chunk1) : 252'd0);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            ring_free <= {128{1'b1}};
            chunk_free <= {252{1'b1}};
            parity <= 128'd0;
        end else begin
            ring_free <= (ring_free & ~(fire ? ring_take : 128'd0)) | (free_ring ? (128'd1 << free_ring_index) : 128'd0) | ((release_entry && release_ring) ? (128'd1 << release_index) : 128'd0);
            chunk_free <= (chunk_free & ~(fire ? chunk_take : 252'd0)) | chunk_return;
            parity <= parity ^ (fire ? ring_take : 128'd0);
        end
    end

    // Write the ring word and release the reference of the issued fragment
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            ring_write <= 1'b0;
            read_valid <= 1'b0;
            issue_release <= 1'b0;
        end else begin
            ring_write <= fire;
            read_valid <= fire;
            issue_release <= fire;
        end
    end

    always @(posedge clk) begin
        if (fire) begin
            ring_write_index <= ring_index;
            ring_write_queue <= alloc_queue;
            ring_write_word <= {9'd0, alloc_offset, alloc_record, alloc_queue, alloc_last_entry, alloc_last_packet, chunk1, chunk0,
                                alloc_length, alloc_addr};
            issue_release_entry <= alloc_entry;
            read_ring <= ring_index;
            read_parity <= !parity[ring_index];
            read_addr <= alloc_addr;
            read_length <= alloc_length;
            read_chunk0 <= chunk0;
            read_chunk1 <= chunk1;
            read_last_entry <= alloc_last_entry;
            read_record <= alloc_record;
            read_queue <= alloc_queue;
        end
    end

    // Build the request from the fragment and the host page
    assign end_offset = {1'b0, read_addr[8:0]} + read_length - 10'd1;
    assign lines = {1'b0, end_offset[8:6]} - {1'b0, read_addr[8:6]} + 4'd1;
    assign request = {read_parity, read_ring, read_length, result_page, read_addr};

    // Announce the tag to the payload buffer
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            tag_write <= 1'b0;
            record_free <= 1'b0;
        end else begin
            tag_write <= read_valid;
            record_free <= read_valid && read_last_entry;
        end
    end

    always @(posedge clk) begin
        tag_write_tag <= {read_parity, read_ring};
        tag_write_chunk0 <= read_chunk0;
        tag_write_chunk1 <= read_chunk1;
        tag_write_lines <= lines;
        tag_write_queue <= read_queue;
        record_free_index <= read_record;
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

    // Check the request queue and the pools
    always @(posedge clk) begin
        if (checking && rst_sync_n) begin
            assert (!(queue_count == 3'd4 && read_valid && !output_load));
            assert (!(free_ring && ring_free[free_ring_index]));
            assert (!(release_entry && release_ring && ring_free[release_index]));
            assert (!(free_ring && release_entry && release_ring && free_ring_index == release_index));
            assert ((chunk_return & chunk_free) == 252'd0);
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

endmodule
