// Transmit gather translator

module txg #(
    parameter TRACKER_DEPTH = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ev_clk,
    input  wire         ev_rst_n,
    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [255:0] desc_data,
    output wire [15:0]  desc_pause,
    output wire         ats_req_valid,
    input  wire         ats_req_ready,
    output wire [95:0]  ats_req_data,
    input  wire         ats_rsp_valid,
    input  wire [63:0]  ats_rsp_data,
    output wire         rd_req_valid,
    input  wire         rd_req_ready,
    output wire [127:0] rd_req_data,
    input  wire         cpl_valid,
    input  wire [7:0]   cpl_tag,
    input  wire [2:0]   cpl_line,
    input  wire [511:0] cpl_data,
    output wire         tx_tvalid,
    input  wire         tx_tready,
    output wire [511:0] tx_tdata,
    output wire [63:0]  tx_tkeep,
    output wire         tx_tlast,
    output wire [3:0]   tx_tdest,
    output wire         evt_out_valid,
    input  wire         evt_out_ready,
    output wire [63:0]  evt_out_data,
    input  wire         evt_in_valid,
    output wire         evt_in_ready,
    input  wire [15:0]  evt_in_data,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // resets
    wire         rst_sync_n;
    wire         ev_rst_sync_n;

    // descriptor input
    wire [15:0]  accept_queue;
    wire         entry_valid;
    wire [3:0]   entry_queue;
    wire [63:0]  entry_iova;
    wire [16:0]  entry_length;
    wire         entry_last;
    wire [15:0]  requester_id;
    wire [335:0] queue_pasid;

    // splitter
    wire [15:0]  queue_starved;
    wire         split_valid;
    wire         split_ready;
    wire [3:0]   split_queue;
    wire [51:0]  split_page;
    wire [6:0]   split_ring;
    wire         split_last_packet;
    wire         ring_write;
    wire [6:0]   ring_write_index;
    wire [63:0]  ring_write_word;
    wire         record_write;
    wire [5:0]   record_write_index;
    wire [63:0]  record_write_word;
    wire [6:0]   parity_index;
    wire         parity_bit;

    // tracker
    wire         replay_valid;
    wire         replay_ready;
    wire [3:0]   replay_queue;
    wire [51:0]  replay_page;
    wire [6:0]   replay_ring;
    wire         done_valid;
    wire         done_replay;
    wire [6:0]   done_ring;
    wire [3:0]   done_queue;
    wire         done_last_packet;
    wire [4:0]   done_entry;
    wire [15:0]  split_in_flight;
    wire         issue_release;
    wire [4:0]   issue_release_entry;
    wire         walk_release;
    wire [4:0]   walk_release_entry;
    wire [TRACKER_DEPTH-1:0] entry_valid_state;
    wire [TRACKER_DEPTH-1:0] entry_faulted_state;
    wire         result_read;
    wire [4:0]   result_entry;
    wire [45:0]  result_page;

    // issuer and order
    wire [15:0]  queue_stopped;
    wire [15:0]  head_valid;
    wire [79:0]  head_entry;
    wire [111:0] head_ring;
    wire         ring_port_free;
    wire         issue;
    wire [3:0]   issue_queue;
    wire [6:0]   issue_ring;
    wire         fault;
    wire [3:0]   fault_queue;
    wire [63:0]  ring_data;
    wire         record_free;
    wire [5:0]   record_free_index;

    // payload buffer
    wire         tag_write;
    wire [7:0]   tag_write_tag;
    wire [7:0]   tag_write_chunk0;
    wire [7:0]   tag_write_chunk1;
    wire [3:0]   tag_write_lines;
    wire         issued_valid;
    wire [3:0]   issued_queue;
    wire [3:0]   issued_lines;
    wire         issued_last;
    wire         line_in;
    wire         line_dropped;
    wire         lag_ok;
    wire [9:0]   backlog_lines;
    wire         tag_free;
    wire [7:0]   tag_free_tag;
    wire         read_sent;
    wire [7:0]   read_sent_tag;
    wire         read_enable;
    wire [9:0]   read_address;
    wire [511:0] read_data;
    wire [9:0]   check_address;
    wire         check_valid;
    wire         write_yield;
    wire         park_write;
    wire         park_ready;
    wire [9:0]   park_address;
    wire [511:0] park_data;

    // stitcher
    wire [15:0]  queue_ready;
    wire [15:0]  queue_first;
    wire [15:0]  queue_paused;
    wire         info_request;
    wire [3:0]   info_queue;
    wire         info_valid;
    wire [6:0]   info_index;
    wire         info_present;
    wire         info_issued;
    wire         info_ready;
    wire         info_arrived;
    wire [63:0]  info_word;
    wire         pop;
    wire [3:0]   pop_queue;
    wire         release_entry;
    wire [6:0]   release_index;
    wire [7:0]   release_chunk0;
    wire [7:0]   release_chunk1;
    wire         release_two;
    wire         release_ring;
    wire         free_ring;
    wire [6:0]   free_ring_index;
    wire [15:0]  parked;
    wire [3:0]   sending_queue;
    wire         sending_open;
    wire         sending_waiting;

    // events
    wire         event_valid;
    wire         event_ready;
    wire [3:0]   event_queue;
    wire [51:0]  event_page;
    wire         resume_valid;
    wire [3:0]   resume_queue;
    wire         event_link_reset;

    // Synchronize both resets
    txg_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_sync_n (rst_sync_n)
    );

    txg_reset_sync u_event_reset (
        .clk        (ev_clk),
        .rst_n      (ev_rst_n),
        .rst_sync_n (ev_rst_sync_n)
    );

    // Decode descriptor beats
    txg_desc_in u_desc_in (
        .clk          (clk),
        .rst_sync_n   (rst_sync_n),
        .scan_en      (scan_en),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .desc_kind    (desc_data[255:254]),
        .desc_body    (desc_data[84:0]),
        .accept_queue (accept_queue),
        .entry_valid  (entry_valid),
        .entry_queue  (entry_queue),
        .entry_iova   (entry_iova),
        .entry_length (entry_length),
        .entry_last   (entry_last),
        .requester_id (requester_id),
        .queue_pasid  (queue_pasid)
    );

    // Cut entries into fragments
    txg_splitter u_splitter (
        .clk                (clk),
        .rst_sync_n         (rst_sync_n),
        .scan_en            (scan_en),
        .accept_queue       (accept_queue),
        .entry_valid        (entry_valid),
        .entry_queue        (entry_queue),
        .entry_iova         (entry_iova),
        .entry_length       (entry_length),
        .entry_last         (entry_last),
        .desc_pause         (desc_pause),
        .queue_stopped      (queue_stopped),
        .queue_starved      (queue_starved),
        .sending_queue      (sending_queue),
        .sending_open       (sending_open),
        .sending_waiting    (sending_waiting),
        .split_valid        (split_valid),
        .split_ready        (split_ready),
        .split_queue        (split_queue),
        .split_page         (split_page),
        .split_ring         (split_ring),
        .split_last_packet  (split_last_packet),
        .ring_write         (ring_write),
        .ring_write_index   (ring_write_index),
        .ring_write_word    (ring_write_word),
        .record_write       (record_write),
        .record_write_index (record_write_index),
        .record_write_word  (record_write_word),
        .release_entry      (release_entry),
        .release_index      (release_index),
        .release_chunk0     (release_chunk0),
        .release_chunk1     (release_chunk1),
        .release_two        (release_two),
        .release_ring       (release_ring),
        .free_ring          (free_ring),
        .free_ring_index    (free_ring_index),
        .record_free        (record_free),
        .record_free_index  (record_free_index),
        .parity_index       (parity_index),
        .parity_bit         (parity_bit)
    );

    // Translate pages
    txg_tracker #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_tracker (
        .clk                 (clk),
        .rst_sync_n          (rst_sync_n),
        .scan_en             (scan_en),
        .port_open           (desc_ready),
        .split_valid         (split_valid),
        .split_ready         (split_ready),
        .split_queue         (split_queue),
        .split_page          (split_page),
        .split_ring          (split_ring),
        .split_last_packet   (split_last_packet),
        .replay_valid        (replay_valid),
        .replay_ready        (replay_ready),
        .replay_queue        (replay_queue),
        .replay_page         (replay_page),
        .replay_ring         (replay_ring),
        .done_valid          (done_valid),
        .done_replay         (done_replay),
        .done_ring           (done_ring),
        .done_queue          (done_queue),
        .done_last_packet    (done_last_packet),
        .done_entry          (done_entry),
        .split_in_flight     (split_in_flight),
        .issue_release       (issue_release),
        .issue_release_entry (issue_release_entry),
        .walk_release        (walk_release),
        .walk_release_entry  (walk_release_entry),
        .entry_valid         (entry_valid_state),
        .entry_faulted       (entry_faulted_state),
        .result_read         (result_read),
        .result_entry        (result_entry),
        .result_page         (result_page),
        .queue_pasid         (queue_pasid),
        .ats_req_valid       (ats_req_valid),
        .ats_req_ready       (ats_req_ready),
        .ats_req_data        (ats_req_data),
        .ats_rsp_valid       (ats_rsp_valid),
        .ats_rsp_data        (ats_rsp_data[51:0])
    );

    // Issue host reads in order within each queue
    txg_issuer #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_issuer (
        .clk                 (clk),
        .rst_sync_n          (rst_sync_n),
        .scan_en             (scan_en),
        .head_valid          (head_valid),
        .head_entry          (head_entry),
        .head_ring           (head_ring),
        .entry_valid         (entry_valid_state),
        .entry_faulted       (entry_faulted_state),
        .ring_port_free      (ring_port_free),
        .issue               (issue),
        .issue_queue         (issue_queue),
        .issue_ring          (issue_ring),
        .fault               (fault),
        .fault_queue         (fault_queue),
        .ring_data           (ring_data),
        .result_read         (result_read),
        .result_entry        (result_entry),
        .result_page         (result_page),
        .issue_release       (issue_release),
        .issue_release_entry (issue_release_entry),
        .parity_index        (parity_index),
        .parity_bit          (parity_bit),
        .requester_id        (requester_id),
        .tag_write           (tag_write),
        .tag_write_tag       (tag_write_tag),
        .tag_write_chunk0    (tag_write_chunk0),
        .tag_write_chunk1    (tag_write_chunk1),
        .tag_write_lines     (tag_write_lines),
        .issued_valid        (issued_valid),
        .issued_queue        (issued_queue),
        .issued_lines        (issued_lines),
        .issued_last         (issued_last),
        .record_free         (record_free),
        .record_free_index   (record_free_index),
        .rd_req_valid        (rd_req_valid),
        .rd_req_ready        (rd_req_ready),
        .rd_req_data         (rd_req_data),
        .read_sent           (read_sent),
        .read_sent_tag       (read_sent_tag)
    );

    // Keep fragment order, pauses and replays
    txg_order u_order (
        .clk                (clk),
        .rst_sync_n         (rst_sync_n),
        .scan_en            (scan_en),
        .done_valid         (done_valid),
        .done_replay        (done_replay),
        .done_ring          (done_ring),
        .done_queue         (done_queue),
        .done_last_packet   (done_last_packet),
        .done_entry         (done_entry),
        .split_in_flight    (split_in_flight),
        .ring_write         (ring_write),
        .ring_write_index   (ring_write_index),
        .ring_write_word    (ring_write_word),
        .record_write       (record_write),
        .record_write_index (record_write_index),
        .record_write_word  (record_write_word),
        .queue_stopped      (queue_stopped),
        .queue_starved      (queue_starved),
        .head_valid         (head_valid),
        .head_entry         (head_entry),
        .head_ring          (head_ring),
        .ring_port_free     (ring_port_free),
        .issue              (issue),
        .issue_queue        (issue_queue),
        .issue_ring         (issue_ring),
        .fault              (fault),
        .fault_queue        (fault_queue),
        .ring_data          (ring_data),
        .issued_valid       (issued_valid),
        .issued_queue       (issued_queue),
        .issued_lines       (issued_lines),
        .issued_last        (issued_last),
        .line_in            (line_in),
        .line_dropped       (line_dropped),
        .backlog_lines      (backlog_lines),
        .lag_ok             (lag_ok),
        .walk_release       (walk_release),
        .walk_release_entry (walk_release_entry),
        .replay_valid       (replay_valid),
        .replay_ready       (replay_ready),
        .replay_queue       (replay_queue),
        .replay_page        (replay_page),
        .replay_ring        (replay_ring),
        .queue_ready        (queue_ready),
        .queue_first        (queue_first),
        .queue_paused       (queue_paused),
        .info_request       (info_request),
        .info_queue         (info_queue),
        .info_valid         (info_valid),
        .info_index         (info_index),
        .info_present       (info_present),
        .info_issued        (info_issued),
        .info_ready         (info_ready),
        .info_arrived       (info_arrived),
        .info_word          (info_word),
        .pop                (pop),
        .pop_queue          (pop_queue),
        .parked             (parked),
        .sending_queue      (sending_queue),
        .sending_open       (sending_open),
        .tag_free           (tag_free),
        .tag_free_tag       (tag_free_tag),
        .event_valid        (event_valid),
        .event_ready        (event_ready),
        .event_queue        (event_queue),
        .event_page         (event_page),
        .resume_valid       (resume_valid),
        .resume_queue       (resume_queue),
        .event_link_reset   (event_link_reset)
    );

    // Buffer the completion lines
    txg_paybuf u_paybuf (
        .clk              (clk),
        .rst_sync_n       (rst_sync_n),
        .scan_en          (scan_en),
        .cpl_valid        (cpl_valid),
        .cpl_tag          (cpl_tag),
        .cpl_line         (cpl_line),
        .cpl_data         (cpl_data),
        .line_in          (line_in),
        .line_dropped     (line_dropped),
        .tag_write        (tag_write),
        .tag_write_tag    (tag_write_tag),
        .tag_write_chunk0 (tag_write_chunk0),
        .tag_write_chunk1 (tag_write_chunk1),
        .tag_write_lines  (tag_write_lines),
        .tag_free         (tag_free),
        .tag_free_tag     (tag_free_tag),
        .read_sent        (read_sent),
        .read_sent_tag    (read_sent_tag),
        .read_enable      (read_enable),
        .read_address     (read_address),
        .read_data        (read_data),
        .check_address    (check_address),
        .check_valid      (check_valid),
        .write_yield      (write_yield),
        .park_write       (park_write),
        .park_ready       (park_ready),
        .park_address     (park_address),
        .park_data        (park_data)
    );

    // Send the packets
    txg_stitcher u_stitcher (
        .clk            (clk),
        .rst_sync_n     (rst_sync_n),
        .scan_en        (scan_en),
        .tx_tvalid      (tx_tvalid),
        .tx_tready      (tx_tready),
        .tx_tdata       (tx_tdata),
        .tx_tkeep       (tx_tkeep),
        .tx_tlast       (tx_tlast),
        .tx_tdest       (tx_tdest),
        .queue_ready    (queue_ready),
        .queue_first    (queue_first),
        .queue_paused   (queue_paused),
        .info_request   (info_request),
        .info_queue     (info_queue),
        .info_valid     (info_valid),
        .info_index     (info_index),
        .info_present   (info_present),
        .info_issued    (info_issued),
        .info_ready     (info_ready),
        .info_arrived   (info_arrived),
        .info_word      (info_word),
        .pop            (pop),
        .pop_queue      (pop_queue),
        .release_entry  (release_entry),
        .release_index  (release_index),
        .release_chunk0 (release_chunk0),
        .release_chunk1 (release_chunk1),
        .release_two    (release_two),
        .release_ring   (release_ring),
        .free_ring      (free_ring),
        .free_ring_index (free_ring_index),
        .parked         (parked),
        .open_waiting   (sending_waiting),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_data      (read_data),
        .check_address  (check_address),
        .check_valid    (check_valid),
        .write_yield    (write_yield),
        .backlog_lines  (backlog_lines),
        .line_in        (line_in),
        .line_dropped   (line_dropped),
        .lag_ok         (lag_ok),
        .park_write     (park_write),
        .park_ready     (park_ready),
        .park_address   (park_address),
        .park_data      (park_data)
    );

    // Cross events and resumes to the event clock
    txg_event u_event (
        .clk              (clk),
        .rst_sync_n       (rst_sync_n),
        .event_valid      (event_valid),
        .event_ready      (event_ready),
        .event_queue      (event_queue),
        .event_page       (event_page),
        .resume_valid     (resume_valid),
        .resume_queue     (resume_queue),
        .event_link_reset (event_link_reset),
        .ev_clk           (ev_clk),
        .ev_rst_sync_n    (ev_rst_sync_n),
        .evt_out_valid    (evt_out_valid),
        .evt_out_ready    (evt_out_ready),
        .evt_out_data     (evt_out_data),
        .evt_in_valid     (evt_in_valid),
        .evt_in_ready     (evt_in_ready),
        .evt_in_data      (evt_in_data[3:0])
    );

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

endmodule
