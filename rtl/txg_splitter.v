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
    input  wire [3:0]   sending_queue,
    input  wire         sending_open,

    // lookups
    output wire         split_valid,
    input  wire         split_ready,
    output wire [3:0]   split_queue,
    output wire [51:0]  split_page,
    output wire [5:0]   split_slot,
    output wire [15:0]  queue_held,

    // store and entry list writes
    output wire         store_write,
    output wire [5:0]   store_write_slot,
    output wire [48:0]  store_write_word,
    output wire         record_write,
    output wire [5:0]   record_write_index,
    output wire [63:0]  record_write_word,

    // returns to the pools
    input  wire         store_free,
    input  wire [5:0]   store_free_slot,
    input  wire         record_free,
    input  wire [5:0]   record_free_index
);

    localparam [7:0] SHORT_PACKET = 8'd16;
    localparam [4:0] STAY_WAIT    = 5'd24;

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
    reg  [15:0]  queue_starved;
    reg  [4:0]   stay_gap;
    wire         stay_empty;
    wire         stay_hold;
    reg          shared_free;
    wire [15:0]  sending_select;
    reg  [15:0]  sending_wait;
    wire [15:0]  sending_focus;
    wire [15:0]  focus;
    wire [15:0]  focus_ready;
    wire [15:0]  sending_next;
    wire         focus_starved;
    wire [15:0]  eligible;
    wire [15:0]  eligible_open;
    wire [15:0]  candidates;
    wire [15:0]  candidates_high;
    wire [15:0]  pick;
    wire [15:0]  busy;
    reg  [3:0]   pick_queue;
    integer      pick_index;
    integer      record_bit;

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
    reg  [47:0]  slot_free;
    reg  [63:0]  record_free_map;
    reg  [6:0]   cut_stamp;

    // slot choice
    wire [31:0]  slot_shared;
    wire [31:0]  slot_shared_first;
    wire         slot_shared_any;
    wire         shared_held_back;
    reg  [15:0]  packet_open;
    wire [15:0]  queue_select;
    wire         slot_reserve;
    wire         slot_ok;
    reg  [5:0]   slot_index;
    wire [47:0]  slot_take;
    integer      slot_bit;

    // record choice
    wire [47:0]  record_shared;
    wire [47:0]  record_shared_first;
    wire         record_shared_any;
    wire         record_reserve;
    wire         record_ok;
    reg  [5:0]   record_index;
    wire [63:0]  record_take;
    wire [5:0]   record_now;

    genvar q;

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
    // a shared store slot, else the queue whose packet is being cut. Cutting one
    // packet at a time keeps few packets open, so that the store hands whole
    // packets to the issuer and their reads leave together.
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

    // Wait for the focus queue while it is in the pipeline, else prefer packets already started
    // While the focus queue waits for a slot, other queues do not cut into their
    // reserved slots either, because the issuer takes fragments in cut order and
    // their fragments would split the focus packet's reads. The sending queue
    // is still tried while its packet is being cut, so that it can claim the
    // focus when the stitcher waits for that packet's later fragments.
    assign eligible = current_valid & ~queue_stopped & ~busy;
    assign eligible_open = eligible & packet_open;
    assign sending_next = (sending_open ? sending_select : 16'd0) & packet_open & current_valid & ~queue_stopped;
    assign candidates = (focus_ready != 16'd0) ? (focus_ready & ~busy) : (focus != 16'd0) ? ((focus | sending_next) & ~busy) :
                        stay_hold ? 16'd0 : (eligible_open != 16'd0) ? eligible_open : eligible;

    // Wait a few cycles for the next entry of the packet being cut, which the
    // sender brings soon after the queue's pause falls. A sender that has no
    // entry for the queue holds the splitter for these cycles only.
    assign stay_empty = (stay & ~current_valid & ~queue_stopped) != 16'd0;
    assign stay_hold = stay_empty && stay_gap != STAY_WAIT;

    always @(posedge clk) begin
        if (!rst_sync_n || !stay_empty) begin
            stay_gap <= 5'd0;
        end else if (stay_hold) begin
            stay_gap <= stay_gap + 5'd1;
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
    // Following a packet from its first pick lets it claim shared slots ahead
    // of one-fragment packets.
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
        allocate_short <= entry_end[16:9] <= SHORT_PACKET;
        allocate_fragments <= entry_end[13:9] + 5'd1;
    end

    // Leave shared slots to the focus queue while it waits for them.
    // The sending queue's packet may have started before its last fragment was
    // cut, and only its own later fragments let it finish.
    assign shared_held_back = focus_starved && (focus & queue_select) == 16'd0;

    // Note whether a fragment would find a shared slot
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            shared_free <= 1'b0;
        end else begin
            shared_free <= slot_shared != 32'd0;
        end
    end

    // Take a shared store slot, else the queue's own
    assign slot_shared = slot_free[47:16];
    assign slot_shared_first = slot_shared & (~slot_shared + 32'd1);
    assign slot_shared_any = slot_shared != 32'd0 && !shared_held_back;
    assign slot_reserve = (slot_free[15:0] & queue_select) != 16'd0;
    assign slot_ok = slot_shared_any || slot_reserve;
    assign slot_take = slot_shared_any ? {slot_shared_first, 16'd0} : {32'd0, queue_select};

    always @(*) begin
        slot_index = 6'd0;
        for (slot_bit = 0; slot_bit < 48; slot_bit = slot_bit + 1) begin
            slot_index = slot_index | (slot_take[slot_bit] ? slot_bit[5:0] : 6'd0);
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

    // Cut the fragment when a slot and a record are there
    assign attempt = allocate_valid && (queue_stopped & queue_select) == 16'd0;
    assign fire = attempt && split_ready && slot_ok && (record_ok || !allocate_first);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            queue_starved <= 16'd0;
        end else if (attempt) begin
            queue_starved <= (queue_starved & ~queue_select) | (slot_ok ? 16'd0 : queue_select);
        end
    end

    // Note the queues whose packet is being cut
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            packet_open <= 16'd0;
        end else if (fire) begin
            packet_open <= (packet_open & ~queue_select) | (allocate_last_packet ? 16'd0 : queue_select);
        end
    end

    // Stamp each fragment in cut order, for the issuer to take the oldest
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            cut_stamp <= 7'd0;
        end else if (fire) begin
            cut_stamp <= cut_stamp + 7'd1;
        end
    end

    // Return freed slots and records to the pools
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            slot_free <= {48{1'b1}};
            record_free_map <= {64{1'b1}};
        end else begin
            slot_free <= (slot_free & ~(fire ? slot_take : 48'd0)) | (store_free ? (48'd1 << store_free_slot) : 48'd0);
            record_free_map <= (record_free_map & ~((fire && allocate_first) ? record_take : 64'd0)) | (record_free ? (64'd1 << record_free_index) : 64'd0);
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
            assert (!(store_free && slot_free[store_free_slot]));
            assert (!(record_free && record_free_map[record_free_index]));
        end
    end

    // Send the fragment to the tracker and the store
    assign split_valid = fire;
    assign split_queue = allocate_queue;
    assign split_page = allocate_page;
    assign split_slot = slot_index;
    assign queue_held = current_valid;

    assign store_write = fire;
    assign store_write_slot = slot_index;
    assign store_write_word = {cut_stamp, allocate_fragments, allocate_last && allocate_short, allocate_offset, record_now, allocate_last_packet,
                               allocate_last_entry, allocate_two, allocate_length, allocate_addr};

    assign record_write = fire && allocate_first;
    assign record_write_index = record_index;
    assign record_write_word = {12'd0, allocate_page};

endmodule
