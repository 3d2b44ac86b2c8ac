// Rail sequencer for the slice supply: isolation, slice clocks and reset, drain, flush and BIST hand-over.
module lpc_rail_seq
  import lpc_pkg::*;
#(
  parameter int CLAMP_REGS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // RAIL
  input  logic              rail_good,
  output logic              rail_off_req,

  // COMMANDS FROM THE REGISTER PORT
  input  logic              cmd_flush,
  input  logic              cmd_quiesce,
  input  logic              cmd_off,
  input  logic              cmd_on,
  input  logic              cmd_bist,

  // TOP STATE
  input  logic              router_empty,
  input  logic              rsp_empty,
  input  logic              ids_clear,
  input  logic              axi_idle,

  // SLICE STATUS (CLAMPED)
  input  logic [SLICES-1:0] slice_idle,
  input  logic [SLICES-1:0] slice_flush_busy,
  input  logic [SLICES-1:0] slice_flush_err,
  input  logic [SLICES-1:0] slice_wb_pending,

  // BIST HAND-OVER
  output logic              bist_accept,
  output logic              bist_refuse,
  output logic              bist_running,
  input  logic              bist_end,

  // SLICE CONTROL
  output logic              iso_en,
  output logic [CLAMP_REGS-1:0] clamp_iso_n,
  output logic              slice_rst_n,
  output logic              slice_clk_en,
  output logic              flush_start,
  output logic              run,
  output logic              discard,

  // STATUS
  output logic [3:0]        state_code,
  output logic              rail_good_seen,
  output logic              flush_busy,
  output logic              flush_err_sticky,
  output logic              stop_err_sticky,
  output logic              loss_seen
);

  typedef enum logic [3:0] {
    ISOLATED     = 4'd0,
    STARTING     = 4'd1,
    RUNNING      = 4'd2,
    DRAINING     = 4'd3,
    FLUSHING     = 4'd4,
    QUIESCED     = 4'd5,
    BIST         = 4'd6,
    POWERING_OFF = 4'd7,
    OFF          = 4'd8,
    POWERING_ON  = 4'd9,
    LOST         = 4'd10,
    FLUSH_ERROR  = 4'd11
  } state_t;

  localparam int SLICE_RESET_CYCLES = 8;
  localparam int FLUSH_GUARD        = 7;

  // RAIL GOOD SYNCHRONIZER
  logic rail_good_s;

  lpc_sync u_rail_good_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rail_good),
    .q     (rail_good_s)
  );

  // SLICE STATUS REGISTERS
  logic [SLICES-1:0] idle_q;
  logic [SLICES-1:0] flush_busy_q;
  logic [SLICES-1:0] flush_err_q;
  logic [SLICES-1:0] wb_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q       <= '0;
      flush_busy_q <= '0;
      flush_err_q  <= '0;
      wb_pending_q <= '0;
    end else begin
      idle_q       <= slice_idle;
      flush_busy_q <= slice_flush_busy;
      flush_err_q  <= slice_flush_err;
      wb_pending_q <= slice_wb_pending;
    end
  end

  state_t     state;
  state_t     next_state;
  logic [3:0] count;
  logic [3:0] next_count;
  logic       target_off;
  logic       next_target_off;
  logic       bist_reset;
  logic       next_bist_reset;
  logic       flushed;
  logic       next_flushed;
  logic       start_flush;

  // FLUSH TRACKING
  // The slices raise flush_busy a few cycles after flush_start, so completion is looked at only after a guard.
  logic       flush_active;
  logic [2:0] flush_guard;
  logic       flush_finish;
  logic       flush_failed;

  assign flush_finish = flush_active & flush_guard == 3'd0 & ~|flush_busy_q;
  assign flush_failed = |flush_err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_guard  <= '0;
      flush_start  <= 1'b0;
    end else begin
      flush_start <= start_flush;
      if (next_state == LOST || next_state == ISOLATED) begin
        flush_active <= 1'b0;
      end else if (start_flush) begin
        flush_active <= 1'b1;
        flush_guard  <= 3'(FLUSH_GUARD);
      end else if (flush_active) begin
        if (flush_guard != 3'd0)
          flush_guard <= flush_guard - 1'b1;
        else if (!(|flush_busy_q))
          flush_active <= 1'b0;
      end
    end
  end

  // SETTLING
  // Drain and loss clean-up must hold for four cycles, to cover the boundary registers between a slice
  // taking a request and its idle output falling.
  logic       drain_ready;
  logic       loss_clean;
  logic [1:0] settle;

  assign drain_ready = router_empty & rsp_empty & ids_clear & (&idle_q);
  assign loss_clean  = router_empty & rsp_empty & ids_clear & axi_idle;

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= '0;
    else if (state == LOST ? loss_clean : drain_ready)
      settle <= settle == 2'd3 ? settle : settle + 1'b1;
    else
      settle <= '0;
  end

  // COMMAND DECODE
  logic cmd_any;
  logic take_flush;
  logic take_quiesce;
  logic take_off;
  logic take_on;
  logic take_bist;
  logic loss;

  assign cmd_any = cmd_flush | cmd_quiesce | cmd_off | cmd_on | cmd_bist;
  assign loss    = ~rail_good_s & state != OFF & state != POWERING_OFF & state != POWERING_ON
                   & state != ISOLATED & state != LOST;

  always_comb begin
    take_flush   = 1'b0;
    take_quiesce = 1'b0;
    take_off     = 1'b0;
    take_on      = 1'b0;
    take_bist    = 1'b0;
    if (!loss) begin
      case (state)
        RUNNING: begin
          if (cmd_flush)
            take_flush = ~flush_active;
          else if (cmd_quiesce)
            take_quiesce = 1'b1;
          else if (cmd_off)
            take_off = 1'b1;
        end
        QUIESCED: begin
          if (cmd_off)
            take_off = 1'b1;
          else if (cmd_on)
            take_on = 1'b1;
          else if (cmd_bist)
            take_bist = 1'b1;
        end
        OFF: begin
          take_on = cmd_on;
        end
        FLUSH_ERROR: begin
          if (cmd_quiesce)
            take_quiesce = 1'b1;
          else if (cmd_off)
            take_off = 1'b1;
          else if (cmd_on)
            take_on = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // NEXT STATE
  always_comb begin
    next_state      = state;
    next_count      = count;
    next_target_off = target_off;
    next_bist_reset = bist_reset;
    next_flushed    = flushed;
    start_flush     = 1'b0;

    if (loss) begin
      next_state = LOST;
    end else begin
      case (state)
        ISOLATED: begin
          if (rail_good_s) begin
            next_state = STARTING;
            next_count = '0;
          end
        end

        STARTING: begin
          if (count == 4'(SLICE_RESET_CYCLES + 1))
            next_state = RUNNING;
          else
            next_count = count + 1'b1;
        end

        RUNNING: begin
          start_flush = take_flush;
          if (take_quiesce || take_off) begin
            next_state      = DRAINING;
            next_target_off = take_off;
          end
        end

        DRAINING: begin
          if (settle == 2'd3 && drain_ready && !flush_active) begin
            next_state   = FLUSHING;
            next_flushed = 1'b0;
            start_flush  = 1'b1;
          end
        end

        FLUSHING: begin
          if (flush_finish && flush_failed)
            next_state = FLUSH_ERROR;
          else if (flush_finish)
            next_flushed = 1'b1;
          else if (flushed && axi_idle && !(|wb_pending_q) && target_off)
            next_state = POWERING_OFF;
          else if (flushed && axi_idle && !(|wb_pending_q))
            next_state = QUIESCED;
        end

        QUIESCED: begin
          if (take_off) begin
            next_state      = DRAINING;
            next_target_off = 1'b1;
          end else if (take_on) begin
            next_state = RUNNING;
          end else if (take_bist) begin
            next_state      = BIST;
            next_bist_reset = 1'b0;
          end
        end

        BIST: begin
          if (!bist_reset) begin
            if (bist_end) begin
              next_bist_reset = 1'b1;
              next_count      = '0;
            end
          end else if (count == 4'(SLICE_RESET_CYCLES + 1)) begin
            next_state      = RUNNING;
            next_bist_reset = 1'b0;
          end else begin
            next_count = count + 1'b1;
          end
        end

        POWERING_OFF: begin
          if (!rail_good_s)
            next_state = OFF;
        end

        OFF: begin
          if (take_on)
            next_state = POWERING_ON;
        end

        POWERING_ON: begin
          if (rail_good_s) begin
            next_state = STARTING;
            next_count = '0;
          end
        end

        LOST: begin
          if (settle == 2'd3 && loss_clean)
            next_state = ISOLATED;
        end

        FLUSH_ERROR: begin
          if (take_quiesce || take_off) begin
            next_state      = FLUSHING;
            next_target_off = take_off;
            next_flushed    = 1'b0;
            start_flush     = 1'b1;
          end else if (take_on) begin
            next_state = RUNNING;
          end
        end

        default: begin
          next_state = ISOLATED;
        end
      endcase
    end
  end

  // STATE AND SLICE CONTROL REGISTERS
  logic slices_live;
  logic reset_done;
  logic clamp_open;
  logic off_req_q;

  assign slices_live = next_state == RUNNING || next_state == DRAINING || next_state == FLUSHING
                       || next_state == QUIESCED || next_state == FLUSH_ERROR
                       || (next_state == BIST && !next_bist_reset);
  assign reset_done  = (next_state == STARTING || next_state == BIST) && next_count >= 4'(SLICE_RESET_CYCLES);
  assign clamp_open  = slices_live & rail_good_s;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= ISOLATED;
      count        <= '0;
      target_off   <= 1'b0;
      bist_reset   <= 1'b0;
      flushed      <= 1'b0;
      iso_en       <= 1'b1;
      slice_rst_n  <= 1'b0;
      slice_clk_en <= 1'b0;
      run          <= 1'b0;
      discard      <= 1'b0;
      off_req_q    <= 1'b0;
    end else begin
      state        <= next_state;
      count        <= next_count;
      target_off   <= next_target_off;
      bist_reset   <= next_bist_reset;
      flushed      <= next_flushed;
      iso_en       <= ~clamp_open;
      slice_rst_n  <= (slices_live | reset_done) & rail_good_s;
      slice_clk_en <= slices_live | next_state == STARTING | next_state == BIST;
      run          <= next_state == RUNNING;
      discard      <= next_state == LOST;
      off_req_q    <= next_state == POWERING_OFF || next_state == OFF;
    end
  end

  // Gated by the reset as well, so that the request drops when the reset asserts and not one edge later.
  assign rail_off_req = off_req_q & rst_n & ~test_mode;

  // CLAMP ENABLE COPIES
  // One copy per slice and port group, placed beside its clamps, so no single flop drives every clamp. The
  // copies share D and reset and always agree. keep stops synthesis from merging them into one flop.
  for (genvar i = 0; i < CLAMP_REGS; i++) begin : g_clamp
    logic open_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n)
        open_q <= 1'b0;
      else
        open_q <= clamp_open;
    end

    assign clamp_iso_n[i] = open_q | test_mode;
  end

  // BIST HAND-OVER
  assign bist_accept  = take_bist;
  assign bist_refuse  = cmd_bist & ~take_bist;
  assign bist_running = state == BIST & ~bist_reset;

  // STICKY STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_err_sticky <= 1'b0;
      stop_err_sticky  <= 1'b0;
      loss_seen        <= 1'b0;
    end else begin
      if (flush_finish && flush_failed)
        flush_err_sticky <= 1'b1;
      else if (cmd_flush || cmd_off || cmd_quiesce)
        flush_err_sticky <= 1'b0;
      if (state == FLUSHING && next_state == FLUSH_ERROR)
        stop_err_sticky <= 1'b1;
      else if (cmd_any)
        stop_err_sticky <= 1'b0;
      if (loss)
        loss_seen <= 1'b1;
      else if (cmd_on)
        loss_seen <= 1'b0;
    end
  end

  assign state_code     = state;
  assign rail_good_seen = rail_good_s;
  assign flush_busy     = flush_active;

endmodule
