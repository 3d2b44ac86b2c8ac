// Sizes, field layouts and codes shared by every LPC module.
package lpc_pkg;

  // SIZING
  localparam int PENDING_ENTRIES = 4;        // 4 to 10 allowed; 4 is nearest the 24,000-cell slice estimate
  localparam int PENDING_OPS     = 4;        // queued operations per pending entry
  localparam int WB_SLOTS        = 16;       // unacknowledged write-back line addresses per slice
  localparam int WAYS            = 4;
  localparam int SETS            = 256;
  localparam int SLICES          = 4;

  // CREDITS ACROSS THE SLICE BOUNDARY
  localparam int REQ_CREDITS     = 4;        // slice input buffer entries
  localparam int RSP_CREDITS     = 4;        // response queue entries per slice, held at the top
  localparam int RD_CREDITS      = 4;        // line-read queue entries per slice, held at the top
  localparam int WB_CREDITS      = 2;        // write-back staging entries per slice, held at the top

  // SCAN
  localparam int SLICE_CHAINS    = 6;
  localparam int TOP_CLK_CHAINS  = 5;
  localparam int TOP_REG_CHAINS  = 1;
  localparam int SCAN_CHAINS     = SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_REG_CHAINS;

  // WIDTHS
  localparam int OP_W        = 4;
  localparam int ID_W        = 6;
  localparam int ADDR_W      = 38;             // record address, byte address [39:2]
  localparam int TAG_W       = 26;
  localparam int SET_W       = 8;
  localparam int LINE_W      = TAG_W + SET_W;  // line address inside a slice, {tag, set}
  localparam int REC_W       = 32;
  localparam int LINE_BITS   = 128;
  localparam int REQ_W       = 80;
  localparam int RSP_W       = 64;
  localparam int PTR_W       = 12;
  localparam int STATE_W     = 7;
  localparam int RD_SLOT_W   = 4;
  localparam int WB_SLOT_W   = 5;
  localparam int AXI_ID_W    = 7;
  localparam int AXI_ADDR_W  = 40;
  localparam int LINK_W      = 288;
  localparam int REG_ADDR_W  = 8;
  localparam int REG_DATA_W  = 32;

  // SLICE INTERNALS
  localparam int WAY_W       = 2;
  localparam int ENTRY_W     = RD_SLOT_W;      // pending entry index, also the read slot
  localparam int PLRU_W      = 3;
  localparam int TAG_WORD_W  = 32;             // {parity, 5'b0, tag} in the tag SRAM
  localparam int QUEUED_OP_W = OP_W + ID_W + 2 + REC_W;  // {op, id, record, operand}

  // Bits needed to hold the values 0 to n.
  function automatic int width_for(input int n);
    width_for = 1;
    for (int i = 1; i < 31; i++) begin
      if ((1 << i) <= n) begin
        width_for = i + 1;
      end
    end
  endfunction

  // OPCODES
  localparam logic [OP_W-1:0] OP_READ      = 4'd0;
  localparam logic [OP_W-1:0] OP_WRITE     = 4'd1;
  localparam logic [OP_W-1:0] OP_SET_FWD   = 4'd2;
  localparam logic [OP_W-1:0] OP_SET_BWD   = 4'd3;
  localparam logic [OP_W-1:0] OP_SET_STATE = 4'd4;
  localparam logic [OP_W-1:0] OP_CAS_FWD   = 4'd5;
  localparam logic [OP_W-1:0] OP_CAS_BWD   = 4'd6;
  localparam logic [OP_W-1:0] OP_CAS_STATE = 4'd7;

  // RESPONSE STATUS
  localparam logic [1:0] ST_DONE       = 2'd0;
  localparam logic [1:0] ST_CMP_FAIL   = 2'd1;
  localparam logic [1:0] ST_PARITY_ERR = 2'd2;
  localparam logic [1:0] ST_MEM_ERR    = 2'd3;

endpackage
