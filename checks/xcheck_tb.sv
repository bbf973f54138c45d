// Unknown control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_PERIOD = 0.943;
    localparam real EVENT_PERIOD = 2.0;
    localparam int CYCLES = 800;
    localparam logic [51:0] FAULT_PAGE = 52'h0badc;

    logic clk = 1'b0;
    logic ev_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ev_rst_n = 1'b0;
    logic desc_valid = 1'b0;
    logic [255:0] desc_data = '0;
    logic ats_req_ready = 1'b0;
    logic ats_rsp_valid = 1'b0;
    logic [63:0] ats_rsp_data = '0;
    logic rd_req_ready = 1'b0;
    logic cpl_valid = 1'b0;
    logic [7:0] cpl_tag = '0;
    logic [2:0] cpl_line = '0;
    logic [511:0] cpl_data = '0;
    logic tx_tready = 1'b0;
    logic evt_out_ready = 1'b0;
    logic evt_in_valid = 1'b0;
    logic [15:0] evt_in_data = '0;

    wire desc_ready;
    wire [15:0] desc_pause;
    wire ats_req_valid;
    wire [95:0] ats_req_data;
    wire rd_req_valid;
    wire [127:0] rd_req_data;
    wire tx_tvalid;
    wire [511:0] tx_tdata;
    wire [63:0] tx_tkeep;
    wire tx_tlast;
    wire [3:0] tx_tdest;
    wire evt_out_valid;
    wire [63:0] evt_out_data;
    wire evt_in_ready;
    wire [15:0] scan_out;

    always #(CORE_PERIOD / 2) clk = ~clk;
    always #(EVENT_PERIOD / 2) ev_clk = ~ev_clk;

    txg dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ev_clk        (ev_clk),
        .ev_rst_n      (ev_rst_n),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_data     (desc_data),
        .desc_pause    (desc_pause),
        .ats_req_valid (ats_req_valid),
        .ats_req_ready (ats_req_ready),
        .ats_req_data  (ats_req_data),
        .ats_rsp_valid (ats_rsp_valid),
        .ats_rsp_data  (ats_rsp_data),
        .rd_req_valid  (rd_req_valid),
        .rd_req_ready  (rd_req_ready),
        .rd_req_data   (rd_req_data),
        .cpl_valid     (cpl_valid),
        .cpl_tag       (cpl_tag),
        .cpl_line      (cpl_line),
        .cpl_data      (cpl_data),
        .tx_tvalid     (tx_tvalid),
        .tx_tready     (tx_tready),
        .tx_tdata      (tx_tdata),
        .tx_tkeep      (tx_tkeep),
        .tx_tlast      (tx_tlast),
        .tx_tdest      (tx_tdest),
        .evt_out_valid (evt_out_valid),
        .evt_out_ready (evt_out_ready),
        .evt_out_data  (evt_out_data),
        .evt_in_valid  (evt_in_valid),
        .evt_in_ready  (evt_in_ready),
        .evt_in_data   (evt_in_data),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // Unknown counts per control output
    localparam int OUTPUTS = 10;
    string names [OUTPUTS] = '{"desc_ready", "desc_pause", "ats_req_valid", "rd_req_valid", "tx_tvalid",
                               "tx_tlast", "tx_tkeep", "tx_tdest", "evt_out_valid", "evt_in_ready"};
    int unknown [OUTPUTS];
    int samples [OUTPUTS];
    bit checking = 0;

    // Sample the core outputs between edges
    always @(negedge clk) begin
        if (checking) begin
            logic known [8];
            known = '{!$isunknown(desc_ready), !$isunknown(desc_pause), !$isunknown(ats_req_valid),
                      !$isunknown(rd_req_valid), !$isunknown(tx_tvalid), !$isunknown(tx_tlast),
                      !$isunknown(tx_tkeep), !$isunknown(tx_tdest)};
            for (int index = 0; index < 8; index++) begin
                samples[index]++;
                if (!known[index]) begin
                    unknown[index]++;
                end
            end
        end
    end

    // Sample the event outputs between edges
    always @(negedge ev_clk) begin
        if (checking) begin
            samples[8]++;
            samples[9]++;
            if ($isunknown(evt_out_valid)) begin
                unknown[8]++;
            end
            if ($isunknown(evt_in_ready)) begin
                unknown[9]++;
            end
        end
    end

    // Answer translation requests four cycles later, faulting one page once
    logic [95:0] ats_pending [$];
    int ats_wait = 0;
    bit faulted = 0;
    always @(posedge clk) begin
        ats_rsp_valid <= 1'b0;
        ats_req_ready <= rst_n;
        if (ats_req_valid === 1'b1 && ats_req_ready) begin
            ats_pending.push_back(ats_req_data);
        end
        if (ats_pending.size() > 0 && ++ats_wait >= 4) begin
            logic [95:0] request;
            request = ats_pending.pop_front();
            ats_wait = 0;
            ats_rsp_valid <= 1'b1;
            ats_rsp_data <= '0;
            ats_rsp_data[45:0] <= {request[45:0] + 46'h100};
            ats_rsp_data[50:46] <= request[77:73];
            if (request[51:0] == FAULT_PAGE && !faulted) begin
                ats_rsp_data[51] <= 1'b1;
                faulted = 1;
            end
        end
    end

    // Return every line of a read eight cycles later, one line a cycle
    logic [10:0] lines [$];
    int read_wait = 0;
    always @(posedge clk) begin
        cpl_valid <= 1'b0;
        rd_req_ready <= rst_n;
        if (rd_req_valid === 1'b1 && rd_req_ready) begin
            int count;
            count = (rd_req_data[5:0] + rd_req_data[73:64] + 63) >> 6;
            for (int line = 0; line < count; line++) begin
                lines.push_back({rd_req_data[81:74], 3'(line)});
            end
        end
        if (lines.size() > 0 && ++read_wait >= 8) begin
            logic [10:0] next;
            next = lines.pop_front();
            cpl_valid <= 1'b1;
            cpl_tag <= next[10:3];
            cpl_line <= next[2:0];
            cpl_data <= {16{next, 21'h1a2b3}};
        end
    end

    // Hold the payload stream back every seventh cycle
    int cycle = 0;
    always @(posedge clk) begin
        cycle++;
        tx_tready <= rst_n && (cycle % 7 != 0);
    end

    // Take each event and resume its queue ten event cycles later
    int events = 0;
    int resume_wait = -1;
    logic [3:0] resume_queue;
    always @(posedge ev_clk) begin
        evt_out_ready <= ev_rst_n;
        if (evt_out_valid === 1'b1 && evt_out_ready) begin
            events++;
            resume_queue = evt_out_data[55:52];
            resume_wait = 10;
        end
        if (evt_in_valid && evt_in_ready === 1'b1) begin
            evt_in_valid <= 1'b0;
        end
        if (resume_wait > 0) begin
            resume_wait--;
        end else if (resume_wait == 0) begin
            evt_in_valid <= 1'b1;
            evt_in_data <= {12'd0, resume_queue};
            resume_wait = -1;
        end
    end

    // Send one descriptor beat
    task automatic send(input logic [255:0] beat);
        desc_valid <= 1'b1;
        desc_data <= beat;
        do @(posedge clk); while (desc_ready !== 1'b1);
        desc_valid <= 1'b0;
        desc_data <= '0;
    endtask

    // Build a scatter-gather entry
    function automatic logic [255:0] entry(input logic [63:0] address, input logic [15:0] length,
                                            input logic [3:0] queue);
        logic [255:0] beat;
        beat = '0;
        beat[63:0] = address;
        beat[79:64] = length;
        beat[83:80] = queue;
        beat[84] = 1'b1;
        return beat;
    endfunction

    int tx_beats = 0;
    always @(posedge clk) begin
        if (tx_tvalid === 1'b1 && tx_tready) begin
            tx_beats++;
        end
    end

    initial begin
        int failed;
        logic [255:0] write;

        // Hold both resets for 40 ns, longer than the specified 32 ns
        $display("xcheck: resets low for 40 ns");
        #40;
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ev_clk);
        ev_rst_n = 1'b1;
        checking = 1;
        $display("xcheck: resets released, checking the control outputs");

        // Idle
        repeat (100) @(posedge clk);
        $display("xcheck: idle done, sending a register write and three entries");

        // Write the requester ID, then entries on three queues, one of them faulting
        write = '0;
        write[255:254] = 2'd1;
        write[95:64] = 32'h0000_0101;
        send(write);
        send(entry(64'h0000_0000_1234_5000, 16'd1024, 4'd3));
        send(entry({FAULT_PAGE, 12'h000}, 16'd256, 4'd5));
        send(entry(64'h0000_0000_0777_7040, 16'd200, 4'd9));

        // Run traffic to the end
        repeat (CYCLES - 100) @(posedge clk);
        checking = 0;
        $display("xcheck: %0d payload beats, %0d events, %0d core cycles checked", tx_beats, events, samples[0]);

        // Report each control output
        failed = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] == 0 && samples[index] > 0) begin
                $display("PASS xcheck_%0s known in all %0d samples after reset", names[index], samples[index]);
            end else begin
                $display("FAIL xcheck_%0s unknown in %0d of %0d samples after reset", names[index], unknown[index], samples[index]);
                failed++;
            end
        end
        $display("xcheck: %0d failed", failed);
        if (failed > 0) begin
            $error("control outputs unknown after reset");
        end
        $finish;
    end

endmodule
