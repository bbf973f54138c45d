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
    input  wire [15:0]  queue_first,
    input  wire [15:0]  queue_paused,
    output wire         info_request,
    output wire [3:0]   info_queue,
    input  wire         info_valid,
    input  wire [6:0]   info_index,
    input  wire         info_present,
    input  wire         info_issued,
    input  wire         info_ready,
    input  wire         info_arrived,
    input  wire [63:0]  info_word,
    output wire         pop,
    output wire [3:0]   pop_queue,
    output wire         release_entry,
    output wire [6:0]   release_index,
    output wire [7:0]   release_chunk0,
    output wire [7:0]   release_chunk1,
    output wire         release_two,
    output wire         release_ring,
    output wire         free_ring,
    output wire [6:0]   free_ring_index,
    output wire [15:0]  parked,
    output wire         open_waiting,

    // payload buffer reads
    output wire         read_enable,
    output wire [9:0]   read_address,
    input  wire [511:0] read_data,
    output wire [9:0]   check_address,
    input  wire         check_valid,
    input  wire         write_yield,
    output reg  [9:0]   backlog_lines,
    input  wire         line_in,
    input  wire         line_dropped,
    output reg          lag_ok,

    // parking writes
    output wire         park_write,
    input  wire         park_ready,
    output wire [9:0]   park_address,
    output wire [511:0] park_data
);

    localparam TAKE_DEPTH = 8;
    localparam [11:0] LAG_LINES = 12'd32;

    genvar slot;
    genvar place;
    integer choice_index;
    integer park_index;
    integer byte_index;
    integer partial_index;
    integer slot_index;
    integer keep_index;

    // request side
    reg          request_q;
    reg  [3:0]   request_queue_q;
    reg          outstanding;
    reg          outstanding_first;
    reg          outstanding_resume;
    reg          open;
    reg  [3:0]   open_queue;
    reg          retry_wait;
    reg          park_pending;
    reg          pop_q;
    reg  [3:0]   pop_queue_q;
    reg  [15:0]  pop_select;
    reg  [15:0]  popped_select;
    wire [15:0]  popped_mask;
    wire [15:0]  ready_fresh;
    wire [15:0]  offered;
    reg  [3:0]   round_robin;
    reg  [15:0]  parked_q;
    reg  [95:0]  park_count;
    wire [15:0]  ready_parked;
    wire [15:0]  ready_first;
    wire [15:0]  candidates;
    wire [15:0]  candidates_above;
    wire [15:0]  choice_mask;
    wire [15:0]  choice;
    reg  [3:0]   choice_queue;
    wire         continue_request;
    wire         start_request;
    reg  [11:0]  lines_in_count;
    reg  [11:0]  lines_read_count;
    wire         nxt_free;
    wire         answer_ok;
    wire         unused_word;

    // answered fragment
    wire [5:0]   answer_offset;
    wire [9:0]   answer_length;
    wire [6:0]   answer_room;
    wire         answer_single;
    wire [6:0]   answer_bytes;
    wire [59:0]  answer_word;

    // taken fragments, oldest first
    reg  [2:0]   taken_write;
    reg  [2:0]   taken_read;
    reg  [3:0]   taken_count;
    wire [9:0]   answer_lines;
    wire [3:0]   taken_kept;
    wire [3:0]   taken_left;
    reg  [7:0]   taken_resume;
    wire [59:0]  taken_word [0:7];
    wire [59:0]  nxt_word;
    wire         nxt_valid;
    wire         nxt_resume;
    wire [5:0]   nxt_park_count;
    wire [3:0]   nxt_queue;
    wire [6:0]   nxt_index;
    wire [7:0]   nxt_chunk0;
    wire [7:0]   nxt_chunk1;
    wire         nxt_two;
    wire         nxt_last_packet;
    wire [5:0]   nxt_offset;
    wire [6:0]   nxt_bytes;
    wire [9:0]   nxt_remaining;
    wire         nxt_single;
    wire         nxt_arrived;

    // fragment being read
    reg  [6:0]   cur_index;
    reg  [7:0]   cur_chunk0;
    reg  [7:0]   cur_chunk1;
    reg          cur_two;
    reg          cur_last_packet;
    reg  [2:0]   cur_line;
    reg  [9:0]   cur_remaining;
    reg          cur_arrived;

    // line to read next
    reg          cand_valid;
    reg  [9:0]   cand_address;
    reg  [5:0]   cand_offset;
    reg  [6:0]   cand_bytes;
    reg          cand_last_fragment;
    reg          cand_last_packet;
    reg          cand_park;
    reg  [3:0]   cand_queue;
    wire         more_lines;
    wire         take_nxt;
    wire         take_park;
    wire [2:0]   next_line;
    wire [6:0]   next_bytes;

    // read issue
    reg  [5:0]   packing;
    reg  [3:0]   credits;
    reg          bubble;
    wire [6:0]   issue_sum;
    wire         issue_full;
    wire         issue_tail;
    wire [1:0]   issue_beats;
    wire         issue;
    reg          read_enable_q;
    reg  [9:0]   read_address_q;
    reg          release_q;
    reg  [6:0]   release_index_q;
    reg  [7:0]   release_chunk0_q;
    reg  [7:0]   release_chunk1_q;
    reg          release_two_q;
    reg          release_ring_q;
    reg          free_ring_q;
    reg  [6:0]   free_ring_index_q;

    // line side information, one entry per read stage
    reg  [4:0]   side_valid;
    reg  [29:0]  side_rotate;
    reg  [29:0]  side_packing;
    reg  [34:0]  side_sum;
    reg  [4:0]   side_last;
    reg  [19:0]  side_queue;
    wire [5:0]   line_rotate;
    wire [5:0]   line_packing;
    wire [6:0]   line_sum;
    wire         line_last;
    wire [3:0]   line_queue;
    wire         drained;

    // parking
    reg          park_write_q;
    reg  [3:0]   park_queue;
    wire         park_done;

    // aligner
    wire [511:0] rotate1;
    wire [511:0] rotate2;
    wire [511:0] rotate4;
    wire [511:0] rotate8;
    wire [511:0] rotate16;
    wire [511:0] rotated;
    reg  [63:0]  above_packing;
    wire [63:0]  merge_mask;
    wire [63:0]  keep_mask;
    wire [511:0] beat;
    reg  [511:0] partial;
    wire         partial_clk;
    wire         line_full;
    wire         line_tail;
    reg          tail_pending;
    reg  [5:0]   tail_count;
    reg  [3:0]   tail_queue;
    wire         push;
    wire         push_last;
    wire [5:0]   push_count;
    wire [3:0]   push_queue;

    // skid buffer
    reg  [7:0]   write_pointer;
    reg  [7:0]   read_pointer;
    reg  [3:0]   fill_count;
    wire [7:0]   slot_clk;
    wire [4095:0] slot_data;
    wire [87:0]  slot_control;
    reg  [511:0] head_data;
    reg  [10:0]  head_control;
    wire         load;
    wire         load_ready;
    wire         load_stalled;
    (* keep *) wire [3:0]   fill_count_ready;
    (* keep *) wire [3:0]   fill_count_stalled;
    (* keep *) wire [7:0]   read_pointer_ready;
    (* keep *) wire [7:0]   read_pointer_stalled;
    wire         tvalid_stalled;
    reg          load_q;

    // output register
    reg          tvalid_q;
    reg  [511:0] tdata_q;
    reg  [63:0]  tkeep_q;
    reg          tlast_q;
    reg  [3:0]   tdest_q;

    // Leave out a queue popped in the last two cycles while another queue is
    // ready, because its ready bits still describe the old head. When it is the
    // only one, the answer tells whether its new head may start.
    assign popped_mask = pop_select | popped_select;
    assign ready_fresh = queue_ready & ~popped_mask;
    assign offered = (ready_fresh != 16'd0) ? ready_fresh : queue_ready;

    // Choose the next queue: parked queues, then the oldest whole packet, then round robin
    assign ready_parked = offered & parked_q;
    assign ready_first = offered & queue_first;
    assign candidates = (ready_parked != 16'd0) ? ready_parked : (ready_first != 16'd0) ? ready_first : offered;
    assign candidates_above = candidates & ~((16'd2 << round_robin) - 16'd1);
    assign choice_mask = (candidates_above != 16'd0) ? candidates_above : candidates;
    assign choice = choice_mask & (~choice_mask + 16'd1);

    always @(*) begin
        choice_queue = 4'd0;
        for (choice_index = 0; choice_index < 16; choice_index = choice_index + 1) begin
            if (choice[choice_index]) begin
                choice_queue = choice_index[3:0];
            end
        end
    end

    // Request the head fragment of a queue
    // A request waits one cycle after a pop so that the answer describes the new head.
    assign nxt_free = taken_count != TAKE_DEPTH || take_nxt;
    assign continue_request = open && !park_pending && (!retry_wait || queue_ready[open_queue] || queue_paused[open_queue]);
    assign start_request = !open && (candidates != 16'd0);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            request_q <= 1'b0;
            request_queue_q <= 4'd0;
            round_robin <= 4'd15;
        end else if (!outstanding && !request_q && nxt_free && continue_request) begin
            request_q <= 1'b1;
            request_queue_q <= open_queue;
        end else if (!outstanding && !request_q && nxt_free && start_request) begin
            request_q <= 1'b1;
            request_queue_q <= choice_queue;
            round_robin <= choice_queue;
        end else begin
            request_q <= 1'b0;
        end
    end

    assign info_request = request_q;
    assign info_queue = request_queue_q;

    // Wait for the answer
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            outstanding <= 1'b0;
            outstanding_first <= 1'b0;
            outstanding_resume <= 1'b0;
        end else if (request_q) begin
            outstanding <= 1'b1;
            outstanding_first <= !open;
            outstanding_resume <= !open && parked_q[request_queue_q];
        end else if (info_valid) begin
            outstanding <= 1'b0;
        end
    end

    // Split the answer into its first line
    assign answer_ok = info_valid && info_present && info_issued && (info_ready || !outstanding_first);
    assign answer_offset = info_word[5:0];
    assign answer_length = info_word[21:12];
    assign answer_room = 7'd64 - {1'b0, answer_offset};
    assign answer_single = answer_length <= {3'd0, answer_room};
    assign answer_bytes = answer_single ? answer_length[6:0] : answer_room;
    assign unused_word = &{1'b0, info_word[63:44], info_word[39], info_word[11:6]};

    // Follow the packet across answers
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            open <= 1'b0;
            open_queue <= 4'd0;
            retry_wait <= 1'b0;
            park_pending <= 1'b0;
        end else if (answer_ok) begin
            open <= !info_word[38];
            open_queue <= request_queue_q;
            retry_wait <= 1'b0;
        end else if (info_valid && !outstanding_first && queue_paused[open_queue]) begin
            park_pending <= 1'b1;
        end else if (info_valid && !outstanding_first) begin
            retry_wait <= 1'b1;
        end else if (park_done) begin
            open <= 1'b0;
            park_pending <= 1'b0;
            retry_wait <= 1'b0;
        end
    end

    // Tell the splitter when the open packet waits for its next fragment
    assign open_waiting = open && retry_wait;

    // Pop the answered head
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            pop_q <= 1'b0;
            pop_queue_q <= 4'd0;
        end else begin
            pop_q <= answer_ok;
            pop_queue_q <= request_queue_q;
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            pop_select <= 16'd0;
            popped_select <= 16'd0;
        end else begin
            pop_select <= answer_ok ? (16'd1 << request_queue_q) : 16'd0;
            popped_select <= pop_select;
        end
    end

    assign pop = pop_q;
    assign pop_queue = pop_queue_q;

    // Keep the answered fragments until their lines start
    // Up to eight fragments are taken ahead of the one being read, so that a
    // fragment whose lines are all in gives up its ring entry at once rather
    // than when the stitcher reaches it.
    assign answer_word = {park_count[6 * request_queue_q +: 6], request_queue_q, info_index, info_word[29:22], info_word[37:30],
                          ({4'd0, answer_offset} + answer_length) > 10'd256, info_word[38], answer_offset, answer_bytes,
                          answer_length - {3'd0, answer_bytes}, answer_single, info_arrived};

    generate
        for (place = 0; place < TAKE_DEPTH; place = place + 1) begin : taken
            wire        place_clk;
            reg  [59:0] place_word;

            txg_clock_gate u_place_gate (
                .clk         (clk),
                .enable      (answer_ok && taken_write == place),
                .test_enable (scan_en),
                .gated_clk   (place_clk)
            );

            always @(posedge place_clk) begin
                place_word <= answer_word;
            end

            assign taken_word[place] = place_word;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            taken_write <= 3'd0;
            taken_read <= 3'd0;
            taken_count <= 4'd0;
            taken_resume <= 8'd0;
        end else begin
            if (answer_ok) begin
                taken_write <= taken_write + 3'd1;
            end
            if (take_nxt) begin
                taken_read <= taken_read + 3'd1;
            end
            taken_count <= take_nxt ? taken_left : taken_kept;
            taken_resume <= (taken_resume & ~(take_park ? (8'd1 << taken_read) : 8'd0))
                            | ((answer_ok && outstanding_resume && (park_count[6 * request_queue_q +: 6] != 6'd0)) ? (8'd1 << taken_write) : 8'd0);
        end
    end

    // Count both outcomes of the take, which is decided late in the cycle
    assign taken_kept = taken_count + {3'd0, answer_ok};
    assign taken_left = taken_kept - 4'd1;

    assign nxt_word = taken_word[taken_read];
    assign nxt_valid = taken_count != 4'd0;
    assign nxt_resume = taken_resume[taken_read];
    assign {nxt_park_count, nxt_queue, nxt_index, nxt_chunk0, nxt_chunk1, nxt_two, nxt_last_packet, nxt_offset, nxt_bytes,
            nxt_remaining, nxt_single, nxt_arrived} = nxt_word;

    // Count the lines taken and not yet read, which the order block adds to the
    // time that a packet offered now has before its lines are read
    assign answer_lines = ({4'd0, answer_offset} + answer_length + 10'd63) >> 6;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            backlog_lines <= 10'd0;
        end else begin
            backlog_lines <= backlog_lines + (answer_ok ? answer_lines : 10'd0) - {9'd0, issue && !cand_park};
        end
    end

    // Tell the order block when at least LAG_LINES lines wait in the buffer, the lag
    // behind the host's line stream that offers before a packet's lines are in
    // need. Until then packets go only with their lines in, and the stitcher's
    // waits build the lag; while completions come at line rate it only grows. The
    // lines waiting are counted as completion lines in less the lines that the
    // buffer dropped and the lines read.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            lines_in_count <= 12'd0;
            lines_read_count <= 12'd0;
            lag_ok <= 1'b0;
        end else begin
            lines_in_count <= lines_in_count + {11'd0, line_in} - {11'd0, line_dropped};
            lines_read_count <= lines_read_count + {11'd0, issue && !cand_park};
            lag_ok <= (lines_in_count - lines_read_count) >= LAG_LINES;
        end
    end

    // Advance to the next line
    assign more_lines = cand_valid && !cand_last_fragment && !cand_park;
    assign take_park = (!cand_valid || issue) && !more_lines && nxt_valid && nxt_resume;
    assign take_nxt = (!cand_valid || issue) && !more_lines && nxt_valid && !nxt_resume;
    assign next_line = cur_line + 3'd1;
    assign next_bytes = (cur_remaining > 10'd64) ? 7'd64 : cur_remaining[6:0];

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            cand_valid <= 1'b0;
        end else if (issue && more_lines) begin
            cand_valid <= 1'b1;
        end else if (take_park || take_nxt) begin
            cand_valid <= 1'b1;
        end else if (issue) begin
            cand_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue && more_lines) begin
            cand_address <= {next_line[2] ? cur_chunk1 : cur_chunk0, next_line[1:0]};
            cand_offset <= 6'd0;
            cand_bytes <= next_bytes;
            cand_last_fragment <= cur_remaining <= 10'd64;
            cand_last_packet <= cur_last_packet && (cur_remaining <= 10'd64);
            cand_park <= 1'b0;
            cur_line <= next_line;
            cur_remaining <= cur_remaining - {3'd0, next_bytes};
        end else if (take_park) begin
            cand_address <= {6'b111111, nxt_queue};
            cand_offset <= 6'd0;
            cand_bytes <= {1'b0, nxt_park_count};
            cand_last_fragment <= 1'b0;
            cand_last_packet <= 1'b0;
            cand_park <= 1'b1;
            cand_queue <= nxt_queue;
        end else if (take_nxt) begin
            cand_address <= {nxt_chunk0, 2'd0};
            cand_offset <= nxt_offset;
            cand_bytes <= nxt_bytes;
            cand_last_fragment <= nxt_single;
            cand_last_packet <= nxt_single && nxt_last_packet;
            cand_park <= 1'b0;
            cand_queue <= nxt_queue;
            cur_index <= nxt_index;
            cur_chunk0 <= nxt_chunk0;
            cur_chunk1 <= nxt_chunk1;
            cur_two <= nxt_two;
            cur_last_packet <= nxt_last_packet;
            cur_line <= 3'd0;
            cur_remaining <= nxt_remaining;
            cur_arrived <= nxt_arrived;
        end
    end

    assign check_address = cand_address;

    // Count the beats that the line completes
    assign issue_sum = {1'b0, packing} + cand_bytes;
    assign issue_full = issue_sum[6];
    assign issue_tail = cand_last_packet && (issue_sum[5:0] != 6'd0);
    assign issue_beats = {1'b0, issue_full} + {1'b0, issue_tail};

    // Issue the read when its line is valid and its beats have room
    assign issue = cand_valid && check_valid && !write_yield && !bubble && ({2'd0, issue_beats} <= credits);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            packing <= 6'd0;
            bubble <= 1'b0;
            read_enable_q <= 1'b0;
        end else if (issue) begin
            packing <= cand_last_packet ? 6'd0 : issue_sum[5:0];
            bubble <= issue_full && issue_tail;
            read_enable_q <= 1'b1;
        end else if (park_done) begin
            packing <= 6'd0;
            bubble <= 1'b0;
            read_enable_q <= 1'b0;
        end else begin
            bubble <= 1'b0;
            read_enable_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        read_address_q <= cand_address;
    end

    assign read_enable = read_enable_q;
    assign read_address = read_address_q;

    // Count the free beats of the skid buffer
    // A read takes its beats here, and a beat comes back a cycle after it leaves for the output register.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            credits <= 4'd8;
        end else begin
            credits <= credits - (issue ? {2'd0, issue_beats} : 4'd0) + {3'd0, load_q};
        end
    end

    // Free the ring entry of a popped fragment whose lines are all in the buffer
    // Its ring word has been read, and its tag is free, so the entry may be cut
    // again while its lines are read. A fragment popped before its lines are in
    // keeps the entry until its last line, so its tag is not taken again early.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            free_ring_q <= 1'b0;
            free_ring_index_q <= 7'd0;
        end else begin
            free_ring_q <= answer_ok && info_arrived;
            free_ring_index_q <= info_index;
        end
    end

    assign free_ring = free_ring_q;
    assign free_ring_index = free_ring_index_q;

    // Release the chunks after the last line, and the ring entry if it is still held
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            release_q <= 1'b0;
            release_index_q <= 7'd0;
            release_chunk0_q <= 8'd0;
            release_chunk1_q <= 8'd0;
            release_two_q <= 1'b0;
            release_ring_q <= 1'b0;
        end else begin
            release_q <= issue && cand_last_fragment;
            release_index_q <= cur_index;
            release_chunk0_q <= cur_chunk0;
            release_chunk1_q <= cur_chunk1;
            release_two_q <= cur_two;
            release_ring_q <= !cur_arrived;
        end
    end

    assign release_entry = release_q;
    assign release_index = release_index_q;
    assign release_chunk0 = release_chunk0_q;
    assign release_chunk1 = release_chunk1_q;
    assign release_two = release_two_q;
    assign release_ring = release_ring_q;

    // Carry the line's placement along the read pipeline
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            side_valid <= 5'd0;
        end else begin
            side_valid <= {side_valid[3:0], issue};
        end
    end

    always @(posedge clk) begin
        side_rotate <= {side_rotate[23:0], packing - cand_offset};
        side_packing <= {side_packing[23:0], packing};
        side_sum <= {side_sum[27:0], issue_sum};
        side_last <= {side_last[3:0], cand_last_packet};
        side_queue <= {side_queue[15:0], cand_queue};
    end

    assign line_rotate = side_rotate[29:24];
    assign line_packing = side_packing[29:24];
    assign line_sum = side_sum[34:28];
    assign line_last = side_last[4];
    assign line_queue = side_queue[19:16];

    assign drained = (side_valid == 5'd0) && !tail_pending && !cand_valid && !nxt_valid;

    // Park the partial beat of a paused queue
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            park_write_q <= 1'b0;
        end else if (park_write_q) begin
            park_write_q <= !park_ready;
        end else begin
            park_write_q <= park_pending && drained && (packing != 6'd0);
        end
    end

    assign park_done = (park_write_q && park_ready) || (park_pending && drained && (packing == 6'd0) && !park_write_q);

    always @(posedge clk) begin
        park_queue <= open_queue;
    end

    assign park_write = park_write_q;
    assign park_address = {6'b111111, park_queue};
    assign park_data = partial;

    // Record the parked queues
    always @(posedge clk) begin
        for (park_index = 0; park_index < 16; park_index = park_index + 1) begin
            if (!rst_sync_n) begin
                parked_q[park_index] <= 1'b0;
                park_count[6 * park_index +: 6] <= 6'd0;
            end else if (park_done && (open_queue == park_index[3:0])) begin
                parked_q[park_index] <= 1'b1;
                park_count[6 * park_index +: 6] <= packing;
            end else if (answer_ok && outstanding_resume && (request_queue_q == park_index[3:0])) begin
                parked_q[park_index] <= 1'b0;
            end
        end
    end

    assign parked = parked_q;

    // Rotate the line onto its place in the beat
    assign rotate1 = line_rotate[0] ? {read_data[503:0], read_data[511:504]} : read_data;
    assign rotate2 = line_rotate[1] ? {rotate1[495:0], rotate1[511:496]} : rotate1;
    assign rotate4 = line_rotate[2] ? {rotate2[479:0], rotate2[511:480]} : rotate2;
    assign rotate8 = line_rotate[3] ? {rotate4[447:0], rotate4[511:448]} : rotate4;
    assign rotate16 = line_rotate[4] ? {rotate8[383:0], rotate8[511:384]} : rotate8;
    assign rotated = line_rotate[5] ? {rotate16[255:0], rotate16[511:256]} : rotate16;

    // Merge it behind the partial beat
    always @(*) begin
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin
            above_packing[byte_index] = byte_index[5:0] >= line_packing;
        end
    end

    assign line_full = line_sum[6];
    assign line_tail = line_last && line_sum[6] && (line_sum[5:0] != 6'd0);
    assign merge_mask = tail_pending ? 64'd0 : above_packing;
    assign keep_mask = above_packing | {64{line_full}};

    generate
        for (slot = 0; slot < 64; slot = slot + 1) begin : bytes
            assign beat[8 * slot +: 8] = merge_mask[slot] ? rotated[8 * slot +: 8] : partial[8 * slot +: 8];
        end
    endgenerate

    txg_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (side_valid[4]),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always @(posedge partial_clk) begin
        for (partial_index = 0; partial_index < 64; partial_index = partial_index + 1) begin
            if (keep_mask[partial_index]) begin
                partial[8 * partial_index +: 8] <= rotated[8 * partial_index +: 8];
            end
        end
    end

    // Push a full beat, a packet's last beat, or the short beat that follows a full last line
    assign push = (side_valid[4] && (line_full || line_last)) || tail_pending;
    assign push_last = tail_pending || (line_last && !line_tail);
    assign push_count = tail_pending ? tail_count : (line_last && !line_full) ? line_sum[5:0] - 6'd1 : 6'd63;
    assign push_queue = tail_pending ? tail_queue : line_queue;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            tail_pending <= 1'b0;
        end else begin
            tail_pending <= side_valid[4] && line_tail;
        end
    end

    always @(posedge clk) begin
        tail_count <= line_sum[5:0] - 6'd1;
        tail_queue <= line_queue;
    end

    // Write the skid buffer
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : skid
            reg [511:0] data;
            reg [10:0]  control;
            txg_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (push && write_pointer[slot]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk[slot])
            );
            always @(posedge slot_clk[slot]) begin
                data <= beat;
                control <= {push_last, push_count, push_queue};
            end
            assign slot_data[512 * slot +: 512] = data;
            assign slot_control[11 * slot +: 11] = control;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            write_pointer <= 8'd1;
        end else if (push) begin
            write_pointer <= {write_pointer[6:0], write_pointer[7]};
        end
    end

    // Read the head of the skid buffer
    always @(*) begin
        head_data = 512'd0;
        head_control = 11'd0;
        for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin
            head_data = head_data | ({512{read_pointer[slot_index]}} & slot_data[512 * slot_index +: 512]);
            head_control = head_control | ({11{read_pointer[slot_index]}} & slot_control[11 * slot_index +: 11]);
        end
    end

    // Load the output register when it is empty or its beat is taken
    // The ready pin drives the load directly, because the beat must change at the
    // edge that transfers it. The load selects each register's input rather than
    // gating its clock, because a clock gate's enable would have to settle its
    // setup time before the edge, which the ready pin's budget does not leave.
    assign load_ready = (fill_count != 4'd0);
    assign load_stalled = (fill_count != 4'd0) && !tvalid_q;
    assign load = tx_tready ? load_ready : load_stalled;

    // Prepare the next fill count and read pointer for either value of the ready pin
    // The ready pin arrives late in the cycle, so it only selects between these
    // values in front of the registers. The values are kept nets, because synthesis
    // would otherwise fold the pin back into the count's adder and hang the read
    // pointer on the load's buffer tree to the output register.
    assign fill_count_ready = fill_count + {3'd0, push} - {3'd0, load_ready};
    assign fill_count_stalled = fill_count + {3'd0, push} - {3'd0, load_stalled};
    assign read_pointer_ready = load_ready ? {read_pointer[6:0], read_pointer[7]} : read_pointer;
    assign read_pointer_stalled = load_stalled ? {read_pointer[6:0], read_pointer[7]} : read_pointer;
    assign tvalid_stalled = (fill_count != 4'd0) || tvalid_q;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            read_pointer <= 8'd1;
            fill_count <= 4'd0;
            load_q <= 1'b0;
            tvalid_q <= 1'b0;
        end else begin
            read_pointer <= tx_tready ? read_pointer_ready : read_pointer_stalled;
            fill_count <= tx_tready ? fill_count_ready : fill_count_stalled;
            load_q <= load;
            tvalid_q <= tx_tready ? load_ready : tvalid_stalled;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            tdata_q <= head_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            tkeep_q <= 64'd0;
            tlast_q <= 1'b0;
            tdest_q <= 4'd0;
        end else if (load) begin
            for (keep_index = 0; keep_index < 64; keep_index = keep_index + 1) begin
                tkeep_q[keep_index] <= !head_control[10] || (keep_index[5:0] <= head_control[9:4]);
            end
            tlast_q <= head_control[10];
            tdest_q <= head_control[3:0];
        end
    end

    assign tx_tvalid = tvalid_q;
    assign tx_tdata = tdata_q;
    assign tx_tkeep = tkeep_q;
    assign tx_tlast = tlast_q;
    assign tx_tdest = tdest_q;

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

    // Check the skid buffer, the aligner and the answers
    always @(posedge clk) begin
        if (checking && rst_sync_n && push) begin
            assert ((fill_count != 4'd8) || load);
        end
        if (checking && rst_sync_n && tail_pending) begin
            assert (!side_valid[4]);
        end
        if (checking && rst_sync_n && answer_ok) begin
            assert ((taken_count != TAKE_DEPTH) && (info_word[43:40] == request_queue_q));
        end
    end

endmodule
