  // Idle-cycle probe of the workload window, included into txg_tb under TXG_DIAG
  // Run with +diag. It counts the window's cycles without a payload beat by the stitcher's state and
  // prints each packet start with the order block's offers.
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
