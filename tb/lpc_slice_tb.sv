`timescale 1ns/1ps

module lpc_slice_tb;

  import lpc_pkg::*;
  import lpc_tb_pkg::*;

  localparam int     SLICE_RESET_EDGES = 8;
  localparam int     PENDING_FALL      = 3;   // boundary register, list, wb_pending register
  localparam int     CREDIT_WINDOW     = 6;   // a returned credit reaches the staging register
  localparam int     ROOM              = 16;  // operations queued or unanswered at most
  localparam longint WATCHDOG_CYCLES   = 200000;

  // CLOCK AND RESET
  real  period_ns = 1.176;
  int   seed = 1;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN PORTS
  logic                    test_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in = '0;
  logic [SLICE_CHAINS-1:0] scan_out;
  logic                    req_valid = 1'b0;
  logic [OP_W-1:0]         req_op = '0;
  logic [ID_W-1:0]         req_id = '0;
  logic [1:0]              req_rec = '0;
  logic [LINE_W-1:0]       req_line = '0;
  logic [REC_W-1:0]        req_operand = '0;
  logic                    req_credit;
  logic                    rsp_valid;
  logic [RSP_W-1:0]        rsp_data;
  logic                    rsp_credit = 1'b0;
  logic                    rd_valid;
  logic [RD_SLOT_W-1:0]    rd_slot;
  logic [LINE_W-1:0]       rd_line;
  logic                    rd_credit = 1'b0;
  logic                    fill_valid = 1'b0;
  logic [RD_SLOT_W-1:0]    fill_slot = '0;
  logic [LINE_BITS-1:0]    fill_data = '0;
  logic                    fill_err = 1'b0;
  logic                    fill_ack;
  logic                    wb_valid;
  logic                    wb_retry;
  logic [WB_SLOT_W-1:0]    wb_slot;
  logic [LINE_W-1:0]       wb_line;
  logic [LINE_BITS-1:0]    wb_data;
  logic                    wb_credit = 1'b0;
  logic                    b_valid = 1'b0;
  logic [WB_SLOT_W-1:0]    b_slot = '0;
  logic                    b_err = 1'b0;
  logic                    flush_start = 1'b0;
  logic                    flush_busy;
  logic                    flush_err;
  logic                    bist_start = 1'b0;
  logic                    bist_busy;
  logic [2*WAYS-1:0]       bist_fail;
  logic                    idle;
  logic                    wb_pending;
  logic [7:0]              err_count;
  logic                    err_valid;
  logic [LINE_W-1:0]       err_line;

  lpc_slice dut (.*);

  // TYPES
  typedef struct {
    logic [OP_W-1:0]   op;
    logic [ID_W-1:0]   id;
    logic [1:0]        rec;
    logic [LINE_W-1:0] line;
    logic [REC_W-1:0]  operand;
  } operation_t;

  typedef struct {
    logic [RD_SLOT_W-1:0] slot;
    logic [LINE_W-1:0]    line;
    longint               ready;
  } line_read_t;

  typedef struct {
    logic [WB_SLOT_W-1:0] slot;
    logic [LINE_W-1:0]    line;
    logic [LINE_BITS-1:0] data;
    longint               ready;
    bit                   error;
  } write_t;

  // One entry for every write-back seen on wb_valid, kept until its response is long past.
  typedef struct {
    logic [WB_SLOT_W-1:0] slot;
    longint               sent;
    bit                   answered;
    longint               answered_at;
    bit                   cut;          // dropped by a slice reset, never answered
  } outstanding_t;

  // CACHE CONTENT
  // The coherent line is what the next operation sees, and DRAM is the bench's memory image.
  logic [LINE_BITS-1:0] coherent [logic [LINE_W-1:0]];

  function automatic logic [LINE_BITS-1:0] memory_line(logic [LINE_W-1:0] line);
    return dram_line({line, 2'b00});
  endfunction

  function automatic logic [LINE_BITS-1:0] coherent_line(logic [LINE_W-1:0] line);
    if (coherent.exists(line))
      return coherent[line];
    return memory_line(line);
  endfunction

  // TOP SIDE STATE
  longint       cycle = 0;
  bit           checks_on = 1'b0;
  bit           in_reset = 1'b0;
  longint       reset_at = -100;
  operation_t   request_queue [$];
  logic [RSP_W-1:0] expected [int];
  int           req_credits = REQ_CREDITS;
  int           rsp_held = 0;
  line_read_t   read_queue [$];
  line_read_t   arrived [$];
  bit           fill_wait = 1'b0;
  write_t       stage_queue [$];
  write_t       b_queue [$];
  outstanding_t written [$];
  logic [LINE_W-1:0]    buffer_line [WB_SLOTS];
  logic [LINE_BITS-1:0] buffer_data [WB_SLOTS];
  bit           buffer_valid [WB_SLOTS];
  bit           slot_failed [WB_SLOTS];
  longint       credit_zero_at = -100;

  // settings that the phases change
  int  b_delay_min = 10;
  int  b_delay_max = 60;
  int  b_error_pct = 0;
  int  aw_pct = 80;
  int  rd_delay_min = 6;
  int  rd_delay_max = 30;
  bit  aw_stalls = 1'b0;     // the AW side stops now and then for 10 to 40 cycles
  int  aw_stall_left = 0;

  // counts
  int     write_backs = 0;
  int     retries_seen = 0;
  int     errors_given = 0;
  int     most_outstanding = 0;
  longint cycles_high = 0;
  longint cycles_low = 0;
  int     answered_total = 0;
  logic [LINE_W-1:0] first_error_line;

  // OPERATIONS
  // The answer is predicted when the operation is queued, since one record's operations take effect in
  // the order in which the slice accepts them.
  function automatic void queue_operation(logic [OP_W-1:0] op, logic [LINE_W-1:0] line, logic [1:0] rec,
                                          logic [REC_W-1:0] operand);
    operation_t           operation;
    logic [LINE_BITS-1:0] data;
    logic [REC_W-1:0]     record_before;
    logic [REC_W-1:0]     record_after;
    int                   id;

    id = -1;
    for (int i = 0; i < 64; i++) begin
      if (!expected.exists(i)) begin
        id = i;
        break;
      end
    end
    if (id < 0) begin
      fail("no free request ID");
      return;
    end

    data   = coherent_line(line);
    record_before = data[32*rec +: 32];
    record_after  = (op == OP_WRITE) ? with_parity(operand[30:0]) : record_before;
    data[32*rec +: 32] = record_after;
    coherent[line] = data;

    operation = '{op: op, id: ID_W'(id), rec: rec, line: line, operand: operand};
    request_queue.push_back(operation);
    expected[id] = {ID_W'(id), ST_DONE, record_before, record_after[23:12], record_after[11:0]};
  endfunction

  // PENDING CHECK
  // A slot is busy from the push of its write-back until the write's response, and wb_pending follows
  // the list one cycle later. The response reaches the list through the slice's input register, so
  // wb_pending is still high in the cycle after it and may stay high for PENDING_FALL cycles after it. A
  // write-back held in the slice's staging register for a credit is busy before the port shows it.
  function automatic void check_pending();
    bit     must_high;
    bit     may_high;
    int     slot;
    longint sent;

    must_high = 1'b0;
    may_high  = (cycle <= reset_at + PENDING_FALL) || (cycle <= credit_zero_at + CREDIT_WINDOW);
    foreach (written[i]) begin
      if (!written[i].cut && written[i].sent <= cycle - 1
          && (!written[i].answered || written[i].answered_at >= cycle - 1)) begin
        must_high = 1'b1;
        slot      = written[i].slot;
        sent      = written[i].sent;
      end
      if (written[i].sent <= cycle
          && (!written[i].answered || written[i].answered_at >= cycle - PENDING_FALL))
        may_high = 1'b1;
    end

    if (must_high && wb_pending !== 1'b1)
      fail($sformatf("wb_pending low while the write-back to slot %0d sent in cycle %0d is outstanding",
                     slot, sent));
    if (!may_high && wb_pending !== 1'b0)
      fail("wb_pending high with no write-back outstanding");
    if (must_high)
      cycles_high++;
    if (!may_high)
      cycles_low++;
  endfunction

  // SLICE RESET
  // The top clears its queues and credit counters for the slice. Writes already issued at AXI still
  // land in DRAM, their responses are dropped, and the dirty lines are lost with the cache content.
  function automatic void reset_top_side();
    foreach (b_queue[i]) begin
      if (!b_queue[i].error)
        dram_image[{b_queue[i].line, 2'b00}] = b_queue[i].data;
    end
    foreach (written[i]) begin
      if (!written[i].answered) begin
        written[i].answered    = 1'b1;
        written[i].answered_at = cycle;
        written[i].cut         = 1'b1;
      end
    end
    request_queue.delete();
    expected.delete();
    read_queue.delete();
    arrived.delete();
    stage_queue.delete();
    b_queue.delete();
    coherent.delete();
    for (int k = 0; k < WB_SLOTS; k++) begin
      buffer_valid[k] = 1'b0;
      slot_failed[k]  = 1'b0;
    end
    req_credits  = REQ_CREDITS;
    rsp_held     = 0;
    fill_wait    = 1'b0;
    errors_given = 0;
  endfunction

  // TOP SIDE OF THE PORTS
  always @(posedge clk) begin : top_side
    operation_t operation;
    line_read_t read;
    write_t     write;
    int         pick;
    int         id;
    int         unanswered;

    cycle++;
    now_cycle = cycle;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset  = 1'b1;
        checks_on = 1'b1;
        reset_at  = cycle;
        reset_top_side();
      end
      req_valid   <= 1'b0;
      rsp_credit  <= 1'b0;
      rd_credit   <= 1'b0;
      fill_valid  <= 1'b0;
      wb_credit   <= 1'b0;
      b_valid     <= 1'b0;
    end else begin
      in_reset = 1'b0;

      // REQUESTS
      if (req_credit) begin
        if (req_credits >= REQ_CREDITS)
          fail("request credit returned with every credit home");
        req_credits++;
      end
      if (request_queue.size() > 0 && req_credits > 0 && chance(80)) begin
        operation = request_queue.pop_front();
        req_valid   <= 1'b1;
        req_op      <= operation.op;
        req_id      <= operation.id;
        req_rec     <= operation.rec;
        req_line    <= operation.line;
        req_operand <= operation.operand;
        req_credits--;
      end else begin
        req_valid <= 1'b0;
      end

      // RESPONSES
      if (rsp_valid) begin
        id = int'(rsp_data[63:58]);
        if (rsp_held >= RSP_CREDITS)
          fail("response sent without a credit");
        rsp_held++;
        if (!expected.exists(id)) begin
          fail($sformatf("response for ID %0d, which is not outstanding", id));
        end else begin
          if (rsp_data !== expected[id])
            fail($sformatf("response %h for ID %0d, expected %h", rsp_data, id, expected[id]));
          expected.delete(id);
          answered_total++;
        end
      end
      if (rsp_held > 0 && chance(70)) begin
        rsp_credit <= 1'b1;
        rsp_held--;
      end else begin
        rsp_credit <= 1'b0;
      end

      // LINE READS AND FILLS
      if (rd_valid) begin
        if (read_queue.size() >= RD_CREDITS)
          fail("line read sent without a credit");
        read_queue.push_back('{slot: rd_slot, line: rd_line, ready: 0});
      end
      if (read_queue.size() > 0 && chance(80)) begin
        read = read_queue.pop_front();
        read.ready = cycle + random_range(rd_delay_min, rd_delay_max);
        arrived.push_back(read);
        rd_credit <= 1'b1;
      end else begin
        rd_credit <= 1'b0;
      end

      if (fill_ack) begin
        if (!fill_wait)
          fail("fill_ack without a fill");
        fill_wait = 1'b0;
      end
      pick = -1;
      if (!fill_wait) begin
        foreach (arrived[i]) begin
          if (arrived[i].ready <= cycle && (pick < 0 || chance(50)))
            pick = i;
        end
      end
      if (pick >= 0) begin
        read = arrived[pick];
        arrived.delete(pick);
        fill_valid <= 1'b1;
        fill_slot  <= read.slot;
        fill_data  <= memory_line(read.line);
        fill_err   <= 1'b0;
        fill_wait  = 1'b1;
      end else begin
        fill_valid <= 1'b0;
      end

      // WRITE-BACKS
      if (wb_valid) begin
        if (stage_queue.size() >= WB_CREDITS)
          fail("write-back sent without a credit");
        foreach (written[i]) begin
          if (written[i].slot == wb_slot && !written[i].answered)
            fail($sformatf("write-back to slot %0d while its write is outstanding", wb_slot));
        end
        if (wb_retry) begin
          retries_seen++;
          if (!buffer_valid[wb_slot] || !slot_failed[wb_slot])
            fail($sformatf("retry of slot %0d, which is not failed", wb_slot));
          else if (wb_line !== buffer_line[wb_slot])
            fail($sformatf("retry of slot %0d for line %h, which holds line %h", wb_slot, wb_line,
                           buffer_line[wb_slot]));
        end else begin
          buffer_line[wb_slot]  = wb_line;
          buffer_data[wb_slot]  = wb_data;
          buffer_valid[wb_slot] = 1'b1;
        end
        slot_failed[wb_slot] = 1'b0;
        stage_queue.push_back('{slot: wb_slot, line: buffer_line[wb_slot], data: buffer_data[wb_slot],
                                ready: 0, error: 1'b0});
        written.push_back('{slot: wb_slot, sent: cycle, answered: 1'b0, answered_at: 0, cut: 1'b0});
        write_backs++;
      end

      // The top's staging queue holds WB_CREDITS entries, and an entry's credit returns when its AW
      // issues.
      if (aw_stall_left > 0)
        aw_stall_left--;
      else if (aw_stalls && random_range(0, 199) == 0)
        aw_stall_left = random_range(10, 40);
      if (stage_queue.size() > 0 && aw_stall_left == 0 && chance(aw_pct)) begin
        write = stage_queue.pop_front();
        write.ready = cycle + random_range(b_delay_min, b_delay_max);
        write.error = chance(b_error_pct);
        b_queue.push_back(write);
        wb_credit <= 1'b1;
      end else begin
        wb_credit <= 1'b0;
      end
      if (stage_queue.size() >= WB_CREDITS)
        credit_zero_at = cycle;

      pick = -1;
      foreach (b_queue[i]) begin
        if (b_queue[i].ready <= cycle && (pick < 0 || chance(50)))
          pick = i;
      end
      if (pick >= 0) begin
        write = b_queue[pick];
        b_queue.delete(pick);
        b_valid <= 1'b1;
        b_slot  <= write.slot;
        b_err   <= write.error;
        foreach (written[i]) begin
          if (written[i].slot == write.slot && !written[i].answered) begin
            written[i].answered    = 1'b1;
            written[i].answered_at = cycle + 1;
          end
        end
        if (write.error) begin
          if (errors_given == 0)
            first_error_line = write.line;
          errors_given++;
          slot_failed[write.slot] = 1'b1;
        end else begin
          dram_image[{write.line, 2'b00}] = write.data;
        end
      end else begin
        b_valid <= 1'b0;
      end
    end

    // WB_PENDING
    unanswered = 0;
    foreach (written[i]) begin
      if (!written[i].answered)
        unanswered++;
    end
    if (unanswered > most_outstanding)
      most_outstanding = unanswered;
    if (checks_on)
      check_pending();
    while (written.size() > 0 && written[0].answered && written[0].answered_at < cycle - 2 * PENDING_FALL)
      void'(written.pop_front());

    // WATCHDOG
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles", cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // SCENARIO STEPS
  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // The sequencer holds the slice reset for SLICE_RESET_EDGES edges and opens the clamps two cycles
  // after the release.
  task automatic slice_reset();
    rst_n <= 1'b0;
    step(SLICE_RESET_EDGES);
    rst_n <= 1'b1;
    step(3);
  endtask

  function automatic logic [LINE_W-1:0] pool_line(int set_base, int sets, int tags);
    logic [TAG_W-1:0] tag;
    logic [SET_W-1:0] set;
    tag = TAG_W'(26'h15_0000 + random_range(0, tags - 1));
    set = SET_W'(set_base + random_range(0, sets - 1));
    return {tag, set};
  endfunction

  // Operations on a pool of lines larger than the ways of its sets, so that misses evict dirty lines.
  task automatic traffic(int operations, int set_base, int sets, int tags, int write_pct);
    repeat (operations) begin
      while (expected.size() >= ROOM)
        step(1);
      queue_operation(chance(write_pct) ? OP_WRITE : OP_READ, pool_line(set_base, sets, tags),
                      2'(random_range(0, 3)), random32());
      if (chance(50))
        step(random_range(1, 6));
    end
  endtask

  task automatic quiet(string where);
    longint start;
    start = cycle;
    while (request_queue.size() > 0 || expected.size() > 0 || read_queue.size() > 0 || arrived.size() > 0
           || fill_wait || stage_queue.size() > 0 || b_queue.size() > 0 || rsp_held > 0 || flush_busy)
      step(1);
    step(8);
    if (idle !== 1'b1)
      fail($sformatf("%s: idle low with nothing outstanding", where));
    if (err_count !== 8'(errors_given) || err_valid !== (errors_given != 0))
      fail($sformatf("%s: error count %0d (record %b), expected %0d", where, err_count, err_valid,
                     errors_given));
    else if (errors_given != 0 && err_line !== first_error_line)
      fail($sformatf("%s: first failing line %h, expected %h", where, err_line, first_error_line));
    $display("%s: quiet after %0d cycles", where, cycle - start);
  endtask

  task automatic flush_pulse();
    flush_start <= 1'b1;
    step(1);
    flush_start <= 1'b0;
    step(4);
    if (flush_busy !== 1'b1)
      fail("flush_busy did not rise after flush_start");
  endtask

  task automatic flush_end(int errors_before, string where);
    bit expect_error;
    while (flush_busy === 1'b1)
      step(1);
    expect_error = errors_given != errors_before;
    if (flush_err !== expect_error)
      fail($sformatf("%s: flush_err %b, expected %b", where, flush_err, expect_error));
  endtask

  task automatic flush(string where);
    int errors_before;
    errors_before = errors_given;
    flush_pulse();
    flush_end(errors_before, where);
  endtask

  // After a flush without errors and with no operation since its start, DRAM holds every line.
  task automatic compare_dram(string where);
    int lines;
    lines = 0;
    foreach (coherent[line]) begin
      lines++;
      if (memory_line(line) !== coherent[line])
        fail($sformatf("%s: line %h in DRAM is %h, expected %h", where, line, memory_line(line),
                       coherent[line]));
    end
    for (int k = 0; k < WB_SLOTS; k++) begin
      if (slot_failed[k])
        fail($sformatf("%s: slot %0d still failed", where, k));
    end
    $display("%s: %0d lines match DRAM", where, lines);
  endtask

  // SCENARIO
  initial begin
    void'($value$plusargs("seed=%d", seed));
    seed_random(longint'(seed));
    $display("slice bench seed %0d, clk period %0.3f ns", seed, period_ns);
    step(3);
    slice_reset();

    // evictions with write responses held up to 60 cycles and the AW side stalled at times
    aw_stalls = 1'b1;
    traffic(300, 8'h10, 3, 8, 70);
    aw_stalls = 1'b0;
    quiet("evictions");

    // responses held long enough for the misses to use every slot
    b_delay_min = 300;
    b_delay_max = 500;
    traffic(200, 8'h40, 6, 8, 90);
    quiet("every slot");

    // a flush whose write-backs fail at random, then a flush that retries the failed slots
    b_delay_min = 5;
    b_delay_max = 40;
    traffic(60, 8'h80, 4, 4, 100);
    quiet("dirty lines");
    b_error_pct = 50;
    flush("flush with errors");
    quiet("after the failed flush");
    b_error_pct = 0;
    flush("flush with retries");
    quiet("after the retries");
    compare_dram("after the retries");

    // a flush under traffic with write responses held
    b_delay_min = 40;
    b_delay_max = 120;
    begin
      int errors_before;
      errors_before = errors_given;
      flush_pulse();
      traffic(100, 8'h10, 3, 8, 70);
      flush_end(errors_before, "flush under traffic");
    end
    quiet("flush under traffic");

    // a slice reset with write-backs outstanding
    b_delay_min = 100;
    b_delay_max = 200;
    traffic(80, 8'hc0, 2, 8, 100);
    begin
      int waited;
      waited = 0;
      while (waited < 2000) begin
        int unanswered;
        unanswered = 0;
        foreach (written[i]) begin
          if (!written[i].answered)
            unanswered++;
        end
        if (unanswered >= 4)
          break;
        step(1);
        waited++;
      end
      if (waited >= 2000)
        fail("no four write-backs outstanding before the reset");
    end
    slice_reset();
    b_delay_min = 10;
    b_delay_max = 60;
    traffic(150, 8'hc0, 2, 8, 70);
    quiet("after the reset");

    flush("last flush");
    quiet("last flush");
    compare_dram("last flush");

    $display("slice bench: %0d write-backs (%0d retries), at most %0d outstanding, %0d responses, wb_pending checked high in %0d cycles and low in %0d, %0d cycles",
             write_backs, retries_seen, most_outstanding, answered_total, cycles_high, cycles_low, cycle);
    if (cycles_high == 0 || retries_seen == 0 || most_outstanding < WB_SLOTS)
      fail("the scenario did not reach a retry, every slot busy and a checked write-back");
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
