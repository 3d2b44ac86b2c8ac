// The write-back queue from its reset to the first cycle with wb_pending high, which mutant 90 never
// shows: its wb_pending register loads 0 in and out of reset.
module wb_pending_cover
  import lpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LINE_W-1:0]    lookup_line,
  input  logic [SET_W-1:0]     resident_set,
  input  logic [WB_SLOTS-1:0]  evict_candidates,
  input  logic [WAY_W-1:0]     evict_way,
  input  logic                 load,
  input  logic                 push,
  input  logic [WB_SLOT_W-1:0] push_slot,
  input  logic [LINE_W-1:0]    push_line,
  input  logic [LINE_BITS-1:0] push_data,
  input  logic                 push_retry,
  input  logic                 push_resident,
  input  logic                 release_way,
  input  logic                 b_valid,
  input  logic [WB_SLOT_W-1:0] b_slot,
  input  logic                 b_err,
  input  logic                 wb_credit
);

  logic [WB_SLOTS-1:0]  lookup_match;
  logic [WB_SLOTS-1:0]  resident_match;
  logic [WB_SLOTS-1:0]  evict_match;
  logic [WB_SLOTS-1:0]  busy;
  logic [WB_SLOTS-1:0]  failed;
  logic                 free_valid;
  logic [WB_SLOT_W-1:0] free_slot;
  logic                 stage_free;
  logic                 stage_idle;
  logic                 wb_valid;
  logic                 wb_retry;
  logic [WB_SLOT_W-1:0] wb_slot;
  logic [LINE_W-1:0]    wb_line;
  logic [LINE_BITS-1:0] wb_data;
  logic                 wb_pending;
  logic [7:0]           err_count;
  logic                 err_valid;
  logic [LINE_W-1:0]    err_line;

  lpc_wb_queue u_wb_queue (.*);

  logic started = 1'b0;  // the first cycle has passed

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started)
      assume (!rst_n);
    else
      cover (wb_pending);
  end

endmodule
