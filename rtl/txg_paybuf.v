// Payload buffer

module txg_paybuf (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // completions
    input  wire         cpl_valid,
    input  wire [7:0]   cpl_tag,
    input  wire [2:0]   cpl_line,
    input  wire [511:0] cpl_data,
    output wire         line_in,
    output wire         line_dropped,

    // tag allocation
    input  wire         tag_write,
    input  wire [7:0]   tag_write_tag,
    input  wire [7:0]   tag_write_chunk0,
    input  wire [7:0]   tag_write_chunk1,
    input  wire [3:0]   tag_write_lines,
    output wire         tag_free,
    output wire [7:0]   tag_free_tag,
    input  wire         read_sent,
    input  wire [7:0]   read_sent_tag,

    // stitcher reads
    input  wire         read_enable,
    input  wire [9:0]   read_address,
    output wire [511:0] read_data,
    input  wire [9:0]   check_address,
    output wire         check_valid,
    output wire         write_yield,

    // stitcher parking writes
    input  wire         park_write,
    output wire         park_ready,
    input  wire [9:0]   park_address,
    input  wire [511:0] park_data
);

    genvar slice;
    integer tag_index;
    integer free_slot;
    integer busy_slot;
    integer state_slot;
    integer field_slot;
    integer age_slot;
    integer age_other;
    integer schedule_index;
    integer schedule_other;
    integer line_index;

    // completion input registers
    reg          cpl_valid_q;
    reg  [7:0]   cpl_tag_q;
    reg  [2:0]   cpl_line_q;

    // tag state
    reg  [511:0] tag_count;
    reg  [127:0] tag_parity;
    reg  [127:0] tag_sent;
    reg          tag_free_q;
    reg  [7:0]   tag_free_tag_q;
    wire [63:0]  tag_word0;
    wire [63:0]  tag_word1;
    wire [63:0]  tag_word;

    // tag lookup stage
    reg          lookup_valid;
    reg  [2:0]   lookup_slot;
    reg  [7:0]   lookup_tag;
    reg  [2:0]   lookup_line;
    reg          lookup_sent;
    wire [6:0]   lookup_index;
    wire [3:0]   lookup_count;
    wire         lookup_live;
    wire [7:0]   lookup_chunk;
    wire [1:0]   lookup_group;

    // write queue
    reg  [7:0]   slot_busy;
    reg  [7:0]   slot_queued;
    reg  [63:0]  slot_chunk;
    reg  [31:0]  slot_group;
    reg  [63:0]  slot_older;
    reg  [7:0]   cpl_pick;
    wire [7:0]   fill;
    wire [7:0]   entering;
    wire         park_accept;
    wire [1:0]   park_group;
    reg  [3:0]   busy_count;

    // scheduler
    wire [1:0]   read_group_index;
    wire [3:0]   read_group;
    reg  [31:0]  eligible;
    reg  [31:0]  pick;
    reg  [3:0]   write_group;
    reg  [31:0]  write_address;
    reg  [31:0]  write_slot;
    wire [7:0]   retire;
    wire [3:0]   mem_enable;
    wire [31:0]  mem_address;

    // line valid bits, one bank per group indexed by chunk
    reg  [1023:0] line_valid;
    reg  [3:0]   retire_group;
    reg  [31:0]  retire_chunk;
    wire [1:0]   check_group;

    // read return
    reg          read_stage1;
    reg          read_stage2;
    reg          read_stage3;
    wire [511:0] slice_data;
    wire         return_clk;
    reg  [511:0] read_data_q;

    // Register the completion controls next to their pins
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            cpl_valid_q <= 1'b0;
        end else begin
            cpl_valid_q <= cpl_valid;
        end
    end

    always @(posedge clk) begin
        cpl_tag_q <= cpl_tag;
        cpl_line_q <= cpl_line;
    end

    // Check that the tag is live and the line is inside its read
    assign lookup_index = lookup_tag[6:0];
    assign lookup_count = tag_count[4 * lookup_index +: 4];
    assign lookup_live = lookup_valid && lookup_sent && (lookup_count != 4'd0) && (tag_parity[lookup_index] == lookup_tag[7]) && ({1'b0, lookup_line} < tag_word[19:16]);

    // Note which ring indices have a read outstanding at the host
    // A bit rises one edge after the read's transfer and falls at the tag's next
    // write or one edge after its last line, where the line count already drops
    // any later line. A line is judged by the bit at its own arrival edge, so a
    // line that comes before or with its read's transfer is dropped.
    always @(posedge clk) begin
        for (tag_index = 0; tag_index < 128; tag_index = tag_index + 1) begin
            if (!rst_sync_n) begin
                tag_sent[tag_index] <= 1'b0;
            end else if (read_sent && (read_sent_tag[6:0] == tag_index[6:0])) begin
                tag_sent[tag_index] <= 1'b1;
            end else if (tag_write && (tag_write_tag[6:0] == tag_index[6:0])) begin
                tag_sent[tag_index] <= 1'b0;
            end else if (tag_free_q && (tag_free_tag_q[6:0] == tag_index[6:0])) begin
                tag_sent[tag_index] <= 1'b0;
            end
        end
    end

    // Count the lines still expected per ring index
    // Only one parity of a ring index is live at a time, because a ring entry is reallocated only after all its lines were read.
    always @(posedge clk) begin
        for (tag_index = 0; tag_index < 128; tag_index = tag_index + 1) begin
            if (!rst_sync_n) begin
                tag_count[4 * tag_index +: 4] <= 4'd0;
            end else if (tag_write && (tag_write_tag[6:0] == tag_index[6:0])) begin
                tag_count[4 * tag_index +: 4] <= tag_write_lines;
            end else if (lookup_live && (lookup_index == tag_index[6:0])) begin
                tag_count[4 * tag_index +: 4] <= lookup_count - 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (tag_write) begin
            tag_parity[tag_write_tag[6:0]] <= tag_write_tag[7];
        end
    end

    // Report the last line of a tag
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            tag_free_q <= 1'b0;
        end else begin
            tag_free_q <= lookup_live && (lookup_count == 4'd1);
        end
    end

    always @(posedge clk) begin
        tag_free_tag_q <= lookup_tag;
    end

    assign tag_free = tag_free_q;
    assign tag_free_tag = tag_free_tag_q;

    // Keep the tag words, one table per tag parity
    txg_regfile_128x64 u_tag_mem0 (
        .clk           (clk),
        .write_enable  (tag_write && !tag_write_tag[7]),
        .write_address (tag_write_tag[6:0]),
        .write_data    ({44'd0, tag_write_lines, tag_write_chunk1, tag_write_chunk0}),
        .read_enable   (cpl_valid_q),
        .read_address  (cpl_tag_q[6:0]),
        .read_data     (tag_word0)
    );

    txg_regfile_128x64 u_tag_mem1 (
        .clk           (clk),
        .write_enable  (tag_write && tag_write_tag[7]),
        .write_address (tag_write_tag[6:0]),
        .write_data    ({44'd0, tag_write_lines, tag_write_chunk1, tag_write_chunk0}),
        .read_enable   (cpl_valid_q),
        .read_address  (cpl_tag_q[6:0]),
        .read_data     (tag_word1)
    );

    // Pick a free slot, slot 7 last
    always @(*) begin
        cpl_pick = 8'd0;
        for (free_slot = 6; free_slot >= 0; free_slot = free_slot - 1) begin
            if (!slot_busy[free_slot]) begin
                cpl_pick = 8'd1 << free_slot;
            end
        end
        if ((cpl_pick == 8'd0) && !slot_busy[7]) begin
            cpl_pick = 8'h80;
        end
    end

    // Fill a slot with every line, and free it again if the lookup drops the line
    assign fill[6:0] = {7{cpl_valid_q}} & cpl_pick[6:0];
    assign park_accept = park_write && park_ready;
    assign fill[7] = (cpl_valid_q && cpl_pick[7]) || park_accept;
    assign entering = ({8{cpl_valid_q}} & cpl_pick) | {park_accept, 7'd0};

    // Count the busy slots
    always @(*) begin
        busy_count = 4'd0;
        for (busy_slot = 0; busy_slot < 8; busy_slot = busy_slot + 1) begin
            busy_count = busy_count + {3'd0, slot_busy[busy_slot]};
        end
    end

    assign write_yield = busy_count >= 4'd6;
    assign park_ready = !slot_busy[7] && !(cpl_valid_q && cpl_pick[7]) && (busy_count <= 4'd4);

    // Hold the slot of a line during its tag lookup
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= cpl_valid_q;
        end
    end

    always @(posedge clk) begin
        lookup_slot <= {cpl_pick[7] | cpl_pick[6] | cpl_pick[5] | cpl_pick[4], cpl_pick[7] | cpl_pick[6] | cpl_pick[3] | cpl_pick[2], cpl_pick[7] | cpl_pick[5] | cpl_pick[3] | cpl_pick[1]};
        lookup_tag <= cpl_tag_q;
        lookup_line <= cpl_line_q;
        lookup_sent <= tag_sent[cpl_tag_q[6:0]];
    end

    // Compute the line address
    assign tag_word = lookup_tag[7] ? tag_word1 : tag_word0;
    assign lookup_chunk = lookup_line[2] ? tag_word[15:8] : tag_word[7:0];
    assign lookup_group = lookup_line[1:0] + lookup_chunk[1:0];
    assign park_group = park_address[1:0] + park_address[3:2];

    // Track the slots
    always @(posedge clk) begin
        for (state_slot = 0; state_slot < 8; state_slot = state_slot + 1) begin
            if (!rst_sync_n) begin
                slot_busy[state_slot] <= 1'b0;
                slot_queued[state_slot] <= 1'b0;
            end else if (entering[state_slot]) begin
                slot_busy[state_slot] <= 1'b1;
                slot_queued[state_slot] <= park_accept && (state_slot == 7);
            end else if (retire[state_slot]) begin
                slot_busy[state_slot] <= 1'b0;
                slot_queued[state_slot] <= 1'b0;
            end else if (lookup_valid && (lookup_slot == state_slot[2:0])) begin
                slot_busy[state_slot] <= lookup_live;
                slot_queued[state_slot] <= lookup_live;
            end
        end
    end

    always @(posedge clk) begin
        for (field_slot = 0; field_slot < 8; field_slot = field_slot + 1) begin
            if (park_accept && (field_slot == 7)) begin
                slot_chunk[8 * field_slot +: 8] <= park_address[9:2];
                slot_group[4 * field_slot +: 4] <= 4'd1 << park_group;
            end else if (lookup_valid && (lookup_slot == field_slot[2:0])) begin
                slot_chunk[8 * field_slot +: 8] <= lookup_chunk;
                slot_group[4 * field_slot +: 4] <= 4'd1 << lookup_group;
            end
        end
    end

    // Order the slots by age
    // A line entering a slot is younger than every line already queued; a parking line is younger than a completion entering with it.
    always @(posedge clk) begin
        for (age_slot = 0; age_slot < 8; age_slot = age_slot + 1) begin
            for (age_other = 0; age_other < 8; age_other = age_other + 1) begin
                if (!rst_sync_n) begin
                    slot_older[8 * age_slot + age_other] <= 1'b0;
                end else if (entering[age_other] && (age_other != age_slot)) begin
                    slot_older[8 * age_slot + age_other] <= !entering[age_slot] || (age_other == 7);
                end else if (entering[age_slot]) begin
                    slot_older[8 * age_slot + age_other] <= 1'b0;
                end
            end
        end
    end

    // Block the group that the stitcher reads
    assign read_group_index = read_address[1:0] + read_address[3:2];
    assign read_group = {4{read_enable}} & (4'd1 << read_group_index);

    // Pick the oldest line of every other group
    always @(*) begin
        for (schedule_index = 0; schedule_index < 4; schedule_index = schedule_index + 1) begin
            for (schedule_other = 0; schedule_other < 8; schedule_other = schedule_other + 1) begin
                eligible[8 * schedule_index + schedule_other] = slot_queued[schedule_other] && slot_group[4 * schedule_other + schedule_index] && !read_group[schedule_index];
            end
        end
        for (schedule_index = 0; schedule_index < 32; schedule_index = schedule_index + 1) begin
            pick[schedule_index] = eligible[schedule_index];
            for (schedule_other = 0; schedule_other < 8; schedule_other = schedule_other + 1) begin
                if (eligible[8 * (schedule_index / 8) + schedule_other] && slot_older[8 * schedule_other + schedule_index % 8]) begin
                    pick[schedule_index] = 1'b0;
                end
            end
        end
        write_address = 32'd0;
        for (schedule_index = 0; schedule_index < 4; schedule_index = schedule_index + 1) begin
            write_group[schedule_index] = |eligible[8 * schedule_index +: 8];
            write_slot[8 * schedule_index +: 8] = pick[8 * schedule_index +: 8];
            for (schedule_other = 0; schedule_other < 8; schedule_other = schedule_other + 1) begin
                write_address[8 * schedule_index +: 8] = write_address[8 * schedule_index +: 8] | ({8{pick[8 * schedule_index + schedule_other]}} & slot_chunk[8 * schedule_other +: 8]);
            end
        end
    end

    assign retire = pick[7:0] | pick[15:8] | pick[23:16] | pick[31:24];
    assign mem_enable = write_group | read_group;
    assign mem_address[7:0] = write_group[0] ? write_address[7:0] : read_address[9:2];
    assign mem_address[15:8] = write_group[1] ? write_address[15:8] : read_address[9:2];
    assign mem_address[23:16] = write_group[2] ? write_address[23:16] : read_address[9:2];
    assign mem_address[31:24] = write_group[3] ? write_address[31:24] : read_address[9:2];

    // Set a line valid as its write retires into the macro
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            retire_group <= 4'd0;
        end else begin
            retire_group <= write_group;
        end
    end

    always @(posedge clk) begin
        retire_chunk <= write_address;
    end

    // Clear a line valid as the stitcher reads it
    always @(posedge clk) begin
        for (line_index = 0; line_index < 1024; line_index = line_index + 1) begin
            if (!rst_sync_n) begin
                line_valid[line_index] <= 1'b0;
            end else if (retire_group[line_index / 256] && (retire_chunk[8 * (line_index / 256) +: 8] == line_index[7:0])) begin
                line_valid[line_index] <= 1'b1;
            end else if (read_group[line_index / 256] && (read_address[9:2] == line_index[7:0])) begin
                line_valid[line_index] <= 1'b0;
            end
        end
    end

    assign check_group = check_address[1:0] + check_address[3:2];
    assign check_valid = line_valid[{check_group, check_address[9:2]}];

    // Place the byte-lane slices
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : slice_lanes
            txg_paybuf_slice u_slice (
                .clk         (clk),
                .rst_sync_n  (rst_sync_n),
                .scan_en     (scan_en),
                .cpl_data    (cpl_data[128 * slice +: 128]),
                .fill        (fill),
                .park_fill   (park_accept),
                .park_data   (park_data[128 * slice +: 128]),
                .mem_enable  (mem_enable),
                .mem_write   (write_group),
                .mem_address (mem_address),
                .write_slot  (write_slot),
                .read_group  (read_group),
                .read_data   (slice_data[128 * slice +: 128])
            );
        end
    endgenerate

    // Register the line at the centre edge
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            read_stage3 <= 1'b0;
        end else begin
            read_stage1 <= read_enable;
            read_stage2 <= read_stage1;
            read_stage3 <= read_stage2;
        end
    end

    txg_clock_gate u_return_gate (
        .clk         (clk),
        .enable      (read_stage3),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
    );

    always @(posedge return_clk) begin
        read_data_q <= slice_data;
    end

    assign read_data = read_data_q;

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

    // Check the queue and the words of live tags
    always @(posedge clk) begin
        if (checking && rst_sync_n && cpl_valid_q) begin
            assert (cpl_pick != 8'd0);
        end
        if (checking && rst_sync_n && tag_write) begin
            assert (tag_count[4 * tag_write_tag[6:0] +: 4] == 4'd0);
        end
        if (checking && rst_sync_n && lookup_valid && lookup_sent && lookup_count != 4'd0 && tag_parity[lookup_index] == lookup_tag[7]) begin
            assert (tag_word[63:20] == 44'd0);
        end
    end

    // Report each completion line, and one cycle later each line that the lookup
    // dropped: a stray tag, a line number past its read's lines, or a line before
    // any read was sent, such as one sampled at the edge that ends a core reset
    assign line_in = cpl_valid_q;
    assign line_dropped = lookup_valid && !lookup_live;

endmodule
