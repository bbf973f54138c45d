  // Probes of the workload window for the candidates of run workload-lag-hold that carry S3's line
  // counts (s10, s11, s12), included into txg_tb under TXG_DIAG and run with +diag: idle cycles by the
  // stitcher's state, packet starts, each packet's reads among those of other packets, the offer terms,
  // why a read waits, and the lines held in the buffer with the stitcher's backlog (LAG lines, every
  // 25 cycles and in each idle cycle). +dbg_from, +dbg_to and +dbg_q trace a span of the window.
  int diag_counts[4];
  bit diag_on;
  initial diag_on = $test$plusargs("diag");

  always @(posedge clk) begin
    if (diag_on && window_start >= 0 && cycle >= window_start && cycle < window_start + 4096) begin
      // Sort the idle cycle
      if (!(tx_tvalid === 1'b1 && tx_tready === 1'b1)) begin
        if (!dut.u_stitcher.open)
          diag_counts[dut.u_stitcher.queue_ready == 0 ? 0 : 1]++;
        else
          diag_counts[dut.u_stitcher.retry_wait ? 2 : 3]++;
        $display("DIAG %0d idle open=%b queue=%0d retry=%b whole=%h full=%h head_arrived=%h starved=%h", cycle - window_start,
                 dut.u_stitcher.open, dut.u_stitcher.open_queue, dut.u_stitcher.retry_wait, dut.u_order.ready_whole_any,
                 dut.u_order.ready_full, dut.u_order.head_arrived, dut.u_order.queue_starved);
      end

      // Show each packet start
      if (dut.u_stitcher.request_q && !dut.u_stitcher.open && !dut.u_stitcher.outstanding)
        $display("DIAG %0d start q%0d full=%h whole=%h early=%h starved=%h sending=%0d", cycle - window_start,
                 dut.u_stitcher.request_queue_q, dut.u_order.ready_full, dut.u_order.ready_whole_any,
                 dut.u_order.ready_early, dut.u_order.queue_starved, dut.u_order.sending_queue);
    end
    if (diag_on && window_start >= 0 && cycle == window_start + 4096)
      $display("DIAG idle: closed-none %0d closed-offered %0d open-retry %0d open-lines %0d",
               diag_counts[0], diag_counts[1], diag_counts[2], diag_counts[3]);
  end

  // Read-order probe: for each packet, the reads of other packets issued between its first and last read
  int rp_count[16];
  int rp_ring_pkt[128];
  int rp_first[int];
  int rp_last[int];
  int rp_reads[int];
  int rp_lines[int];
  int rp_seq = 0;
  int rp_startc[int];
  int rp_endc[int];

  always @(posedge clk) begin
    if (diag_on) begin
      if (dut.u_splitter.fire) begin
        rp_ring_pkt[dut.u_splitter.ring_index] = dut.u_splitter.allocate_queue * 100000 + rp_count[dut.u_splitter.allocate_queue];
        if (dut.u_splitter.allocate_last_packet)
          rp_count[dut.u_splitter.allocate_queue]++;
      end
      if (rd_req_valid === 1'b1 && rd_req_ready === 1'b1) begin
        automatic int id = rp_ring_pkt[rd_req_data[80:74]];
        if (!rp_first.exists(id)) begin rp_first[id] = rp_seq; rp_startc[id] = cycle; rp_reads[id] = 0; end
        rp_last[id] = rp_seq;
        rp_endc[id] = cycle;
        rp_reads[id]++;
        rp_seq++;
      end
      if (window_start >= 0 && cycle == window_start + 4096) begin
        automatic int total = 0, worst = 0, n = 0, spread = 0;
        foreach (rp_first[id]) begin
          if (rp_startc[id] >= window_start - 1000 && rp_endc[id] < window_start + 3000) begin
            automatic int foreign = rp_last[id] - rp_first[id] + 1 - rp_reads[id];
            n++; total += foreign; if (foreign > worst) worst = foreign;
            spread += rp_endc[id] - rp_startc[id];
            $display("RP q%0d p%0d reads %0d foreign %0d cycles %0d..%0d", id / 100000, id % 100000, rp_reads[id], foreign,
                     rp_startc[id] - window_start, rp_endc[id] - window_start);
          end
        end
        $display("RP summary: packets %0d foreign reads total %0d worst %0d mean span %0d cycles", n, total, worst, n ? spread / n : 0);
      end
    end
  end

  // Split and issue order, as runs of one queue
  int so_q = -1, so_n = 0, so_t = 0; string so_line = "";
  int io_q = -1, io_n = 0, io_t = 0; string io_line = "";
  always @(posedge clk) begin
    if (diag_on && window_start >= 0 && cycle >= window_start && cycle < window_start + 3000) begin
      if (dut.u_splitter.fire) begin
        if (dut.u_splitter.allocate_queue != so_q) begin
          if (so_q >= 0) $display("SO %0d q%0d x%0d", so_t - window_start, so_q, so_n);
          so_q = dut.u_splitter.allocate_queue; so_n = 0; so_t = cycle;
        end
        so_n++;
        if (!dut.u_splitter.ring_shared_any) $display("SO %0d q%0d reserve%s", cycle - window_start, dut.u_splitter.allocate_queue, dut.u_splitter.allocate_last_packet ? " last" : "");
      end
      if (rd_req_valid === 1'b1 && rd_req_ready === 1'b1) begin
        automatic int id = rp_ring_pkt[rd_req_data[80:74]];
        if (id / 100000 != io_q) begin
          if (io_q >= 0) $display("IO %0d q%0d x%0d", io_t - window_start, io_q, io_n);
          io_q = id / 100000; io_n = 0; io_t = cycle;
        end
        io_n++;
      end
    end
  end

  // Through-offer terms of each whole queue in idle cycles
  always @(posedge clk) begin
    if (diag_on && window_start >= 0 && cycle >= window_start && cycle < window_start + 4096 &&
        !(tx_tvalid === 1'b1 && tx_tready === 1'b1) && !dut.u_stitcher.open) begin
      for (int q = 0; q < 16; q++)
        if (dut.u_order.ready_whole_any[q])
          $display("THRU %0d q%0d complete=%0d issue_pt=%b recent=%b near=%b dist=%0d lines=%0d", cycle - window_start, q,
                   dut.u_order.list_complete[q], dut.u_order.issue_point_valid[q], dut.u_order.issued_recent[q],
                   dut.u_order.packet_near[q], $signed(dut.u_order.packet_mark[q] - dut.u_order.lines_returned),
                   dut.u_order.packet_lines[q]);
    end
  end

  // Reasons that a candidate read waits
  int why[5];
  always @(posedge clk) begin
    if (diag_on && window_start >= 0 && cycle >= window_start && cycle < window_start + 4096 && dut.u_stitcher.cand_valid && !dut.u_stitcher.issue) begin
      if (!dut.u_stitcher.check_valid) why[0]++;
      else if (dut.u_stitcher.write_yield) why[1]++;
      else if (dut.u_stitcher.bubble) why[2]++;
      else why[3]++;
      if (!dut.u_stitcher.check_valid || dut.u_stitcher.write_yield)
        $display("WHY %0d invalid=%b yield=%b", cycle - window_start, !dut.u_stitcher.check_valid, dut.u_stitcher.write_yield);
    end
    if (diag_on && window_start >= 0 && cycle == window_start + 4096)
      $display("WHY summary: invalid %0d yield %0d bubble %0d credits %0d", why[0], why[1], why[2], why[3]);
  end
  int dbg_from, dbg_to, dbg_q;
  initial begin
    if (!$value$plusargs("dbg_from=%d", dbg_from)) dbg_from = -1;
    if (!$value$plusargs("dbg_to=%d", dbg_to)) dbg_to = -1;
    if (!$value$plusargs("dbg_q=%d", dbg_q)) dbg_q = 0;
  end
  always @(posedge clk) begin
    if (diag_on && window_start >= 0 && cycle - window_start >= dbg_from && cycle - window_start < dbg_to) begin
      $display("DBG %0d cpl=%b tag=%h line=%0d cand=%b addr=%h chk=%b tx=%b queue: near=%b dist=%0d lines=%0d ic=%0d ready=%h first=%h ret=%0d iss=%0d bl=%0d cr=%0d", cycle - window_start,
               cpl_valid, cpl_tag, cpl_line, dut.u_stitcher.cand_valid, dut.u_stitcher.cand_address, dut.u_stitcher.check_valid,
               tx_tvalid & tx_tready, dut.u_order.packet_near[dbg_q], $signed(dut.u_order.packet_mark_before[dbg_q] - dut.u_order.lines_returned),
               dut.u_order.packet_lines_before[dbg_q], dut.u_order.issued_complete[dbg_q], dut.u_order.queue_ready, dut.u_order.queue_first,
               dut.u_order.lines_returned, dut.u_order.lines_issued, dut.u_stitcher.backlog_lines, $signed(dut.u_order.near_credit));
    end
  end

  // Lines held in the buffer (valid bits set) and the stitcher's backlog
  always @(posedge clk) begin
    if (diag_on && window_start >= 0 && cycle >= window_start - 1200 && cycle < window_start + 4096 &&
        ((cycle - window_start) % 25 == 0 || !(tx_tvalid === 1'b1 && tx_tready === 1'b1)))
      $display("LAG %0d occ=%0d B=%0d", cycle - window_start, $countones(dut.u_paybuf.line_valid), dut.u_stitcher.backlog_lines);
  end
