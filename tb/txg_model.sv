// Transmit gather translator reference model

`timescale 1ns/1ps

package txg_model_pkg;

  localparam int QUEUES = 16;
  // Give the model the tracker depth of a design built at another depth
  // The bench leaves the design's parameter at its default, since sign-off's bench and netlist runs
  // allow no override, so a build at another depth also needs a copy of rtl/txg.v with that default.
`ifdef TXG_TRACKER_DEPTH
  localparam int TRACKER_DEPTH = `TXG_TRACKER_DEPTH;
`else
  localparam int TRACKER_DEPTH = 16;
`endif
  localparam int TAGS = 256;
  localparam int RING_ENTRIES = 128;

  // Give the content of host memory at one byte address
  function automatic logic [7:0] host_byte(logic [63:0] address);
    logic [63:0] mixed;
    mixed = (address ^ (address >> 29)) * 64'h9E37_79B9_7F4A_7C15;
    return mixed[63:56] ^ mixed[35:28];
  endfunction

  // Give the aligned 64-byte host line that holds an address
  function automatic logic [511:0] host_line(logic [63:0] address);
    logic [511:0] line;
    logic [63:0] base;
    base = {address[63:6], 6'd0};
    for (int i = 0; i < 64; i++)
      line[8*i +: 8] = host_byte(base + 64'(i));
    return line;
  endfunction

  // Map a queue's IOVA page to its host page
  // The queue sits in the top four bits, so that a read names its queue.
  function automatic logic [45:0] host_page(int queue, logic [51:0] iova_page);
    logic [41:0] low;
    low = {iova_page[28:0], iova_page[41:29]} ^ 42'h1A5_C3E1_7B29;
    return {4'(queue), low};
  endfunction

  function automatic logic [63:0] host_address(int queue, logic [63:0] iova);
    return {6'd0, host_page(queue, iova[63:12]), iova[11:0]};
  endfunction

  function automatic logic [63:0] page_key(int queue, logic [51:0] page);
    return {4'(queue), 8'd0, page};
  endfunction

  // Draw repeatable random numbers
  class txg_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h2545_F491_4F6C_DD1D ^ 64'h6A09_E667_F3BC_C908;
      if (state == 64'd0)
        state = 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int count);
      logic [63:0] value;
      if (count <= 1)
        return 0;
      value = next() % 64'(count);
      return int'(value);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class txg_fragment;
    int queue;
    int serial;
    int packet;
    int packet_offset;
    logic [63:0] iova;
    int length;
    int lines;
    bit packet_last;
    int requester_version;
    int pasid_version;
    bit issued;
    int tag;
    bit [7:0] lines_received;
    longint line_cycle[8];
    int bytes_sent;

    function logic [51:0] page();
      return iova[63:12];
    endfunction
  endclass

  class txg_queue_state;
    txg_fragment pending[$];
    txg_fragment unissued[$];
    int next_serial;
    int packets_closed;
    int packets_done;
    int lookup_serial;
    bit packet_open;
    bit parked;
    bit park_seen;
    int parks;
    bit faulted;
    longint last_fault_cycle;
    longint last_event_cycle;
    logic [20:0] pasid_history[$];
    int packet_bytes;
    logic [63:0] split_iova[$];
    int split_length[$];
    bit held_known;
    logic [63:0] held_address;
    int held_rest;

    function new();
      next_serial = 0;
      packets_closed = 0;
      packets_done = 0;
      lookup_serial = -1;
      packet_open = 0;
      parked = 0;
      park_seen = 0;
      parks = 0;
      faulted = 0;
      last_fault_cycle = -1;
      last_event_cycle = -1;
      pasid_history.push_back(21'd0);
      packet_bytes = 0;
      held_known = 0;
      held_address = '0;
      held_rest = 0;
    endfunction
  endclass

  class txg_model;
    txg_queue_state queues[QUEUES];
    logic [15:0] requester_history[$];
    txg_fragment tag_owner[TAGS];
    int tag_lines_left[TAGS];
    bit ring_known[RING_ENTRIES];
    bit ring_parity[RING_ENTRIES];
    txg_fragment ring_fragment[RING_ENTRIES];
    bit ats_waiting[32];
    int ats_queue[32];
    logic [51:0] ats_page[32];
    bit faulting[logic [63:0]];
    bit translated[logic [63:0]];
    bit fault_answered[logic [63:0]];
    bit fault_history[logic [63:0]];
    longint cycle;
    int errors;
    int mismatches;
    longint beats;
    longint payload_bytes;
    longint reads;
    longint ats_requests;
    longint ats_faults;
    longint events;
    longint replays;
    longint packets;
    int min_line_latency;
    bit ports_live;
    bit inside_view;
    bit predict_chunks;
    int ring_chunk0[RING_ENTRIES];
    int ring_chunk1[RING_ENTRIES];
    int write_queue_most;
    longint yield_cycles;

    function new();
      cycle = 0;
      errors = 0;
      mismatches = 0;
      beats = 0;
      payload_bytes = 0;
      reads = 0;
      ats_requests = 0;
      ats_faults = 0;
      events = 0;
      replays = 0;
      packets = 0;
      min_line_latency = 1000000;
      ports_live = 0;
      inside_view = 0;
      predict_chunks = 0;
      write_queue_most = 0;
      yield_cycles = 0;
      reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 12)
        $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    endfunction

    // Forget everything that a core reset clears
    function void reset();
      for (int q = 0; q < QUEUES; q++)
        queues[q] = new();
      requester_history.delete();
      requester_history.push_back(16'd0);
      for (int t = 0; t < TAGS; t++) begin
        tag_owner[t] = null;
        tag_lines_left[t] = 0;
      end
      for (int r = 0; r < RING_ENTRIES; r++) begin
        ring_known[r] = 0;
        ring_parity[r] = 0;
        ring_fragment[r] = null;
      end
      for (int t = 0; t < 32; t++)
        ats_waiting[t] = 0;
      translated.delete();
      fault_answered.delete();
      fault_history.delete();
    endfunction

    // Configure and serve faulting pages
    function void add_fault(int queue, logic [51:0] page);
      faulting[page_key(queue, page)] = 1;
    endfunction

    function void serve(int queue, logic [51:0] page);
      if (faulting.exists(page_key(queue, page)))
        faulting.delete(page_key(queue, page));
    endfunction

    function bit is_faulting(int queue, logic [51:0] page);
      return faulting.exists(page_key(queue, page));
    endfunction

    // Take one accepted descriptor beat
    function void descriptor(logic [255:0] beat);
      case (beat[255:254])
        2'd0: entry(beat[63:0], beat[79:64], int'(beat[83:80]), beat[84]);
        2'd1: register_write(beat[7:0], beat[95:64]);
        default: ;
      endcase
    endfunction

    function void register_write(logic [7:0] address, logic [31:0] data);
      if (address == 8'h00)
        requester_history.push_back(data[15:0]);
      else if (address >= 8'h10 && address < 8'h20)
        queues[address - 8'h10].pasid_history.push_back(data[20:0]);
    endfunction

    // Cut an entry into fragments at 512-byte boundaries
    function void entry(logic [63:0] iova, logic [15:0] length_field, int queue, bit last);
      txg_queue_state state;
      txg_fragment fragment;
      logic [63:0] address;
      int left;
      int room;
      int count;
      state = queues[queue];
      left = (length_field == 16'd0) ? 65536 : int'(length_field);
      address = iova;
      while (left > 0) begin
        room = 512 - int'(address[8:0]);
        count = (left < room) ? left : room;
        fragment = new();
        fragment.queue = queue;
        fragment.serial = state.next_serial;
        fragment.packet = state.packets_closed;
        fragment.packet_offset = state.packet_bytes;
        fragment.iova = address;
        fragment.length = count;
        fragment.lines = (int'(address[5:0]) + count + 63) >> 6;
        fragment.packet_last = last && (left == count);
        fragment.requester_version = requester_history.size() - 1;
        fragment.pasid_version = state.pasid_history.size() - 1;
        fragment.issued = 0;
        fragment.tag = -1;
        fragment.lines_received = 8'd0;
        fragment.bytes_sent = 0;
        state.next_serial++;
        state.packet_bytes += count;
        state.pending.push_back(fragment);
        state.unissued.push_back(fragment);
        address = address + 64'(count);
        left = left - count;
      end
      if (last) begin
        state.packets_closed++;
        state.packet_bytes = 0;
      end
      state.split_iova.push_back(iova);
      state.split_length.push_back((length_field == 16'd0) ? 65536 : int'(length_field));
    endfunction

    // Take an entry into the splitter's held places, and keep its last fragment
    // A queue with no held entry keeps the address and length of the last fragment cut.
    function void splitter_entry(int queue, logic [63:0] iova, int length);
      txg_queue_state state;
      logic [63:0] finish;
      logic [63:0] start;
      state = queues[queue];
      if (state.split_iova.size() == 0) begin
        fail($sformatf("splitter took an entry of queue %0d (IOVA %h length %0d) that was never accepted", queue, iova, length));
        return;
      end
      if (state.split_iova[0] != iova || state.split_length[0] != length)
        fail($sformatf("splitter took queue %0d's entry IOVA %h length %0d, expected IOVA %h length %0d", queue, iova,
                       length, state.split_iova[0], state.split_length[0]));
      void'(state.split_iova.pop_front());
      void'(state.split_length.pop_front());
      finish = iova + 64'(length);
      start = (finish - 64'd1) & ~64'd511;
      if (start < iova)
        start = iova;
      state.held_known = 1;
      state.held_address = start;
      state.held_rest = int'(finish - start);
    endfunction

    // Check a translation request
    function void ats_request(logic [95:0] data);
      int tag;
      int queue;
      logic [51:0] page;
      logic [20:0] pasid;
      txg_queue_state state;
      txg_fragment match;
      bit pasid_good;
      ats_requests++;
      tag = int'(data[77:73]);
      queue = int'(data[81:78]);
      page = data[51:0];
      pasid = data[72:52];
      state = queues[queue];
      if (data[95:82] != 14'd0)
        fail($sformatf("translation request with nonzero bits [95:82]: %h", data));
      if (tag >= TRACKER_DEPTH)
        fail($sformatf("translation request tag %0d beyond the tracker", tag));
      else if (ats_waiting[tag])
        fail($sformatf("translation request reuses tag %0d that waits for its answer", tag));

      // Share a translation that still waits for its answer
      for (int t = 0; t < 32; t++)
        if (ats_waiting[t] && ats_queue[t] == queue && ats_page[t] == page)
          fail($sformatf("second translation request for queue %0d page %h while tag %0d waits for its answer", queue, page, t));

      // Look forward from the last lookup, then from the oldest unissued fragment
      match = null;
      for (int i = 0; i < state.unissued.size(); i++)
        if (state.unissued[i].serial > state.lookup_serial && state.unissued[i].page() == page) begin
          match = state.unissued[i];
          break;
        end
      if (match == null) begin
        for (int i = 0; i < state.unissued.size(); i++)
          if (state.unissued[i].page() == page) begin
            match = state.unissued[i];
            break;
          end
        if (match != null)
          replays++;
      end
      if (match == null) begin
        fail($sformatf("translation request for queue %0d page %h that no unissued fragment needs", queue, page));
      end else begin
        state.lookup_serial = match.serial;
        pasid_good = 0;
        for (int v = match.pasid_version; v < state.pasid_history.size(); v++)
          if (state.pasid_history[v] == pasid)
            pasid_good = 1;
        if (!pasid_good)
          fail($sformatf("translation request of queue %0d carries PASID %h, expected %h", queue, pasid,
                         state.pasid_history[state.pasid_history.size() - 1]));
      end
      if (tag < 32) begin
        ats_waiting[tag] = 1;
        ats_queue[tag] = queue;
        ats_page[tag] = page;
      end
    endfunction

    // Answer a translation request from the page mapping
    function logic [63:0] ats_answer(int tag, logic [45:0] fault_filler);
      int queue;
      logic [51:0] page;
      logic [63:0] key;
      bit fault;
      queue = ats_queue[tag];
      page = ats_page[tag];
      key = page_key(queue, page);
      fault = faulting.exists(key);
      ats_waiting[tag] = 0;
      if (fault) begin
        ats_faults++;
        fault_answered[key] = 1;
        fault_history[key] = 1;
        queues[queue].faulted = 1;
        queues[queue].last_fault_cycle = cycle;
        if (park_allowed(queue))
          queues[queue].park_seen = 1;
      end else begin
        translated[key] = 1;
        if (fault_answered.exists(key))
          fault_answered.delete(key);
      end
      return {12'd0, fault, 5'(tag), fault ? fault_filler : host_page(queue, page)};
    endfunction

    // Check a read request and return its queue
    function int read_request(logic [127:0] data);
      logic [63:0] address;
      int length;
      int tag;
      logic [15:0] requester;
      int queue;
      int ring;
      bit parity;
      bit requester_good;
      txg_queue_state state;
      txg_fragment fragment;
      reads++;
      address = data[63:0];
      length = int'(data[73:64]);
      tag = int'(data[81:74]);
      requester = data[97:82];
      queue = int'(address[57:54]);
      state = queues[queue];
      if (data[127:98] != 30'd0 || address[63:58] != 6'd0)
        fail($sformatf("read request with nonzero reserved bits: %h", data));
      if (state.unissued.size() == 0) begin
        fail($sformatf("read request %h for queue %0d, which has no fragment to read", data, queue));
        return -1;
      end
      fragment = state.unissued[0];
      if (address != host_address(queue, fragment.iova) || length != fragment.length) begin
        fail($sformatf("read of queue %0d: address %h length %0d, expected %h length %0d (fragment %0d, IOVA %h)",
                       queue, address, length, host_address(queue, fragment.iova), fragment.length,
                       fragment.serial, fragment.iova));
        return -1;
      end
      if (!translated.exists(page_key(queue, fragment.page())))
        fail($sformatf("read of queue %0d page %h before any good translation", queue, fragment.page()));
      requester_good = 0;
      for (int v = fragment.requester_version; v < requester_history.size(); v++)
        if (requester_history[v] == requester)
          requester_good = 1;
      if (!requester_good)
        fail($sformatf("read carries requester ID %h, expected %h", requester,
                       requester_history[requester_history.size() - 1]));

      // Check the tag: free, and alternating parity on each ring index
      if (tag_owner[tag] != null)
        fail($sformatf("read reuses tag %02h that still waits for %0d lines", tag, tag_lines_left[tag]));
      ring = tag % RING_ENTRIES;
      parity = tag / RING_ENTRIES;
      if (ring_known[ring]) begin
        if (ring_parity[ring] == parity)
          fail($sformatf("tag %02h repeats the parity of the last read on ring index %0d", tag, ring));
        if (ring_fragment[ring] != null && ring_fragment[ring].lines_received != (8'hFF >> (8 - ring_fragment[ring].lines)))
          fail($sformatf("ring index %0d used again before its last read completed", ring));
      end
      ring_known[ring] = 1;
      ring_parity[ring] = parity;
      ring_fragment[ring] = fragment;
      void'(state.unissued.pop_front());
      fragment.issued = 1;
      fragment.tag = tag;
      tag_owner[tag] = fragment;
      tag_lines_left[tag] = fragment.lines;
      return queue;
    endfunction

    // Record a completion line that the host sends
    function void completion(int tag, int line);
      txg_fragment fragment;
      fragment = tag_owner[tag];
      if (fragment == null)
        return;
      fragment.lines_received[line] = 1'b1;
      fragment.line_cycle[line] = cycle + 1;
      tag_lines_left[tag]--;
      if (tag_lines_left[tag] == 0)
        tag_owner[tag] = null;
    endfunction

    // Give the payload buffer bank group of a line of a tag
    // The chunks come from the splitter where the internal checks are compiled. Else they are predicted for
    // two-chunk fragments cut from an idle block, which take the lowest free ring entry r and the lowest
    // free chunk of each half, 2r and 2r + 1.
    function int predicted_chunk(int tag, int line);
      return 2 * (tag % RING_ENTRIES) + ((line < 4) ? 0 : 1);
    endfunction

    function int line_group(int tag, int line);
      int chunk;
      if (inside_view && !predict_chunks)
        chunk = (line < 4) ? ring_chunk0[tag % RING_ENTRIES] : ring_chunk1[tag % RING_ENTRIES];
      else
        chunk = predicted_chunk(tag, line);
      return (line % 4 + chunk) % 4;
    endfunction

    // Give a tag that is certainly free, or -1
    // Tag {g, r} is free when the last read on r had parity g and is complete, or had parity !g
    // and is still incomplete, because r is not allocated again before all its lines have arrived.
    function int free_tag(int ring);
      txg_fragment fragment;
      bit complete;
      if (!ring_known[ring] || ring_fragment[ring] == null)
        return -1;
      fragment = ring_fragment[ring];
      complete = fragment.lines_received == (8'hFF >> (8 - fragment.lines));
      if (complete)
        return int'(ring_parity[ring]) * RING_ENTRIES + ring;
      return int'(!ring_parity[ring]) * RING_ENTRIES + ring;
    endfunction

    // Tell whether a queue may leave its open packet: it waits for an unissued fragment after a fault
    function bit park_allowed(int queue);
      txg_queue_state state;
      state = queues[queue];
      if (!state.faulted)
        return 0;
      for (int i = 0; i < state.pending.size(); i++) begin
        if (!state.pending[i].issued)
          return 1;
        if (state.pending[i].packet_last)
          return 0;
      end
      return 0;
    endfunction

    // Check one payload beat
    function void tx_beat(logic [511:0] data, logic [63:0] keep, bit last, int queue);
      txg_queue_state state;
      txg_fragment fragment;
      int available;
      bit ends;
      int count;
      logic [63:0] expected_keep;
      logic [63:0] address;
      logic [7:0] expected;
      int line;
      int latency;
      bit reported;
      beats++;
      state = queues[queue];

      // Leave another open packet only for a fault
      // The block may have parked that queue while it waited on its fault, before a resume
      // issued the fragment again, so a fault wait seen since its last beat allows the park too.
      for (int other = 0; other < QUEUES; other++)
        if (other != queue && queues[other].packet_open && !queues[other].parked) begin
          if (!park_allowed(other) && !queues[other].park_seen)
            fail($sformatf("beat of queue %0d while queue %0d has an open packet and no fault pause", queue, other));
          queues[other].parked = 1;
          queues[other].parks++;
        end
      state.parked = 0;

      // Find how many bytes this beat must carry
      available = 0;
      ends = 0;
      for (int i = 0; i < state.pending.size(); i++) begin
        available += state.pending[i].length - state.pending[i].bytes_sent;
        if (state.pending[i].packet_last) begin
          ends = 1;
          break;
        end
        if (available > 64)
          break;
      end
      if (available == 0) begin
        fail($sformatf("beat of queue %0d, which has nothing to send", queue));
        return;
      end
      if (ends && available <= 64)
        count = available;
      else if (available >= 64)
        count = 64;
      else begin
        fail($sformatf("beat of queue %0d needs bytes of an entry not yet sent (%0d known)", queue, available));
        return;
      end
      expected_keep = (count == 64) ? {64{1'b1}} : ((64'd1 << count) - 64'd1);
      if (keep != expected_keep || last != (ends && available <= 64))
        fail($sformatf("beat of queue %0d: tkeep %h tlast %0d, expected tkeep %h tlast %0d",
                       queue, keep, last, expected_keep, ends && available <= 64));

      // Compare the bytes
      reported = 0;
      for (int b = 0; b < count; b++) begin
        fragment = state.pending[0];
        address = fragment.iova + 64'(fragment.bytes_sent);
        line = int'((address >> 6) - (fragment.iova >> 6));
        if (!fragment.issued || !fragment.lines_received[line]) begin
          if (!reported)
            fail($sformatf("queue %0d sends fragment %0d line %0d before its completion", queue, fragment.serial, line));
          reported = 1;
        end else begin
          latency = int'(cycle - fragment.line_cycle[line]);
          if (latency < min_line_latency)
            min_line_latency = latency;
        end
        expected = host_byte(host_address(queue, address));
        if (data[8*b +: 8] != expected) begin
          mismatches++;
          if (!reported)
            fail($sformatf("queue %0d packet %0d byte %0d (IOVA %h, fragment %0d): got %h expected %h",
                           queue, fragment.packet, b, address, fragment.serial, data[8*b +: 8], expected));
          reported = 1;
        end
        fragment.bytes_sent++;
        if (fragment.bytes_sent == fragment.length) begin
          void'(state.pending.pop_front());
          if (fragment.packet_last) begin
            state.packets_done++;
            packets++;
          end
        end
      end
      payload_bytes += count;
      state.packet_open = !last;
      state.park_seen = state.packet_open && park_allowed(queue);
    endfunction

    // Give the bytes that a park of a queue leaves in its parking line, or -1 when unknown
    // The stitcher parks before the queue's oldest unissued fragment, and every beat before it is full.
    function int park_bytes(int queue);
      txg_queue_state state;
      txg_fragment fragment;
      state = queues[queue];
      foreach (state.pending[i])
        if (!state.pending[i].issued)
          return state.pending[i].packet_offset % 64;
      if (state.pending.size() == 0)
        return -1;
      fragment = state.pending[state.pending.size() - 1];
      if (fragment.packet_last)
        return -1;
      return (fragment.packet_offset + fragment.length) % 64;
    endfunction

    // Find the page where a queue must be paused
    function bit pause_page(int queue, output logic [51:0] page);
      txg_queue_state state;
      state = queues[queue];
      for (int i = 0; i < state.unissued.size(); i++)
        if (fault_answered.exists(page_key(queue, state.unissued[i].page()))) begin
          page = state.unissued[i].page();
          return 1;
        end
      page = '0;
      return 0;
    endfunction

    // Check a page-request event
    // A relaxed check only asks that the page faulted, for events repeated around an event reset.
    function void page_event(logic [63:0] data, bit relaxed);
      int queue;
      logic [51:0] page;
      logic [51:0] expected;
      txg_queue_state state;
      events++;
      queue = int'(data[55:52]);
      page = data[51:0];
      state = queues[queue];
      if (data[63:56] != 8'd0)
        fail($sformatf("event with nonzero bits [63:56]: %h", data));
      if (!fault_history.exists(page_key(queue, page))) begin
        fail($sformatf("event for queue %0d page %h, which never faulted", queue, page));
      end else if (!relaxed) begin
        if (!pause_page(queue, expected))
          fail($sformatf("event for queue %0d page %h, but no unissued fragment has a faulted page", queue, page));
        else if (expected != page)
          fail($sformatf("event for queue %0d page %h, expected the oldest faulted page %h", queue, page, expected));
        if (state.last_event_cycle >= state.last_fault_cycle)
          fail($sformatf("second event for queue %0d without a new fault", queue));
      end
      state.last_event_cycle = cycle;
    endfunction

    function int fragments_held();
      int count;
      count = 0;
      for (int q = 0; q < QUEUES; q++)
        foreach (queues[q].pending[i])
          if (queues[q].pending[i].issued)
            count++;
      return count;
    endfunction

    function int packets_waiting();
      int count;
      count = 0;
      for (int q = 0; q < QUEUES; q++)
        count += queues[q].packets_closed - queues[q].packets_done;
      return count;
    endfunction

    function bit queue_idle(int queue);
      return queues[queue].pending.size() == 0;
    endfunction

    function bit idle();
      for (int q = 0; q < QUEUES; q++)
        if (queues[q].pending.size() != 0)
          return 0;
      for (int t = 0; t < TAGS; t++)
        if (tag_owner[t] != null)
          return 0;
      for (int t = 0; t < 32; t++)
        if (ats_waiting[t])
          return 0;
      return 1;
    endfunction

    function int outstanding_tags();
      int count;
      count = 0;
      for (int t = 0; t < TAGS; t++)
        if (tag_owner[t] != null)
          count++;
      return count;
    endfunction

    function int outstanding_translations();
      int count;
      count = 0;
      for (int t = 0; t < 32; t++)
        if (ats_waiting[t])
          count++;
      return count;
    endfunction

    function void show_state();
      for (int q = 0; q < QUEUES; q++)
        if (queues[q].pending.size() != 0)
          $display("  queue %0d: %0d fragments pending, %0d unissued, packet open %0d, parked %0d, done %0d",
                   q, queues[q].pending.size(), queues[q].unissued.size(), queues[q].packet_open,
                   queues[q].parked, queues[q].packets_done);
      $display("  tags outstanding %0d, translations outstanding %0d", outstanding_tags(), outstanding_translations());
    endfunction
  endclass

  // The model that the internal checks bound into the design report to
  txg_model bench_model = null;

endpackage
