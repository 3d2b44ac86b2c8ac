// Response arbiter: per-slice response queues, round robin and the west output register.
module lpc_rsp_arb
  import lpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // SLICE RESPONSES (CLAMPED)
  input  logic [SLICES-1:0]             rsp_valid,
  input  logic [SLICES-1:0][RSP_W-1:0]  rsp_data,
  output logic [SLICES-1:0]             rsp_credit,

  // WEST RESPONSES
  output logic                          coh_rsp_valid,
  input  logic                          coh_rsp_ready,
  output logic [RSP_W-1:0]              coh_rsp_data,

  // SEQUENCER AND LOSS ANSWERS
  input  logic                          slice_rst_n,
  input  logic                          inject_enable,
  input  logic [63:0]                   outstanding,
  output logic                          inject_clear,
  output logic [ID_W-1:0]               inject_id,
  output logic                          leave,
  output logic [ID_W-1:0]               leave_id,
  output logic                          empty
);

  // QUEUES
  // RSP_CREDITS is a power of two, so the pointers wrap by themselves.
  localparam int PTR_W   = width_for(RSP_CREDITS - 1);
  localparam int COUNT_W = width_for(RSP_CREDITS);

  logic [SLICES-1:0][COUNT_W-1:0] count;
  logic [SLICES-1:0][PTR_W-1:0]   head;
  logic [RSP_W-1:0]               entry [SLICES][RSP_CREDITS];
  logic [SLICES-1:0]              head_valid;
  logic [SLICES-1:0][RSP_W-1:0]   head_data;
  logic [SLICES-1:0]              grant;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      head_valid[s] = count[s] != '0;
      head_data[s]  = entry[s][head[s]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head  <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        count[s] <= count[s] + COUNT_W'(rsp_valid[s]) - COUNT_W'(grant[s]);
        if (grant[s])
          head[s] <= head[s] + PTR_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (rsp_valid[s])
        entry[s][PTR_W'(head[s] + count[s])] <= rsp_data[s];
    end
  end

  // ROUND ROBIN, LAST GRANTED SLICE LOWEST
  logic [1:0] last;
  logic       out_valid;
  logic       skid_valid;
  logic [RSP_W-1:0] out_data;
  logic [RSP_W-1:0] skid_data;

  always_comb begin
    grant = '0;
    if (!skid_valid) begin
      for (int k = SLICES; k >= 1; k--) begin
        if (head_valid[2'(last + 2'(k))]) begin
          grant = '0;
          grant[2'(last + 2'(k))] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last       <= '0;
      rsp_credit <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (grant[s])
          last <= 2'(s);
      end
      rsp_credit <= grant & {SLICES{slice_rst_n}};
    end
  end

  // LOSS ANSWERS
  // Every ID still set after the queues have emptied is answered with memory error. The bit is cleared at
  // injection, so a slow west port never sees one ID twice.
  logic            inject_started;
  logic [ID_W-1:0] scan_id;
  logic            inject_fire;
  logic            queues_empty;

  assign queues_empty = ~|head_valid;
  assign inject_fire  = inject_started & outstanding[scan_id] & queues_empty & ~skid_valid;
  assign inject_clear = inject_fire;
  assign inject_id    = scan_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_started <= 1'b0;
      scan_id        <= '0;
    end else begin
      if (!inject_enable)
        inject_started <= 1'b0;
      else if (queues_empty && !out_valid && !skid_valid)
        inject_started <= 1'b1;
      if (inject_started && (!outstanding[scan_id] || inject_fire))
        scan_id <= scan_id + 1'b1;
    end
  end

  // WEST OUTPUT REGISTER AND SKID
  logic             fire;
  logic [RSP_W-1:0] fire_data;
  logic             take;

  always_comb begin
    fire_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s])
        fire_data = head_data[s];
    end
    if (inject_fire)
      fire_data = {scan_id, ST_MEM_ERR, 56'b0};
  end

  assign fire = |grant | inject_fire;
  assign take = out_valid & coh_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!out_valid || take) begin
        out_valid  <= skid_valid | fire;
        skid_valid <= 1'b0;
      end else if (fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || take) begin
      if (skid_valid)
        out_data <= skid_data;
      else if (fire)
        out_data <= fire_data;
    end else if (fire) begin
      skid_data <= fire_data;
    end
  end

  // Gated by the reset so that no response is taken between the reset's assertion and the next edge.
  assign coh_rsp_valid = out_valid & rst_n;
  assign coh_rsp_data  = out_data;
  assign leave         = take;
  assign leave_id      = out_data[RSP_W-1 -: ID_W];
  assign empty         = queues_empty & ~out_valid & ~skid_valid;

  // CHECKS
  // Checked only after a reset has acted, because the state before it is random. The flag
  // starts from an initial value and feeds only the assertions, so synthesis removes it.
  logic reset_seen_q;

  initial reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end else begin
      reset_seen_q <= reset_seen_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q) begin
      // a slice sends only with a credit, so a full queue never receives
      for (int s = 0; s < SLICES; s++) begin
        assert (!(rsp_valid[s] && count[s] == COUNT_W'(RSP_CREDITS)));
      end
    end
  end

endmodule
