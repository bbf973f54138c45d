// Transmit gather translator testbench

`timescale 1ns/1ps

module txg_tb;

  import txg_model_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic ev_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ev_rst_n = 1'b0;
  real period_ns = 0.943;
  real clock_high_ns = 0.472;
  real clock_low_ns = 0.471;

  // ports
  logic desc_valid = 1'b0;
  wire desc_ready;
  logic [255:0] desc_data = '0;
  wire [15:0] desc_pause;
  wire ats_req_valid;
  logic ats_req_ready = 1'b0;
  wire [95:0] ats_req_data;
  logic ats_rsp_valid = 1'b0;
  logic [63:0] ats_rsp_data = '0;
  wire rd_req_valid;
  logic rd_req_ready = 1'b0;
  wire [127:0] rd_req_data;
  logic cpl_valid = 1'b0;
  logic [7:0] cpl_tag = '0;
  logic [2:0] cpl_line = '0;
  logic [511:0] cpl_data = '0;
  wire tx_tvalid;
  logic tx_tready = 1'b0;
  wire [511:0] tx_tdata;
  wire [63:0] tx_tkeep;
  wire tx_tlast;
  wire [3:0] tx_tdest;
  wire evt_out_valid;
  logic evt_out_ready = 1'b0;
  wire [63:0] evt_out_data;
  logic evt_in_valid = 1'b0;
  wire evt_in_ready;
  logic [15:0] evt_in_data = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  txg dut (
    .clk(clk),
    .rst_n(rst_n),
    .ev_clk(ev_clk),
    .ev_rst_n(ev_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_pause(desc_pause),
    .ats_req_valid(ats_req_valid),
    .ats_req_ready(ats_req_ready),
    .ats_req_data(ats_req_data),
    .ats_rsp_valid(ats_rsp_valid),
    .ats_rsp_data(ats_rsp_data),
    .rd_req_valid(rd_req_valid),
    .rd_req_ready(rd_req_ready),
    .rd_req_data(rd_req_data),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .cpl_line(cpl_line),
    .cpl_data(cpl_data),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast),
    .tx_tdest(tx_tdest),
    .evt_out_valid(evt_out_valid),
    .evt_out_ready(evt_out_ready),
    .evt_out_data(evt_out_data),
    .evt_in_valid(evt_in_valid),
    .evt_in_ready(evt_in_ready),
    .evt_in_data(evt_in_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  longint max_cycles = 200000;
  txg_model model = null;
  txg_random random = null;
  txg_random traffic = null;
  longint cycle = 0;
  longint ev_cycle = 0;
  bit finished = 1'b0;
  bit trace = 1'b0;
  string missed_cases[$];

  // reset tracking per domain
  bit core_void = 1'b1;
  bit core_ready_seen_low = 1'b0;
  longint core_void_end_cycle = 0;
  realtime core_grace_end = 0.0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_resets = 0;
  bit ev_void = 1'b1;
  bit ev_ready_seen_low = 1'b0;
  longint ev_void_end_cycle = 0;
  realtime ev_relaxed_end = 0.0;
  int ev_low_edges = 0;
  int ev_high_edges = 0;
  int ev_resets = 0;

  // host DMA engine
  logic [255:0] dma_queue_beats[QUEUES][$];
  logic [255:0] dma_ordered[$];
  bit dma_strict = 1'b0;
  int dma_mode = 0;
  int dma_idle_percent = 0;
  int dma_source = -2;
  int dma_round_robin = 0;
  logic [15:0] dma_pause_sampled = '0;
  logic [15:0] dma_pause_late = '0;
  logic [15:0] dma_sent_now = '0;
  logic [15:0] dma_sent_before = '0;
  logic [15:0] pause_expected = '0;
  longint dma_beats_after_rise = 0;
  longint first_beat_cycle = -1;
  logic [63:0] iova_next[QUEUES];
  bit descriptor_filler = 1'b0;
  bit random_queues = 1'b0;

  // ATS cache
  typedef struct {
    longint due;
    longint arrival;
    int tag;
    bit released;
  } ats_item_t;
  ats_item_t ats_items[$];
  int ats_latency = 4;
  int ats_jitter = 0;
  int ats_order = 0;
  int ats_ready_percent = 100;
  int ats_spurious_percent = 0;
  int ats_stray_percent = 0;
  bit ats_force_low = 1'b0;
  bit ats_hold = 1'b0;
  longint stray_answers = 0;
  int ats_gather = 0;
  int ats_gather_wait = 0;
  int ats_slow[logic [63:0]];
  int ats_last_tag[logic [63:0]];
  longint ats_fault_answer_cycle = -1;
  event ats_fault_answered;
  event ats_requested;
  logic [95:0] ats_last_request = '0;

  // host read engine
  typedef struct {
    longint due;
    longint arrival;
    int tag;
    logic [63:0] address;
    int lines;
    bit [7:0] sent;
    int count;
    bit released;
  } host_read_t;
  host_read_t host_reads[$];
  int host_latency = 8;
  int host_jitter = 0;
  int host_order = 0;
  int rd_ready_percent = 100;
  int host_gather = 0;
  int host_gather_wait = 400;
  bit host_hold = 1'b0;
  int host_line_gap = 0;
  longint host_line_next = 0;
  bit host_held_pages[logic [45:0]];
  bit host_releasing = 1'b0;
  int host_free_tag_percent = 0;
  int host_beyond_percent = 0;
  int host_focus_group = -1;
  longint beyond_completions = 0;
  bit host_garbage_in_reset = 1'b0;
  int host_stray_after_reset = 0;
  int host_stray_percent = 0;
  int host_unread_percent = 0;
  longint unread_lines = 0;
  bit rd_force_low = 1'b0;
  longint stray_lines = 0;
  longint free_tag_completions = 0;
  longint completion_lines = 0;

  // transmit sink
  int tx_ready_percent = 100;
  int tx_low_cycles = 0;
  int tx_high_cycles = 0;
  int tx_burst_count = 0;
  bit tx_burst_low = 1'b0;
  bit tx_force_low = 1'b0;
  longint tx_beats = 0;
  longint last_beat_cycle = 0;
  longint packet_start_cycle[QUEUES];

  // management complex
  typedef struct {
    longint due;
    int queue;
    logic [51:0] page;
    bit serve;
  } resume_t;
  resume_t mgmt_resumes[$];
  bit mgmt_presenting = 1'b0;
  int mgmt_delay = 8;
  int evt_out_ready_percent = 100;
  bit mgmt_keep_over_reset = 1'b0;
  int mgmt_unserved_percent = 0;
  int mgmt_duplicate_percent = 0;
  bit mgmt_unserved_seen[logic [63:0]];
  longint mgmt_events = 0;
  longint mgmt_events_ignored = 0;
  longint mgmt_resumes_sent = 0;
  longint first_resume_cycle = -1;
  event mgmt_presented;
  event mgmt_resumed;
  bit paused_known[QUEUES];
  int event_count[QUEUES];

  // check that other queues keep flowing while one is paused
  bit flow_check = 1'b0;
  int flow_min_cycles = 1000;
  longint flow_start_cycle[QUEUES];
  int flow_done_snapshot[QUEUES][QUEUES];
  int flow_pending_snapshot[QUEUES][QUEUES];
  longint flow_checks = 0;

  // output hold checks
  bit ats_held = 1'b0;
  logic [95:0] ats_held_data = '0;
  bit rd_held = 1'b0;
  logic [127:0] rd_held_data = '0;
  bit tx_held = 1'b0;
  logic [580:0] tx_held_data = '0;
  bit evt_held = 1'b0;
  logic [63:0] evt_held_data = '0;

  // throughput measurement
  longint window_start = -1;
  longint window_lines = 0;
  longint window_beats = 0;
  longint window_beat_base = 0;
  longint case_start_cycle = 0;
  longint rate_start_cycle = 0;
  longint rate_start_beats = 0;
  longint rate_start_lines = 0;
  longint last_progress_cycle = 0;

  // Generate the core clock from the period plusarg and the event clock at an odd phase
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    clock_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    clock_low_ns = period_ns - clock_high_ns;
    forever begin
      #(clock_low_ns) clk = 1'b1;
      #(clock_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #0.313;
    forever begin
      #1.0 ev_clk = 1'b1;
      #1.0 ev_clk = 1'b0;
    end
  end

  // Stop on the first failure
  task automatic stop_failed(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("state at cycle %0d:", cycle);
      model.show_state();
      $display("  host reads waiting %0d, translations waiting %0d, resumes waiting %0d, descriptor beats waiting %0d",
               host_reads.size(), ats_items.size(), mgmt_resumes.size(), dma_backlog());
      foreach (host_reads[i])
        if (i < 4)
          $display("  host read tag %02h due %0d lines %0d sent %b released %0d", host_reads[i].tag, host_reads[i].due,
                   host_reads[i].lines, host_reads[i].sent, host_reads[i].released);
      $display("BENCH FAIL: %s", reason);
      $finish;
    end
  endtask

  // Core-domain neighbours
  always @(posedge clk) begin
    if (model != null && !finished) begin
      cycle = cycle + 1;
      model.cycle = cycle;
      track_core_reset();
      model.ports_live = !core_void;
      check_core_outputs();
      dma_edge();
      ats_edge();
      host_edge();
      sink_edge();
      measure_edge();
      if (trace && cycle % 1000 == 0)
        $display("trace: cycle %0d: desc_pause %h, %0d descriptor beats waiting, %0d beats, %0d reads, %0d translations, %0d lines, %0d tags and %0d translations outstanding",
                 cycle, desc_pause, dma_backlog(), model.beats, model.reads, model.ats_requests, completion_lines, model.outstanding_tags(),
                 model.outstanding_translations());
      if (model.errors != 0)
        stop_failed($sformatf("%0d errors", model.errors));
      if (cycle > max_cycles)
        stop_failed($sformatf("watchdog: %0d cycles", cycle));
      if (!core_void && cycle - last_progress_cycle > 30000 && !model.idle())
        stop_failed("watchdog: no progress for 30000 cycles");
    end
  end

  // Track the void period of the core ports
  task automatic track_core_reset();
    if (rst_n !== 1'b1) begin
      core_high_edges = 0;
      core_low_edges++;
      if (!core_void) begin
        if (trace)
          $display("trace: cycle %0d core reset", cycle);
        core_void = 1'b1;
        core_ready_seen_low = 1'b0;
        core_reset_started();
      end
      if (desc_ready !== 1'b1)
        core_ready_seen_low = 1'b1;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      if (core_void) begin
        if (desc_ready !== 1'b1)
          core_ready_seen_low = 1'b1;
        else if (core_ready_seen_low) begin
          core_void = 1'b0;
          core_void_end_cycle = cycle;
          if (desc_pause !== 16'd0)
            model.fail("desc_pause not 0 when the core came out of reset");
          core_grace_end = $realtime + 40.0;
          last_progress_cycle = cycle;
        end
      end
      if (core_high_edges == 5 && core_void)
        model.fail("desc_ready not high by the fourth edge after rst_n rose");
    end
  endtask

  // Drop everything that the neighbours discard at a core reset
  task automatic core_reset_started();
    core_resets++;
    model.reset();
    for (int q = 0; q < QUEUES; q++) begin
      dma_queue_beats[q].delete();
      paused_known[q] = 1'b0;
    end
    dma_ordered.delete();
    dma_source = -2;
    desc_valid <= 1'b0;
    pause_expected = '0;
    ats_items.delete();
    ats_rsp_valid <= 1'b0;
    host_reads.delete();
    host_releasing = 1'b0;
    cpl_valid <= 1'b0;
    ats_held = 1'b0;
    rd_held = 1'b0;
    tx_held = 1'b0;
  endtask

  // Check the core outputs against the reset table and the hold rule
  task automatic check_core_outputs();
    if (core_low_edges >= 5) begin
      if (desc_ready !== 1'b0 || desc_pause !== 16'd0 || ats_req_valid !== 1'b0 || rd_req_valid !== 1'b0 ||
          tx_tvalid !== 1'b0)
        model.fail("core outputs not cleared by the fourth edge of rst_n low");
    end
    if (core_void)
      return;
    if (desc_ready !== 1'b1)
      model.fail("desc_ready low out of reset");
    if ($isunknown(desc_pause) || $isunknown(ats_req_valid) || $isunknown(rd_req_valid) || $isunknown(tx_tvalid))
      model.fail("unknown control output out of reset");
    if ((desc_pause & pause_expected) != pause_expected)
      model.fail($sformatf("desc_pause %h did not rise at the edge that accepted an entry (%h)", desc_pause, pause_expected));
    for (int q = 0; q < QUEUES; q++)
      if (paused_known[q] && desc_pause[q] !== 1'b1)
        model.fail($sformatf("desc_pause[%0d] low while the queue is paused by a fault", q));
    if (ats_held && (ats_req_valid !== 1'b1 || ats_req_data !== ats_held_data))
      model.fail("translation request withdrawn or changed before its transfer");
    if (rd_held && (rd_req_valid !== 1'b1 || rd_req_data !== rd_held_data))
      model.fail("read request withdrawn or changed before its transfer");
    if (tx_held && (tx_tvalid !== 1'b1 || {tx_tdata, tx_tkeep, tx_tlast, tx_tdest} !== tx_held_data))
      model.fail("payload beat withdrawn or changed before its transfer");
    ats_held = ats_req_valid === 1'b1 && ats_req_ready !== 1'b1;
    ats_held_data = ats_req_data;
    rd_held = rd_req_valid === 1'b1 && rd_req_ready !== 1'b1;
    rd_held_data = rd_req_data;
    tx_held = tx_tvalid === 1'b1 && tx_tready !== 1'b1;
    tx_held_data = {tx_tdata, tx_tkeep, tx_tlast, tx_tdest};
  endtask

  // Host DMA engine: handshake at the edge
  task automatic dma_edge();
    logic [255:0] beat;
    dma_pause_late = dma_pause_sampled;
    dma_pause_sampled = desc_pause;
    dma_sent_before = dma_sent_now;
    dma_sent_now = '0;
    pause_expected = '0;
    if (!core_void && desc_valid === 1'b1 && desc_ready === 1'b1) begin
      beat = desc_data;
      model.descriptor(beat);
      last_progress_cycle = cycle;
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      if (beat[255:254] == 2'd0) begin
        pause_expected[beat[83:80]] = 1'b1;
        dma_sent_now[beat[83:80]] = 1'b1;
        if (dma_pause_sampled[beat[83:80]] === 1'b1)
          dma_beats_after_rise++;
      end
      if (dma_source == -1)
        void'(dma_ordered.pop_front());
      else if (dma_source >= 0)
        void'(dma_queue_beats[dma_source].pop_front());
      dma_source = -2;
    end
    if (dma_mode == 0 || dma_mode == 2)
      dma_present(16'hFFFF, 1'b1);
  endtask

  // Host DMA engine: a sender that also uses the pause value of the current cycle
  always @(posedge clk) begin
    if (dma_mode == 1 && model != null && !finished) begin
      #(period_ns * 0.2);
      dma_present(desc_pause, 1'b0);
    end
  end

  // Choose and offer the next descriptor beat
  // A beat of queue q may go when desc_pause[q] was 0 in the cycle that ended at this edge, or
  // (with the current value given) in the cycle that began at it.
  // Mode 2 sees desc_pause one cycle later still, from the cycle that began at edge t-3. It keeps the rule
  // by sending no beat of q at edge t after one at edge t-2, whose pause it cannot see yet.
  task automatic dma_present(logic [15:0] pause_now, bit at_edge);
    int choice;
    int queue;
    logic [255:0] beat;
    bit allowed;
    logic [15:0] pause_seen;
    pause_seen = (dma_mode == 2) ? (dma_pause_late | dma_sent_before) : dma_pause_sampled;
    choice = -2;
    if (core_void && (dma_source == -1 && dma_ordered.size() != 0 ||
                      dma_source >= 0 && dma_queue_beats[dma_source].size() != 0)) begin
      // Hold an offer that a void period keeps from its transfer
      choice = dma_source;
      beat = (dma_source == -1) ? dma_ordered[0] : dma_queue_beats[dma_source][0];
    end else if (dma_ordered.size() != 0) begin
      beat = dma_ordered[0];
      queue = int'(beat[83:80]);
      allowed = beat[255:254] != 2'd0 || pause_seen[queue] !== 1'b1 || pause_now[queue] !== 1'b1;
      if (allowed && !random.chance(dma_idle_percent))
        choice = -1;
    end else if (!random.chance(dma_idle_percent)) begin
      for (int step = 0; step < QUEUES; step++) begin
        queue = (dma_round_robin + step) % QUEUES;
        if (dma_queue_beats[queue].size() != 0 &&
            (pause_seen[queue] !== 1'b1 || pause_now[queue] !== 1'b1)) begin
          choice = queue;
          beat = dma_queue_beats[queue][0];
          dma_round_robin = (queue + 1) % QUEUES;
          break;
        end
      end
    end
    dma_source = choice;
    if (at_edge) begin
      desc_valid <= choice != -2;
      if (choice != -2)
        desc_data <= beat;
    end else begin
      desc_valid = choice != -2;
      if (choice != -2)
        desc_data = beat;
    end
  endtask

  // ATS cache
  task automatic ats_edge();
    ats_item_t item;
    int pick;
    int due_count;
    int tag;
    logic [63:0] key;
    logic [63:0] answer;
    bit stray;
    stray = 1'b0;
    if (core_void) begin
      ats_items.delete();
      ats_rsp_valid <= 1'b0;
      ats_req_ready <= random.chance(ats_ready_percent);
      return;
    end
    if (ats_req_valid === 1'b1 && ats_req_ready === 1'b1) begin
      model.ats_request(ats_req_data);
      last_progress_cycle = cycle;
      ats_last_request = ats_req_data;
      -> ats_requested;
      key = page_key(int'(ats_req_data[81:78]), ats_req_data[51:0]);
      item.arrival = cycle;
      item.due = cycle + ats_latency + (ats_jitter > 0 ? random.below(ats_jitter + 1) : 0);
      if (ats_slow.exists(key))
        item.due += ats_slow[key];
      item.tag = int'(ats_req_data[77:73]);
      ats_last_tag[key] = item.tag;
      item.released = ats_gather == 0;
      ats_items.push_back(item);
    end

    // Hold answers back until enough are due, then release them together
    if (ats_gather > 0) begin
      due_count = 0;
      foreach (ats_items[i])
        if (ats_items[i].due <= cycle)
          due_count++;
      if (due_count >= ats_gather || (ats_items.size() != 0 && ats_items[0].due + ats_gather_wait <= cycle))
        foreach (ats_items[i])
          if (ats_items[i].due <= cycle)
            ats_items[i].released = 1'b1;
    end

    // Answer one request
    pick = -1;
    foreach (ats_items[i])
      if (ats_items[i].due <= cycle && ats_items[i].released && !ats_hold) begin
        if (pick < 0 || ats_order == 2 || (ats_order == 1 && random.chance(40)))
          pick = i;
        if (ats_order == 0)
          break;
      end
    if (pick >= 0) begin
      tag = ats_items[pick].tag;
      ats_items.delete(pick);
      answer = model.ats_answer(tag, random.next());
      ats_rsp_valid <= 1'b1;
      ats_rsp_data <= answer;
      if (answer[51]) begin
        ats_fault_answer_cycle = cycle;
        -> ats_fault_answered;
      end
    end else if (ats_stray_percent > 0 && random.chance(ats_stray_percent) && send_stray_answer()) begin
      stray = 1'b1;
      stray_answers++;
    end else if (TRACKER_DEPTH < 32 && random.chance(ats_spurious_percent)) begin
      // Answer with a tag that names no tracker entry
      ats_rsp_valid <= 1'b1;
      ats_rsp_data <= {12'd0, random.chance(50), 5'(random.range(TRACKER_DEPTH, 31)), 46'(random.next())};
    end else begin
      ats_rsp_valid <= 1'b0;
      ats_rsp_data <= 64'(random.next());
    end
    ats_req_ready <= random.chance(ats_ready_percent) && !ats_force_low && !stray;
  endtask

  // Answer a tag whose request has not left the block: the one on offer, or another that no request waits under
  // Ready stays low at the answer's edge, so the stray always comes before its request's transfer.
  function automatic bit send_stray_answer();
    int tag;
    bit fault;
    tag = -1;
    if (ats_req_valid === 1'b1 && ats_req_ready !== 1'b1 && random.chance(50))
      tag = int'(ats_req_data[77:73]);
    for (int attempt = 0; attempt < 8 && tag < 0; attempt++) begin
      tag = random.below(TRACKER_DEPTH);
      if (model.ats_waiting[tag])
        tag = -1;
    end
    if (tag < 0)
      return 1'b0;
    fault = random.chance(50);
    ats_rsp_valid <= 1'b1;
    ats_rsp_data <= {12'd0, fault, 5'(tag), 46'(random.next())};
    return 1'b1;
  endfunction

  // Host read engine
  task automatic host_edge();
    host_read_t item;
    int pick;
    int focus_line;
    int line;
    int due_count;
    int tag;
    bit holding;
    bit stray;
    stray = 1'b0;
    if (core_void) begin
      host_reads.delete();
      host_releasing = 1'b0;
      if (host_garbage_in_reset && random.chance(50)) begin
        cpl_valid <= 1'b1;
        cpl_tag <= 8'(random.next());
        cpl_line <= 3'(random.next());
        cpl_data <= {8{random.next()}};
      end else
        cpl_valid <= 1'b0;
      rd_req_ready <= random.chance(rd_ready_percent);
      return;
    end
    if (rd_req_valid === 1'b1 && rd_req_ready === 1'b1) begin
      void'(model.read_request(rd_req_data));
      last_progress_cycle = cycle;
      item.arrival = cycle;
      item.due = cycle + host_latency + (host_jitter > 0 ? random.below(host_jitter + 1) : 0);
      item.tag = int'(rd_req_data[81:74]);
      item.address = rd_req_data[63:0];
      item.lines = (int'(rd_req_data[5:0]) + int'(rd_req_data[73:64]) + 63) >> 6;
      item.sent = 8'd0;
      item.count = 0;
      item.released = host_gather == 0;
      host_reads.push_back(item);
    end

    // Hold lines back until enough reads are due, then release them together
    if (host_gather > 0) begin
      due_count = 0;
      foreach (host_reads[i])
        if (host_reads[i].due <= cycle)
          due_count++;
      if (due_count >= host_gather || (host_reads.size() != 0 && host_reads[0].due + host_gather_wait <= cycle))
        foreach (host_reads[i])
          if (host_reads[i].due <= cycle)
            host_reads[i].released = 1'b1;
    end

    // Choose a line: first one of the focus bank group, else in order, at random, or the reads in turn line by line
    holding = host_hold || cycle < host_line_next;
    pick = -1;
    focus_line = -1;
    if (host_focus_group >= 0)
      foreach (host_reads[i])
        if (pick < 0 && host_reads[i].due <= cycle && host_reads[i].released && !holding &&
            !host_held_pages.exists(host_reads[i].address[57:12]))
          for (int l = 0; l < host_reads[i].lines; l++)
            if (focus_line < 0 && !host_reads[i].sent[l] && model.line_group(host_reads[i].tag, l) == host_focus_group) begin
              pick = i;
              focus_line = l;
            end
    if (pick < 0)
      foreach (host_reads[i])
        if (host_reads[i].due <= cycle && host_reads[i].released && !holding &&
            !host_held_pages.exists(host_reads[i].address[57:12])) begin
          if (pick < 0 || (host_order == 1 && random.chance(30)) || (host_order == 2 && host_reads[i].count < host_reads[pick].count))
            pick = i;
          if (host_order == 0)
            break;
        end
    if (pick >= 0 && host_reads[pick].lines < 8 && random.chance(host_beyond_percent)) begin
      // Send a line number beyond the read's lines, which the block drops
      beyond_completions++;
      cpl_valid <= 1'b1;
      cpl_tag <= 8'(host_reads[pick].tag);
      cpl_line <= 3'(random.range(host_reads[pick].lines, 7));
      cpl_data <= {8{random.next()}};
    end else if (pick >= 0) begin
      line = focus_line;
      if (host_order == 1 && line < 0) begin
        for (int attempt = 0; attempt < 16 && line < 0; attempt++) begin
          line = random.below(host_reads[pick].lines);
          if (host_reads[pick].sent[line])
            line = -1;
        end
      end
      if (line < 0)
        for (int l = 0; l < 8; l++)
          if (line < 0 && l < host_reads[pick].lines && !host_reads[pick].sent[l])
            line = l;
      tag = host_reads[pick].tag;
      cpl_valid <= 1'b1;
      cpl_tag <= 8'(tag);
      cpl_line <= 3'(line);
      cpl_data <= host_line({host_reads[pick].address[63:6], 6'd0} + 64'(64 * line));
      model.completion(tag, line);
      completion_lines++;
      host_line_next = cycle + 1 + host_line_gap;
      host_reads[pick].sent[line] = 1'b1;
      host_reads[pick].count++;
      if (host_reads[pick].count == host_reads[pick].lines)
        host_reads.delete(pick);
    end else if (host_stray_percent > 0 && random.chance(host_stray_percent) && send_stray_line()) begin
      stray = 1'b1;
      stray_lines++;
    end else if (host_unread_percent > 0 && random.chance(host_unread_percent) && send_unread_line()) begin
      unread_lines++;
    end else if (cycle - core_void_end_cycle <= 2 && host_stray_after_reset > 0) begin
      // Send a completion just after a reset, when no tag can be allocated yet
      host_stray_after_reset--;
      free_tag_completions++;
      cpl_valid <= 1'b1;
      cpl_tag <= 8'(random.next());
      cpl_line <= 3'(random.next());
      cpl_data <= {8{random.next()}};
    end else if (random.chance(host_free_tag_percent) && model.free_tag(random.below(RING_ENTRIES)) >= 0) begin
      send_free_tag();
    end else begin
      cpl_valid <= 1'b0;
      cpl_data <= {8{random.next()}};
    end
    rd_req_ready <= random.chance(rd_ready_percent) && !rd_force_low && !stray;
  endtask

  // Send a line for a read that has not left the block: the one on offer, or the next read of a ring index
  // Tag {!g, r} is the next read of ring index r after one of parity g, or is not allocated. Ready stays low at
  // the line's edge, so the stray always comes before its read's transfer.
  function automatic bit send_stray_line();
    int tag;
    int line;
    int ring;
    tag = -1;
    line = 0;
    if (rd_req_valid === 1'b1 && rd_req_ready !== 1'b1 && random.chance(50)) begin
      tag = int'(rd_req_data[81:74]);
      line = random.below((int'(rd_req_data[5:0]) + int'(rd_req_data[73:64]) + 63) >> 6);
    end else begin
      ring = random.below(RING_ENTRIES);
      tag = (model.ring_known[ring] ? int'(!model.ring_parity[ring]) : random.below(2)) * RING_ENTRIES + ring;
      line = random.below(2);
    end
    if (model.tag_owner[tag] != null)
      return 1'b0;
    cpl_valid <= 1'b1;
    cpl_tag <= 8'(tag);
    cpl_line <= 3'(line);
    cpl_data <= {8{random.next()}};
    return 1'b1;
  endfunction

  // Send a line with a random line number for a tag that has no read outstanding
  function automatic bit send_unread_line();
    int tag;
    tag = -1;
    for (int attempt = 0; attempt < 8 && tag < 0; attempt++) begin
      tag = random.below(TAGS);
      if (model.tag_owner[tag] != null)
        tag = -1;
    end
    if (tag < 0)
      return 1'b0;
    cpl_valid <= 1'b1;
    cpl_tag <= 8'(tag);
    cpl_line <= 3'(random.next());
    cpl_data <= {8{random.next()}};
    return 1'b1;
  endfunction

  // Send a completion for a tag that is not allocated
  task automatic send_free_tag();
    int tag;
    tag = -1;
    for (int attempt = 0; attempt < 8 && tag < 0; attempt++)
      tag = model.free_tag(random.below(RING_ENTRIES));
    if (tag < 0) begin
      cpl_valid <= 1'b0;
      return;
    end
    free_tag_completions++;
    cpl_valid <= 1'b1;
    cpl_tag <= 8'(tag);
    cpl_line <= 3'(random.next());
    cpl_data <= {8{random.next()}};
  endtask

  // Transmit sink
  task automatic sink_edge();
    bit ready;
    if (!core_void && tx_tvalid === 1'b1 && tx_tready === 1'b1) begin
      if (!model.queues[int'(tx_tdest)].packet_open)
        packet_start_cycle[int'(tx_tdest)] = cycle;
      model.tx_beat(tx_tdata, tx_tkeep, tx_tlast, int'(tx_tdest));
      tx_beats++;
      last_beat_cycle = cycle;
      last_progress_cycle = cycle;
      if (window_start < 0 && tx_beats - window_beat_base == 1024)
        window_start = cycle;
    end
    if (tx_low_cycles > 0 && tx_high_cycles > 0) begin
      tx_burst_count++;
      if (tx_burst_count >= (tx_burst_low ? tx_low_cycles : tx_high_cycles)) begin
        tx_burst_low = !tx_burst_low;
        tx_burst_count = 0;
      end
      ready = !tx_burst_low;
    end else
      ready = random.chance(tx_ready_percent);
    tx_tready <= ready && !tx_force_low;
  endtask

  // Start a new measured window at the next 1,024th beat
  task automatic window_restart();
    window_start = -1;
    window_lines = 0;
    window_beats = 0;
    window_beat_base = tx_beats;
    case_start_cycle = cycle;
  endtask

  // Count the lines and beats of the measured window
  task automatic measure_edge();
    if (cpl_valid === 1'b1 && !core_void)
      last_progress_cycle = cycle;
    if (window_start >= 0 && cycle >= window_start && cycle < window_start + 4096) begin
      if (cpl_valid === 1'b1)
        window_lines++;
      if (tx_tvalid === 1'b1 && tx_tready === 1'b1)
        window_beats++;
    end
  endtask

  // Event-domain neighbour: the management complex
  always @(posedge ev_clk) begin
    if (model != null && !finished) begin
      ev_cycle = ev_cycle + 1;
      track_event_reset();
      check_event_outputs();
      mgmt_edge();
    end
  end

  task automatic track_event_reset();
    if (ev_rst_n !== 1'b1) begin
      ev_high_edges = 0;
      ev_low_edges++;
      if (!ev_void) begin
        if (trace)
          $display("trace: cycle %0d event reset", cycle);
        ev_void = 1'b1;
        ev_ready_seen_low = 1'b0;
        ev_resets++;
        // The core may still act on a resume taken at a void edge, so stop checking the pauses
        for (int q = 0; q < QUEUES; q++)
          paused_known[q] = 1'b0;
        evt_held = 1'b0;
        // Keep the resumes not yet offered, and the offered one only when asked to
        if (mgmt_presenting && !mgmt_keep_over_reset) begin
          void'(mgmt_resumes.pop_front());
          mgmt_presenting = 1'b0;
          evt_in_valid <= 1'b0;
        end
      end
      if (evt_in_ready !== 1'b1)
        ev_ready_seen_low = 1'b1;
    end else begin
      ev_low_edges = 0;
      ev_high_edges++;
      if (ev_void) begin
        if (evt_in_ready !== 1'b1)
          ev_ready_seen_low = 1'b1;
        else if (ev_ready_seen_low) begin
          ev_void = 1'b0;
          ev_void_end_cycle = ev_cycle;
          if (ev_resets != 0)
            ev_relaxed_end = $realtime + 400.0;
        end
      end
      if (ev_high_edges == 5 && ev_void && !core_void && $realtime > core_grace_end)
        model.fail("evt_in_ready not high by the fourth edge after ev_rst_n rose");
    end
  endtask

  task automatic check_event_outputs();
    if (ev_low_edges >= 5 && (evt_out_valid !== 1'b0 || evt_in_ready !== 1'b0))
      model.fail("event outputs not cleared by the fourth edge of ev_rst_n low");
    if (ev_void)
      return;
    if ($isunknown(evt_out_valid) || $isunknown(evt_in_ready))
      model.fail("unknown event output out of reset");
    if (evt_held && (evt_out_valid !== 1'b1 || evt_out_data !== evt_held_data) && !core_void && $realtime > core_grace_end)
      model.fail("event withdrawn or changed before its transfer");
    evt_held = evt_out_valid === 1'b1 && evt_out_ready !== 1'b1;
    evt_held_data = evt_out_data;
  endtask

  task automatic mgmt_edge();
    resume_t item;
    int queue;
    logic [51:0] page;
    bit relaxed;
    if (ev_void) begin
      evt_out_ready <= random.chance(evt_out_ready_percent);
      return;
    end

    // Take an event
    if (evt_out_valid === 1'b1 && evt_out_ready === 1'b1) begin
      queue = int'(evt_out_data[55:52]);
      page = evt_out_data[51:0];
      if (trace)
        $display("trace: cycle %0d event queue %0d page %h", cycle, queue, page);
      if (core_void || $realtime < core_grace_end && !model.fault_history.exists(page_key(queue, page))) begin
        // Drop an event from before a core reset, whose queue is no longer paused
        mgmt_events_ignored++;
      end else begin
        relaxed = $realtime < ev_relaxed_end || $realtime < core_grace_end;
        model.page_event(evt_out_data, relaxed);
        mgmt_events++;
        event_count[queue]++;
        last_progress_cycle = cycle;
        if (!relaxed)
          paused_known[queue] = 1'b1;
        flow_snapshot(queue);
        item.due = ev_cycle + mgmt_delay;
        item.queue = queue;
        item.page = page;
        item.serve = 1'b1;
        if (mgmt_unserved_percent > 0 && !mgmt_unserved_seen.exists(page_key(queue, page)) &&
            random.chance(mgmt_unserved_percent)) begin
          mgmt_unserved_seen[page_key(queue, page)] = 1'b1;
          item.serve = 1'b0;
        end
        mgmt_resumes.push_back(item);
        if (random.chance(mgmt_duplicate_percent)) begin
          item.due = item.due + 3;
          mgmt_resumes.push_back(item);
        end
      end
    end

    // Finish a resume transfer
    if (mgmt_presenting && evt_in_valid === 1'b1 && evt_in_ready === 1'b1) begin
      queue = int'(evt_in_data[3:0]);
      mgmt_presenting = 1'b0;
      if (trace)
        $display("trace: cycle %0d resume queue %0d", cycle, queue);
      mgmt_resumes_sent++;
      if (first_resume_cycle < 0)
        first_resume_cycle = ev_cycle;
      paused_known[queue] = 1'b0;
      flow_verify(queue);
      void'(mgmt_resumes.pop_front());
      -> mgmt_resumed;
    end

    // Drop resumes for queues that a core reset emptied
    if (core_void && !mgmt_presenting)
      mgmt_resumes.delete();

    // Offer the next resume, serving its page first
    if (!mgmt_presenting && mgmt_resumes.size() != 0 && mgmt_resumes[0].due <= ev_cycle) begin
      if (mgmt_resumes[0].serve)
        model.serve(mgmt_resumes[0].queue, mgmt_resumes[0].page);
      mgmt_presenting = 1'b1;
      evt_in_valid <= 1'b1;
      evt_in_data <= {12'd0, 4'(mgmt_resumes[0].queue)};
      -> mgmt_presented;
    end else if (!mgmt_presenting) begin
      evt_in_valid <= 1'b0;
      evt_in_data <= 16'(random.next());
    end
    evt_out_ready <= random.chance(evt_out_ready_percent);
  endtask

  // Record what other queues had to send when a queue paused
  function automatic void flow_snapshot(int queue);
    flow_start_cycle[queue] = cycle;
    for (int other = 0; other < QUEUES; other++) begin
      flow_done_snapshot[queue][other] = model.queues[other].packets_done;
      flow_pending_snapshot[queue][other] = model.queues[other].packets_closed - model.queues[other].packets_done;
    end
  endfunction

  // Check that every other queue with packets waiting sent one while the queue was paused
  function automatic void flow_verify(int queue);
    if (!flow_check || cycle - flow_start_cycle[queue] < flow_min_cycles)
      return;
    flow_checks++;
    for (int other = 0; other < QUEUES; other++)
      if (other != queue && flow_pending_snapshot[queue][other] > 0 && !model.queues[other].faulted &&
          model.queues[other].packets_done == flow_done_snapshot[queue][other])
        model.fail($sformatf("queue %0d sent no packet during the %0d cycles that queue %0d was paused",
                             other, cycle - flow_start_cycle[queue], queue));
  endfunction

  // Track the test's own time
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit dma_empty();
    if (dma_ordered.size() != 0 || dma_source != -2)
      return 0;
    for (int q = 0; q < QUEUES; q++)
      if (dma_queue_beats[q].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic int dma_backlog();
    int count;
    count = dma_ordered.size();
    for (int q = 0; q < QUEUES; q++)
      count += dma_queue_beats[q].size();
    return count;
  endfunction

  function automatic bit all_idle();
    return dma_empty() && model.idle() && host_reads.size() == 0 && ats_items.size() == 0 &&
           mgmt_resumes.size() == 0 && !mgmt_presenting && !core_void && !ev_void;
  endfunction

  // Wait until every packet is out and every neighbour is idle
  task automatic wait_idle(string phase, int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 24) begin
      @(posedge clk);
      waited++;
      quiet = all_idle() ? quiet + 1 : 0;
      if (waited > limit) begin
        stop_failed($sformatf("%s did not finish in %0d cycles", phase, limit));
        return;
      end
    end
    if (tx_tvalid === 1'b1 || rd_req_valid === 1'b1 || ats_req_valid === 1'b1)
      model.fail($sformatf("%s: output valid with nothing left to send", phase));
    $display("%s: done at cycle %0d (%0d beats, %0d packets, %0d reads so far)", phase, cycle, model.beats,
             model.packets, model.reads);
  endtask

  // Wait for the void periods to end after a reset
  task automatic wait_out_of_reset();
    int waited;
    waited = 0;
    while (core_void || ev_void) begin
      @(posedge clk);
      waited++;
      if (waited > 400) begin
        stop_failed("ready did not come back after a reset");
        return;
      end
    end
  endtask

  // Apply resets between edges
  task automatic reset_pulse(bit core, bit event_domain, real length_ns, real offset_ns);
    @(posedge clk);
    #(offset_ns);
    if (core)
      rst_n = 1'b0;
    if (event_domain)
      ev_rst_n = 1'b0;
    #(length_ns);
    if (core)
      rst_n = 1'b1;
    if (event_domain)
      ev_rst_n = 1'b1;
  endtask

  // Build descriptor beats
  function automatic logic [255:0] entry_beat(int queue, logic [63:0] iova, int length, bit last);
    logic [255:0] beat;
    beat = '0;
    if (descriptor_filler)
      beat[253:85] = {3{random.next()}};
    beat[255:254] = 2'd0;
    beat[63:0] = iova;
    beat[79:64] = 16'(length);
    beat[83:80] = 4'(queue);
    beat[84] = last;
    return beat;
  endfunction

  function automatic logic [255:0] register_beat(logic [7:0] address, logic [31:0] data);
    logic [255:0] beat;
    beat = '0;
    if (descriptor_filler) begin
      beat = {4{random.next()}};
      beat[63:8] = '0;
    end
    beat[255:254] = 2'd1;
    beat[7:0] = address;
    beat[95:64] = data;
    return beat;
  endfunction

  task automatic push_entry(int queue, logic [63:0] iova, int length, bit last);
    if (dma_strict)
      dma_ordered.push_back(entry_beat(queue, iova, length, last));
    else
      dma_queue_beats[queue].push_back(entry_beat(queue, iova, length, last));
  endtask

  task automatic push_register(logic [7:0] address, logic [31:0] data);
    dma_ordered.push_back(register_beat(address, data));
  endtask

  // Write the requester ID and every queue's PASID
  task automatic write_registers();
    push_register(8'h00, 32'(16'hB000 + random.below(4096)));
    for (int q = 0; q < QUEUES; q++)
      push_register(8'h10 + 8'(q), {11'd0, 1'b1, 20'(20'h30000 + 20'(q * 4099) + 20'(random.below(64)))});
  endtask

  // Give each queue its own IOVA region
  task automatic set_iova_regions();
    for (int q = 0; q < QUEUES; q++)
      iova_next[q] = {q[0], 7'd0, 4'(q), 4'd0, 36'(random.next()) & 36'hF_FFF0_0000, 12'd0};
  endtask

  // Take the next IOVA of a queue at an alignment and offset
  function automatic logic [63:0] take_iova(int queue, int length, int alignment, int offset);
    logic [63:0] iova;
    iova = (iova_next[queue] + 64'(alignment - 1)) & ~(64'(alignment) - 64'd1);
    iova = iova + 64'(offset);
    iova_next[queue] = iova + 64'(length);
    return iova;
  endfunction

  // Skip a queue's IOVA to a later page
  task automatic skip_pages(int queue, int pages);
    iova_next[queue] = ((iova_next[queue] >> 12) + 64'(pages)) << 12;
  endtask

  // Push a packet of entries with random lengths and alignments
  task automatic push_random_packet(int queue, int entries, int min_length, int max_length, int alignment_mode);
    int length;
    int offset;
    logic [63:0] iova;
    for (int e = 0; e < entries; e++) begin
      length = random.range(min_length, max_length);
      case (alignment_mode)
        0: offset = random.below(4096);
        1: offset = 64 * random.below(64);
        default: offset = 0;
      endcase
      if (random.chance(10))
        skip_pages(queue, random.range(1, 40));
      iova = take_iova(queue, length, 4096, offset);
      if (random.chance(60))
        iova = take_iova(queue, length, 1, 0) - 64'(length);
      push_entry(queue, iova, length == 65536 ? 0 : length, e == entries - 1);
    end
  endtask

  // Report the rate of lines and beats since a mark
  task automatic rate_mark();
    rate_start_cycle = cycle;
    rate_start_beats = tx_beats;
    rate_start_lines = completion_lines;
  endtask

  task automatic rate_report(string label);
    longint cycles;
    cycles = cycle - rate_start_cycle;
    if (cycles <= 0)
      cycles = 1;
    $display("RATE %s: payload %0.1f%% of cycles, completions %0.1f%% of cycles over %0d cycles", label,
             100.0 * real'(tx_beats - rate_start_beats) / real'(cycles),
             100.0 * real'(completion_lines - rate_start_lines) / real'(cycles), cycles);
  endtask

  // Start a run: reset both domains and write the registers, unless they are to keep their reset values
  task automatic start_run(bit registers = 1'b1);
    rst_n = 1'b0;
    ev_rst_n = 1'b0;
    #40.0;
    #0.217 ev_rst_n = 1'b1;
    #0.391 rst_n = 1'b1;
    wait_out_of_reset();
    $display("out of reset at cycle %0d", cycle);
    if (registers)
      write_registers();
  endtask

  // Check that the tracker has lost no entry: hold the answers and ask for 16 pages at once
  // Sixteen is the smallest tracker depth that the specification allows.
  task automatic check_tracker_free();
    int most;
    int saved_gather;
    int saved_wait;
    int waited;
    wait_idle("traffic", 60000);
    saved_gather = ats_gather;
    saved_wait = ats_gather_wait;
    ats_gather = 16;
    ats_gather_wait = 3000;
    for (int i = 0; i < 16; i++) begin
      skip_pages(i, 1);
      push_entry(i, take_iova(i, 64, 64, 0), 64, 1'b1);
    end
    most = 0;
    waited = 0;
    while (most < 16 && waited < 1000) begin
      @(posedge clk);
      waited++;
      if (model.outstanding_translations() > most)
        most = model.outstanding_translations();
    end
    if (most < 16)
      model.fail($sformatf("only %0d translation requests went out for 16 new pages with the answers held: tracker entries lost", most));
    ats_gather = 0;
    foreach (ats_items[i])
      ats_items[i].released = 1'b1;
    ats_gather = saved_gather;
    ats_gather_wait = saved_wait;
  endtask

  // End a run with the final checks
  task automatic finish_run();
    check_tracker_free();
    wait_idle("final drain", 60000);
    if (model.min_line_latency < 7 && model.min_line_latency < 1000000)
      model.fail($sformatf("a line left the block %0d cycles after its completion, less than the 6-cycle read and input register allow",
                           model.min_line_latency));
    if (model.errors != 0 || finished) begin
      stop_failed($sformatf("%0d errors", model.errors));
      return;
    end
    $display("summary: %0d cycles, %0d beats, %0d packets, %0d bytes, %0d reads, %0d translations, %0d faults, %0d events, %0d replays",
             cycle, model.beats, model.packets, model.payload_bytes, model.reads, model.ats_requests, model.ats_faults,
             model.events, model.replays);
    $display("summary: %0d resumes, %0d events ignored after core resets, %0d free-tag and %0d beyond-line completions, %0d beats after desc_pause rose, %0d flow checks",
             mgmt_resumes_sent, mgmt_events_ignored, free_tag_completions, beyond_completions, dma_beats_after_rise, flow_checks);
    $display("summary: %0d core resets, %0d event resets, shortest completion-to-payload latency %0d cycles",
             core_resets, ev_resets, model.min_line_latency);
    finished = 1'b1;

    // End with the keys of the directed cases that missed, which fail the run
    // A simulator may run the rest of the task after a $finish, so print only one of the two last lines.
    if (missed_cases.size() != 0) begin
      string keys;
      keys = missed_cases[0];
      for (int i = 1; i < missed_cases.size(); i++)
        keys = {keys, " ", missed_cases[i]};
      $display("BENCH MISSED: %s", keys);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Keep the descriptor backlog of each measured queue filled until the window ends
  // Kind 0 is the workload's mix, kind 1 one-fragment packets of 256 bytes, which skip up to three
  // 256-byte places so that the seed moves the page crossings, and kind 2 one-fragment packets with
  // every entry on its own 4 KB page. Kind 3 puts 512-byte entries at offset 0x100 of 512 bytes, so
  // each is cut into two 256-byte fragments, and skips up to three 512-byte places. Kind 4 is a packet
  // of 1 to 4 entries of 256 to 4,096 bytes on 256-byte boundaries, a fifth of them after a gap of up
  // to 1,792 bytes. Kinds 1 to 4 draw from a stream of their own, because the event-clock neighbour
  // also draws from the common one, in an order that differs between simulators where the two clocks'
  // edges meet. With random_queues set, each packet goes to a queue drawn from that stream while the
  // queues together hold fewer than four beats a queue. Kind 5 is a held order of rounds, sixteen beats
  // ahead, with one long and two short packets of queue 10.
  task automatic fill_window(int kind, int queues, int most_entries);
    int backlog;
    window_restart();
    while (window_start < 0 || cycle < window_start + 4096) begin
      if (kind == 5) begin
        while (dma_ordered.size() < queues)
          push_behind_two_round();
      end else if (random_queues) begin
        backlog = 0;
        for (int q = 0; q < queues; q++)
          backlog += dma_queue_beats[q].size();
        while (backlog < 4 * queues) begin
          push_window_packet(kind, traffic.below(queues), most_entries);
          backlog = 0;
          for (int q = 0; q < queues; q++)
            backlog += dma_queue_beats[q].size();
        end
      end else
        for (int q = 0; q < queues; q++)
          if (dma_queue_beats[q].size() < 4)
            push_window_packet(kind, q, most_entries);
      @(posedge clk);

      // Measure from here when the 1,024th beat is far too late, so that the figures still show the rate
      if (window_start < 0 && cycle - case_start_cycle == 6000) begin
        window_start = cycle;
        $display("only %0d beats in 6000 cycles: the window starts at cycle 6000 of the case instead of the 1,024th beat",
                 tx_beats - window_beat_base);
      end
    end
  endtask

  // Push one packet of a measured case's kind to a queue
  task automatic push_window_packet(int kind, int q, int most_entries);
    int packet_entries;
    int length;
    logic [63:0] iova;
    if (kind == 1) begin
      push_entry(q, take_iova(q, 256, 256, 256 * traffic.below(4)), 256, 1'b1);
    end else if (kind == 2) begin
      push_entry(q, take_iova(q, 256, 4096, 0), 256, 1'b1);
    end else if (kind == 3) begin
      push_entry(q, take_iova(q, 512, 512, 256 + 512 * traffic.below(4)), 512, 1'b1);
    end else if (kind == 4) begin
      packet_entries = traffic.range(1, most_entries);
      for (int e = 0; e < packet_entries; e++) begin
        length = 256 * traffic.range(1, 16);
        iova = take_iova(q, length, 256, traffic.chance(20) ? 256 * traffic.range(1, 7) : 0);
        push_entry(q, iova, length, e == packet_entries - 1);
      end
    end else if (random.chance(30)) begin
      length = random.chance(50) ? 256 : 512;
      iova = take_iova(q, length, length, 0);
      push_entry(q, iova, length, 1'b1);
    end else begin
      packet_entries = random.range(1, most_entries);
      for (int e = 0; e < packet_entries; e++) begin
        length = 256 * random.range(1, 8);
        iova = take_iova(q, length, 256, 0);
        push_entry(q, iova, length, e == packet_entries - 1);
      end
    end
  endtask

  // Idle cycles of lines for tags with no read outstanding before a measured case's traffic
  int unread_cycles = 0;

  // Measure one case from a reset, then send out every packet that it holds
  task automatic measure_case(string label, int kind, int queues, int most_entries, int case_seed,
                              inout longint lowest_lines, inout longint lowest_beats);
    random = new(case_seed);
    traffic = new(case_seed);
    set_iova_regions();

    // Move off the clock edge, so that the reset of a later case does not fall on one
    if (cycle > 0)
      #(period_ns * 0.3);
    start_run();

    // Send lines for tags with no read outstanding in idle cycles before the traffic, when asked
    if (unread_cycles > 0) begin
      host_unread_percent = 25;
      wait_cycles(unread_cycles);
      host_unread_percent = 0;
      $display("%0d completion lines for tags with no read outstanding in %0d idle cycles", unread_lines, unread_cycles);
    end
    fill_window(kind, queues, most_entries);
    $display("%s, seed %0d: completion lines %0.2f%%, payload beats %0.2f%% of the 4096-cycle window", label, case_seed,
             100.0 * real'(window_lines) / 4096.0, 100.0 * real'(window_beats) / 4096.0);
    if (window_lines < lowest_lines)
      lowest_lines = window_lines;
    if (window_beats < lowest_beats)
      lowest_beats = window_beats;
    wait_idle(label, 20000);
  endtask

  // Sustained workload on several seeds: 256-byte-aligned entries, lengths in multiples of 256 bytes
  // The default mix has the queues in turn and holds the run's own seed to line rate. +mix=plan draws
  // the specification's mix (fill_window's kind 4) and holds every case to line rate, with the queues
  // in turn and then drawn at random; +order=turn or +order=random runs one order alone.
  task automatic test_workload();
    int queues;
    int most_entries;
    int seeds;
    string mix;
    string order;
    string label;
    longint lowest_lines;
    longint lowest_beats;
    ats_latency = 48;
    host_latency = 380;
    host_order = 0;
    if (!$value$plusargs("queues=%d", queues))
      queues = QUEUES;
    if (!$value$plusargs("entries=%d", most_entries))
      most_entries = 4;
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 4;
    if (!$value$plusargs("mix=%s", mix))
      mix = "bench";
    if (!$value$plusargs("order=%s", order))
      order = "both";
    if (mix != "bench" && mix != "plan" || order != "both" && order != "turn" && order != "random") begin
      stop_failed($sformatf("unknown workload +mix=%s or +order=%s", mix, order));
      return;
    end
    lowest_lines = 4096;
    lowest_beats = 4096;

    // Run the default mix in turn
    if (mix == "bench") begin
      max_cycles = 12000 * seeds;
      for (int round = 0; round < seeds; round++) begin
        measure_case($sformatf("workload, %0d queues", queues), 0, queues, most_entries, seed + round, lowest_lines,
                     lowest_beats);

        // Hold the run's own seed to line rate; the figures give the lowest rate over all seeds
        if (round == 0 && (window_lines < 4096 || window_beats < 4096))
          model.fail($sformatf("the workload moved %0d completion lines and %0d payload beats in its 4096-cycle window",
                               window_lines, window_beats));
      end
    end

    // Run the specification's mix in each order asked for
    if (mix == "plan") begin
      max_cycles = 16000 * seeds * (order == "both" ? 2 : 1);
      for (int pass = 0; pass < 2; pass++) begin
        random_queues = pass == 1;
        if (order == "turn" && random_queues || order == "random" && !random_queues)
          continue;
        if (random_queues)
          label = $sformatf("workload mix of the specification, %0d queues chosen at random", queues);
        else
          label = $sformatf("workload mix of the specification, %0d queues in turn", queues);
        for (int round = 0; round < seeds; round++) begin
          measure_case(label, 4, queues, most_entries, seed + round, lowest_lines, lowest_beats);
          if (window_lines < 4096 || window_beats < 4096)
            model.fail($sformatf("%s, seed %0d: the workload moved %0d completion lines and %0d payload beats in its 4096-cycle window",
                                 label, seed + round, window_lines, window_beats));
        end
      end
      random_queues = 1'b0;
    end

    $display("FIGURE completion_line_pct %0.2f", 100.0 * real'(lowest_lines) / 4096.0);
    $display("FIGURE payload_line_pct %0.2f", 100.0 * real'(lowest_beats) / 4096.0);
    finish_run();
  endtask

  // Short packets at line rate: one-fragment packets of 256 bytes, on their own pages, 512-byte
  // entries cut in two, and a host that interleaves the lines of its outstanding reads
  // The rates fail nothing here; the FIGURE lines give the lowest over every case and seed.
  // +short_case=N runs group N alone, +short_queues=N only its cases on N queues, and +ats_latency
  // and +host_latency replace the latencies, so that a sweep can find the longest that keeps line rate.
  task automatic test_short();
    int queue_counts[3];
    int seeds;
    int only_case;
    int only_queues;
    int case_ats_latency;
    int case_host_latency;
    longint lowest_lines;
    longint lowest_beats;
    if (!$value$plusargs("ats_latency=%d", case_ats_latency))
      case_ats_latency = 48;
    if (!$value$plusargs("host_latency=%d", case_host_latency))
      case_host_latency = 380;
    if (!$value$plusargs("short_case=%d", only_case))
      only_case = -1;
    if (!$value$plusargs("short_queues=%d", only_queues))
      only_queues = -1;
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 4;
    ats_latency = case_ats_latency;
    host_latency = case_host_latency;
    host_order = 0;
    random_queues = $test$plusargs("random_queues");
    queue_counts = '{1, 4, 16};
    max_cycles = 7000 * (9 * seeds + 2) + 80 * seeds * (case_ats_latency + case_host_latency);
    lowest_lines = 4096;
    lowest_beats = 4096;

    // Group 0: one 256-byte fragment a packet
    if (only_case < 0 || only_case == 0)
      foreach (queue_counts[i])
        for (int round = 0; round < seeds && (only_queues < 0 || only_queues == queue_counts[i]); round++)
          measure_case($sformatf("short packets, %0d queues", queue_counts[i]), 1, queue_counts[i], 1, seed + round,
                       lowest_lines, lowest_beats);

    // Group 1: every entry on its own page
    if ((only_case < 0 || only_case == 1) && (only_queues < 0 || only_queues == QUEUES))
      measure_case("short packets, 16 queues, every entry on its own page", 2, QUEUES, 1, seed, lowest_lines,
                   lowest_beats);

    // Group 2: 512-byte entries at offset 0x100, each cut into two 256-byte fragments
    if (only_case < 0 || only_case == 2)
      foreach (queue_counts[i])
        for (int round = 0; round < seeds && (only_queues < 0 || only_queues == queue_counts[i]); round++)
          measure_case($sformatf("512-byte entries at offset 0x100, %0d queues", queue_counts[i]), 3, queue_counts[i],
                       1, seed + round, lowest_lines, lowest_beats);

    // Group 3: the host sends a line of each due read in turn, so a read's last line comes late
    if (only_case < 0 || only_case == 3) begin
      host_order = 2;
      for (int round = 0; round < seeds && (only_queues < 0 || only_queues == 1); round++)
        measure_case("short packets, 1 queue, host interleaving its reads", 1, 1, 1, seed + round, lowest_lines,
                     lowest_beats);
      for (int round = 0; round < seeds && (only_queues < 0 || only_queues == QUEUES); round++)
        measure_case("short packets, 16 queues, host interleaving its reads", 1, QUEUES, 1, seed + round,
                     lowest_lines, lowest_beats);
      host_order = 0;
    end

    $display("FIGURE short_completion_line_pct %0.2f", 100.0 * real'(lowest_lines) / 4096.0);
    $display("FIGURE short_payload_line_pct %0.2f", 100.0 * real'(lowest_beats) / 4096.0);
    finish_run();
  endtask

  // Random alignments, lengths and handshakes
  task automatic test_random();
    int length;
    ats_latency = 2;
    ats_jitter = 40;
    ats_order = 1;
    ats_ready_percent = 75;
    ats_spurious_percent = 5;
    host_latency = 1;
    host_jitter = 60;
    host_order = 1;
    rd_ready_percent = 70;
    tx_ready_percent = 70;
    dma_mode = 1;
    dma_idle_percent = 20;
    host_free_tag_percent = 5;
    descriptor_filler = 1'b1;
    max_cycles = 60000;
    start_run();
    rate_mark();
    for (int p = 0; p < 240; p++) begin
      if (p == 120) begin
        // Change the requester ID between entries
        push_register(8'h00, 32'(16'h4000 + random.below(4096)));
        push_register(8'h05, 32'hFFFF_FFFF);
      end
      if (p == 40 && seed == 1)
        push_entry(3, take_iova(3, 65536, 4096, 0), 0, 1'b1);
      else
        push_random_packet(random.below(QUEUES), random.range(1, 4), 1, random.chance(85) ? 700 : 4000, 0);
      while (dma_backlog() > 48)
        @(posedge clk);
    end
    wait_idle("random traffic", 40000);
    rate_report("random alignments and lengths");
    test_random_fill();
    finish_run();
  endtask

  // Ring fill traffic
  localparam int FILL_SEED = 5;
  int fill_entries;
  int fill_length;
  bit stalls_on = 1'b0;

  // Long packets on random queues, all handed to the sender at once, so that nothing but the block's own
  // pools limits the fragments in flight and the ring fills
  // The packets and stalls draw from a stream of their own, so +fill_seed changes them alone.
  task automatic test_random_fill();
    int fill_seed;
    int packets;
    int most_held;
    txg_random stalls;
    if (!$value$plusargs("fill_seed=%d", fill_seed))
      fill_seed = FILL_SEED;
    if (!$value$plusargs("fill_packets=%d", packets))
      packets = 8;
    if (!$value$plusargs("fill_entries=%d", fill_entries))
      fill_entries = 6;
    if (!$value$plusargs("fill_length=%d", fill_length))
      fill_length = 8192;
    $display("phase: %0d long packets that fill the ring, seed %0d", packets, fill_seed);
    traffic = new(fill_seed);
    stalls = new(fill_seed + 1);
    ats_latency = 1;
    ats_jitter = 1;
    ats_order = 0;
    ats_spurious_percent = 0;
    ats_ready_percent = 100;
    host_latency = 1;
    host_jitter = 199;
    host_order = 1;
    host_free_tag_percent = 0;
    rd_ready_percent = 100;
    tx_ready_percent = 100;
    dma_idle_percent = 30;
    max_cycles = cycle + 60000;
    rate_mark();
    stalls_on = 1'b1;
    fork
      random_stalls(stalls);
    join_none
    for (int p = 0; p < packets; p++)
      push_fill_packet(traffic.below(QUEUES), traffic.range(fill_entries, 12));

    // Fail once no beat has left for far longer than a stall and a host latency
    most_held = 0;
    while (!all_idle() && !finished) begin
      @(posedge clk);
      if (model.fragments_held() > most_held)
        most_held = model.fragments_held();
      if (cycle - last_beat_cycle > 3000) begin
        model.fail($sformatf("no payload beat for 3000 cycles with %0d descriptor beats and %0d packets waiting", dma_backlog(),
                             model.packets_waiting()));
        break;
      end
    end
    wait_idle("long packets that fill the ring", 4000);
    stalls_on = 1'b0;
    rate_report("long packets that fill the ring");
    $display("at most %0d fragments were read and not yet sent", most_held);
    if (most_held < RING_ENTRIES - QUEUES)
      model.fail($sformatf("at most %0d fragments were read and not yet sent, so the ring never filled", most_held));
  endtask

  // Push a packet of entries at any offset, most of 1 byte to 4 KB and a fifth up to the fill length
  task automatic push_fill_packet(int queue, int entries);
    int length;
    logic [63:0] iova;
    for (int e = 0; e < entries; e++) begin
      length = traffic.range(1, traffic.chance(20) ? fill_length : 4096);
      if (traffic.chance(30))
        skip_pages(queue, traffic.range(1, 8));
      iova = take_iova(queue, length, 1, 0);
      if (traffic.chance(30))
        iova = take_iova(queue, length, 4096, traffic.below(4096));
      push_entry(queue, iova, length, e == entries - 1);
    end
  endtask

  // Stall ats_req_ready, rd_req_ready and tx_tready now and then for 20 to 400 cycles, about a tenth of the time each
  task automatic random_stalls(txg_random stalls);
    int request_stall;
    int read_stall;
    int payload_stall;
    request_stall = 0;
    read_stall = 0;
    payload_stall = 0;
    while (stalls_on) begin
      @(posedge clk);
      if (request_stall > 0)
        request_stall--;
      else if (stalls.below(2000) == 0)
        request_stall = stalls.range(20, 400);
      if (read_stall > 0)
        read_stall--;
      else if (stalls.below(2000) == 0)
        read_stall = stalls.range(20, 400);
      if (payload_stall > 0)
        payload_stall--;
      else if (stalls.below(2000) == 0)
        payload_stall = stalls.range(20, 400);
      ats_force_low = request_stall > 0;
      rd_force_low = read_stall > 0;
      tx_force_low = payload_stall > 0;
    end
    ats_force_low = 1'b0;
    rd_force_low = 1'b0;
    tx_force_low = 1'b0;
  endtask

  // Sixteen interleaved queues, a sender at the limit of the pause rule, and tx_tready toggling
  task automatic test_queues();
    ats_latency = 20;
    ats_jitter = 10;
    host_latency = 40;
    host_jitter = 20;
    host_order = 2;
    dma_mode = 1;
    tx_low_cycles = 7;
    tx_high_cycles = 13;
    max_cycles = 40000;
    start_run();
    rate_mark();
    for (int round = 0; round < 16; round++)
      for (int q = 0; q < QUEUES; q++)
        push_random_packet(q, random.range(1, 3), 32, 600, round % 3);
    wait_idle("interleaved queues", 30000);
    rate_report("16 queues, tx_tready in bursts");
    tx_low_cycles = 0;
    tx_ready_percent = 50;
    rate_mark();
    for (int round = 0; round < 8; round++)
      for (int q = 0; q < QUEUES; q++)
        push_random_packet(q, random.range(1, 4), 1, 300, 0);
    wait_idle("interleaved queues, tx_tready random", 30000);
    rate_report("16 queues, tx_tready random");
    if (dma_beats_after_rise == 0)
      model.fail("no beat was sent in the cycle after desc_pause rose");
    test_early_start_behind_margin();
    measure_queue_rates();
    finish_run();
  endtask

  // Queue 9's packet starts early and its first entry is cut. Queue 10 then picks a new packet of several
  // fragments that the margin refuses, with its reserve held, before queue 9's next entry arrives.
  // Queue 4's whole packet of 96 fragments leaves 16 shared ring entries and 14 shared chunk pairs, and its
  // last page's lines are held, as are those of queue 10's first packet, so nothing else can leave. Queue 9's
  // packet must still end, and then the others.
  task automatic test_early_start_behind_margin();
    logic [63:0] iova;
    longint reads_before;
    int done_before;
    int waited;
    $display("phase: early start whose next entry waits behind a packet waiting for the margin");
    ats_latency = 4;
    ats_jitter = 0;
    host_latency = 20;
    host_jitter = 0;
    host_order = 0;
    tx_ready_percent = 100;
    dma_strict = 1'b1;

    // Fill all but 16 shared ring entries with queue 4's packet
    reads_before = model.reads;
    skip_pages(4, 1);
    for (int e = 0; e < 12; e++) begin
      iova = take_iova(4, 4096, 4096, 0);
      if (e == 11)
        host_held_pages[host_page(4, iova[63:12])] = 1'b1;
      push_entry(4, iova, 4096, e == 11);
    end
    waited = 0;
    while (model.reads < reads_before + 96 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end

    // Start queue 10's packet on its reserve, then let the splitter give up waiting for its next entry
    skip_pages(10, 1);
    push_entry(10, take_iova(10, 512, 4096, 0), 512, 1'b0);
    wait_cycles(40);

    // Cut queue 9's first entry of 20 fragments, more than the shared space, so that the packet starts early
    skip_pages(9, 1);
    reads_before = model.reads;
    push_entry(9, take_iova(9, 10240, 4096, 0), 10240, 1'b0);
    waited = 0;
    while (model.reads < reads_before + 20 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(100);
    $display("queue 9's first entry is cut, %0d of its 20 fragments not yet sent", model.queues[9].pending.size());

    // End queue 10's packet with its lines held, and give it a new packet of four fragments
    skip_pages(10, 1);
    iova = take_iova(10, 256, 4096, 0);
    host_held_pages[host_page(10, iova[63:12])] = 1'b1;
    push_entry(10, iova, 256, 1'b1);
    skip_pages(10, 1);
    push_entry(10, take_iova(10, 2048, 4096, 0), 2048, 1'b0);
    wait_cycles(60);

    // Send queue 9's last entry, then every held line
    done_before = model.queues[9].packets_done;
    push_entry(9, take_iova(9, 3127, 1, 0), 3127, 1'b1);
    wait_cycles(100);
    host_held_pages.delete();
    waited = 0;
    while (model.queues[9].packets_done == done_before && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (model.queues[9].packets_done == done_before) begin
      model.fail("queue 9's packet, started early, did not end in 3000 cycles while queue 10's new packet waited for the margin");
      return;
    end
    $display("queue 9's packet ended %0d cycles after its last entry was sent", waited + 100);

    // Close queue 10's new packet
    push_entry(10, take_iova(10, 300, 1, 0), 300, 1'b1);
    dma_strict = 1'b0;
    wait_idle("early start behind a packet waiting for the margin", 6000);
  endtask

  // Measure a sender one cycle slower to react to desc_pause
  // The rates are printed for information and fail nothing.
  task automatic measure_queue_rates();
    longint lowest_lines;
    longint lowest_beats;
    ats_latency = 48;
    ats_jitter = 0;
    host_latency = 380;
    host_jitter = 0;
    host_order = 0;
    tx_low_cycles = 0;
    tx_high_cycles = 0;
    tx_ready_percent = 100;
    max_cycles = cycle + 40000;
    lowest_lines = 4096;
    lowest_beats = 4096;
    dma_mode = 2;
    measure_case("short packets, 1 queue, sender one cycle slower on desc_pause", 1, 1, 1, seed, lowest_lines,
                 lowest_beats);
    dma_mode = 0;
  endtask

  // Translation faults
  task automatic test_faults();
    logic [63:0] iova;
    int faulted_queues[4];
    max_cycles = 90000;
    ats_latency = 24;
    ats_jitter = 8;
    host_latency = 60;
    host_jitter = 20;
    host_order = 1;
    start_run();

    // Fault mid-packet in four queues at once while the others flow
    $display("phase: faults in four queues at once");
    flow_check = 1'b1;
    mgmt_delay = 1200;
    faulted_queues = '{2, 6, 9, 13};
    foreach (faulted_queues[i]) begin
      skip_pages(faulted_queues[i], 1);
      iova = take_iova(faulted_queues[i], 3000, 4096, 64 * i);
      push_entry(faulted_queues[i], iova, 3000, 1'b0);
      skip_pages(faulted_queues[i], 1);
      iova = take_iova(faulted_queues[i], 2048, 4096, 512);
      model.add_fault(faulted_queues[i], iova[63:12]);
      push_entry(faulted_queues[i], iova, 2048, 1'b0);
      iova = take_iova(faulted_queues[i], 1000, 1, 0);
      push_entry(faulted_queues[i], iova, 1000, 1'b1);
      push_random_packet(faulted_queues[i], 2, 100, 1500, 0);
    end
    rate_mark();
    for (int round = 0; round < 14; round++)
      for (int q = 0; q < QUEUES; q++)
        if (q != 2 && q != 6 && q != 9 && q != 13)
          push_random_packet(q, random.range(1, 3), 64, 1200, 1);
    wait_idle("four queues paused", 40000);
    rate_report("other queues while four were paused");
    flow_check = 1'b0;

    // Two faults in one queue, the younger page answered first
    $display("phase: two faults in one queue, the younger answered first");
    mgmt_delay = 20;
    skip_pages(5, 2);
    iova = take_iova(5, 4096, 4096, 0);
    push_entry(5, iova, 4096, 1'b0);
    model.add_fault(5, iova[63:12]);
    ats_slow[page_key(5, iova[63:12])] = 150;
    iova = take_iova(5, 4096, 4096, 0);
    push_entry(5, iova, 4096, 1'b1);
    model.add_fault(5, iova[63:12]);
    for (int q = 8; q < 12; q++)
      push_random_packet(q, 2, 64, 1000, 0);
    wait_idle("two faults in one queue", 10000);
    if (event_count[5] != 2)
      model.fail($sformatf("queue 5 sent %0d events for its two faulted pages, expected 2", event_count[5]));

    // Fault while another page of the queue waits for its answer and reads are held off
    $display("phase: fault with another page outstanding and rd_req_ready low");
    skip_pages(7, 3);
    iova = take_iova(7, 2048, 4096, 2048);
    ats_slow[page_key(7, iova[63:12])] = 300;
    push_entry(7, iova, 2048, 1'b0);
    iova = take_iova(7, 3000, 4096, 0);
    model.add_fault(7, iova[63:12]);
    push_entry(7, iova, 3000, 1'b0);
    iova = take_iova(7, 5000, 4096, 100);
    push_entry(7, iova, 5000, 1'b1);
    wait_cycles(30);
    rd_ready_percent = 0;
    for (int q = 8; q < 16; q++)
      push_random_packet(q, 2, 200, 2000, 0);
    wait_cycles(400);
    rd_ready_percent = 100;
    wait_idle("fault with another page outstanding", 10000);

    // Replay of fragments on an entry's later pages, and a fault that repeats once
    $display("phase: replay across later pages and a repeated fault");
    mgmt_unserved_percent = 100;
    skip_pages(11, 1);
    iova = take_iova(11, 14000, 4096, 300);
    model.add_fault(11, iova[63:12] + 52'd2);
    push_entry(11, iova, 14000, 1'b1);
    push_random_packet(12, 3, 100, 3000, 0);
    wait_idle("replay across pages", 10000);
    if (event_count[11] != 2)
      model.fail($sformatf("queue 11 sent %0d events for a page that faulted twice, expected 2", event_count[11]));
    mgmt_unserved_percent = 0;

    // Faults at a packet's first and last fragments, on a page shared by many small entries
    $display("phase: faults at packet edges and on a shared page, with duplicate resumes");
    mgmt_duplicate_percent = 50;
    skip_pages(1, 1);
    iova = take_iova(1, 200, 4096, 0);
    model.add_fault(1, iova[63:12]);
    push_entry(1, iova, 200, 1'b0);
    push_random_packet(1, 2, 100, 900, 0);
    skip_pages(4, 1);
    push_random_packet(4, 2, 100, 900, 0);
    iova = take_iova(4, 400, 4096, 64);
    model.add_fault(4, iova[63:12]);
    push_entry(4, iova, 400, 1'b1);
    skip_pages(10, 1);
    iova = take_iova(10, 64, 4096, 0);
    model.add_fault(10, iova[63:12]);
    for (int e = 0; e < 30; e++)
      push_entry(10, iova + 64'(128 * e), 64 + e, e % 10 == 9);
    for (int q = 12; q < 16; q++)
      push_random_packet(q, 2, 64, 1000, 0);
    wait_idle("faults at packet edges", 10000);
    mgmt_duplicate_percent = 0;

    // Park every queue's packet after a partial beat, then exactly at a beat boundary
    // The resume comes long after the first entry has been read, so the stitcher parks the bytes after its last full beat.
    $display("phase: parking in every queue, with a partial beat and at a beat boundary");
    mgmt_delay = 300;
    for (int round = 0; round < 2; round++) begin
      int parks_before[QUEUES];
      for (int q = 0; q < QUEUES; q++) begin
        int length;
        parks_before[q] = model.queues[q].parks;
        length = round == 0 ? 64 * (q % 3 + 1) + 3 * q + 1 : 64 * (q % 3 + 1);
        skip_pages(q, 1);
        push_entry(q, take_iova(q, length, 4096, 5 * q), length, 1'b0);
        skip_pages(q, 1);
        iova = take_iova(q, 300, 4096, 64);
        model.add_fault(q, iova[63:12]);
        push_entry(q, iova, 300, 1'b1);
      end
      wait_idle(round == 0 ? "parking after a partial beat" : "parking at a beat boundary", 10000);
      for (int q = 0; q < QUEUES; q++)
        if (model.queues[q].parks == parks_before[q])
          model.fail($sformatf("queue %0d was not parked: no other queue's beat went out inside its packet", q));
    end

    // Resume at the shortest latency, in each cycle of the release walk of many looked-up fragments
    $display("phase: resume during the release walk");
    for (int step = 0; step < 14; step++) begin
      int queue;
      queue = step % QUEUES;
      mgmt_delay = step;
      skip_pages(queue, 1);
      iova = take_iova(queue, 8192, 4096, 0);
      model.add_fault(queue, iova[63:12]);
      ats_slow[page_key(queue, iova[63:12])] = 30;
      push_entry(queue, iova, 8192, 1'b1);
      wait_idle($sformatf("resume %0d cycles after the event", step), 6000);
    end

    // Fault answer arriving in each cycle of the lookups of younger fragments of the same queue
    $display("phase: fault during younger lookups");
    mgmt_delay = 4;
    for (int step = 0; step < 12; step++) begin
      int queue;
      queue = (5 * step) % QUEUES;
      skip_pages(queue, 1);
      iova = take_iova(queue, 256, 4096, 0);
      model.add_fault(queue, iova[63:12]);
      ats_slow[page_key(queue, iova[63:12])] = step;
      push_entry(queue, iova, 256, 1'b0);
      for (int e = 0; e < 6; e++) begin
        skip_pages(queue, 1);
        push_entry(queue, take_iova(queue, 700, 4096, 64 * e), 700, e == 5);
      end
      wait_idle($sformatf("fault answer %0d cycles late", step), 6000);
    end

    // Random faults in random traffic
    $display("phase: random faults");
    ats_order = 1;
    rd_ready_percent = 80;
    tx_ready_percent = 80;
    mgmt_delay = 40;
    for (int p = 0; p < 80; p++) begin
      int queue;
      queue = random.below(QUEUES);
      skip_pages(queue, 1);
      if (random.chance(25))
        model.add_fault(queue, iova_next[queue][63:12] + 52'(random.below(2)));
      push_random_packet(queue, random.range(1, 3), 1, 2500, 0);
      while (dma_backlog() > 32)
        @(posedge clk);
    end
    wait_idle("random faults", 20000);

    // Resume a queue while the translation entry that its fault freed serves another queue's page
    // Queue 12's first page answers late, so its later fragments keep the reused entry valid.
    $display("phase: resume while the freed entry serves another queue");
    ats_order = 0;
    ats_jitter = 0;
    ats_latency = 10;
    rd_ready_percent = 100;
    tx_ready_percent = 100;
    mgmt_delay = 200;
    dma_strict = 1'b1;
    for (int round = 0; round < 3; round++) begin
      int queue;
      queue = (round == 0) ? 11 : (round == 1) ? 3 : 7;
      skip_pages(queue, 1);
      iova = take_iova(queue, 256, 4096, 64 * round);
      model.add_fault(queue, iova[63:12]);
      push_entry(queue, iova, 256, 1'b1);
      skip_pages(12, 1);
      iova = take_iova(12, 256, 4096, 0);
      ats_slow[page_key(12, iova[63:12])] = 1000;
      push_entry(12, iova, 256, 1'b0);
      while (!paused_known[queue])
        @(posedge clk);
      wait_cycles(20);
      skip_pages(12, 1);
      push_entry(12, take_iova(12, 2048, 4096, 0), 2048, 1'b1);
      wait_idle("resume while the freed entry serves another queue", 6000);
    end

    // Resume a queue whose freed entry holds another queue's translated page, with the replay answered late
    // The other queue's first page answers last, so its second page stays valid and unissued in that entry
    // through the resume. The tags of the requests show that the entry was taken over and that the replay
    // got another one, so the case cannot pass without reaching this state.
    $display("phase: resume while the freed entry holds another queue's translated page");
    mgmt_delay = 20;
    for (int round = 0; round < 2; round++) begin
      int queue;
      int other;
      int fault_tag;
      logic [63:0] fault_key;
      logic [63:0] taken_key;
      queue = (round == 0) ? 0 : 15;
      other = (round == 0) ? 6 : 9;

      // Fault one fragment, then start the other queue on a page that answers late
      skip_pages(queue, 1);
      iova = take_iova(queue, 256, 4096, 128);
      fault_key = page_key(queue, iova[63:12]);
      model.add_fault(queue, iova[63:12]);
      push_entry(queue, iova, 256, 1'b1);
      skip_pages(other, 1);
      iova = take_iova(other, 256, 4096, 0);
      ats_slow[page_key(other, iova[63:12])] = 300;
      push_entry(other, iova, 256, 1'b0);
      while (!paused_known[queue])
        @(posedge clk);
      fault_tag = ats_last_tag[fault_key];

      // Translate the other queue's next page into the freed entry, and slow the replay's answer
      ats_slow[fault_key] = 100;
      skip_pages(other, 1);
      iova = take_iova(other, 2048, 4096, 0);
      taken_key = page_key(other, iova[63:12]);
      push_entry(other, iova, 2048, 1'b1);

      // Check the state at the resume
      while (paused_known[queue])
        @(posedge clk);
      if (!ats_last_tag.exists(taken_key) || ats_last_tag[taken_key] != fault_tag)
        model.fail($sformatf("queue %0d's page did not take entry %0d that queue %0d's fault freed", other, fault_tag, queue));
      if (model.queues[other].unissued.size() != 5)
        model.fail($sformatf("queue %0d had %0d fragments unissued at queue %0d's resume, expected 5", other,
                             model.queues[other].unissued.size(), queue));
      wait_idle("resume while the freed entry holds a translated page", 3000);
      if (ats_last_tag[fault_key] == fault_tag)
        model.fail($sformatf("queue %0d's replay got its old entry %0d back", queue, fault_tag));
    end
    dma_strict = 1'b0;
    finish_run();
  endtask

  // One queue paused far longer than the ring takes to fill, while 15 queues run at full rate
  task automatic test_pause();
    logic [63:0] iova;
    int done_before[QUEUES];
    longint pause_start;
    max_cycles = 60000;
    ats_latency = 30;
    host_latency = 120;
    start_run();

    for (int phase = 0; phase < 2; phase++) begin
      // Give queue 3 a long packet whose second page faults late, so that it holds most shared ring entries
      $display("phase: queue 3 paused while holding the shared ring entries, %0s",
               phase == 0 ? "15 queues at full rate" : "one packet larger than the ring share");
      mgmt_delay = phase == 0 ? 3000 : 1500;
      host_latency = phase == 0 ? 120 : 40;
      skip_pages(3, 1);
      for (int e = 0; e < 100; e++) begin
        iova = take_iova(3, 512, 512, 0);
        if (e == 8) begin
          model.add_fault(3, iova[63:12]);
          ats_slow[page_key(3, iova[63:12])] = 250;
        end
        push_entry(3, iova, 512, e == 99);
      end
      for (int p = 0; p < 6; p++)
        push_random_packet(3, 1, 256, 2048, 2);
      while (!paused_known[3] && cycle < 60000)
        @(posedge clk);
      foreach (done_before[q])
        done_before[q] = model.queues[q].packets_done;
      pause_start = cycle;
      rate_mark();

      // Keep the other queues busy until the resume
      if (phase == 1)
        for (int e = 0; e < 40; e++)
          push_entry(8, take_iova(8, 512, 512, 0), 512, e == 39);
      while (paused_known[3] && cycle < 60000) begin
        for (int q = 0; q < QUEUES; q++)
          if (q != 3 && (q != 8 || phase == 0) && dma_queue_beats[q].size() < 2 && (phase == 0 || random.chance(1)))
            push_random_packet(q, random.range(1, 3), 256, 2048, 2);
        @(posedge clk);
      end
      rate_report(phase == 0 ? "15 queues while queue 3 was paused" : "a 40-fragment packet while queue 3 was paused");
      if (phase == 0)
        for (int q = 0; q < QUEUES; q++)
          if (q != 3 && model.queues[q].packets_done - done_before[q] < 1)
            model.fail($sformatf("queue %0d sent only %0d packets in the %0d cycles that queue 3 was paused", q,
                                 model.queues[q].packets_done - done_before[q], cycle - pause_start));
      if (cycle - pause_start < 3000)
        model.fail("queue 3 was not paused long enough to fill the ring");
      wait_idle(phase == 0 ? "pause with full-rate queues" : "pause with a large packet", 30000);
    end
    finish_run();
  endtask

  // Order: oldest page answered last, a packet split by many others, packets larger than the ring
  task automatic test_order();
    logic [63:0] iova;
    int quiet;
    int waited;
    longint reads_before;
    max_cycles = 60000;
    ats_latency = 10;
    host_latency = 60;
    host_order = 1;
    start_run();

    // Answer the oldest page last
    $display("phase: oldest page answered last");
    ats_gather = 6;
    ats_gather_wait = 200;
    ats_order = 2;
    for (int q = 0; q < 6; q++) begin
      skip_pages(q, 1);
      push_entry(q, take_iova(q, 9000, 4096, 64 * q), 9000, 1'b1);
      push_random_packet(q, 2, 64, 600, 0);
    end
    wait_idle("oldest page answered last", 10000);
    ats_gather = 0;
    ats_order = 0;

    // Look up one page in consecutive cycles, and one IOVA page from two queues
    $display("phase: one translation per queue and page");
    ats_latency = 60;
    skip_pages(2, 1);
    push_entry(2, take_iova(2, 4096, 4096, 0), 4096, 1'b1);
    skip_pages(3, 1);
    iova = take_iova(3, 2048, 4096, 1024);
    push_entry(3, iova, 2048, 1'b1);
    push_entry(4, iova, 2048, 1'b1);
    wait_idle("one translation per queue and page", 4000);

    // Look up a page again in the cycles around the issue that frees its entry
    $display("phase: lookup as the entry frees");
    ats_latency = 12;
    for (int step = 0; step < 10; step++) begin
      skip_pages(6, 1);
      iova = take_iova(6, 256, 4096, 0);
      push_entry(6, iova, 256, 1'b1);
      @(ats_requested);
      wait_cycles(ats_latency - 4 + step);
      push_entry(6, iova + 64'd512, 256, 1'b1);
      for (int q = 7; q < 10; q++) begin
        skip_pages(q, 1);
        push_entry(q, take_iova(q, 128, 4096, 0), 128, 1'b1);
      end
      wait_idle($sformatf("lookup %0d cycles after the answer", step - 4), 4000);
    end
    ats_latency = 10;

    // Split one packet's entries by many packets of other queues
    $display("phase: a packet split by 70 others");
    dma_strict = 1'b1;
    push_entry(0, take_iova(0, 300, 4096, 17), 300, 1'b0);
    for (int p = 0; p < 70; p++)
      push_entry(1 + p % 15, take_iova(1 + p % 15, 200, 64, 0), 200, 1'b1);
    push_entry(0, take_iova(0, 700, 1, 0), 700, 1'b1);
    wait_idle("packet split by others", 10000);

    // Two queues alternate 256-byte entries into 60-fragment packets, then one 114-fragment packet
    $display("phase: two 60-fragment packets and one 114-fragment packet");
    ats_latency = 40;
    host_latency = 300;
    for (int e = 0; e < 60; e++) begin
      push_entry(0, take_iova(0, 256, 256, 0), 256, e == 59);
      push_entry(1, take_iova(1, 256, 256, 0), 256, e == 59);
    end
    wait_idle("two 60-fragment packets", 10000);
    for (int e = 0; e < 114; e++)
      push_entry(4, take_iova(4, 256, 256, 0), 256, e == 113);
    wait_idle("114-fragment packet", 10000);
    dma_strict = 1'b0;
    for (int q = 0; q < 3; q++)
      for (int e = 0; e < 60; e++)
        push_entry(q, take_iova(q, 256, 256, 0), 256, e == 59);
    wait_idle("three 60-fragment packets", 10000);

    // Hold every completion while one queue's 120-fragment packet is cut
    // The queue can hold the 112 shared ring entries and its own reserve, so exactly 113 reads go out.
    $display("phase: one queue fills its share of the ring");
    ats_latency = 10;
    host_latency = 20;
    host_hold = 1'b1;
    for (int e = 0; e < 120; e++)
      push_entry(5, take_iova(5, 256, 256, 0), 256, e == 119);
    quiet = 0;
    waited = 0;
    while (quiet < 300 && waited < 4000) begin
      reads_before = model.reads;
      @(posedge clk);
      waited++;
      quiet = (model.reads == reads_before) ? quiet + 1 : 0;
    end
    if (quiet < 300)
      model.fail("reads of one queue did not stop with every completion held");
    if (model.outstanding_tags() != 113)
      model.fail($sformatf("%0d reads of one queue went out with every completion held, expected 113 (112 shared ring entries and the queue's reserve)",
                           model.outstanding_tags()));
    host_hold = 1'b0;
    wait_idle("ring share of one queue", 10000);

    // Start a whole packet whose lines have all arrived before older ones still waiting for their last fragment.
    // Fourteen queues send a short packet while their next packet is whole, with its last fragment's lines
    // held back. The young queue's packet is read while a long packet stalls, so that it is the youngest whole
    // packet but the only one with all its lines when the long packet ends. The rounds swap the roles.
    $display("phase: whole packets with all their lines go first");
    dma_strict = 1'b1;
    host_order = 0;
    for (int round = 0; round < 2; round++) begin
      int young;
      int long_queue;
      int done_before[QUEUES];
      young = round == 0 ? 0 : 15;
      long_queue = round == 0 ? 1 : 14;
      tx_force_low = 1'b1;
      host_hold = 1'b1;
      for (int q = 0; q < QUEUES; q++)
        if (q != young && q != long_queue) begin
          done_before[q] = model.queues[q].packets_done;
          skip_pages(q, 1);
          push_entry(q, take_iova(q, 256, 256, 0), 256, 1'b1);
        end
      for (int q = 0; q < QUEUES; q++)
        if (q != young && q != long_queue) begin
          push_entry(q, take_iova(q, 256, 256, 0), 256, 1'b0);
          skip_pages(q, 1);
          iova = take_iova(q, 256, 4096, 0);
          host_held_pages[host_page(q, iova[63:12])] = 1'b1;
          push_entry(q, iova, 256, 1'b1);
        end
      push_entry(long_queue, take_iova(long_queue, 4096, 4096, 0), 4096, 1'b1);
      reads_before = model.reads;
      waited = 0;
      while (model.reads < reads_before + 36 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 3000)
        model.fail($sformatf("only %0d of 36 reads went out with the lines held", model.reads - reads_before));
      host_hold = 1'b0;
      wait_cycles(400);

      // Send the one-fragment packets, then stall the long packet
      tx_force_low = 1'b0;
      waited = 0;
      while (!(tx_tvalid === 1'b1 && tx_tdest == 4'(long_queue)) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 2000)
        model.fail($sformatf("queue %0d's long packet, whole with all its lines, did not start in 2000 cycles", long_queue));
      tx_force_low = 1'b1;
      for (int q = 0; q < QUEUES; q++)
        if (q != young && q != long_queue && model.queues[q].packets_done != done_before[q] + 1)
          model.fail($sformatf("queue %0d's short packet did not go before the long packet, whose last read left after it", q));

      // Read the young packet while the long one stalls, then let the long one end
      push_entry(young, take_iova(young, 256, 4096, 0), 256, 1'b1);
      wait_cycles(300);
      tx_force_low = 1'b0;
      wait_cycles(400);
      host_held_pages.delete();
      wait_idle("whole packets with all their lines first", 10000);
      for (int q = 0; q < QUEUES; q++)
        if (q != young && q != long_queue && packet_start_cycle[q] < packet_start_cycle[young])
          model.fail($sformatf("queue %0d's packet started at cycle %0d with its last fragment's lines missing, before queue %0d's whole packet with all its lines (cycle %0d)",
                               q, packet_start_cycle[q], young, packet_start_cycle[young]));
      $display("young packet of queue %0d started at cycle %0d", young, packet_start_cycle[young]);
    end
    dma_strict = 1'b0;
    test_early_start_stream();
    finish_run();
  endtask

  // Queue 0's 64 KB packet of 128 fragments of 512 bytes takes every shared chunk and its reserve, so it
  // can only start early, while queue 2 streams one-fragment packets and queue 1 holds a packet whose head
  // fragment has its lines and whose last one lacks them. Queue 0's 1,024 beats and at most as many lines
  // of queue 2 share the completion port, so with two round trips of translation and read the packet ends
  // within 2,048 + 2 x 340 cycles. The bound is 3,000.
  task automatic test_early_start_stream();
    logic [63:0] iova;
    int done_before;
    int stream_before;
    int bound;
    longint start;
    $display("phase: early start beside a stream of one-fragment packets and a packet lacking lines");
    ats_latency = 40;
    host_latency = 300;
    host_order = 0;
    bound = 3000;
    done_before = model.queues[0].packets_done;

    // Read the head of a queue 1 packet whose last fragment's lines are held, then send queue 0's packet
    // One-fragment packets alone do not tell the rules apart, because their head fragment is their last.
    push_entry(1, take_iova(1, 256, 256, 0), 256, 1'b0);
    skip_pages(1, 1);
    iova = take_iova(1, 256, 4096, 0);
    host_held_pages[host_page(1, iova[63:12])] = 1'b1;
    push_entry(1, iova, 256, 1'b1);
    wait_cycles(ats_latency + host_latency + 60);
    skip_pages(0, 1);
    push_entry(0, take_iova(0, 65536, 512, 0), 0, 1'b1);
    start = cycle;
    stream_before = model.queues[2].packets_done;

    // Let queue 0's cut take the shared space before queue 2's stream starts
    wait_cycles(200);

    // Keep queue 2 streaming until queue 0's packet ends or the bound passes
    while (model.queues[0].packets_done == done_before && cycle - start < bound) begin
      if (dma_queue_beats[2].size() < 4)
        push_entry(2, take_iova(2, 256, 256, 0), 256, 1'b1);
      @(posedge clk);
    end
    host_held_pages.delete();
    if (model.queues[0].packets_done == done_before)
      model.fail($sformatf("queue 0's 64 KB packet, waiting for an early start, did not end within %0d cycles while queue 2 streamed one-fragment packets (queue 2 sent %0d packets)",
                           bound, model.queues[2].packets_done - stream_before));
    else
      $display("queue 0's 64 KB packet started %0d and ended %0d cycles after its entry, while queue 2 sent %0d packets",
               packet_start_cycle[0] - start, cycle - start, model.queues[2].packets_done - stream_before);
    wait_idle("early start beside a stream", 20000);
  endtask

  // Payload buffer banks: interleaved lines, 64-byte entries after a stall, and the minimum latency
  task automatic test_banks();
    logic [63:0] iova;
    int length;
    max_cycles = 40000;
    ats_latency = 6;
    host_latency = 30;
    start_run();

    // Return 32 reads interleaved by line
    $display("phase: 32 reads returned interleaved by line");
    host_gather = 32;
    host_gather_wait = 300;
    host_order = 2;
    rate_mark();
    for (int round = 0; round < 6; round++)
      for (int q = 0; q < 8; q++)
        for (int e = 0; e < 4; e++)
          push_entry(q, take_iova(q, 512, 512, 0), 512, e == 3);
    wait_idle("interleaved lines", 10000);
    rate_report("32 reads interleaved by line");
    host_gather = 0;
    host_order = 0;

    // Send 64-byte entries after tx_tready has been low, with the completions at full rate
    $display("phase: 64-byte entries after a stall");
    host_latency = 10;
    for (int round = 0; round < 4; round++) begin
      tx_force_low = 1'b1;
      for (int e = 0; e < 400; e++) begin
        int queue;
        queue = e % 4;
        if (round % 2 == 0)
          length = 64;
        else
          length = (e % 3 == 0) ? 64 : ((e % 3 == 1) ? 256 : 512);
        push_entry(queue, take_iova(queue, length, length, 0), length, 1'b1);
      end
      wait_cycles(150);
      tx_force_low = 1'b0;
      rate_mark();
      wait_idle("64-byte entries", 10000);
      rate_report("64-byte entries after a stall");
    end

    // Fill the ring with 64-byte entries of four queues in turn while tx_tready is low, so that each
    // queue's lines share one bank group, then read one queue's packet while its next lines arrive
    $display("phase: 64-byte entries in one bank group");
    ats_latency = 2;
    host_latency = 3;
    for (int round = 0; round < 3; round++) begin
      tx_force_low = 1'b1;
      for (int e = 0; e < 60; e++)
        for (int q = 0; q < 4; q++)
          push_entry(q, take_iova(q, 64, 64, 0), 64, e == 59);
      wait_cycles(300);
      tx_force_low = 1'b0;
      rate_mark();
      wait_idle("64-byte entries in one bank group", 10000);
      rate_report("64-byte entries in one bank group");
    end
    ats_latency = 6;

    // Stream whole packets while every completion line goes to one bank group, which the stitcher reads
    // one cycle in four, so that the write queue reaches the level at which the stitcher yields
    // The group of a line comes from the chunks that the splitter gives where the internal checks are
    // compiled, else from the chunks predicted for an idle block. Only a run with the internal checks can
    // see the write queue, so only it is held to the level.
    $display("phase: completions in one bank group while the stitcher reads");
    host_latency = 30;
    for (int round = 0; round < 2; round++) begin
      longint reads_before;
      int waited;
      tx_force_low = 1'b1;
      reads_before = model.reads;
      for (int q = 0; q < 4; q++)
        for (int e = 0; e < 8; e++)
          push_entry(q, take_iova(q, 512, 512, 0), 512, e == 7);
      waited = 0;
      while ((model.reads < reads_before + 32 || model.outstanding_tags() != 0) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      host_hold = 1'b1;
      reads_before = model.reads;
      for (int q = 4; q < 8; q++)
        for (int e = 0; e < 8; e++)
          push_entry(q, take_iova(q, 512, 512, 0), 512, e == 7);
      waited = 0;
      while (model.reads < reads_before + 32 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 3000)
        model.fail($sformatf("only %0d of 32 reads went out with the lines held", model.reads - reads_before));
      if (model.inside_view) begin
        int predicted;
        predicted = 0;
        foreach (host_reads[i])
          if (model.ring_chunk0[host_reads[i].tag % RING_ENTRIES] == model.predicted_chunk(host_reads[i].tag, 0) &&
              model.ring_chunk1[host_reads[i].tag % RING_ENTRIES] == model.predicted_chunk(host_reads[i].tag, 4))
            predicted++;
        $display("chunks of %0d of the %0d held reads were as predicted from their tags", predicted, host_reads.size());
      end
      model.write_queue_most = 0;
      model.yield_cycles = 0;
      host_focus_group = round;
      host_hold = 1'b0;
      tx_force_low = 1'b0;
      wait_cycles(200);
      host_focus_group = -1;
      wait_idle("completions in one bank group", 10000);
      $display("write queue held at most %0d of its 8 lines, and the stitcher yielded in %0d cycles", model.write_queue_most,
               model.yield_cycles);
      if (model.inside_view && model.write_queue_most < 6)
        model.fail($sformatf("the write queue held at most %0d lines, short of the yield level of 6", model.write_queue_most));
    end

    // Send one packet longer than the chunks hold while the host leaves idle cycles between lines
    // The stitcher starts it early and then waits on each line. Freed chunks go to the packet's later
    // fragments, so every shared chunk and the queue's reserve are read just after their lines are written.
    $display("phase: one long packet with idle cycles between lines");
    host_line_gap = 3;
    rate_mark();
    for (int e = 0; e < 132; e++)
      push_entry(0, take_iova(0, 512, 512, 0), 512, e == 131);
    wait_idle("long packet with idle cycles between lines", 12000);
    rate_report("long packet with idle cycles between lines");
    host_line_gap = 0;

    // Measure the shortest latency from a completion line to its beat, one fragment at a time
    $display("phase: latency of single fragments");
    model.min_line_latency = 1000000;
    for (int e = 0; e < 12; e++) begin
      push_entry(e % QUEUES, take_iova(e % QUEUES, 256, 256, 0), 256, 1'b1);
      wait_idle("single fragment", 2000);
    end
    $display("shortest completion-to-payload latency: %0d cycles", model.min_line_latency);
    if (model.min_line_latency > 22)
      model.fail($sformatf("an idle block took %0d cycles from a completion line to its beat, more than the 22-cycle pipeline allowance",
                           model.min_line_latency));
    finish_run();
  endtask

  // Resets in mid-traffic, between edges, at the minimum length, alone and together
  task automatic test_resets();
    int waited;
    longint void_end;
    max_cycles = 60000;
    ats_latency = 150;
    ats_jitter = 50;
    host_latency = 100;
    host_jitter = 50;
    host_order = 1;
    host_garbage_in_reset = 1'b1;
    host_stray_after_reset = 0;
    tx_ready_percent = 80;
    start_run();

    for (int round = 0; round < 4; round++) begin
      // Load traffic, with a paused queue and translations outstanding
      $display("phase: core reset in mid-traffic, round %0d", round);
      mgmt_delay = 400;
      skip_pages(5, 1);
      model.add_fault(5, iova_next[5][63:12]);
      push_random_packet(5, 2, 500, 3000, 0);
      for (int p = 0; p < 40; p++)
        push_random_packet(random.below(QUEUES), random.range(1, 3), 1, 2000, 0);
      wait_cycles(300 + 50 * round);

      // Assert rst_n between edges while handshakes are pending
      waited = 0;
      while (waited < 2000 && !(desc_valid && desc_ready && (rd_req_valid && rd_req_ready || tx_tvalid && tx_tready))) begin
        @(posedge clk);
        waited++;
      end
      $display("core reset with %0d translations and %0d tags outstanding, desc %0d rd %0d%0d tx %0d%0d",
               model.outstanding_translations(), model.outstanding_tags(), desc_valid && desc_ready,
               rd_req_valid, rd_req_ready, tx_tvalid, tx_tready);
      host_stray_after_reset = 3;
      fork
        reset_pulse(1'b1, 1'b0, round % 2 == 0 ? 32.0 : 75.0, period_ns * (0.15 + 0.2 * round));
      join_none
      wait (core_void == 1'b1);

      // Offer the first beat during the void period, a register write in odd rounds
      if (round % 2 == 1)
        push_register(8'h00, 32'h0000_1234);
      push_entry(2, take_iova(2, 700, 4096, 40), 700, 1'b1);
      first_beat_cycle = -1;
      wait (core_void == 1'b0);
      void_end = core_void_end_cycle;
      wait_cycles(2);
      if (first_beat_cycle != void_end)
        model.fail($sformatf("first beat after the core reset taken at cycle %0d, the void period ended at %0d",
                             first_beat_cycle, void_end));
      write_registers();
      for (int p = 0; p < 10; p++)
        push_random_packet(random.below(QUEUES), random.range(1, 3), 1, 2000, 0);
      wait_idle("after core reset", 20000);
    end

    // Event reset alone with queues paused, an event offered and a resume offered
    for (int round = 0; round < 3; round++) begin
      longint beats_before;
      $display("phase: event reset in mid-traffic, round %0d", round);
      host_order = 0;
      mgmt_delay = 30;
      evt_out_ready_percent = 0;
      mgmt_keep_over_reset = round != 0;
      skip_pages(9, 1);
      model.add_fault(9, iova_next[9][63:12]);
      push_random_packet(9, 1, 1000, 2000, 0);
      skip_pages(10, 1);
      model.add_fault(10, iova_next[10][63:12]);
      push_random_packet(10, 1, 1000, 2000, 0);
      for (int p = 0; p < 30; p++)
        push_random_packet(random.range(11, 15), random.range(1, 3), 1, 2000, 0);
      // Hold the payload back so that beats are ready to go during the event reset
      wait (evt_out_valid === 1'b1);
      tx_force_low = 1'b1;
      wait_cycles(300);
      @(posedge ev_clk);
      #0.1;
      evt_out_ready_percent = 100;
      if (round == 2) begin
        // Reset while a resume is offered
        @(mgmt_presented);
        #0.6;
      end else begin
        // Reset after ready rises under an offered event, before the edge that would transfer it
        @(posedge ev_clk);
        #0.7;
      end
      first_resume_cycle = -1;
      beats_before = tx_beats;
      ev_rst_n = 1'b0;
      tx_force_low = 1'b0;
      #(round == 1 ? 32.0 : 32.5);
      ev_rst_n = 1'b1;
      if (tx_beats == beats_before)
        model.fail("no payload beat during the event reset, although other queues had packets to send");
      evt_out_ready_percent = 100;
      wait (ev_void == 1'b0);
      if (round == 2) begin
        repeat (4) @(posedge ev_clk);
        if (first_resume_cycle != ev_void_end_cycle)
          model.fail($sformatf("resume offered over the event reset taken at event cycle %0d, the void ended at %0d",
                               first_resume_cycle, ev_void_end_cycle));
      end
      wait_idle("after event reset", 20000);
      mgmt_keep_over_reset = 1'b0;
    end

    // Both resets together at the minimum length, in mid-traffic
    $display("phase: both resets together");
    for (int p = 0; p < 30; p++)
      push_random_packet(random.below(QUEUES), random.range(1, 3), 1, 2000, 0);
    skip_pages(6, 1);
    model.add_fault(6, iova_next[6][63:12]);
    push_random_packet(6, 1, 1000, 2000, 0);
    wait_cycles(250);
    reset_pulse(1'b1, 1'b1, 32.0, period_ns * 0.6);
    wait_out_of_reset();
    write_registers();
    for (int p = 0; p < 20; p++)
      push_random_packet(random.below(QUEUES), random.range(1, 3), 1, 2000, 0);
    wait_idle("after both resets", 20000);
    finish_run();
  endtask

  // Completions for tags that are not allocated
  task automatic test_tags();
    max_cycles = 40000;
    ats_latency = 8;
    ats_jitter = 8;
    host_latency = 20;
    host_jitter = 60;
    host_order = 1;
    host_free_tag_percent = 60;
    host_beyond_percent = 10;
    host_garbage_in_reset = 1'b1;
    tx_ready_percent = 60;
    start_run();
    for (int round = 0; round < 3; round++) begin
      $display("phase: free-tag completions, round %0d", round);
      for (int p = 0; p < 80; p++) begin
        push_random_packet(random.below(QUEUES), random.range(1, 3), 1, 1500, 0);
        while (dma_backlog() > 40)
          @(posedge clk);
      end
      wait_cycles(200);
      if (round < 2) begin
        // A core reset in mid-traffic, then completions before any read
        host_stray_after_reset = 3;
        reset_pulse(1'b1, 1'b0, 32.0, period_ns * 0.5);
        wait_out_of_reset();
        write_registers();
      end
    end
    wait_idle("free-tag completions", 20000);
    if (free_tag_completions < 50 || beyond_completions < 20)
      model.fail($sformatf("only %0d completions for free tags and %0d beyond their reads were sent", free_tag_completions,
                           beyond_completions));
    test_strays();
    finish_run();
  endtask

  // Answers and lines for requests that wait in the block or are on offer, with their ready low
  // The block must ignore them, send the real request and use its own answer and lines. The model never
  // hears of a stray, so a taken one shows as a wrong request, event or byte.
  task automatic test_strays();
    int only_case;
    if (!$value$plusargs("stray_case=%d", only_case))
      only_case = -1;
    if (only_case < 0 || only_case == 0)
      stray_answers_case();
    if (only_case < 0 || only_case == 1)
      stray_lines_case();
    $display("%0d stray answers and %0d stray lines sent", stray_answers, stray_lines);
    if ((only_case < 0 || only_case == 0) && stray_answers < 50 || (only_case < 0 || only_case == 1) && stray_lines < 50)
      model.fail($sformatf("only %0d stray answers and %0d stray lines were sent", stray_answers, stray_lines));
  endtask

  task automatic stray_answers_case();
    $display("phase: translation answers before their request leaves");
    ats_force_low = 1'b1;
    ats_stray_percent = 100;
    for (int q = 0; q < 8; q++) begin
      skip_pages(q, 1);
      push_entry(q, take_iova(q, 700, 4096, 64 * q), 700, 1'b1);
    end
    wait_cycles(60);
    ats_force_low = 1'b0;
    ats_ready_percent = 30;
    ats_stray_percent = 30;
    for (int p = 0; p < 30; p++)
      push_random_packet(random.below(QUEUES), random.range(1, 2), 1, 1500, 0);
    wait_idle("translation answers before their request leaves", 10000);
    ats_ready_percent = 100;
    ats_stray_percent = 0;
  endtask

  task automatic stray_lines_case();
    $display("phase: completion lines before their read leaves");
    rd_force_low = 1'b1;
    host_stray_percent = 100;
    for (int q = 8; q < 16; q++) begin
      skip_pages(q, 1);
      push_entry(q, take_iova(q, 700, 4096, 64 * (q - 8)), 700, 1'b1);
    end
    wait_cycles(60);
    rd_force_low = 1'b0;
    rd_ready_percent = 30;
    host_stray_percent = 30;
    for (int p = 0; p < 30; p++)
      push_random_packet(random.below(QUEUES), random.range(1, 2), 1, 1500, 0);
    wait_idle("completion lines before their read leaves", 10000);
    rd_ready_percent = 100;
    host_stray_percent = 0;
  endtask

  // Fault answers in the core cycles around the end of an event reset
  localparam int RESET_END_FIRST = 26;
  localparam int RESET_END_STEPS = 26;

  // Sweep the reset instant across the transfers between the clocks
  task automatic test_cdc_resets();
    logic [63:0] iova;
    int queue;
    int kind;
    max_cycles = 90000;
    ats_latency = 3;
    host_latency = 4;
    mgmt_delay = 1;
    start_run();

    // Reset at each cycle after a fault answer, while its event crosses to the event clock
    for (int step = 0; step < 84; step++) begin
      queue = step % QUEUES;
      kind = step / 28;
      skip_pages(queue, 1);
      iova = take_iova(queue, 300, 4096, 64);
      model.add_fault(queue, iova[63:12]);
      push_entry(queue, iova, 300, 1'b1);
      @(ats_fault_answered);
      wait_cycles(step % 28);
      reset_pulse(kind != 1, kind != 0, 32.0, period_ns * (0.1 + 0.03 * (step % 7)));
      wait_out_of_reset();
      if (kind != 1) begin
        write_registers();
        skip_pages(queue, 1);
        push_entry(queue, take_iova(queue, 200, 64, 0), 200, 1'b1);
      end
      wait_idle($sformatf("reset %0d after an event", step), 4000);
    end

    // Reset at each cycle after a resume, while it crosses to the core clock
    mgmt_delay = 2;
    for (int step = 0; step < 48; step++) begin
      queue = step % QUEUES;
      kind = step / 16;
      skip_pages(queue, 1);
      iova = take_iova(queue, 300, 4096, 64);
      model.add_fault(queue, iova[63:12]);
      push_entry(queue, iova, 300, 1'b1);
      @(mgmt_resumed);
      @(posedge clk);
      wait_cycles(step % 16);
      reset_pulse(kind != 1, kind != 0, 32.0, period_ns * (0.1 + 0.05 * (step % 5)));
      wait_out_of_reset();
      if (kind != 1) begin
        write_registers();
        skip_pages(queue, 1);
        push_entry(queue, take_iova(queue, 200, 64, 0), 200, 1'b1);
      end
      wait_idle($sformatf("reset %0d after a resume", step), 4000);
    end

    // End an event reset in each core cycle around a fault answer, from two points of the core cycle
    // The answer is held in the ATS cache and released a set number of core cycles after ev_rst_n falls, so
    // the fault reaches the core from well inside the reset to well after its release has crossed.
    $display("phase: end of an event reset swept across a fault answer");
    for (int step = 0; step < 2 * RESET_END_STEPS; step++)
      reset_end_across_fault(step % QUEUES, RESET_END_FIRST + step % RESET_END_STEPS,
                             period_ns * (0.1 + 0.45 * (step / RESET_END_STEPS)));
    finish_run();
  endtask

  // Hold a fault answer, reset the event domain for its minimum length and release the answer after the given
  // number of core cycles. The queue's event must follow, and its packet must end after the resume.
  task automatic reset_end_across_fault(int queue, int answer_cycles, real offset_ns);
    logic [63:0] iova;
    int events_before;
    int waited;
    skip_pages(queue, 1);
    iova = take_iova(queue, 300, 4096, 64);
    model.add_fault(queue, iova[63:12]);
    ats_hold = 1'b1;
    push_entry(queue, iova, 300, 1'b1);
    waited = 0;
    while (!(ats_items.size() != 0 && model.ats_page[ats_items[0].tag] == iova[63:12]) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    events_before = event_count[queue];
    fork
      reset_pulse(1'b0, 1'b1, 32.0, offset_ns);
    join_none
    wait_cycles(answer_cycles + 1);
    #(period_ns * 0.2);
    ats_hold = 1'b0;
    wait_out_of_reset();
    waited = 0;
    while (event_count[queue] == events_before && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    if (event_count[queue] == events_before)
      model.fail($sformatf("no page-request event for queue %0d after its fault answer %0d core cycles into a 32 ns event reset",
                           queue, answer_cycles));
    wait_idle($sformatf("fault answer %0d cycles into an event reset", answer_cycles), 4000);
  endtask

  // Registers: holding space, reserved beats, other addresses, values around entries
  task automatic test_registers();
    logic [255:0] beat;
    max_cycles = 30000;
    ats_latency = 10;
    host_latency = 30;
    descriptor_filler = 1'b1;
    dma_mode = 1;
    start_run();

    // Send register writes and reserved beats among entries that keep every queue paused
    $display("phase: register writes while every queue holds entries");
    for (int round = 0; round < 6; round++) begin
      for (int q = 0; q < QUEUES; q++)
        push_random_packet(q, 2, 1500, 3000, 0);
      for (int w = 0; w < 24; w++) begin
        case (random.below(5))
          0: push_register(8'h00, 32'(random.next()));
          1: push_register(8'(random.range(1, 15)), 32'(random.next()));
          2: push_register(8'(random.range(32, 255)), 32'(random.next()));
          default: begin
            beat = {4{random.next()}};
            beat[255] = 1'b1;
            dma_ordered.push_back(beat);
          end
        endcase
      end
      wait_idle("register writes among entries", 10000);
    end

    // Change each queue's PASID while it is idle, and the requester ID between entries
    $display("phase: PASID and requester ID changes");
    dma_strict = 1'b1;
    for (int round = 0; round < 4; round++) begin
      for (int q = 0; q < QUEUES; q++)
        push_register(8'h10 + 8'(q), {11'd0, random.chance(70) ? 1'b1 : 1'b0, 20'(random.next())});
      for (int q = 0; q < QUEUES; q++) begin
        push_random_packet(q, 1, 1, 1200, 0);
        push_register(8'h00, 32'(random.next()));
      end
      wait_idle("PASID changes", 10000);
    end

    // Write to the addresses one bit away from each register's, which the block ignores
    $display("phase: writes to addresses one bit away from the registers");
    for (int b = 0; b < 8; b++) begin
      int queue;
      queue = 1 + (3 * b) % (QUEUES - 1);
      if (b != 4)
        push_register(8'd1 << b, 32'(random.next()));
      if (b >= 4)
        push_register((8'h10 + 8'(queue)) ^ (8'd1 << b), {11'd0, 1'b1, 20'(random.next())});
      skip_pages(queue, 1);
      push_random_packet(queue, 1, 1, 1200, 0);
      wait_idle("writes one bit away", 10000);
    end
    dma_strict = 1'b0;
    finish_run();
  endtask

  // Release 1.2 review cases: the store, its hold-back rule, the cut stamp, the release walk and the park
  // A case that misses prints a BENCH MISS line with its key, a hung case resets the block, and the run
  // ends with the keys of every missed case once all cases have been tried.
  string review_case;
  string review_test = "review12";

  // Note a miss of the current case
  function automatic void review_miss(string message);
    $display("BENCH MISS %s: cycle %0d: %s", review_case, cycle, message);
    foreach (missed_cases[i])
      if (missed_cases[i] == review_case)
        return;
    missed_cases.push_back(review_case);
  endfunction

  // Wait for a case's traffic to drain; when no port moves for 2000 cycles note a miss and reset both domains
  task automatic review_drain(string label, int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 24 && waited < limit && cycle - last_progress_cycle < 2000) begin
      @(posedge clk);
      waited++;
      quiet = all_idle() ? quiet + 1 : 0;
    end
    if (quiet >= 24) begin
      $display("%s: %s: drained at cycle %0d (%0d beats, %0d packets)", review_test, label, cycle, model.beats, model.packets);
      return;
    end
    review_miss($sformatf("%s: not drained after %0d cycles, no port progress since cycle %0d", label, waited,
                          last_progress_cycle));
    $display("%s:   %0d descriptor beats, %0d host reads and %0d translations waiting, open packets:", review_test,
             dma_backlog(), host_reads.size(), ats_items.size());
    for (int q = 0; q < QUEUES; q++)
      if (model.queues[q].packet_open || model.queues[q].packets_closed != model.queues[q].packets_done)
        $display("%s:   queue %0d: %0d of %0d packets sent, packet open %0d, faulted %0d", review_test, q,
                 model.queues[q].packets_done, model.queues[q].packets_closed, model.queues[q].packet_open,
                 model.queues[q].faulted);
    #(period_ns * 0.3);
    start_run();
  endtask

  // Wait for the translation request of one queue's page
  task automatic review_wait_request(int queue, logic [51:0] page, int limit);
    int waited;
    waited = 0;
    while (!(ats_req_valid === 1'b1 && ats_req_ready === 1'b1 && ats_req_data[81:78] == 4'(queue) &&
             ats_req_data[51:0] == page) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Queue 1 sends a 20-entry packet of 4 KB entries (160 fragments of 512 bytes), which starts early, and stops
  // after entry 15 for a gap. Queue 2's 20-entry packet waits behind it: 4 KB entries, or with own_pages 160
  // entries of 256 bytes each on its own page, so that each stored fragment holds a translation entry.
  task automatic review_hold_back(int gap, bit own_pages);
    logic [63:0] iova;
    logic [51:0] page1;
    logic [51:0] page15;
    string label;
    label = $sformatf("queue 1 stops %0d cycles after entry 15, queue 2 %0s", gap,
                      own_pages ? "160 entries on their own pages" : "20 entries of 4 KB");
    review_case = $sformatf("hold_%0s_%0d", own_pages ? "pages" : "4k", gap);
    $display("review12: case %s (%s)", review_case, label);
    skip_pages(1, 1);
    for (int e = 0; e < 15; e++) begin
      iova = take_iova(1, 4096, 4096, 0);
      push_entry(1, iova, 4096, 1'b0);
      if (e == 0)
        page1 = iova[63:12];
      if (e == 14)
        page15 = iova[63:12];
    end

    // Give queue 2 its packet once queue 1's packet is being cut, so that the splitter follows queue 1
    review_wait_request(1, page1, 2000);
    skip_pages(2, 1);
    for (int e = 0; e < (own_pages ? 160 : 20); e++)
      push_entry(2, take_iova(2, own_pages ? 256 : 4096, 4096, 0), own_pages ? 256 : 4096,
                 e == (own_pages ? 159 : 19));

    // Bring entries 16 to 20 after entry 15 is cut and the gap has passed
    review_wait_request(1, page15, 8000);
    wait_cycles(24 + gap);
    $display("review12:   at cycle %0d queue 1 has sent %0d beats and queue 2 %0d reads; queue 1 started at %0d",
             cycle, model.beats, model.reads, packet_start_cycle[1]);
    for (int e = 15; e < 20; e++)
      push_entry(1, take_iova(1, 4096, 4096, 0), 4096, e == 19);
    review_drain(label, 8000);
  endtask

  // Queue 3 faults in mid-packet with 20 later fragments on their own pages, and the resume comes at the
  // shortest latency, while the stitcher is in queue 3's packet and queue 1 waits for lookups
  task automatic review_replay_fill();
    logic [63:0] iova;
    review_case = "replay_fill";
    $display("review12: case %s (replay lookups of 20 pages with the park under way)", review_case);
    mgmt_delay = 0;
    skip_pages(3, 1);
    push_entry(3, take_iova(3, 1024, 4096, 0), 1024, 1'b0);
    skip_pages(3, 1);
    iova = take_iova(3, 256, 4096, 0);
    model.add_fault(3, iova[63:12]);
    ats_slow[page_key(3, iova[63:12])] = 120;
    push_entry(3, iova, 256, 1'b0);
    for (int e = 0; e < 20; e++) begin
      skip_pages(3, 1);
      push_entry(3, take_iova(3, 256, 4096, 0), 256, e == 19);
    end
    skip_pages(1, 1);
    for (int e = 0; e < 8; e++)
      push_entry(1, take_iova(1, 4096, 4096, 0), 4096, e == 7);

    // Hold the payload stream from the fault answer, so that the park stays under way through the replay lookups
    @(ats_fault_answered);
    tx_force_low = 1'b1;
    wait_cycles(300);
    tx_force_low = 1'b0;
    review_drain("replay lookups with the park under way", 8000);
    mgmt_delay = 8;
  endtask

  // Queue 5's 64 KB packet fills the store while its first page waits for a slow answer that faults.
  // Queues 6 and 7 send 256-byte packets during the pause, and their rate is compared with the same
  // traffic with no paused queue.
  task automatic review_store_pause();
    logic [63:0] iova;
    longint beats_before;
    longint start;
    real alone_rate;
    real paused_rate;
    review_case = "store_pause";
    $display("review12: case %s (queues 6 and 7 beside a paused queue that holds the store)", review_case);
    mgmt_delay = 700;

    // Measure queues 6 and 7 alone
    start = cycle;
    while (cycle - start < 400) begin
      for (int q = 6; q < 8; q++)
        if (dma_queue_beats[q].size() < 4)
          push_entry(q, take_iova(q, 256, 256, 0), 256, 1'b1);
      @(posedge clk);
    end
    beats_before = tx_beats;
    start = cycle;
    while (cycle - start < 1000) begin
      for (int q = 6; q < 8; q++)
        if (dma_queue_beats[q].size() < 4)
          push_entry(q, take_iova(q, 256, 256, 0), 256, 1'b1);
      @(posedge clk);
    end
    alone_rate = 100.0 * real'(tx_beats - beats_before) / 1000.0;
    review_drain("queues 6 and 7 alone", 4000);

    // Fill the store with queue 5 and fault its first page
    skip_pages(5, 1);
    iova = take_iova(5, 65536, 4096, 0);
    model.add_fault(5, iova[63:12]);
    ats_slow[page_key(5, iova[63:12])] = 200;
    push_entry(5, iova, 0, 1'b1);
    while (!paused_known[5] && cycle - start < 6000)
      @(posedge clk);
    wait_cycles(100);
    beats_before = tx_beats;
    start = cycle;
    while (paused_known[5] && cycle - start < 1000) begin
      for (int q = 6; q < 8; q++)
        if (dma_queue_beats[q].size() < 4)
          push_entry(q, take_iova(q, 256, 256, 0), 256, 1'b1);
      @(posedge clk);
    end
    paused_rate = 100.0 * real'(tx_beats - beats_before) / real'(cycle - start);
    $display("review12:   queues 6 and 7 sent %0.1f%% of cycles alone and %0.1f%% over %0d cycles of queue 5's pause",
             alone_rate, paused_rate, cycle - start);
    if (paused_rate < 0.9 * alone_rate)
      review_miss($sformatf("queues 6 and 7 fell from %0.1f%% to %0.1f%% of line rate while queue 5 was paused",
                            alone_rate, paused_rate));
    review_drain("paused queue holding the store", 8000);
    mgmt_delay = 8;
  endtask

  // Fault the head of queue 4 in each cycle of the lookups of its later fragments, with resumes during the walk
  task automatic review_walk_lookups();
    logic [63:0] iova;
    review_case = "walk_lookups";
    $display("review12: case %s (fault while first lookups of the same queue are in the tracker)", review_case);
    ats_latency = 4;
    for (int step = 0; step < 12; step++) begin
      int queue;
      queue = 4 + step % 4;
      mgmt_delay = step % 3;
      skip_pages(queue, 1);
      iova = take_iova(queue, 256, 4096, 0);
      model.add_fault(queue, iova[63:12]);
      ats_slow[page_key(queue, iova[63:12])] = step;
      push_entry(queue, iova, 256, 1'b0);
      for (int e = 0; e < 8; e++) begin
        skip_pages(queue, 1);
        push_entry(queue, take_iova(queue, 512, 4096, 0), 512, e == 7);
      end
      review_drain($sformatf("fault answer %0d cycles late", step), 4000);
    end
    mgmt_delay = 8;
  endtask

  // Fault a packet's first fragment, and a fragment after a full beat, with the resume at the shortest latency
  task automatic review_park_edges();
    logic [63:0] iova;
    review_case = "park_edges";
    $display("review12: case %s (faults with nothing to park and the shortest resume)", review_case);
    for (int step = 0; step < 4; step++) begin
      mgmt_delay = step;
      skip_pages(14, 1);
      iova = take_iova(14, 300, 4096, 0);
      model.add_fault(14, iova[63:12]);
      push_entry(14, iova, 300, 1'b0);
      push_entry(14, take_iova(14, 500, 1, 0), 500, 1'b1);
      review_drain($sformatf("fault on a packet's first fragment, resume after %0d cycles", step), 3000);

      // Answer the faulted page late, so that the stitcher reaches the fault with the two beats before it sent
      skip_pages(13, 1);
      push_entry(13, take_iova(13, 128, 4096, 0), 128, 1'b0);
      skip_pages(13, 1);
      iova = take_iova(13, 192, 4096, 0);
      model.add_fault(13, iova[63:12]);
      ats_slow[page_key(13, iova[63:12])] = 150;
      push_entry(13, iova, 192, 1'b1);
      review_drain($sformatf("fault after two full beats, resume after %0d cycles", step), 3000);
    end
    mgmt_delay = 8;
  endtask

  // Queue 15's page answers 300 cycles late while queues 8 to 10 cut more than 64 fragments
  task automatic review_stamp_wrap();
    logic [63:0] iova;
    longint answered;
    longint issued;
    int tag;
    int others;
    review_case = "stamp_wrap";
    $display("review12: case %s (cut stamp wrap behind a late answer)", review_case);
    ats_latency = 8;
    skip_pages(15, 1);
    iova = take_iova(15, 256, 4096, 0);
    ats_slow[page_key(15, iova[63:12])] = 300;
    push_entry(15, iova, 256, 1'b1);
    tag = -1;
    answered = -1;
    issued = -1;
    others = 0;
    for (int waited = 0; waited < 2000 && issued < 0; waited++) begin
      for (int q = 8; q < 11; q++)
        if (answered < 0 && dma_queue_beats[q].size() < 3)
          push_entry(q, take_iova(q, 256, 256, 0), 256, 1'b1);
      if (ats_req_valid === 1'b1 && ats_req_ready === 1'b1 && ats_req_data[81:78] == 4'd15)
        tag = int'(ats_req_data[77:73]);
      if (tag >= 0 && answered < 0 && ats_rsp_valid === 1'b1 && int'(ats_rsp_data[50:46]) == tag)
        answered = cycle;
      if (rd_req_valid === 1'b1 && rd_req_ready === 1'b1) begin
        if (rd_req_data[57:12] == host_page(15, iova[63:12]))
          issued = cycle;
        else if (tag >= 0 && answered < 0)
          others++;
      end
      @(posedge clk);
    end
    $display("review12:   %0d reads of other queues during the wait, queue 15 read %0d cycles after its answer", others,
             issued - answered);
    if (answered < 0 || issued < 0 || issued - answered > 200)
      review_miss($sformatf("queue 15's read left %0d cycles after its late answer (answer at %0d)", issued - answered,
                            answered));
    review_drain("cut stamp wrap", 3000);
  endtask

  // Review cases of release 1.2; the cases that can hang come last, after the check for lost translation entries
  task automatic test_review12();
    max_cycles = 150000;
    ats_latency = 24;
    host_latency = 60;
    start_run();
    review_park_edges();
    review_walk_lookups();
    review_stamp_wrap();
    $display("review12: check that every translation entry is free");
    check_tracker_free();
    wait_idle("tracker check", 4000);
    ats_latency = 48;
    host_latency = 100;
    review_store_pause();
    review_replay_fill();
    review_hold_back(30, 1'b0);
    review_hold_back(1000, 1'b0);
    review_hold_back(300, 1'b1);
    review_hold_back(1000, 1'b1);
    finish_run();
  endtask

  // Release 1.1.2 review cases: a queue beside a paused queue, completion lines for tags with no read
  // before the workload, and a queue's oldest whole packet with two later packets issued after it
  // +review13_case=N runs case N alone.
  localparam int BESIDE_BOUND = 600;

  // Queue 0's two 64 KB entries take the shared ring entries, and the answer for its second page comes
  // with the fault bit 3,000 cycles after the request. Queue 1 then sends four 512-byte packets, each on
  // its reserve alone, which must all leave within the bound while queue 0 stays paused for 60 us.
  task automatic review_pause_beside();
    logic [51:0] fault_page;
    longint event_cycle;
    longint sent_cycle[4];
    bit sent_paused[4];
    int done_before;
    int sent;
    int waited;
    review_case = "pause_beside";
    $display("review13: case %s (queue 1's four packets while queue 0 is paused with the shared ring entries)", review_case);
    ats_latency = 2;
    ats_jitter = 0;
    ats_order = 0;
    host_latency = 1;
    host_jitter = 19;
    host_order = 0;
    mgmt_delay = 30000;
    if (cycle > 0)
      #(period_ns * 0.3);
    start_run(1'b0);

    // Send queue 0's packet and hold its second page's answer
    fault_page = 52'h9b0_0001;
    model.add_fault(0, fault_page);
    ats_slow[page_key(0, fault_page)] = 3000;
    push_entry(0, 64'h9b_0000_0000, 0, 1'b0);
    push_entry(0, 64'h9b_0001_0000, 0, 1'b1);
    waited = 0;
    while (!paused_known[0] && waited < 10000) begin
      @(posedge clk);
      waited++;
    end
    ats_slow.delete(page_key(0, fault_page));
    if (!paused_known[0]) begin
      review_miss("no page-request event for queue 0 within 10000 cycles");
      review_drain("queue 0's fault", 4000);
      return;
    end
    event_cycle = cycle;
    $display("review13:   queue 0's event at cycle %0d, fault answer at cycle %0d, %0d reads issued", event_cycle,
             ats_fault_answer_cycle, model.reads);

    // Send queue 1's packets and time each one from the event
    $display("review13:   queue 1's packets must each leave within %0d cycles of the event, with queue 0 still paused",
             BESIDE_BOUND);
    done_before = model.queues[1].packets_done;
    for (int p = 0; p < 4; p++)
      push_entry(1, 64'h9c_0000_0100 + 64'(4096 * p), 512, 1'b1);
    sent = 0;
    while (sent < 4 && cycle - event_cycle <= BESIDE_BOUND) begin
      @(posedge clk);
      while (sent < 4 && model.queues[1].packets_done - done_before > sent) begin
        sent_cycle[sent] = cycle;
        sent_paused[sent] = paused_known[0];
        sent++;
      end
    end
    if (sent < 4)
      review_miss($sformatf("queue 1 sent %0d of its 4 packets within %0d cycles of queue 0's event", sent, BESIDE_BOUND));

    // Wait for the resume; nothing has to move before it, so the watchdog is held off
    while (paused_known[0] && !finished) begin
      last_progress_cycle = cycle;
      @(posedge clk);
      while (sent < 4 && model.queues[1].packets_done - done_before > sent) begin
        sent_cycle[sent] = cycle;
        sent_paused[sent] = paused_known[0];
        sent++;
      end
    end
    $display("review13:   queue 0 resumed %0d cycles after its event", cycle - event_cycle);

    // Time the packets that are left after the resume
    waited = 0;
    while (sent < 4 && waited < 4000 && !finished) begin
      @(posedge clk);
      waited++;
      while (sent < 4 && model.queues[1].packets_done - done_before > sent) begin
        sent_cycle[sent] = cycle;
        sent_paused[sent] = paused_known[0];
        sent++;
      end
    end
    for (int p = 0; p < sent; p++) begin
      if (sent_paused[p]) begin
        $display("review13:   queue 1's packet %0d left %0d cycles after the event", p, sent_cycle[p] - event_cycle);
      end else begin
        $display("review13:   queue 1's packet %0d left %0d cycles after the event, after queue 0's resume", p,
                 sent_cycle[p] - event_cycle);
        review_miss($sformatf("queue 1's packet %0d left after queue 0's resume", p));
      end
    end
    review_drain("queue 1 beside paused queue 0", 20000);
    mgmt_delay = 8;
  endtask

  // Lines for tags with no read outstanding in 400 idle cycles, then the specification's mix
  task automatic review_stray_lines_workload();
    longint lowest_lines;
    longint lowest_beats;
    review_case = "stray_lines_workload";
    $display("review13: case %s (lines for tags with no read in 400 idle cycles, then the specification's mix)", review_case);
    ats_latency = 48;
    ats_jitter = 0;
    host_latency = 380;
    host_jitter = 0;
    host_order = 0;
    random_queues = 1'b0;
    lowest_lines = 4096;
    lowest_beats = 4096;
    unread_lines = 0;
    unread_cycles = 400;
    measure_case("workload mix of the specification, 16 queues in turn, after lines for tags with no read", 4, QUEUES, 4,
                 seed, lowest_lines, lowest_beats);
    unread_cycles = 0;
    if (window_lines < 4096 || window_beats < 4096)
      review_miss($sformatf("the workload moved %0d completion lines and %0d payload beats in its 4096-cycle window after %0d lines for tags with no read",
                            window_lines, window_beats, unread_lines));
  endtask

  // Queue 10 sends a packet of nine entries over three pages (2,048, 1,280 and 768 bytes on each, 192 lines),
  // then two packets of one 512-byte entry on the next page, among 1,280-byte packets of queues 0 to 3
  // The descriptor stream is held in this order. With four other queues the splitter comes back to queue 10
  // soon, so the two short packets issue to their end long before the long packet's lines are in, and the
  // long one is then the only whole packet. Queue 10 starts once the window has.
  // The first round sends one 4,096-byte packet a queue instead. The stitcher waits for the first one's 64
  // lines, which sets its lag flag (32 lines waiting) long before the window, and the lag then holds while
  // the lines come at line rate. Without it the stitcher builds its lag by such a wait inside the window,
  // which would stop the payload whatever the order block knows.
  localparam int BEHIND_TWO_QUEUES = 4;
  localparam int BEHIND_TWO_PAGES = 3;
  bit behind_two_sent = 1'b0;
  bit behind_two_opened = 1'b0;

  task automatic push_behind_two_round();
    int length;
    length = behind_two_opened ? 1280 : 4096;
    behind_two_opened = 1'b1;
    for (int q = 0; q < BEHIND_TWO_QUEUES; q++)
      push_entry(q, take_iova(q, length, (length == 4096) ? 4096 : 512, 0), length, 1'b1);
    if (window_start < 0 || behind_two_sent)
      return;
    for (int page = 0; page < BEHIND_TWO_PAGES; page++) begin
      push_entry(10, take_iova(10, 2048, 4096, 0), 2048, 1'b0);
      push_entry(10, take_iova(10, 1280, 1, 0), 1280, 1'b0);
      push_entry(10, take_iova(10, 768, 1, 0), 768, page == BEHIND_TWO_PAGES - 1);
    end
    push_entry(10, take_iova(10, 512, 1, 0), 512, 1'b1);
    push_entry(10, take_iova(10, 512, 1, 0), 512, 1'b1);
    behind_two_sent = 1'b1;
  endtask

  task automatic review_oldest_behind_two();
    longint lowest_lines;
    longint lowest_beats;
    review_case = "oldest_behind_two";
    $display("review13: case %s (queue 10's long packet with two short packets issued after it)", review_case);
    $display("review13:   one 4,096-byte packet a queue first, whose wait for its lines sets the stitcher's lag flag before the window");
    ats_latency = 48;
    ats_jitter = 0;
    host_latency = 380;
    host_jitter = 0;
    host_order = 0;
    random_queues = 1'b0;
    lowest_lines = 4096;
    lowest_beats = 4096;
    behind_two_sent = 1'b0;
    behind_two_opened = 1'b0;
    dma_strict = 1'b1;
    measure_case("queue 10's long packet and two short ones among 1,280-byte packets of four queues", 5, QUEUES, 1, seed,
                 lowest_lines, lowest_beats);
    dma_strict = 1'b0;
    if (window_lines < 4096 || window_beats < 4096)
      review_miss($sformatf("the stream moved %0d completion lines and %0d payload beats in its 4096-cycle window",
                            window_lines, window_beats));
  endtask

  task automatic test_review13();
    int only_case;
    if (!$value$plusargs("review13_case=%d", only_case))
      only_case = -1;
    review_test = "review13";
    max_cycles = 200000;
    if (only_case < 0 || only_case == 0)
      review_pause_beside();
    if (only_case < 0 || only_case == 1)
      review_stray_lines_workload();
    if (only_case < 0 || only_case == 2)
      review_oldest_behind_two();
    finish_run();
  endtask

  // Run the chosen test
  initial begin
    model = new();
    bench_model = model;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);
    trace = $test$plusargs("trace");
    model.predict_chunks = $test$plusargs("predict_chunks");
    for (int q = 0; q < QUEUES; q++) begin
      paused_known[q] = 1'b0;
      event_count[q] = 0;
      flow_start_cycle[q] = 0;
      packet_start_cycle[q] = 0;
    end
    set_iova_regions();
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "short": test_short();
      "random": test_random();
      "queues": test_queues();
      "faults": test_faults();
      "pause": test_pause();
      "order": test_order();
      "banks": test_banks();
      "resets": test_resets();
      "tags": test_tags();
      "cdc_resets": test_cdc_resets();
      "registers": test_registers();
      "review12": test_review12();
      "review13": test_review13();
      default: stop_failed($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
