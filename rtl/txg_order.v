// Fragment order and replay

module txg_order (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // lookup results
    input  wire         done_valid,
    input  wire         done_replay,
    input  wire [6:0]   done_ring,
    input  wire [3:0]   done_queue,
    input  wire         done_last_packet,
    input  wire [4:0]   done_entry,
    input  wire [15:0]  split_in_flight,

    // ring and entry list writes
    input  wire         ring_write,
    input  wire [6:0]   ring_write_index,
    input  wire [63:0]  ring_write_word,
    input  wire         record_write,
    input  wire [5:0]   record_write_index,
    input  wire [63:0]  record_write_word,

    // splitter
    output wire [15:0]  queue_stopped,
    input  wire [15:0]  queue_starved,

    // issuer
    output wire [15:0]  head_valid,
    output wire [79:0]  head_entry,
    output wire [111:0] head_ring,
    output wire         ring_port_free,
    input  wire         issue,
    input  wire [3:0]   issue_queue,
    input  wire [6:0]   issue_ring,
    input  wire         fault,
    input  wire [3:0]   fault_queue,
    output wire [63:0]  ring_data,
    input  wire         issued_valid,
    input  wire [3:0]   issued_queue,
    input  wire [3:0]   issued_lines,
    input  wire         issued_last,

    // payload buffer lines
    input  wire         line_in,
    input  wire         line_dropped,
    input  wire [9:0]   backlog_lines,
    input  wire         lag_ok,

    // tracker
    output reg          walk_release,
    output reg  [4:0]   walk_release_entry,
    output wire         replay_valid,
    input  wire         replay_ready,
    output wire [3:0]   replay_queue,
    output wire [51:0]  replay_page,
    output wire [6:0]   replay_ring,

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

    // events
    output wire         event_valid,
    input  wire         event_ready,
    output wire [3:0]   event_queue,
    output wire [51:0]  event_page,
    input  wire         resume_valid,
    input  wire [3:0]   resume_queue,
    input  wire         event_link_reset
);

    localparam PAGE_IDLE  = 3'd0;
    localparam PAGE_RING  = 3'd1;
    localparam PAGE_ENTRY = 3'd2;
    localparam PAGE_SUM   = 3'd3;
    localparam PAGE_DONE  = 3'd4;

    localparam [9:0]  NEAR_IDLE = 10'd6;

    localparam REPLAY_IDLE   = 2'd0;
    localparam REPLAY_PAGE   = 2'd1;
    localparam REPLAY_LOOKUP = 2'd2;

    // fragment links
    wire [6:0]   link_next   [0:127];
    wire [4:0]   link_entry  [0:127];
    wire [6:0]   append_tail;
    wire         info_clk;
    reg  [127:0] link_held;
    wire [127:0] link_last_packet;

    // queue lists
    reg  [6:0]   list_head [0:15];
    reg  [6:0]   list_tail [0:15];
    reg  [15:0]  list_busy;
    reg  [6:0]   list_complete [0:15];
    reg  [6:0]   issue_point [0:15];
    reg  [15:0]  issue_point_valid;
    reg  [4:0]   issue_point_entry [0:15];
    reg  [15:0]  issue_point_held;
    reg  [15:0]  head_arrived;
    reg  [127:0] arrived;
    wire         pop_next_arrived;
    wire [15:0]  head_sendable;
    wire [15:0]  ready_whole;
    wire [15:0]  ready_whole_any;
    wire [15:0]  ready_full;
    reg  [6:0]   whole_last [0:15];
    reg  [6:0]   newest_last [0:15];
    reg  [15:0]  whole_last_known;
    wire [15:0]  whole_arrived;
    reg  [11:0]  lines_issued;
    reg  [11:0]  lines_returned;
    reg  [11:0]  packet_mark [0:15];
    reg  [11:0]  oldest_mark [0:15];
    reg  [9:0]   packet_sum [0:15];
    reg  [9:0]   packet_lines [0:15];
    reg  [9:0]   oldest_lines [0:15];
    reg  [15:0]  oldest_known;
    wire [6:0]   complete_left [0:15];
    wire [11:0]  near_mark [0:15];
    wire [9:0]   near_lines [0:15];
    reg  [6:0]   issued_complete [0:15];
    reg  [15:0]  packet_starts;
    reg  [15:0]  issued_recent;
    reg  [15:0]  packet_near;
    reg  [11:0]  near_credit;
    reg  [3:0]   host_run;
    wire         host_streaming;
    wire [15:0]  ready_through;
    wire [15:0]  whole_new;
    wire [15:0]  whole_issued;
    wire [15:0]  ready_early;
    wire [15:0]  sending_select;
    wire [15:0]  ready_now;
    reg  [255:0] whole_before;
    wire [15:0]  whole_start;
    wire [15:0]  ready_first;

    // queue states
    reg  [15:0]  paused;
    reg  [15:0]  walking;
    reg  [15:0]  replaying;
    reg  [15:0]  resume_pending;
    reg  [15:0]  event_due;

    // list updates
    wire         append;
    wire [3:0]   append_queue;
    wire         replay_done;
    reg          advance;
    reg  [3:0]   advance_queue;
    reg  [6:0]   advance_ring;
    wire [6:0]   advance_next;
    wire         advance_end;
    wire [6:0]   pop_head;
    wire [6:0]   pop_next;
    wire         pop_end;
    wire         pop_last_packet;

    // ring port
    wire         page_read;
    reg          ring_for_info;
    wire [6:0]   ring_read_address;
    wire         ring_read;

    // page engine
    reg  [2:0]   page_state;
    reg          page_for_event;
    reg  [3:0]   page_queue;
    reg  [6:0]   page_ring;
    reg  [4:0]   page_offset;
    reg  [51:0]  page_value;
    wire [63:0]  record_data;
    wire         page_start_event;
    wire         page_start_replay;
    wire [15:0]  event_candidates;
    wire [15:0]  event_pick;
    reg  [3:0]   event_pick_queue;

    // walk engine
    reg          walk_active;
    reg  [3:0]   walk_queue;
    reg  [6:0]   walk_ring;
    wire [15:0]  walk_candidates;
    wire [15:0]  walk_pick;
    reg  [3:0]   walk_pick_queue;
    wire         walk_at_tail;
    wire         walk_hold;
    wire         walk_end;

    // replay engine
    reg  [1:0]   replay_state;
    reg  [3:0]   replay_queue_now;
    reg  [6:0]   replay_ring_now;
    reg  [6:0]   replay_last;
    wire [15:0]  replay_candidates;
    wire [15:0]  replay_pick;
    reg  [3:0]   replay_pick_queue;
    wire [6:0]   replay_next;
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

    // Append a looked-up fragment to its queue
    assign append = done_valid && !done_replay;
    assign append_queue = done_queue;
    assign replay_done = done_valid && done_replay;

    assign append_tail = list_tail[append_queue];

    generate
        for (r = 0; r < 128; r = r + 1) begin : link
            wire next_clk;
            wire entry_clk;
            reg  [6:0] next_value;
            reg  [4:0] entry_value;
            reg        last_value;

            // Clock each link only when it is written
            txg_clock_gate u_next_gate (
                .clk         (clk),
                .enable      (append && list_busy[append_queue] && append_tail == r),
                .test_enable (scan_en),
                .gated_clk   (next_clk)
            );

            always @(posedge next_clk) begin
                next_value <= done_ring;
            end

            txg_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      ((append || replay_done) && done_ring == r),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_value <= done_entry;
                if (append) begin
                    last_value <= done_last_packet;
                end
            end

            assign link_next[r] = next_value;
            assign link_entry[r] = entry_value;
            assign link_last_packet[r] = last_value;
        end
    endgenerate

    // Track which fragments hold a tracker reference
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            link_held <= 128'd0;
        end else begin
            link_held <= (link_held
                          & ~(advance ? (128'd1 << advance_ring) : 128'd0)
                          & ~(walk_active ? (128'd1 << walk_ring) : 128'd0))
                         | ((append || replay_done) ? (128'd1 << done_ring) : 128'd0);
        end
    end

    // Step the issue point past the issued fragment
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            advance <= 1'b0;
        end else begin
            advance <= issue;
        end
    end

    always @(posedge clk) begin
        advance_queue <= issue_queue;
        advance_ring <= issue_ring;
    end

    assign advance_next = link_next[advance_ring];
    assign advance_end = advance_ring == list_tail[advance_queue];

    // Track fragments whose lines have all arrived
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            arrived <= 128'd0;
        end else begin
            arrived <= (arrived & ~(append ? (128'd1 << done_ring) : 128'd0)) | (tag_free ? (128'd1 << tag_free_tag[6:0]) : 128'd0);
        end
    end

    assign pop_next_arrived = arrived[pop_next] || (tag_free && tag_free_tag[6:0] == pop_next);

    // Read the stitcher's head links
    assign pop_head = list_head[pop_queue];
    assign pop_next = link_next[pop_head];
    assign pop_end = pop_head == list_tail[pop_queue];
    assign pop_last_packet = link_last_packet[pop_head];

    // Credit the stitcher's backlog, counted as at least six lines, less six lines
    // of start latency, to the packets offered by their line distance
    always @(posedge clk) begin
        near_credit <= {2'd0, (backlog_lines > NEAR_IDLE) ? backlog_lines : NEAR_IDLE} - 12'd6;
    end

    // Note whether the host streams: a completion line in each of the last 15 cycles
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            host_run <= 4'd0;
        end else begin
            host_run <= !line_in ? 4'd0 : (host_run == 4'd15) ? 4'd15 : host_run + 4'd1;
        end
    end

    assign host_streaming = host_run == 4'd15;

    // Count the lines issued to the host and the lines returned, less the lines
    // that the buffer dropped
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            lines_issued <= 12'd0;
            lines_returned <= 12'd0;
        end else begin
            lines_issued <= lines_issued + (issued_valid ? {8'd0, issued_lines} : 12'd0);
            lines_returned <= lines_returned + {11'd0, line_in} - {11'd0, line_dropped};
        end
    end

    generate
        for (q = 0; q < 16; q = q + 1) begin : queue
            wire append_here;
            wire pop_here;
            wire advance_here;
            wire replay_here;
            wire walk_here;

            assign append_here = append && append_queue == q;
            assign pop_here = pop && pop_queue == q;
            assign advance_here = advance && advance_queue == q;
            assign replay_here = replay_done && done_queue == q && done_ring == issue_point[q];
            assign walk_here = walk_active && walk_queue == q && walk_ring == issue_point[q];

            // Keep the list from head to tail
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    list_busy[q] <= 1'b0;
                    list_complete[q] <= 7'd0;
                end else begin
                    if (append_here) begin
                        list_busy[q] <= 1'b1;
                    end else if (pop_here && pop_end) begin
                        list_busy[q] <= 1'b0;
                    end
                    list_complete[q] <= list_complete[q] + {6'd0, append_here && done_last_packet} - {6'd0, pop_here && pop_last_packet};
                end
            end

            always @(posedge clk) begin
                if (append_here && (!list_busy[q] || (pop_here && pop_end))) begin
                    list_head[q] <= done_ring;
                end else if (pop_here) begin
                    list_head[q] <= pop_next;
                end
                if (append_here) begin
                    list_tail[q] <= done_ring;
                end
            end

            // Note when every line of the head fragment is in the buffer
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    head_arrived[q] <= 1'b0;
                end else if (append_here && (!list_busy[q] || (pop_here && pop_end))) begin
                    head_arrived[q] <= 1'b0;
                end else if (pop_here) begin
                    head_arrived[q] <= pop_next_arrived;
                end else if (tag_free && tag_free_tag[6:0] == list_head[q]) begin
                    head_arrived[q] <= 1'b1;
                end
            end

            // Keep the first fragment not yet issued
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    issue_point_valid[q] <= 1'b0;
                end else if (advance_here) begin
                    issue_point_valid[q] <= !advance_end || append_here;
                end else if (append_here) begin
                    issue_point_valid[q] <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (advance_here && advance_end) begin
                    issue_point[q] <= done_ring;
                    issue_point_entry[q] <= done_entry;
                    issue_point_held[q] <= 1'b1;
                end else if (advance_here) begin
                    issue_point[q] <= advance_next;
                    issue_point_entry[q] <= (replay_done && done_ring == advance_next) ? done_entry : link_entry[advance_next];
                    issue_point_held[q] <= link_held[advance_next] || (replay_done && done_ring == advance_next);
                end else if (append_here && !issue_point_valid[q]) begin
                    issue_point[q] <= done_ring;
                    issue_point_entry[q] <= done_entry;
                    issue_point_held[q] <= 1'b1;
                end else if (replay_here) begin
                    issue_point_entry[q] <= done_entry;
                    issue_point_held[q] <= 1'b1;
                end else if (walk_here) begin
                    issue_point_held[q] <= 1'b0;
                end
            end

            // Note where the last packet issued to its end finishes in the host's
            // line stream, and its lines
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    packet_starts[q] <= 1'b1;
                    issued_recent[q] <= 1'b0;
                end else begin
                    if (issued_valid && issued_queue == q) begin
                        packet_starts[q] <= issued_last;
                    end
                    issued_recent[q] <= advance_here || (issued_valid && issued_queue == q);
                end
            end

            always @(posedge clk) begin
                if (issued_valid && issued_queue == q) begin
                    packet_sum[q] <= (packet_starts[q] ? 10'd0 : packet_sum[q]) + {6'd0, issued_lines};
                end
                if (issued_valid && issued_queue == q && issued_last) begin
                    packet_lines[q] <= (packet_starts[q] ? 10'd0 : packet_sum[q]) + {6'd0, issued_lines};
                    packet_mark[q] <= lines_issued + {8'd0, issued_lines};
                end
            end

            // Keep the oldest one's while later ones are issued to their end behind
            // it. Once it leaves, the next one's is known only if that is the last,
            // and otherwise that packet goes only with its lines in.
            assign complete_left[q] = issued_complete[q] - {6'd0, pop_here && pop_last_packet};

            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    oldest_known[q] <= 1'b0;
                end else if (issued_valid && issued_queue == q && issued_last && complete_left[q] == 7'd1) begin
                    oldest_known[q] <= 1'b1;
                end else if (pop_here && pop_last_packet) begin
                    oldest_known[q] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (issued_valid && issued_queue == q && issued_last && complete_left[q] == 7'd1) begin
                    oldest_mark[q] <= packet_mark[q];
                    oldest_lines[q] <= packet_lines[q];
                end
            end

            // Count the whole packets in the list that have issued to their end
            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    issued_complete[q] <= 7'd0;
                end else begin
                    issued_complete[q] <= issued_complete[q] + {6'd0, issued_valid && issued_queue == q && issued_last} - {6'd0, pop_here && pop_last_packet};
                end
            end

            // Judge whether the host returns the packet's lines no later than the
            // stitcher would read them, counting one line a cycle in the order of
            // the reads. Once the host's line count has passed the packet's end by
            // eight lines without its lines all in, the host answers out of order,
            // and the packet waits for its lines.
            assign near_mark[q] = (issued_complete[q] == 7'd1) ? packet_mark[q] : oldest_mark[q];
            assign near_lines[q] = (issued_complete[q] == 7'd1) ? packet_lines[q] : oldest_lines[q];

            always @(posedge clk) begin
                packet_near[q] <= ($signed(near_mark[q] - lines_returned) <= $signed({2'd0, near_lines[q]} + near_credit)) &&
                                 ($signed(near_mark[q] - lines_returned) > -12'sd8);
            end

            // Find the heads that the stitcher can send
            assign head_sendable[q] = list_busy[q] && head_arrived[q] && !(issue_point_valid[q] && issue_point[q] == list_head[q]);
            assign ready_whole_any[q] = head_sendable[q] && (list_complete[q] != 7'd0 || parked[q]);
            assign ready_full[q] = ready_whole_any[q] && (whole_arrived[q] || parked[q]);
            assign ready_early[q] = head_sendable[q] && queue_starved[q];

            // Offer the oldest whole packet before its lines are in when it has issued
            // to its end and its place is known, the host streams, the stitcher keeps
            // its lag, and the host returns its lines no later than the stitcher
            // reads them
            assign ready_through[q] = ready_whole_any[q] && (issued_complete[q] == 7'd1 || oldest_known[q]) && !issued_recent[q] &&
                                      !queue_paused[q] && packet_near[q] && host_streaming && lag_ok;

            // Keep the last fragment of the oldest whole packet
            // It is known unless three or more whole packets of the queue were
            // waiting when the one before it left. Lines arrive in order within a
            // queue often enough that the last fragment's arrival stands for the
            // whole packet's. A paused queue is not held to this, so that it can
            // send up to its fault point.
            always @(posedge clk) begin
                if (append_here && done_last_packet) begin
                    newest_last[q] <= done_ring;
                end
            end

            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    whole_last_known[q] <= 1'b0;
                end else if (pop_here && pop_last_packet) begin
                    whole_last_known[q] <= list_complete[q] == 7'd2 || (list_complete[q] == 7'd1 && append_here && done_last_packet);
                end else if (append_here && done_last_packet && list_complete[q] == 7'd0) begin
                    whole_last_known[q] <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (pop_here && pop_last_packet && list_complete[q] == 7'd2) begin
                    whole_last[q] <= newest_last[q];
                end else if (append_here && done_last_packet && (list_complete[q] == 7'd0 || (pop_here && pop_last_packet && list_complete[q] == 7'd1))) begin
                    whole_last[q] <= done_ring;
                end
            end

            assign whole_arrived[q] = queue_paused[q] || !whole_last_known[q] || arrived[whole_last[q]];

            // Note when the oldest whole packet became whole, or was issued to its end
            assign whole_new[q] = (pop_here && pop_last_packet) ? (list_complete[q] > 7'd1 || (append_here && done_last_packet)) : (append_here && done_last_packet && list_complete[q] == 7'd0);
            assign whole_issued[q] = advance_here && whole_last_known[q] && advance_ring == whole_last[q];
            assign whole_start[q] = whole_new[q] || whole_issued[q];

            // Prefer the ready queue whose head packet was issued to its end first
            assign ready_first[q] = ready_whole[q] && (ready_whole & whole_before[16 * q +: 16]) == 16'd0;

            assign head_valid[q] = issue_point_valid[q] && issue_point_held[q] && !paused[q] && !walking[q];
            assign head_entry[q*5 +: 5] = issue_point_entry[q];
            assign head_ring[q*7 +: 7] = issue_point[q];
        end
    endgenerate

    // Offer early starts only when no whole packet is offered, because the stitcher
    // holds an early start until its last fragment has been cut, read and sent.
    // The queue being sent stays offered, so a started packet can always finish.
    assign sending_select = 16'd1 << sending_queue;

    // Offer the whole packets whose lines have all arrived, and those whose lines
    // the streaming host returns no later than the stitcher reads them, so that
    // the stitcher seldom waits inside a packet. A packet taken before its lines
    // are in can hold the stitcher for up to a host latency, and the lag never
    // shrinks while completions come at line rate.
    assign ready_whole = ready_full | ready_through;
    assign ready_now = (ready_whole != 16'd0) ? (ready_whole | (ready_early & sending_select)) : ready_early;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            queue_ready <= 16'd0;
        end else begin
            queue_ready <= ready_now;
        end
    end

    // Order the queues by when their oldest whole packet was issued to its end,
    // which is about the order in which the packets' lines are complete. A
    // packet counts from when it became whole until its last fragment issues,
    // and from when its queue's previous packet leaves if it was whole before.
    always @(posedge clk) begin
        for (row = 0; row < 16; row = row + 1) begin
            for (column = 0; column < 16; column = column + 1) begin
                if (!rst_sync_n || row == column) begin
                    whole_before[16 * row + column] <= 1'b0;
                end else if (whole_start[row]) begin
                    whole_before[16 * row + column] <= !(whole_start[column] && column > row);
                end else if (whole_start[column]) begin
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
            queue_paused <= (queue_paused | (fault ? (16'd1 << fault_queue) : 16'd0)) & ~(advance ? (16'd1 << advance_queue) : 16'd0);
        end
    end

    assign queue_stopped = paused | walking | replaying;

    // Queue an event for every pause, and again for every paused queue after an event reset
    // A fault in the last cycle of the event reset reaches paused only at this edge,
    // so the reset branch takes it from the fault report too.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            event_due <= 16'd0;
        end else if (event_link_reset) begin
            event_due <= (paused | (fault ? (16'd1 << fault_queue) : 16'd0)) & ~resume_pending;
        end else begin
            event_due <= (event_due | (fault ? (16'd1 << fault_queue) : 16'd0)) & ~(page_start_event ? event_pick : 16'd0);
        end
    end

    // Release the references of the paused fragments in order. The walk waits at
    // a fragment whose replay lookup is still in the tracker, so that the
    // reference it brings back is released too.
    assign walk_hold = replay_state == REPLAY_LOOKUP && replay_queue_now == walk_queue && replay_ring_now == walk_ring;
    assign walk_at_tail = walk_ring == list_tail[walk_queue];
    assign walk_end = walk_active && walk_at_tail && !split_in_flight[walk_queue] && !walk_hold;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            walk_active <= 1'b0;
            walk_release <= 1'b0;
        end else begin
            walk_release <= walk_active && link_held[walk_ring];
            if (walk_end) begin
                walk_active <= 1'b0;
            end else if (!walk_active && walk_pick != 16'd0) begin
                walk_active <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        walk_release_entry <= link_entry[walk_ring];
        if (!walk_active) begin
            walk_queue <= walk_pick_queue;
            walk_ring <= issue_point[walk_pick_queue];
        end else if (!walk_at_tail && !walk_hold) begin
            walk_ring <= link_next[walk_ring];
        end
    end

    // Share the ring read port, the stitcher first
    assign page_read = page_state == PAGE_RING;
    assign ring_port_free = !info_request && !page_read;
    assign ring_read = info_request || page_read || issue;
    assign ring_read_address = info_request ? list_head[info_queue] : page_read ? page_ring : issue_ring;

    txg_regfile_128x64 u_ring_mem (
        .clk           (clk),
        .write_enable  (ring_write),
        .write_address (ring_write_index),
        .write_data    (ring_write_word),
        .read_enable   (ring_read),
        .read_address  (ring_read_address),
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
            info_issued <= list_busy[info_queue] && !(issue_point_valid[info_queue] && issue_point[info_queue] == list_head[info_queue]);
            info_ready <= head_sendable[info_queue] && (list_complete[info_queue] != 7'd0 || parked[info_queue] || queue_starved[info_queue]);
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

    // Find the page of a fragment from its entry record
    txg_regfile_64x64 u_entry_mem (
        .clk           (clk),
        .write_enable  (record_write),
        .write_address (record_write_index),
        .write_data    (record_write_word),
        .read_enable   (page_state == PAGE_ENTRY),
        .read_address  (ring_data[49:44]),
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
                        page_state <= PAGE_RING;
                    end
                end
                PAGE_RING: begin
                    if (!info_request) begin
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
            page_ring <= page_start_event ? issue_point[event_pick_queue] : page_start_replay ? issue_point[replay_pick_queue] : replay_ring_now;
        end
        if (page_state == PAGE_ENTRY) begin
            page_offset <= ring_data[54:50];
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
    assign replay_ring = page_ring;

    // Look the paused fragments up again in order after a resume
    assign replay_next = link_next[replay_ring_now];
    assign replay_finish = replay_done && (replay_ring_now == replay_last || paused[replay_queue_now]);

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
            replay_ring_now <= issue_point[replay_pick_queue];
            replay_last <= list_tail[replay_pick_queue];
        end else if (replay_state == REPLAY_LOOKUP && replay_done && !replay_finish) begin
            replay_ring_now <= replay_next;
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
            assert (!(append && link_held[done_ring]));
            assert (!(pop && !list_busy[pop_queue]));
            assert (!(advance && !issue_point_valid[advance_queue]));
            assert (!(replay_done && replay_state != REPLAY_LOOKUP));
        end
    end

endmodule
