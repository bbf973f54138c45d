// Fragment order and replay

module txg_order (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // lookup results
    input  wire         done_valid,
    input  wire         done_replay,
    input  wire [5:0]   done_slot,
    input  wire [3:0]   done_queue,
    input  wire [4:0]   done_entry,
    input  wire [15:0]  split_in_flight,

    // store and entry list writes
    input  wire         store_write,
    input  wire [5:0]   store_write_slot,
    input  wire [48:0]  store_write_word,
    input  wire         record_write,
    input  wire [5:0]   record_write_index,
    input  wire [63:0]  record_write_word,

    // splitter
    output wire [15:0]  queue_stopped,
    output reg          store_free,
    output reg  [5:0]   store_free_slot,

    // issuer
    output wire [15:0]  head_valid,
    output wire [79:0]  head_entry,
    input  wire [3:0]   head_read_queue,
    output wire [41:0]  head_word,
    output wire [111:0] head_stamp,
    output wire [15:0]  store_busy,
    input  wire [15:0]  queue_starved,
    input  wire         issue,
    input  wire [3:0]   issue_queue,
    input  wire         ring_write,
    input  wire [6:0]   ring_write_index,
    input  wire [63:0]  ring_write_word,
    input  wire [3:0]   ring_write_queue,
    input  wire         fault,
    input  wire [3:0]   fault_queue,

    // tracker
    output reg          walk_release,
    output reg  [4:0]   walk_release_entry,
    output wire         replay_valid,
    input  wire         replay_ready,
    output wire [3:0]   replay_queue,
    output wire [51:0]  replay_page,
    output wire [5:0]   replay_slot,

    // stitcher
    output reg  [15:0]  queue_ready,
    output reg  [15:0]  queue_first,
    output reg  [15:0]  queue_paused,
    input  wire         info_request,
    input  wire [3:0]   info_queue,
    output reg          info_valid,
    output reg  [6:0]   info_index,
    output reg          info_present,
    output reg          info_issued,
    output reg          info_ready,
    output reg          info_arrived,
    output reg  [63:0]  info_word,
    input  wire         pop,
    input  wire [3:0]   pop_queue,
    input  wire [15:0]  parked,
    output reg  [3:0]   sending_queue,
    output reg          sending_open,

    // payload buffer
    input  wire         tag_free,
    input  wire [7:0]   tag_free_tag,
    input  wire         line_arrived,
    input  wire [3:0]   line_queue,

    // events
    output wire         event_valid,
    input  wire         event_ready,
    output wire [3:0]   event_queue,
    output wire [51:0]  event_page,
    input  wire         resume_valid,
    input  wire [3:0]   resume_queue,
    input  wire         event_link_reset
);


    localparam PAGE_IDLE  = 2'd0;
    localparam PAGE_ENTRY = 2'd1;
    localparam PAGE_SUM   = 2'd2;
    localparam PAGE_DONE  = 2'd3;

    localparam LINE_RECENT = 4'd15;

    localparam REPLAY_IDLE   = 2'd0;
    localparam REPLAY_PAGE   = 2'd1;
    localparam REPLAY_LOOKUP = 2'd2;

    // store slots
    wire [48:0]  slot_word  [0:47];
    wire [5:0]   slot_next  [0:47];
    wire [4:0]   slot_entry [0:47];
    reg  [47:0]  slot_held;
    reg  [5:0]   store_head [0:15];
    reg  [5:0]   store_tail [0:15];
    reg  [15:0]  store_list_busy;
    wire [5:0]   append_tail;
    wire [5:0]   issue_slot;
    wire [5:0]   issue_next;
    wire         issue_end;

    // fragment links
    wire [6:0]   link_next   [0:127];
    wire         info_clk;
    wire [127:0] link_last_packet;

    // queue lists
    reg  [6:0]   list_head [0:15];
    reg  [6:0]   list_tail [0:15];
    reg  [15:0]  list_busy;
    reg  [6:0]   list_complete [0:15];
    reg  [6:0]   cut_complete [0:15];
    wire [15:0]  cut_whole;
    reg  [15:0]  head_arrived;
    reg  [127:0] arrived;
    wire         pop_next_arrived;
    wire [15:0]  head_sendable;
    wire [15:0]  ready_whole;
    wire [15:0]  ready_full;
    reg  [6:0]   whole_last [0:15];
    reg  [6:0]   packet_first [0:15];
    reg  [15:0]  packet_started;
    wire [6:0]   packet_end [0:127];
    wire [6:0]   link_first;
    reg  [15:0]  whole_last_known;
    wire [15:0]  whole_arrived;
    wire [15:0]  whole_new;
    wire [15:0]  ready_early;
    wire [15:0]  ready_stream;
    wire [15:0]  ready_ordered;
    wire [15:0]  stream_allowed;
    wire [15:0]  ready_offer;
    reg  [3:0]   line_recent [0:15];
    reg  [3:0]   line_streak;
    wire         lines_at_rate;
    reg  [15:0]  issue_run;
    wire         link_run;
    wire [127:0] packet_run;
    reg  [15:0]  whole_run;
    wire [15:0]  sending_select;
    wire [15:0]  ready_now;
    reg  [255:0] whole_before;
    wire [15:0]  ready_first;

    // queue states
    reg  [15:0]  paused;
    reg  [15:0]  walking;
    reg  [15:0]  replaying;
    reg  [15:0]  resume_pending;
    reg  [15:0]  event_due;

    // list updates
    wire         append;
    wire         replay_done;
    wire         link;
    wire         link_last;
    wire [6:0]   pop_head;
    wire [6:0]   pop_next;
    wire         pop_end;
    wire         pop_last_packet;

    // ring port
    reg          ring_for_info;
    wire [63:0]  ring_data;

    // page engine
    reg  [1:0]   page_state;
    reg          page_for_event;
    reg  [3:0]   page_queue;
    reg  [5:0]   page_slot;
    reg  [4:0]   page_offset;
    reg  [51:0]  page_value;
    wire [48:0]  page_word;
    wire [63:0]  record_data;
    wire         page_start_event;
    wire         page_start_replay;
    wire [15:0]  event_candidates;
    wire [15:0]  event_pick;
    reg  [3:0]   event_pick_queue;

    // walk engine
    reg          walk_active;
    reg  [3:0]   walk_queue;
    reg  [5:0]   walk_slot;
    wire [15:0]  walk_candidates;
    wire [15:0]  walk_pick;
    reg  [3:0]   walk_pick_queue;
    wire         walk_at_tail;
    wire         walk_hold;
    wire         walk_end;

    // replay engine
    reg  [1:0]   replay_state;
    reg  [3:0]   replay_queue_now;
    reg  [5:0]   replay_slot_now;
    reg  [5:0]   replay_last;
    wire [15:0]  replay_candidates;
    wire [15:0]  replay_pick;
    reg  [3:0]   replay_pick_queue;
    wire [5:0]   replay_next;
    wire         replay_finish;

    integer      n;
    integer      row;
    integer      column;
    genvar       q;
    genvar       r;

    // Pick the lowest candidate of each engine
    assign event_candidates = event_due & paused;
    assign event_pick = event_candidates & (~event_candidates + 16'd1);
    assign walk_candidates = walking;
    assign walk_pick = walk_candidates & (~walk_candidates + 16'd1);
    assign replay_candidates = resume_pending & paused & ~walking;
    assign replay_pick = replay_candidates & (~replay_candidates + 16'd1);

    always @(*) begin
        event_pick_queue = 4'd0;
        walk_pick_queue = 4'd0;
        replay_pick_queue = 4'd0;
        for (n = 0; n < 16; n = n + 1) begin
            event_pick_queue = event_pick_queue | (event_pick[n] ? n[3:0] : 4'd0);
            walk_pick_queue = walk_pick_queue | (walk_pick[n] ? n[3:0] : 4'd0);
            replay_pick_queue = replay_pick_queue | (replay_pick[n] ? n[3:0] : 4'd0);
        end
    end

    // Append a looked-up fragment to its queue in the store
    assign append = done_valid && !done_replay;
    assign replay_done = done_valid && done_replay;
    assign append_tail = store_tail[done_queue];

    // Pop the issued head
    assign issue_slot = store_head[issue_queue];
    assign issue_next = slot_next[issue_slot];
    assign issue_end = issue_slot == store_tail[issue_queue];

    generate
        for (r = 0; r < 48; r = r + 1) begin : slot
            wire        word_clk;
            wire        next_clk;
            wire        entry_clk;
            reg  [48:0] word_value;
            reg  [5:0]  next_value;
            reg  [4:0]  entry_value;

            // Clock each slot only when it is written
            txg_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (store_write && store_write_slot == r),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word_value <= store_write_word;
            end

            txg_clock_gate u_next_gate (
                .clk         (clk),
                .enable      (append && store_list_busy[done_queue] && append_tail == r),
                .test_enable (scan_en),
                .gated_clk   (next_clk)
            );

            always @(posedge next_clk) begin
                next_value <= done_slot;
            end

            txg_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (done_valid && done_slot == r),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_value <= done_entry;
            end

            assign slot_word[r] = word_value;
            assign slot_next[r] = next_value;
            assign slot_entry[r] = entry_value;
        end
    endgenerate

    // Track which stored fragments hold a tracker reference
    // The issuer releases the reference of the fragment that it issues.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            slot_held <= 48'd0;
        end else begin
            slot_held <= (slot_held
                          & ~(issue ? (48'd1 << issue_slot) : 48'd0)
                          & ~(walk_active ? (48'd1 << walk_slot) : 48'd0))
                         | (done_valid ? (48'd1 << done_slot) : 48'd0);
        end
    end

    // Keep each queue's stored fragments in order
    generate
        for (q = 0; q < 16; q = q + 1) begin : store
            wire append_here;
            wire issue_here;

            assign append_here = append && done_queue == q;
            assign issue_here = issue && issue_queue == q;

            // Count the packets whose last fragment is cut, for a paused queue to send up to its fault
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    cut_complete[q] <= 7'd0;
                end else begin
                    cut_complete[q] <= cut_complete[q] + {6'd0, append_here && slot_word[done_slot][24]} - {6'd0, pop && pop_queue == q && pop_last_packet};
                end
            end

            assign cut_whole[q] = queue_paused[q] && cut_complete[q] != 7'd0;

            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    store_list_busy[q] <= 1'b0;
                end else if (append_here) begin
                    store_list_busy[q] <= 1'b1;
                end else if (issue_here && issue_end) begin
                    store_list_busy[q] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (append_here && (!store_list_busy[q] || (issue_here && issue_end))) begin
                    store_head[q] <= done_slot;
                end else if (issue_here) begin
                    store_head[q] <= issue_next;
                end
                if (append_here) begin
                    store_tail[q] <= done_slot;
                end
            end

            assign head_valid[q] = store_list_busy[q] && slot_held[store_head[q]] && !paused[q] && !walking[q];
            assign head_entry[q*5 +: 5] = slot_entry[store_head[q]];
            assign head_stamp[q*7 +: 7] = slot_word[store_head[q]][48:42];
        end
    endgenerate

    assign store_busy = store_list_busy;
    assign head_word = slot_word[store_head[head_read_queue]][41:0];

    // Return the issued slot to the splitter
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            store_free <= 1'b0;
        end else begin
            store_free <= issue;
        end
    end

    always @(posedge clk) begin
        store_free_slot <= issue_slot;
    end

    // Append an issued fragment to its queue's list in the ring
    assign link = ring_write;
    assign link_last = ring_write_word[38];
    assign link_first = packet_started[ring_write_queue] ? packet_first[ring_write_queue] : ring_write_index;

    generate
        for (r = 0; r < 128; r = r + 1) begin : ring_link
            wire       next_clk;
            wire       last_clk;
            reg  [6:0] next_value;
            reg        last_value;

            // Clock each link only when it is written
            txg_clock_gate u_next_gate (
                .clk         (clk),
                .enable      (link && list_busy[ring_write_queue] && list_tail[ring_write_queue] == r),
                .test_enable (scan_en),
                .gated_clk   (next_clk)
            );

            always @(posedge next_clk) begin
                next_value <= ring_write_index;
            end

            txg_clock_gate u_last_gate (
                .clk         (clk),
                .enable      (link && ring_write_index == r),
                .test_enable (scan_en),
                .gated_clk   (last_clk)
            );

            always @(posedge last_clk) begin
                last_value <= link_last;
            end

            // Record the packet's last fragment at its first, and whether
            // no other queue issued between them
            wire       end_clk;
            reg  [6:0] end_value;
            reg        run_value;

            txg_clock_gate u_end_gate (
                .clk         (clk),
                .enable      (link && link_last && link_first == r),
                .test_enable (scan_en),
                .gated_clk   (end_clk)
            );

            always @(posedge end_clk) begin
                end_value <= ring_write_index;
                run_value <= link_run;
            end

            assign link_next[r] = next_value;
            assign link_last_packet[r] = last_value;
            assign packet_end[r] = end_value;
            assign packet_run[r] = run_value;
        end
    endgenerate

    // Note the packets whose reads left with no other queue's between them
    assign link_run = !packet_started[ring_write_queue] || issue_run[ring_write_queue];

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            issue_run <= 16'd0;
        end else if (link) begin
            issue_run <= (issue_run & (16'd1 << ring_write_queue)) | (packet_started[ring_write_queue] ? 16'd0 : (16'd1 << ring_write_queue));
        end
    end

    // Count the cycles in a row that brought a completion line
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            line_streak <= 4'd0;
        end else if (!line_arrived) begin
            line_streak <= 4'd0;
        end else if (line_streak != 4'd15) begin
            line_streak <= line_streak + 4'd1;
        end
    end

    assign lines_at_rate = line_streak == 4'd15;

    // Track fragments whose lines have all arrived
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            arrived <= 128'd0;
        end else begin
            arrived <= (arrived & ~(link ? (128'd1 << ring_write_index) : 128'd0)) | (tag_free ? (128'd1 << tag_free_tag[6:0]) : 128'd0);
        end
    end

    assign pop_next_arrived = arrived[pop_next] || (tag_free && tag_free_tag[6:0] == pop_next);

    // Read the stitcher's head links
    assign pop_head = list_head[pop_queue];
    assign pop_next = link_next[pop_head];
    assign pop_end = pop_head == list_tail[pop_queue];
    assign pop_last_packet = link_last_packet[pop_head];

    generate
        for (q = 0; q < 16; q = q + 1) begin : queue
            wire link_here;
            wire pop_here;

            assign link_here = link && ring_write_queue == q;
            assign pop_here = pop && pop_queue == q;

            // Keep the list from head to tail
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    list_busy[q] <= 1'b0;
                    list_complete[q] <= 7'd0;
                end else begin
                    if (link_here) begin
                        list_busy[q] <= 1'b1;
                    end else if (pop_here && pop_end) begin
                        list_busy[q] <= 1'b0;
                    end
                    list_complete[q] <= list_complete[q] + {6'd0, link_here && link_last} - {6'd0, pop_here && pop_last_packet};
                end
            end

            always @(posedge clk) begin
                if (link_here && (!list_busy[q] || (pop_here && pop_end))) begin
                    list_head[q] <= ring_write_index;
                end else if (pop_here) begin
                    list_head[q] <= pop_next;
                end
                if (link_here) begin
                    list_tail[q] <= ring_write_index;
                end
            end

            // Note when every line of the head fragment is in the buffer
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    head_arrived[q] <= 1'b0;
                end else if (link_here && (!list_busy[q] || (pop_here && pop_end))) begin
                    head_arrived[q] <= 1'b0;
                end else if (pop_here) begin
                    head_arrived[q] <= pop_next_arrived;
                end else if (tag_free && tag_free_tag[6:0] == list_head[q]) begin
                    head_arrived[q] <= 1'b1;
                end
            end

            // Find the heads that the stitcher can send
            assign head_sendable[q] = list_busy[q] && head_arrived[q];
            assign ready_full[q] = head_sendable[q] && (list_complete[q] != 7'd0 || parked[q] || cut_whole[q]) && (whole_arrived[q] || parked[q]);
            assign ready_early[q] = head_sendable[q] && queue_starved[q] && list_complete[q] == 7'd0;
            assign ready_stream[q] = head_sendable[q] && list_complete[q] != 7'd0 && !whole_arrived[q] && whole_run[q] && line_recent[q] != 4'd0 && lines_at_rate;

            // Count the cycles since a line of the queue arrived
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    line_recent[q] <= 4'd0;
                end else if (line_arrived && line_queue == q) begin
                    line_recent[q] <= LINE_RECENT;
                end else if (line_recent[q] != 4'd0) begin
                    line_recent[q] <= line_recent[q] - 4'd1;
                end
            end

            // Note the first fragment of the packet being issued
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    packet_started[q] <= 1'b0;
                end else if (link_here) begin
                    packet_started[q] <= !link_last;
                end
            end

            always @(posedge clk) begin
                if (link_here && !packet_started[q]) begin
                    packet_first[q] <= ring_write_index;
                end
            end

            // Keep the last fragment of the oldest whole packet, from the end
            // recorded at the packet's first fragment. A paused queue is not
            // held to its arrival, so that it can send up to its fault point.
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    whole_last_known[q] <= 1'b0;
                end else if (pop_here && pop_last_packet) begin
                    whole_last_known[q] <= list_complete[q] > 7'd1 || (list_complete[q] == 7'd1 && link_here && link_last);
                end else if (link_here && link_last && list_complete[q] == 7'd0) begin
                    whole_last_known[q] <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (pop_here && pop_last_packet && list_complete[q] > 7'd1) begin
                    whole_last[q] <= packet_end[pop_next];
                    whole_run[q] <= packet_run[pop_next];
                end else if (link_here && link_last && (list_complete[q] == 7'd0 || (pop_here && pop_last_packet && list_complete[q] == 7'd1))) begin
                    whole_last[q] <= ring_write_index;
                    whole_run[q] <= link_run;
                end
            end

            assign whole_arrived[q] = queue_paused[q] || !whole_last_known[q] || arrived[whole_last[q]];

            // Note when the oldest whole packet was issued to its end
            assign whole_new[q] = (pop_here && pop_last_packet) ? (list_complete[q] > 7'd1 || (link_here && link_last)) : (link_here && link_last && list_complete[q] == 7'd0);

            // Prefer the ready queue whose head packet was issued to its end first
            assign ready_first[q] = ready_ordered[q] && (ready_ordered & whole_before[16 * q +: 16]) == 16'd0;
        end
    endgenerate

    // Offer early starts only when no whole packet is offered, because the stitcher
    // holds an early start until its last fragment has been issued, read and sent. A
    // whole packet that still waits for lines must not bar them, or a queue waiting
    // for space starves behind another queue's one-fragment packets.
    // The queue being sent stays offered, so a started packet can always finish.
    assign sending_select = 16'd1 << sending_queue;

    // Offer the whole packets whose lines have all arrived, and prefer them.
    // While completions come at line rate, also offer a whole packet whose
    // head fragment is in, whose reads left with no other queue's between
    // them and whose queue's lines are still arriving, unless an early start
    // is waiting. Waiting for such a packet's last line keeps a lag of the
    // largest packet seen, which never shrinks at line rate. Below line rate
    // the stitcher waits for the last line, because then it loses nothing
    // and no withheld read can hold it.
    assign ready_whole = ready_full;
    assign stream_allowed = (ready_early != 16'd0) ? 16'd0 : ready_stream;
    assign ready_offer = ready_whole | stream_allowed;
    assign ready_ordered = (ready_whole != 16'd0) ? ready_whole : stream_allowed;
    assign ready_now = (ready_offer != 16'd0) ? (ready_offer | (ready_early & sending_select)) : ready_early;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            queue_ready <= 16'd0;
        end else begin
            queue_ready <= ready_now;
        end
    end

    // Order the queues by when their oldest whole packet was issued to its end,
    // which is about the order in which the packets' lines are complete. A
    // packet counts from when its last fragment issues, and from when its
    // queue's previous packet leaves if it was whole before.
    always @(posedge clk) begin
        for (row = 0; row < 16; row = row + 1) begin
            for (column = 0; column < 16; column = column + 1) begin
                if (!rst_sync_n || row == column) begin
                    whole_before[16 * row + column] <= 1'b0;
                end else if (whole_new[row]) begin
                    whole_before[16 * row + column] <= !(whole_new[column] && column > row);
                end else if (whole_new[column]) begin
                    whole_before[16 * row + column] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            queue_first <= 16'd0;
        end else begin
            queue_first <= ready_first;
        end
    end

    // Pause a queue at its faulted fragment
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            paused <= 16'd0;
            walking <= 16'd0;
            resume_pending <= 16'd0;
            queue_paused <= 16'd0;
        end else begin
            paused <= (paused | (fault ? (16'd1 << fault_queue) : 16'd0)) & ~(page_start_replay ? replay_pick : 16'd0);
            walking <= (walking | (fault ? (16'd1 << fault_queue) : 16'd0)) & ~(walk_end ? (16'd1 << walk_queue) : 16'd0);
            resume_pending <= (resume_pending | ((resume_valid ? (16'd1 << resume_queue) : 16'd0) & paused)) & ~(page_start_replay ? replay_pick : 16'd0);
            queue_paused <= (queue_paused | (fault ? (16'd1 << fault_queue) : 16'd0)) & ~(link ? (16'd1 << ring_write_queue) : 16'd0);
        end
    end

    assign queue_stopped = paused | walking | replaying;

    // Queue an event for every pause, and again for every paused queue after an event reset
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            event_due <= 16'd0;
        end else if (event_link_reset) begin
            event_due <= paused & ~resume_pending;
        end else begin
            event_due <= (event_due | (fault ? (16'd1 << fault_queue) : 16'd0)) & ~(page_start_event ? event_pick : 16'd0);
        end
    end

    // Release the references of the paused fragments in order. The walk waits at
    // a fragment whose replay lookup is still in the tracker, so that the
    // reference it brings back is released too.
    assign walk_hold = replay_state == REPLAY_LOOKUP && replay_queue_now == walk_queue && replay_slot_now == walk_slot;
    assign walk_at_tail = walk_slot == store_tail[walk_queue];
    assign walk_end = walk_active && walk_at_tail && !split_in_flight[walk_queue] && !walk_hold;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            walk_active <= 1'b0;
            walk_release <= 1'b0;
        end else begin
            walk_release <= walk_active && slot_held[walk_slot];
            if (walk_end) begin
                walk_active <= 1'b0;
            end else if (!walk_active && walk_pick != 16'd0) begin
                walk_active <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        walk_release_entry <= slot_entry[walk_slot];
        if (!walk_active) begin
            walk_queue <= walk_pick_queue;
            walk_slot <= store_head[walk_pick_queue];
        end else if (!walk_at_tail && !walk_hold) begin
            walk_slot <= slot_next[walk_slot];
        end
    end

    // Read ring words for the stitcher
    txg_regfile_128x64 u_ring_mem (
        .clk           (clk),
        .write_enable  (ring_write),
        .write_address (ring_write_index),
        .write_data    (ring_write_word),
        .read_enable   (info_request),
        .read_address  (list_head[info_queue]),
        .read_data     (ring_data)
    );

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            ring_for_info <= 1'b0;
            info_valid <= 1'b0;
        end else begin
            ring_for_info <= info_request;
            info_valid <= ring_for_info;
        end
    end

    // Remember the queue that the stitcher serves, and whether its packet is whole
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            sending_queue <= 4'd0;
        end else if (info_request) begin
            sending_queue <= info_queue;
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            sending_open <= 1'b0;
        end else begin
            sending_open <= list_complete[sending_queue] == 7'd0;
        end
    end

    // Answer the stitcher two cycles after its request
    always @(posedge clk) begin
        if (info_request) begin
            info_index <= list_head[info_queue];
            info_present <= list_busy[info_queue];
            info_issued <= list_busy[info_queue];
            info_ready <= head_sendable[info_queue] && (list_complete[info_queue] != 7'd0 || parked[info_queue] || cut_whole[info_queue] || queue_starved[info_queue]);
            info_arrived <= head_arrived[info_queue];
        end
    end

    txg_clock_gate u_info_gate (
        .clk         (clk),
        .enable      (ring_for_info),
        .test_enable (scan_en),
        .gated_clk   (info_clk)
    );

    always @(posedge info_clk) begin
        info_word <= ring_data;
    end

    // Find the page of a stored fragment from its entry record
    assign page_word = slot_word[page_slot];

    txg_regfile_64x64 u_entry_mem (
        .clk           (clk),
        .write_enable  (record_write),
        .write_address (record_write_index),
        .write_data    (record_write_word),
        .read_enable   (page_state == PAGE_ENTRY),
        .read_address  (page_word[30:25]),
        .read_data     (record_data)
    );

    assign page_start_event = page_state == PAGE_IDLE && event_pick != 16'd0 && !event_link_reset;
    assign page_start_replay = page_state == PAGE_IDLE && !page_start_event && replay_state == REPLAY_IDLE && replay_pick != 16'd0;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            page_state <= PAGE_IDLE;
        end else begin
            case (page_state)
                PAGE_IDLE: begin
                    if (page_start_event || page_start_replay || (replay_state == REPLAY_PAGE && !paused[replay_queue_now])) begin
                        page_state <= PAGE_ENTRY;
                    end
                end
                PAGE_ENTRY: begin
                    page_state <= PAGE_SUM;
                end
                PAGE_SUM: begin
                    page_state <= PAGE_DONE;
                end
                default: begin
                    if (page_for_event ? (event_ready || event_link_reset) : replay_ready) begin
                        page_state <= PAGE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (page_state == PAGE_IDLE) begin
            page_for_event <= page_start_event;
            page_queue <= page_start_event ? event_pick_queue : page_start_replay ? replay_pick_queue : replay_queue_now;
            page_slot <= page_start_event ? store_head[event_pick_queue] : page_start_replay ? store_head[replay_pick_queue] : replay_slot_now;
        end
        if (page_state == PAGE_ENTRY) begin
            page_offset <= page_word[35:31];
        end
        if (page_state == PAGE_SUM) begin
            page_value <= record_data[51:0] + {47'd0, page_offset};
        end
    end

    assign event_valid = page_state == PAGE_DONE && page_for_event && !event_link_reset;
    assign event_queue = page_queue;
    assign event_page = page_value;

    assign replay_valid = page_state == PAGE_DONE && !page_for_event;
    assign replay_queue = page_queue;
    assign replay_page = page_value;
    assign replay_slot = page_slot;

    // Look the paused fragments up again in order after a resume
    assign replay_next = slot_next[replay_slot_now];
    assign replay_finish = replay_done && (replay_slot_now == replay_last || paused[replay_queue_now]);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            replay_state <= REPLAY_IDLE;
            replaying <= 16'd0;
        end else begin
            case (replay_state)
                REPLAY_IDLE: begin
                    if (page_start_replay) begin
                        replay_state <= REPLAY_LOOKUP;
                        replaying <= replaying | replay_pick;
                    end
                end
                REPLAY_PAGE: begin
                    if (paused[replay_queue_now]) begin
                        replay_state <= REPLAY_IDLE;
                        replaying <= replaying & ~(16'd1 << replay_queue_now);
                    end else if (page_state == PAGE_IDLE && !page_start_event) begin
                        replay_state <= REPLAY_LOOKUP;
                    end
                end
                default: begin
                    if (replay_finish) begin
                        replay_state <= REPLAY_IDLE;
                        replaying <= replaying & ~(16'd1 << replay_queue_now);
                    end else if (replay_done) begin
                        replay_state <= REPLAY_PAGE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (page_start_replay) begin
            replay_queue_now <= replay_pick_queue;
            replay_slot_now <= store_head[replay_pick_queue];
            replay_last <= store_tail[replay_pick_queue];
        end else if (replay_state == REPLAY_LOOKUP && replay_done && !replay_finish) begin
            replay_slot_now <= replay_next;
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

    // Check the list invariants
    always @(posedge clk) begin
        if (checking && rst_sync_n) begin
            assert (!(append && slot_held[done_slot]));
            assert (!(issue && !store_list_busy[issue_queue]));
            assert (!(issue && !slot_held[issue_slot]));
            assert (!(pop && !list_busy[pop_queue]));
            assert (!(replay_done && replay_state != REPLAY_LOOKUP));
        end
    end

endmodule
