// Block whose payload valid has no reset

module txg #(
    parameter TRACKER_DEPTH = 24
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

    reg valid;

    // Hold the payload valid without a reset, so that it stays unknown
    always @(posedge clk) begin
        valid <= valid | desc_valid;
    end

    assign tx_tvalid = valid;
    assign desc_ready = rst_n;
    assign desc_pause = 16'd0;
    assign ats_req_valid = 1'b0;
    assign ats_req_data = 96'd0;
    assign rd_req_valid = 1'b0;
    assign rd_req_data = 128'd0;
    assign tx_tdata = 512'd0;
    assign tx_tkeep = 64'd0;
    assign tx_tlast = 1'b0;
    assign tx_tdest = 4'd0;
    assign evt_out_valid = 1'b0;
    assign evt_out_data = 64'd0;
    assign evt_in_ready = ev_rst_n;
    assign scan_out = 16'd0;

endmodule
