// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int PATTERN = 256;
    localparam real PERIOD_NS = 10.0;

    logic clk = 1'b0;
    logic ev_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    int length [CHAINS];
    bit invert [CHAINS];
    bit history [CHAINS][$];
    int errors [CHAINS];
    int compared [CHAINS];
    int longest = 0;
    int seed = 1;

    // Shift clocks, both at 100 MHz
    always #(PERIOD_NS / 2) clk = ~clk;
    always #(PERIOD_NS / 2) ev_clk = ~ev_clk;

    // Netlist in shift mode, every other input held low
    txg dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .ev_clk        (ev_clk),
        .ev_rst_n      (1'b1),
        .desc_valid    (1'b0),
        .desc_ready    (),
        .desc_data     (256'd0),
        .desc_pause    (),
        .ats_req_valid (),
        .ats_req_ready (1'b0),
        .ats_req_data  (),
        .ats_rsp_valid (1'b0),
        .ats_rsp_data  (64'd0),
        .rd_req_valid  (),
        .rd_req_ready  (1'b0),
        .rd_req_data   (),
        .cpl_valid     (1'b0),
        .cpl_tag       (8'd0),
        .cpl_line      (3'd0),
        .cpl_data      (512'd0),
        .tx_tvalid     (),
        .tx_tready     (1'b0),
        .tx_tdata      (),
        .tx_tkeep      (),
        .tx_tlast      (),
        .tx_tdest      (),
        .evt_out_valid (),
        .evt_out_ready (1'b0),
        .evt_out_data  (),
        .evt_in_valid  (1'b0),
        .evt_in_ready  (),
        .evt_in_data   (16'd0),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    initial begin
        string name;
        int cycles;
        int failed;

        // Read each chain's length and polarity
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
            invert[chain] = 0;
            errors[chain] = 0;
            compared[chain] = 0;
            $sformat(name, "length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
                $display("FAIL scan_chain_%0d no length given", chain);
                $finish;
            end
            $sformat(name, "invert%0d=%%d", chain);
            void'($value$plusargs(name, invert[chain]));
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        cycles = longest + PATTERN;
        $display("scan shift: %0d cycles at %0.1f ns, longest chain %0d", cycles, PERIOD_NS, longest);

        // Shift random bits in and compare what leaves each chain
        // Bit k enters before rising edge k and leaves scan_out after edge k + length - 1.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] && compared[chain] < PATTERN) begin
                    if (scan_out[chain] !== (history[chain][cycle - length[chain]] ^ invert[chain])) begin
                        errors[chain]++;
                    end
                    compared[chain]++;
                end
                history[chain].push_back(1'($urandom));
                scan_in[chain] = history[chain][cycle];
            end
            if (cycle % 500 == 0) begin
                $display("scan shift: cycle %0d", cycle);
            end
        end

        // Report each chain
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0 && compared[chain] == PATTERN) begin
                $display("PASS scan_chain_%0d %0d flip-flops, %0s, %0d bits out as shifted in",
                         chain, length[chain], invert[chain] ? "inverted" : "true", PATTERN);
            end else begin
                $display("FAIL scan_chain_%0d %0d flip-flops, %0s, %0d of %0d bits differ",
                         chain, length[chain], invert[chain] ? "inverted" : "true", errors[chain], compared[chain]);
                failed++;
            end
        end
        $display("scan shift: %0d of %0d chains failed", failed, CHAINS);
        $finish;
    end

endmodule
