// Event port crossing

module txg_event (
    // core side
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        event_valid,
    output wire        event_ready,
    input  wire [3:0]  event_queue,
    input  wire [51:0] event_page,
    output reg         resume_valid,
    output reg  [3:0]  resume_queue,
    output wire        event_link_reset,

    // event side
    input  wire        ev_clk,
    input  wire        ev_rst_sync_n,
    output reg         evt_out_valid,
    input  wire        evt_out_ready,
    output reg  [63:0] evt_out_data,
    input  wire        evt_in_valid,
    output reg         evt_in_ready,
    input  wire [3:0]  evt_in_data
);

    // resets seen across
    wire        event_reset_seen_n;
    wire        core_reset_seen_n;
    reg  [9:0]  core_reset_history;
    reg  [3:0]  event_reset_history;
    wire        core_clear;
    wire        core_writer_clear;
    wire        event_clear;
    wire        event_writer_clear;

    // event queue, written on the core side
    reg  [55:0] event_slot [0:3];
    reg  [2:0]  event_write;
    reg  [2:0]  event_write_gray_reg;
    wire [2:0]  event_write_seen;
    reg  [2:0]  event_read;
    reg  [2:0]  event_read_gray_reg;
    wire [2:0]  event_read_seen;
    wire [2:0]  event_read_seen_binary;
    wire        event_empty;
    wire        event_load;

    // resume queue, written on the event side
    reg  [3:0]  resume_slot [0:3];
    reg  [2:0]  resume_write;
    reg  [2:0]  resume_write_gray_reg;
    wire [2:0]  resume_write_seen;
    reg  [2:0]  resume_read;
    reg  [2:0]  resume_read_gray_reg;
    wire [2:0]  resume_read_seen;
    wire [2:0]  resume_read_seen_binary;
    wire [2:0]  resume_used;
    wire        resume_empty;
    reg         command_valid;
    reg  [3:0]  command_queue;
    wire        command_accept;

    wire [2:0]  event_write_next;
    wire [2:0]  event_read_next;
    wire [2:0]  resume_write_next;
    wire [2:0]  resume_read_next;

    genvar b;

    // Step the pointers
    assign event_write_next = event_write + 3'd1;
    assign event_read_next = event_read + 3'd1;
    assign resume_write_next = resume_write + 3'd1;
    assign resume_read_next = resume_read + 3'd1;

    // Tell each side when the other is in reset
    txg_sync u_event_reset_to_core (
        .clk (clk),
        .d   (ev_rst_sync_n),
        .q   (event_reset_seen_n)
    );

    txg_sync u_core_reset_to_event (
        .clk (ev_clk),
        .d   (rst_sync_n),
        .q   (core_reset_seen_n)
    );

    assign event_link_reset = !event_reset_seen_n;

    // Clear a writer's pointer only once its reset has lasted long enough for the
    // other side to see that reset, so that the reader never samples the pointer
    // jumping back to zero while it is still running.
    always @(posedge clk) begin
        core_reset_history <= {core_reset_history[8:0], rst_sync_n};
    end

    always @(posedge ev_clk) begin
        event_reset_history <= {event_reset_history[2:0], ev_rst_sync_n};
    end

    assign core_clear = !rst_sync_n || event_link_reset;
    assign core_writer_clear = core_reset_history == 10'd0 || event_link_reset;
    assign event_clear = !ev_rst_sync_n || !core_reset_seen_n;
    assign event_writer_clear = event_reset_history == 4'd0 || !core_reset_seen_n;

    // Write events on the core side
    assign event_read_seen_binary = {event_read_seen[2], event_read_seen[2] ^ event_read_seen[1], event_read_seen[2] ^ event_read_seen[1] ^ event_read_seen[0]};
    assign event_ready = !core_writer_clear && !core_clear && (event_write - event_read_seen_binary) != 3'd4;

    always @(posedge clk) begin
        if (event_valid && event_ready) begin
            event_slot[event_write[1:0]] <= {event_queue, event_page};
        end
    end

    always @(posedge clk) begin
        if (core_writer_clear) begin
            event_write <= 3'd0;
            event_write_gray_reg <= 3'd0;
        end else if (event_valid && event_ready) begin
            event_write <= event_write_next;
            event_write_gray_reg <= event_write_next ^ {1'b0, event_write_next[2:1]};
        end
    end

    // Pass the pointers across
    generate
        for (b = 0; b < 3; b = b + 1) begin : pointer
            txg_sync u_event_write (
                .clk (ev_clk),
                .d   (event_write_gray_reg[b]),
                .q   (event_write_seen[b])
            );

            txg_sync u_event_read (
                .clk (clk),
                .d   (event_read_gray_reg[b]),
                .q   (event_read_seen[b])
            );

            txg_sync u_resume_write (
                .clk (clk),
                .d   (resume_write_gray_reg[b]),
                .q   (resume_write_seen[b])
            );

            txg_sync u_resume_read (
                .clk (ev_clk),
                .d   (resume_read_gray_reg[b]),
                .q   (resume_read_seen[b])
            );
        end
    endgenerate

    // Offer events on the event side
    assign event_empty = (event_read ^ {1'b0, event_read[2:1]}) == event_write_seen;
    assign event_load = !event_empty && (!evt_out_valid || evt_out_ready);

    always @(posedge ev_clk) begin
        if (event_clear) begin
            event_read <= 3'd0;
            event_read_gray_reg <= 3'd0;
            evt_out_valid <= 1'b0;
        end else begin
            if (event_load) begin
                event_read <= event_read_next;
                event_read_gray_reg <= event_read_next ^ {1'b0, event_read_next[2:1]};
                evt_out_valid <= 1'b1;
            end else if (evt_out_ready) begin
                evt_out_valid <= 1'b0;
            end
        end
    end

    always @(posedge ev_clk) begin
        if (event_load) begin
            evt_out_data <= {8'd0, event_slot[event_read[1:0]]};
        end
    end

    // Take resume commands on the event side
    assign command_accept = evt_in_valid && evt_in_ready;
    assign resume_read_seen_binary = {resume_read_seen[2], resume_read_seen[2] ^ resume_read_seen[1], resume_read_seen[2] ^ resume_read_seen[1] ^ resume_read_seen[0]};
    assign resume_used = resume_write - resume_read_seen_binary + {2'd0, command_valid} + {2'd0, command_accept};

    always @(posedge ev_clk) begin
        if (event_clear) begin
            command_valid <= 1'b0;
            evt_in_ready <= 1'b0;
        end else begin
            command_valid <= command_accept;
            evt_in_ready <= !event_writer_clear && resume_used <= 3'd2;
        end
    end

    always @(posedge ev_clk) begin
        command_queue <= evt_in_data;
    end

    always @(posedge ev_clk) begin
        if (command_valid && !event_writer_clear) begin
            resume_slot[resume_write[1:0]] <= command_queue;
        end
    end

    always @(posedge ev_clk) begin
        if (event_writer_clear) begin
            resume_write <= 3'd0;
            resume_write_gray_reg <= 3'd0;
        end else if (command_valid) begin
            resume_write <= resume_write_next;
            resume_write_gray_reg <= resume_write_next ^ {1'b0, resume_write_next[2:1]};
        end
    end

    // Hand resumes to the core side
    assign resume_empty = (resume_read ^ {1'b0, resume_read[2:1]}) == resume_write_seen;

    always @(posedge clk) begin
        if (core_clear) begin
            resume_read <= 3'd0;
            resume_read_gray_reg <= 3'd0;
            resume_valid <= 1'b0;
        end else begin
            resume_valid <= !resume_empty;
            if (!resume_empty) begin
                resume_read <= resume_read_next;
                resume_read_gray_reg <= resume_read_next ^ {1'b0, resume_read_next[2:1]};
            end
        end
    end

    always @(posedge clk) begin
        if (!resume_empty) begin
            resume_queue <= resume_slot[resume_read[1:0]];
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

    // Check that no queue overflows
    always @(posedge clk) begin
        if (checking && !core_clear) begin
            assert (!(event_valid && event_ready && (event_write - event_read_seen_binary) == 3'd4));
        end
    end

endmodule
