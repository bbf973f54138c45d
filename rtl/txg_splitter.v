// Entry splitter

module txg_splitter (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // entries
    input  wire [15:0]  accept_queue,
    input  wire         entry_valid,
    input  wire [3:0]   entry_queue,
    input  wire [63:0]  entry_iova,
    input  wire [16:0]  entry_length,
    input  wire         entry_last,
    output reg  [15:0]  desc_pause,

    // queue state
    input  wire [15:0]  queue_stopped,
    output reg  [15:0]  queue_starved,
    input  wire [3:0]   sending_queue,
    input  wire         sending_open,
    input  wire         sending_waiting,

    // lookups
    output wire         split_valid,
    input  wire         split_ready,
    output wire [3:0]   split_queue,
    output wire [51:0]  split_page,
    output wire [6:0]   split_ring,
    output wire         split_last_packet,

    // ring and entry list writes
    output wire         ring_write,
    output wire [6:0]   ring_write_index,
    output wire [63:0]  ring_write_word,
    output wire         record_write,
    output wire [5:0]   record_write_index,
    output wire [63:0]  record_write_word,

    // returns to the pools
    input  wire         release_entry,
    input  wire [6:0]   release_index,
    input  wire [7:0]   release_chunk0,
    input  wire [7:0]   release_chunk1,
    input  wire         release_two,
    input  wire         release_ring,
    input  wire         free_ring,
    input  wire [6:0]   free_ring_index,
    input  wire         record_free,
    input  wire [5:0]   record_free_index,

    // allocation parity
    input  wire [6:0]   parity_index,
    output wire         parity_bit
);

    localparam [6:0] RING_MARGIN  = 7'd16;
    localparam [7:0] CHUNK_MARGIN = 8'd32;
    localparam [3:0] STAY_WAIT    = 4'd12;

    // held entries
    reg  [15:0]  wait_valid;
    reg  [15:0]  back_valid;
    reg  [15:0]  current_valid;
    wire [15:0]  held_two;
    wire [63:0]  current_addr   [0:15];
    wire [16:0]  current_rest   [0:15];
    wire [9:0]   current_space  [0:15];
    wire         current_fits   [0:15];
    wire         current_last   [0:15];
    wire         current_first  [0:15];
    wire [5:0]   current_record [0:15];
    wire [4:0]   current_offset [0:15];
    wire [15:0]  arrive;
    wire [15:0]  front_free;
    wire [15:0]  back_forward;
    wire [15:0]  arrive_front;
    wire [15:0]  arrive_back;
    wire [15:0]  move;
    wire [15:0]  advance;

    // queue choice
    reg  [15:0]  choice_mask;
    reg  [15:0]  stay;
    reg  [3:0]   stay_gap;
    wire         stay_empty;
    wire         stay_hold;
    reg          shared_free;
    wire [15:0]  sending_select;
    reg  [15:0]  sending_wait;
    wire [15:0]  sending_focus;
    wire [15:0]  focus;
    wire [15:0]  focus_ready;
    wire         focus_starved;
    reg          focus_waits;
    reg  [15:0]  sending_offer;
    wire [15:0]  beside_focus;
    wire [15:0]  eligible;
    wire [15:0]  eligible_open;
    wire [15:0]  candidates;
    wire [15:0]  candidates_high;
    wire [15:0]  pick;
    wire [15:0]  busy;
    reg  [3:0]   pick_queue;
    integer      pick_index;
    integer      ring_bit;
    integer      record_bit;
    integer      chunk_bit;

    // compute stage
    reg          compute_valid;
    reg  [3:0]   compute_queue;
    reg  [63:0]  compute_addr;
    reg  [16:0]  compute_rest;
    reg  [9:0]   compute_space;
    reg          compute_fits;
    reg          compute_last;
    reg          compute_first;
    reg  [5:0]   compute_record;
    reg  [4:0]   compute_offset;
    wire [9:0]   length;

    // allocate stage
    reg          allocate_valid;
    reg  [3:0]   allocate_queue;
    reg  [11:0]  allocate_addr;
    reg  [51:0]  allocate_page;
    reg  [9:0]   allocate_length;
    reg          allocate_two;
    reg          allocate_last_entry;
    reg          allocate_last_packet;
    reg          allocate_last;
    reg          allocate_first;
    reg  [5:0]   allocate_record;
    reg  [4:0]   allocate_offset;
    reg  [54:0]  allocate_next_block;
    reg  [16:0]  allocate_next_rest;
    reg  [4:0]   allocate_next_offset;
    reg          allocate_short;
    reg  [4:0]   allocate_fragments;
    wire [16:0]  entry_end;
    wire         fire;
    wire         attempt;

    // pools
    reg  [127:0] ring_free;
    reg  [251:0] chunk_free;
    reg  [63:0]  record_free_map;
    reg  [127:0] parity;
    reg          prefer_odd;

    // ring choice
    wire [111:0] ring_shared;
    wire [111:0] ring_shared_first;
    wire         ring_shared_any;
    wire         shared_held_back;
    wire         shared_admitted;
    wire         whole_admitted;
    wire         whole_fits;
    wire         alone;
    reg  [15:0]  packet_open;
    reg  [6:0]   shared_ring_count;
    reg  [7:0]   shared_chunk_count;
    wire [1:0]   chunks_returned;
    wire [1:0]   chunks_taken;
    wire [1:0]   ring_returned;
    wire         ring_taken;
    wire [15:0]  queue_select;
    wire         ring_reserve;
    wire         ring_ok;
    reg  [6:0]   ring_index;
    wire [127:0] ring_take;

    // record choice
    wire [47:0]  record_shared;
    wire [47:0]  record_shared_first;
    wire         record_shared_any;
    wire         record_reserve;
    wire         record_ok;
    reg  [5:0]   record_index;
    wire [63:0]  record_take;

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
    wire [5:0]   record_now;

    genvar q;
    genvar j;

    // Keep the entries of each queue
    generate
        for (q = 0; q < 16; q = q + 1) begin : held
            wire        wait_clk;
            wire        back_clk;
            wire        current_clk;
            reg  [63:0] w_iova;
            reg  [16:0] w_length;
            reg         w_last;
            reg  [63:0] b_iova;
            reg  [16:0] b_length;
            reg         b_last;
            reg  [63:0] c_addr;
            reg  [16:0] c_rest;
            reg  [9:0]  c_space;
            reg         c_fits;
            wire [9:0]  w_space;
            reg         c_last;
            reg         c_first;
            reg  [5:0]  c_record;
            reg  [4:0]  c_offset;

            // Take a new entry unless all three places are held
            // The back place lets the sender keep a queue's next entry in the
            // block while one is cut, so one queue alone can reach line rate.
            assign arrive[q] = entry_valid && entry_queue == q;
            assign move[q] = wait_valid[q] && !current_valid[q];
            assign front_free[q] = !wait_valid[q] || move[q];
            assign back_forward[q] = back_valid[q] && front_free[q];
            assign arrive_front[q] = arrive[q] && front_free[q] && !back_valid[q];
            assign arrive_back[q] = arrive[q] && (back_valid[q] ? front_free[q] : !front_free[q]);
            assign advance[q] = fire && allocate_queue == q && !allocate_last_entry;

            txg_clock_gate u_wait_gate (
                .clk         (clk),
                .enable      (arrive_front[q] || back_forward[q]),
                .test_enable (scan_en),
                .gated_clk   (wait_clk)
            );

            always @(posedge wait_clk) begin
                if (back_forward[q]) begin
                    w_iova <= b_iova;
                    w_length <= b_length;
                    w_last <= b_last;
                end else begin
                    w_iova <= entry_iova;
                    w_length <= entry_length;
                    w_last <= entry_last;
                end
            end

            txg_clock_gate u_back_gate (
                .clk         (clk),
                .enable      (arrive_back[q]),
                .test_enable (scan_en),
                .gated_clk   (back_clk)
            );

            always @(posedge back_clk) begin
                b_iova <= entry_iova;
                b_length <= entry_length;
                b_last <= entry_last;
            end

            // Start the waiting entry or step past the fragment just cut
            // The room to the next 512-byte boundary and whether the rest fits
            // in it are kept with the entry, to shorten the cut.
            assign w_space = 10'd512 - {1'b0, w_iova[8:0]};

            txg_clock_gate u_current_gate (
                .clk         (clk),
                .enable      (move[q] || advance[q]),
                .test_enable (scan_en),
                .gated_clk   (current_clk)
            );

            always @(posedge current_clk) begin
                if (move[q]) begin
                    c_addr <= w_iova;
                    c_rest <= w_length;
                    c_space <= w_space;
                    c_fits <= (w_length <= {7'd0, w_space});
                    c_last <= w_last;
                    c_first <= 1'b1;
                    c_record <= 6'd0;
                    c_offset <= 5'd0;
                end else begin
                    c_addr <= {allocate_next_block, 9'd0};
                    c_rest <= allocate_next_rest;
                    c_space <= 10'd512;
                    c_fits <= (allocate_next_rest <= 17'd512);
                    c_last <= allocate_last;
                    c_first <= 1'b0;
                    c_record <= record_now;
                    c_offset <= allocate_next_offset;
                end
            end

            assign current_addr[q] = c_addr;
            assign current_rest[q] = c_rest;
            assign current_space[q] = c_space;
            assign current_fits[q] = c_fits;
            assign current_last[q] = c_last;
            assign current_first[q] = c_first;
            assign current_record[q] = c_record;
            assign current_offset[q] = c_offset;

            // Track which places are held
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    wait_valid[q] <= 1'b0;
                    back_valid[q] <= 1'b0;
                    current_valid[q] <= 1'b0;
                end else begin
                    wait_valid[q] <= arrive_front[q] || back_forward[q] || (wait_valid[q] && !move[q]);
                    back_valid[q] <= arrive_back[q] || (back_valid[q] && !back_forward[q]);
                    if (move[q]) begin
                        current_valid[q] <= 1'b1;
                    end else if (fire && allocate_queue == q && allocate_last_entry) begin
                        current_valid[q] <= 1'b0;
                    end
                end
            end

            assign busy[q] = (compute_valid && compute_queue == q) || (allocate_valid && allocate_queue == q);
            assign queue_select[q] = allocate_queue == q;

            // Count two held entries, the one in the input register included
            assign held_two[q] = ({2'd0, arrive[q]} + {2'd0, wait_valid[q]} + {2'd0, back_valid[q]} + {2'd0, current_valid[q]}) >= 3'd2;
        end
    endgenerate

    // Hold off the sender while a queue holds two entries
    // A sender may still send two beats after a cycle with the pause low, and
    // the three places take them.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            desc_pause <= 16'd0;
        end else begin
            desc_pause <= accept_queue | held_two | queue_stopped;
        end
    end

    // Serve the sending queue while its packet is not whole and it waits for
    // shared resources, else the queue whose packet is being cut. Cutting one
    // packet at a time keeps few packets open, so that the ring holds whole
    // packets and their reads leave together.
    // The sending queue's claim is registered, one cycle late, to keep it off the pick path.
    assign sending_select = 16'd1 << sending_queue;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            sending_wait <= 16'd0;
        end else begin
            sending_wait <= sending_open ? (sending_select & queue_starved) : 16'd0;
        end
    end

    assign sending_focus = sending_wait & current_valid & ~queue_stopped;
    assign focus = (sending_focus != 16'd0) ? sending_focus : (stay & current_valid & ~queue_stopped);
    assign focus_ready = focus & (shared_free ? 16'hffff : ~queue_starved);
    assign focus_starved = (focus & queue_starved) != 16'd0;

    // Serve the sending queue beside a focus queue that waits for space, while the
    // stitcher waits for the next fragment of its packet that is not yet whole.
    // Only that queue's own later fragments let the stitcher go on and free the
    // space, and the queue is held to its reserve until it lacks space itself.
    // Both terms are registered to keep them off the pick path.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            focus_waits <= 1'b0;
            sending_offer <= 16'd0;
        end else begin
            focus_waits <= focus_starved;
            sending_offer <= (sending_open && sending_waiting) ? sending_select : 16'd0;
        end
    end

    // Wait for the focus queue while it is in the pipeline, else prefer packets already started.
    // While a focus queue waits for space, the other queues cut only packets already started,
    // so that a packet's reads leave together rather than spread among the reads of packets
    // started on the reserves. With no started packet to cut, the focus queue waits for
    // shared space, except while a queue is paused: a paused queue can hold the shared
    // space until its resume, and the mark that the focus queue lacked space changes only
    // at an attempt, so the focus queue is then tried again and can cut on its reserve.
    assign eligible = current_valid & ~queue_stopped & ~busy;
    assign eligible_open = eligible & packet_open;
    assign beside_focus = focus_waits ? (eligible & sending_offer) : 16'd0;
    assign candidates = (focus_ready != 16'd0) ? ((focus_ready & ~busy) | beside_focus) : stay_hold ? 16'd0 :
                        (eligible_open != 16'd0) ? eligible_open : (focus == 16'd0) ? eligible : (queue_stopped != 16'd0) ? (focus & eligible) : 16'd0;

    // Wait a few cycles for the next entry of the packet being cut, which the
    // sender brings soon after the queue's pause falls. A sender that has no
    // entry for the queue holds the splitter for these cycles only.
    assign stay_empty = (stay & ~current_valid & ~queue_stopped) != 16'd0;
    assign stay_hold = stay_empty && stay_gap != STAY_WAIT;

    always @(posedge clk) begin
        if (!rst_sync_n || !stay_empty) begin
            stay_gap <= 4'd0;
        end else if (stay_hold) begin
            stay_gap <= stay_gap + 4'd1;
        end
    end

    // Choose the next queue round robin
    assign candidates_high = candidates & choice_mask;
    assign pick = (candidates_high != 16'd0) ? (candidates_high & (~candidates_high + 16'd1)) : (candidates & (~candidates + 16'd1));

    always @(*) begin
        pick_queue = 4'd0;
        for (pick_index = 0; pick_index < 16; pick_index = pick_index + 1) begin
            pick_queue = pick_queue | (pick[pick_index] ? pick_index[3:0] : 4'd0);
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            choice_mask <= 16'd0;
        end else if (pick != 16'd0) begin
            choice_mask <= ~(pick | (pick - 16'd1));
        end
    end

    // Follow the packet being cut, from the pick of an entry that does not end
    // its packet or does not fit in one fragment
    // Following a packet from its first pick lets it claim shared entries ahead
    // of one-fragment packets, which may take the margin.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            stay <= 16'd0;
        end else if (stay == 16'd0 && pick != 16'd0 && (!current_last[pick_queue] || !current_fits[pick_queue])) begin
            stay <= pick;
        end else if (fire && stay == 16'd0 && !allocate_last_packet) begin
            stay <= queue_select;
        end else if (fire && (stay & queue_select) != 16'd0 && allocate_last_packet) begin
            stay <= 16'd0;
        end else if ((stay & queue_stopped) != 16'd0) begin
            stay <= 16'd0;
        end
    end

    // Read the chosen queue's entry
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            compute_valid <= 1'b0;
        end else begin
            compute_valid <= pick != 16'd0;
        end
    end

    always @(posedge clk) begin
        compute_queue <= pick_queue;
        compute_addr <= current_addr[pick_queue];
        compute_rest <= current_rest[pick_queue];
        compute_space <= current_space[pick_queue];
        compute_fits <= current_fits[pick_queue];
        compute_last <= current_last[pick_queue];
        compute_first <= current_first[pick_queue];
        compute_record <= current_record[pick_queue];
        compute_offset <= current_offset[pick_queue];
    end

    // Cut at the next 512-byte boundary
    assign length = compute_fits ? compute_rest[9:0] : compute_space;

    // Find the last byte of the entry, to count its fragments after this one
    assign entry_end = {8'd0, compute_addr[8:0]} + compute_rest - 17'd1;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            allocate_valid <= 1'b0;
        end else begin
            allocate_valid <= compute_valid;
        end
    end

    always @(posedge clk) begin
        allocate_queue <= compute_queue;
        allocate_addr <= compute_addr[11:0];
        allocate_page <= compute_addr[63:12];
        allocate_length <= length;
        allocate_two <= compute_fits ? ({4'd0, compute_addr[5:0]} + compute_rest[9:0]) > 10'd256 : !compute_addr[8];
        allocate_last_entry <= compute_fits;
        allocate_last_packet <= compute_fits && compute_last;
        allocate_last <= compute_last;
        allocate_first <= compute_first;
        allocate_record <= compute_record;
        allocate_offset <= compute_offset;
        allocate_next_block <= compute_addr[63:9] + 55'd1;
        allocate_next_rest <= compute_rest - {7'd0, compute_space};
        allocate_next_offset <= compute_offset + {4'd0, compute_addr[11:9] == 3'b111};
        allocate_short <= entry_end[16:9] <= {1'b0, RING_MARGIN};
        allocate_fragments <= entry_end[13:9] + 5'd1;
    end

    // Leave shared entries and chunks to the focus queue while it waits for them.
    // The sending queue's packet may have started before its last fragment was
    // cut, and only its own later fragments let it finish.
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
    // While no packet is open, a packet held whole in one entry may take the
    // margin if its later fragments, two chunks each, fit in it. Nothing else
    // then waits for the margin, and the splitter follows that packet alone
    // until it is whole. It must find all its fragments free unless no other
    // queue holds an entry, because other queues are held to their reserves
    // while it waits for space.
    assign alone = (current_valid & ~queue_select) == 16'd0;
    assign whole_fits = {1'b0, shared_ring_count} >= {3'd0, allocate_fragments} && shared_chunk_count >= {2'd0, allocate_fragments, 1'b0};
    assign whole_admitted = allocate_last && allocate_short && packet_open == 16'd0 && (whole_fits || alone);
    assign shared_admitted = packet_open[allocate_queue] || whole_admitted || (shared_ring_count > RING_MARGIN && shared_chunk_count > CHUNK_MARGIN);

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

    // Take a shared record, else the queue's own
    assign record_shared = record_free_map[63:16];
    assign record_shared_first = record_shared & (~record_shared + 48'd1);
    assign record_shared_any = record_shared != 48'd0;
    assign record_reserve = (record_free_map[15:0] & queue_select) != 16'd0;
    assign record_ok = record_shared_any || record_reserve;
    assign record_take = record_shared_any ? {record_shared_first, 16'd0} : {48'd0, queue_select};

    always @(*) begin
        record_index = 6'd0;
        for (record_bit = 0; record_bit < 64; record_bit = record_bit + 1) begin
            record_index = record_index | (record_take[record_bit] ? record_bit[5:0] : 6'd0);
        end
    end

    assign record_now = allocate_first ? record_index : allocate_record;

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
    assign reserve_even_index = {3'd0, allocate_queue, 1'b0};
    assign reserve_odd_index = {3'd0, allocate_queue, 1'b1};
    assign reserve_even_free = (chunk_free[31:0] & reserve_even_full[31:0]) != 32'd0;
    assign reserve_odd_free = (chunk_free[31:0] & reserve_odd_full[31:0]) != 32'd0;
    assign shared_pair = chunk_even_any && chunk_odd_any;
    assign reserve_pair = reserve_even_free && reserve_odd_free;
    assign use_even = chunk_even_any && (!prefer_odd || !chunk_odd_any);
    assign use_odd = chunk_odd_any && !use_even;
    assign use_reserve_even = reserve_even_free;
    assign chunk_ok = allocate_two ? (shared_pair || reserve_pair) : (chunk_even_any || chunk_odd_any || reserve_even_free || reserve_odd_free);

    assign chunk0 = allocate_two ? (shared_pair ? chunk_even_index : reserve_even_index) :
                    use_even ? chunk_even_index :
                    use_odd ? chunk_odd_index :
                    use_reserve_even ? reserve_even_index : reserve_odd_index;
    assign chunk1 = allocate_two ? (shared_pair ? chunk_odd_index : reserve_odd_index) : 8'd0;

    assign chunk_take = allocate_two ? (shared_pair ? (chunk_even_full | chunk_odd_full) : (reserve_even_full | reserve_odd_full)) :
                        use_even ? chunk_even_full :
                        use_odd ? chunk_odd_full :
                        use_reserve_even ? reserve_even_full : reserve_odd_full;

    // Cut the fragment when every resource is there
    assign attempt = allocate_valid && (queue_stopped & queue_select) == 16'd0;
    assign fire = attempt && split_ready && ring_ok && chunk_ok && (record_ok || !allocate_first);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            queue_starved <= 16'd0;
        end else if (attempt) begin
            queue_starved <= (queue_starved & ~queue_select) | ((ring_ok && chunk_ok) ? 16'd0 : queue_select);
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            prefer_odd <= 1'b0;
        end else if (fire && !allocate_two) begin
            prefer_odd <= !prefer_odd;
        end
    end

    // Count the shared entries and chunks that are free
    assign ring_returned = {1'b0, free_ring && free_ring_index >= 7'd16} + {1'b0, release_entry && release_ring && release_index >= 7'd16};
    assign ring_taken = fire && ring_shared_any;
    assign chunks_returned = {1'b0, release_entry && release_chunk0 >= 8'd32} + {1'b0, release_entry && release_two && release_chunk1 >= 8'd32};
    assign chunks_taken = !fire ? 2'd0 : allocate_two ? (shared_pair ? 2'd2 : 2'd0) : {1'b0, use_even || use_odd};

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            shared_ring_count <= 7'd112;
            shared_chunk_count <= 8'd220;
            packet_open <= 16'd0;
        end else begin
            shared_ring_count <= shared_ring_count + {5'd0, ring_returned} - {6'd0, ring_taken};
            shared_chunk_count <= shared_chunk_count + {6'd0, chunks_returned} - {6'd0, chunks_taken};
            if (fire) begin
                packet_open <= (packet_open & ~queue_select) | (allocate_last_packet ? 16'd0 : queue_select);
            end
        end
    end

    // Return released entries and chunks to the pools
    assign chunk_return = (release_entry ? (252'd1 << release_chunk0) : 252'd0) | ((release_entry && release_two) ? (252'd1 << release_chunk1) : 252'd0);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            ring_free <= {128{1'b1}};
            chunk_free <= {252{1'b1}};
            record_free_map <= {64{1'b1}};
            parity <= 128'd0;
        end else begin
            ring_free <= (ring_free & ~(fire ? ring_take : 128'd0)) | (free_ring ? (128'd1 << free_ring_index) : 128'd0) | ((release_entry && release_ring) ? (128'd1 << release_index) : 128'd0);
            chunk_free <= (chunk_free & ~(fire ? chunk_take : 252'd0)) | chunk_return;
            record_free_map <= (record_free_map & ~((fire && allocate_first) ? record_take : 64'd0)) | (record_free ? (64'd1 << record_free_index) : 64'd0);
            parity <= parity ^ (fire ? ring_take : 128'd0);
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

    // Check that nothing is returned twice
    always @(posedge clk) begin
        if (checking && rst_sync_n) begin
            assert (!(free_ring && ring_free[free_ring_index]));
            assert (!(release_entry && release_ring && ring_free[release_index]));
            assert (!(free_ring && release_entry && release_ring && free_ring_index == release_index));
            assert ((chunk_return & chunk_free) == 252'd0);
            assert (!(record_free && record_free_map[record_free_index]));
        end
    end

    assign parity_bit = parity[parity_index];

    // Send the fragment to the tracker and the ring
    assign split_valid = fire;
    assign split_queue = allocate_queue;
    assign split_page = allocate_page;
    assign split_ring = ring_index;
    assign split_last_packet = allocate_last_packet;

    assign ring_write = fire;
    assign ring_write_index = ring_index;
    assign ring_write_word = {9'd0, allocate_offset, record_now, allocate_queue, allocate_last_entry, allocate_last_packet, chunk1, chunk0, allocate_length, allocate_addr};

    assign record_write = fire && allocate_first;
    assign record_write_index = record_index;
    assign record_write_word = {12'd0, allocate_page};

endmodule
