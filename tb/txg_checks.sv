// Internal checks of the splitter, stitcher, payload buffer and order block

`timescale 1ns/1ps

// Check the held entries of the splitter and record the chunks of each ring entry
// A queue with no entry held keeps the address and length of its last fragment in its held registers.
module txg_splitter_check (
    input wire        clk,
    input wire        rst_sync_n,
    input wire [15:0] wait_valid,
    input wire [15:0] current_valid,
    input wire [15:0] arrive,
    input wire [3:0]  entry_queue,
    input wire [63:0] entry_iova,
    input wire [16:0] entry_length,
    input wire [63:0] current_addr [0:15],
    input wire [16:0] current_rest [0:15],
    input wire        ring_write,
    input wire [6:0]  ring_write_index,
    input wire [63:0] ring_write_word
);

  import txg_model_pkg::*;

  always @(negedge clk) begin
    if (bench_model != null && bench_model.ports_live && rst_sync_n === 1'b1) begin
      bench_model.inside_view = 1'b1;

      // Compare the held registers of every queue that holds no entry
      for (int q = 0; q < QUEUES; q++)
        if (bench_model.queues[q].held_known && wait_valid[q] === 1'b0 && current_valid[q] === 1'b0 &&
            (current_addr[q] !== bench_model.queues[q].held_address ||
             current_rest[q] !== 17'(bench_model.queues[q].held_rest)))
          bench_model.fail($sformatf("splitter queue %0d holds address %h rest %0d with no entry, expected its last fragment %h rest %0d",
                                     q, current_addr[q], current_rest[q], bench_model.queues[q].held_address,
                                     bench_model.queues[q].held_rest));

      // Take the entries that arrive at the next edge
      for (int q = 0; q < QUEUES; q++)
        if (arrive[q] === 1'b1)
          bench_model.splitter_entry(q, entry_iova, int'(entry_length));

      if (ring_write === 1'b1) begin
        bench_model.ring_chunk0[ring_write_index] = int'(ring_write_word[29:22]);
        bench_model.ring_chunk1[ring_write_index] = int'(ring_write_word[37:30]);
      end
    end
  end

endmodule

// Check each queue's park count: 0 from the core reset until the queue's first park, then the
// bytes before the fragment at which it parked, modulo a beat
module txg_stitcher_check (
    input wire        clk,
    input wire        rst_sync_n,
    input wire [95:0] park_count,
    input wire        park_pending,
    input wire        park_done,
    input wire [3:0]  open_queue
);

  import txg_model_pkg::*;

  int expected[QUEUES];
  bit known[QUEUES];
  int next_count = -1;
  bit pending_seen = 1'b0;

  always @(negedge clk) begin
    if (bench_model != null && (!bench_model.ports_live || rst_sync_n !== 1'b1)) begin
      for (int q = 0; q < QUEUES; q++) begin
        expected[q] = 0;
        known[q] = 1'b1;
      end
      pending_seen = 1'b0;
    end else if (bench_model != null) begin
      for (int q = 0; q < QUEUES; q++)
        if (known[q] && park_count[6 * q +: 6] !== 6'(expected[q]))
          bench_model.fail($sformatf("stitcher park count of queue %0d is %0d, expected %0d", q, park_count[6 * q +: 6],
                                     expected[q]));

      // Work out the count when the park starts, before a replay can issue the fragment
      if (park_pending === 1'b1 && !pending_seen) begin
        pending_seen = 1'b1;
        next_count = bench_model.park_bytes(int'(open_queue));
      end
      if (park_done === 1'b1) begin
        expected[open_queue] = next_count;
        known[open_queue] = next_count >= 0;
        pending_seen = 1'b0;
      end
    end
  end

endmodule

// Record how full the payload buffer's write queue gets and how often the stitcher yields, and
// check that a ring index's read is no longer outstanding when its next tag word is written
module txg_paybuf_check (
    input wire         clk,
    input wire         rst_sync_n,
    input wire [3:0]   busy_count,
    input wire         write_yield,
    input wire         tag_write,
    input wire [7:0]   tag_write_tag,
    input wire [127:0] tag_sent
);

  import txg_model_pkg::*;

  always @(negedge clk) begin
    if (bench_model != null && bench_model.ports_live && rst_sync_n === 1'b1) begin
      if (int'(busy_count) > bench_model.write_queue_most)
        bench_model.write_queue_most = int'(busy_count);
      if (write_yield === 1'b1)
        bench_model.yield_cycles++;
      if (tag_write === 1'b1 && tag_sent[tag_write_tag[6:0]] !== 1'b0)
        bench_model.fail($sformatf("ring index %0d's tag word written while its read is still outstanding",
                                   tag_write_tag[6:0]));
    end
  end

endmodule

// Check that a queue's line mark of its oldest whole packet changes only in the cycle after the
// issuer reports the end of one of the queue's packets
module txg_order_check (
    input wire        clk,
    input wire        rst_sync_n,
    input wire        issued_valid,
    input wire [3:0]  issued_queue,
    input wire        issued_last,
    input wire [11:0] oldest_mark [0:15],
    input wire [9:0]  oldest_lines [0:15]
);

  import txg_model_pkg::*;

  logic [11:0] mark_before [0:15];
  logic [9:0]  lines_before [0:15];
  logic [15:0] reported;
  bit          sampled = 1'b0;

  always @(negedge clk) begin
    if (bench_model != null && bench_model.ports_live && rst_sync_n === 1'b1) begin
      for (int q = 0; q < QUEUES; q++)
        if (sampled && !reported[q] && (oldest_mark[q] !== mark_before[q] || oldest_lines[q] !== lines_before[q]))
          bench_model.fail($sformatf("order block queue %0d's oldest line mark changed from %0d to %0d with no packet end reported",
                                     q, mark_before[q], oldest_mark[q]));
      for (int q = 0; q < QUEUES; q++) begin
        mark_before[q] = oldest_mark[q];
        lines_before[q] = oldest_lines[q];
        reported[q] = issued_valid === 1'b1 && issued_queue === 4'(q) && issued_last === 1'b1;
      end
      sampled = 1'b1;
    end else begin
      sampled = 1'b0;
    end
  end

endmodule

// Bind the checks into the RTL
// Only the project's own bench script compiles this file. Sign-off's bench sees the ports alone.
bind txg_splitter txg_splitter_check u_splitter_check (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .wait_valid       (wait_valid),
    .current_valid    (current_valid),
    .arrive           (arrive),
    .entry_queue      (entry_queue),
    .entry_iova       (entry_iova),
    .entry_length     (entry_length),
    .current_addr     (current_addr),
    .current_rest     (current_rest),
    .ring_write       (ring_write),
    .ring_write_index (ring_write_index),
    .ring_write_word  (ring_write_word)
);

bind txg_stitcher txg_stitcher_check u_stitcher_check (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .park_count   (park_count),
    .park_pending (park_pending),
    .park_done    (park_done),
    .open_queue   (open_queue)
);

bind txg_paybuf txg_paybuf_check u_paybuf_check (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .busy_count    (busy_count),
    .write_yield   (write_yield),
    .tag_write     (tag_write),
    .tag_write_tag (tag_write_tag),
    .tag_sent      (tag_sent)
);

bind txg_order txg_order_check u_order_check (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .issued_valid (issued_valid),
    .issued_queue (issued_queue),
    .issued_last  (issued_last),
    .oldest_mark  (oldest_mark),
    .oldest_lines (oldest_lines)
);
