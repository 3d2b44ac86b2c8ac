`timescale 1ns/1ps

module lpc_tb;

  import lpc_pkg::*;
  import lpc_tb_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CTRL          = 8'h04;
  localparam logic [7:0] REG_STATUS        = 8'h08;
  localparam logic [7:0] REG_BIST_FAIL     = 8'h0C;
  localparam logic [7:0] REG_BIST_FAIL_TOP = 8'h10;
  localparam logic [7:0] REG_WB_ERR_COUNT  = 8'h14;
  localparam logic [7:0] REG_WB_ERR_ADDR   = 8'h20;
  localparam logic [31:0] ID_VALUE         = 32'h4C50_4301;

  localparam logic [31:0] CMD_FLUSH   = 32'h01;
  localparam logic [31:0] CMD_QUIESCE = 32'h02;
  localparam logic [31:0] CMD_OFF     = 32'h04;
  localparam logic [31:0] CMD_ON      = 32'h08;
  localparam logic [31:0] CMD_BIST    = 32'h10;

  localparam int S_ISOLATED     = 0;
  localparam int S_STARTING     = 1;
  localparam int S_RUNNING      = 2;
  localparam int S_DRAINING     = 3;
  localparam int S_FLUSHING     = 4;
  localparam int S_QUIESCED     = 5;
  localparam int S_BIST         = 6;
  localparam int S_POWERING_OFF = 7;
  localparam int S_OFF          = 8;
  localparam int S_POWERING_ON  = 9;
  localparam int S_LOST         = 10;
  localparam int S_FLUSH_ERROR  = 11;

  localparam int ST_RAIL_GOOD   = 4;
  localparam int ST_ISO         = 5;
  localparam int ST_FLUSH_BUSY  = 6;
  localparam int ST_FLUSH_ERR   = 7;
  localparam int ST_BIST_BUSY   = 8;
  localparam int ST_BIST_REFUSE = 9;
  localparam int ST_BIST_DONE   = 10;
  localparam int ST_STOP_ERR    = 11;
  localparam int ST_LOSS_SEEN   = 12;

  localparam int HIT_LATENCY_LIMIT  = 9;

  // TRAFFIC MODES
  localparam int TRAFFIC_OFF   = 0;
  localparam int TRAFFIC_HITS  = 1;
  localparam int TRAFFIC_PEAK  = 2;
  localparam int TRAFFIC_MIXED = 3;
  localparam int TRAFFIC_READS = 4;

  // CLOCKS AND RESETS
  real  period_ns = 1.176;
  real  reg_period_ns = 10.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  string test_name = "hits";
  int   seed = 1;

  // DESIGN PORTS
  logic         coh_req_valid = 1'b0;
  logic         coh_req_ready;
  logic [79:0]  coh_req_data = '0;
  logic         coh_rsp_valid;
  logic         coh_rsp_ready = 1'b1;
  logic [63:0]  coh_rsp_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [6:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [6:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [6:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [6:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [287:0] link_in_data = '0;
  logic [287:0] link_out_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         rail_off_req;
  logic         rail_good = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [29:0]  scan_in = '0;
  logic [29:0]  scan_out;

  lpc_top dut (.*);

  lpc_axi_mem memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts at a phase drawn from the seed, so seeds cover different clock alignments.
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(reg_period_ns * real'((phase_seed * 37) % 100) / 100.0);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // BENCH STATE
  longint cycle = 0;
  bit     checks_on = 1'b0;
  int     rst_low_edges = 0;
  longint watchdog_cycles = 400000;

  // COHERENCE ENGINE
  request_t req_queue [$];
  request_t presented;
  logic [63:0] id_busy = '0;
  request_t issued [64];
  expect_t  expected [64];
  longint   accepted_at [64];
  int       next_ticket = 0;
  bit           ticket_done [int];
  logic [63:0]  ticket_answer [int];
  int           ticket_latency [int];
  longint accepted_total = 0;
  longint answered_total = 0;
  int     rsp_ready_pct = 100;
  bit     rsp_hold_low = 1'b0;
  bit     resync_on_accept = 1'b0;
  bit     memerr_window = 1'b0;
  bit     dump_unanswered = 1'b0;
  bit     mark_busy_memerr = 1'b0;
  bit     accept_forbidden = 1'b0;
  string  forbidden_reason = "";
  bit     rsp_waiting = 1'b0;
  logic [63:0] rsp_held = '0;
  bit     reset_cleaned = 1'b0;

  function automatic int free_id();
    int start;
    int id;
    start = random_range(0, 63);
    for (int i = 0; i < 64; i++) begin
      id = (start + i) % 64;
      if (!id_busy[id] && !(coh_req_valid && presented.id == 6'(id)))
        return id;
    end
    return -1;
  endfunction

  function automatic void accept_request();
    request_t request;
    expect_t answer;
    request = presented;
    if (accept_forbidden)
      fail($sformatf("%s accepted while %s", request_text(request), forbidden_reason));
    if (resync_on_accept) begin
      if (id_busy != 0)
        fail($sformatf("request accepted after the rail loss while IDs 0x%016h are still unanswered", id_busy));
      if (mem_reads_outstanding != 0 || mem_writes_outstanding != 0)
        fail($sformatf("request accepted after the rail loss with %0d reads and %0d writes outstanding at the memory",
                       mem_reads_outstanding, mem_writes_outstanding));
      ref_image.delete();
      record_outstanding.delete();
      resync_on_accept = 1'b0;
    end
    answer = ref_accept(request, cycle);
    if (memerr_window)
      answer.memerr_ok = 1'b1;
    issued[request.id] = request;
    expected[request.id] = answer;
    accepted_at[request.id] = cycle;
    id_busy[request.id] = 1'b1;
    if (record_outstanding.exists(request.addr))
      record_outstanding[request.addr]++;
    else
      record_outstanding[request.addr] = 1;
    accepted_total++;
  endfunction

  function automatic void check_response(logic [63:0] data);
    logic [5:0] id;
    request_t request;
    expect_t answer;
    bit good;
    id = data[63:58];
    if (!id_busy[id]) begin
      fail($sformatf("response for ID %0d, which is not outstanding (%s)", id,
                     answer_text(data[57:56], data[55:24], data[23:12], data[11:0])));
      return;
    end
    request = issued[id];
    answer = expected[id];
    good = data[57:0] == {answer.status, answer.record_before, answer.bwd, answer.fwd};
    if (!good && answer.memerr_ok && data[57:0] == {ST_MEM_ERR, 56'd0})
      good = 1'b1;
    if (!good)
      fail($sformatf("%s accepted at cycle %0d: expected %s%s, observed %s", request_text(request), accepted_at[id],
                     answer_text(answer.status, answer.record_before, answer.bwd, answer.fwd),
                     answer.memerr_ok ? " (or memory error)" : "",
                     answer_text(data[57:56], data[55:24], data[23:12], data[11:0])));
    if (trace)
      $display("cycle %0d answer %s: %s", cycle, request_text(request), answer_text(data[57:56], data[55:24], data[23:12], data[11:0]));
    id_busy[id] = 1'b0;
    if (record_outstanding.exists(request.addr))
      record_outstanding[request.addr]--;
    ticket_done[request.ticket] = 1'b1;
    ticket_answer[request.ticket] = data;
    ticket_latency[request.ticket] = int'(cycle - accepted_at[id]);
    answered_total++;
  endfunction

  always @(posedge clk) begin : engine
    bit presenting;
    int id;
    cycle <= cycle + 1;
    now_cycle = cycle;

    // RESET OBSERVATION
    if (!rst_n)
      rst_low_edges = rst_low_edges + 1;
    else
      rst_low_edges = 0;
    if (rst_low_edges >= 2)
      checks_on = 1'b1;
    if (checks_on && !rst_n) begin
      if (coh_req_valid && coh_req_ready)
        fail("coh_req transfer accepted while rst_n is asserted");
      if (coh_req_ready)
        fail("coh_req_ready high while rst_n is asserted");
      if (coh_rsp_valid)
        fail("coh_rsp_valid high while rst_n is asserted");
      if (axi_arvalid || axi_awvalid || axi_wvalid)
        fail("an AXI valid is high while rst_n is asserted");
      if (axi_rready || axi_bready)
        fail("rready or bready high while rst_n is asserted");
      if (rail_off_req)
        fail("rail_off_req high while rst_n is asserted");
    end
    if (!rst_n && !reset_cleaned) begin
      // requests in flight are lost with the reset and the cache is emptied
      for (int i = 0; i < 64; i++)
        if (id_busy[i])
          ticket_done[issued[i].ticket] = 1'b1;
      id_busy = '0;
      record_outstanding.delete();
      ref_image.delete();
      rsp_waiting = 1'b0;
      reset_cleaned = 1'b1;
    end
    if (rst_n)
      reset_cleaned = 1'b0;

    // REQUESTS FOR THE ENGINE FROM THE RUNS
    if (dump_unanswered) begin
      for (int i = 0; i < 64; i++)
        if (id_busy[i])
          $display("  unanswered: %s accepted at cycle %0d", request_text(issued[i]), accepted_at[i]);
      dump_unanswered = 1'b0;
    end
    if (mark_busy_memerr) begin
      for (int i = 0; i < 64; i++)
        if (id_busy[i])
          expected[i].memerr_ok = 1'b1;
      mark_busy_memerr = 1'b0;
    end

    // REQUEST ACCEPTED
    presenting = coh_req_valid;
    if (coh_req_valid && coh_req_ready && checks_on && rst_n) begin
      accept_request();
      presenting = 1'b0;
    end

    // RESPONSE TAKEN
    if (checks_on && rst_n) begin
      if (rsp_waiting && !(coh_rsp_valid && coh_rsp_data == rsp_held))
        fail($sformatf("coh_rsp_valid fell or coh_rsp_data changed before coh_rsp_ready (held 0x%016h)", rsp_held));
      if (coh_rsp_valid && coh_rsp_ready)
        check_response(coh_rsp_data);
      rsp_waiting = coh_rsp_valid && !coh_rsp_ready;
      rsp_held = coh_rsp_data;
    end

    // NEXT REQUEST
    if (!presenting) begin
      if (req_queue.size() > 0 && (id = free_id()) >= 0) begin
        presented = req_queue.pop_front();
        presented.id = 6'(id);
        coh_req_valid <= 1'b1;
        coh_req_data <= {presented.op, presented.id, presented.addr, presented.operand};
      end else begin
        coh_req_valid <= 1'b0;
      end
    end

    // RESPONSE READY
    if (rsp_hold_low)
      coh_rsp_ready <= 1'b0;
    else
      coh_rsp_ready <= chance(rsp_ready_pct);

    // WATCHDOG
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // LINK PASS-THROUGH
  logic [287:0] link_history [2];
  int  link_edges = 0;
  bit  link_half_toggle = 1'b0;
  int  link_errors = 0;

  always @(posedge clk) begin : link
    logic [159:0] half;
    logic [287:0] fresh;
    if (link_edges >= 2 && link_out_data !== link_history[1]) begin
      link_errors++;
      if (link_errors <= 3)
        fail($sformatf("link_out_data is not link_in_data of two cycles before (bits differ: 0x%072h)",
                       link_out_data ^ link_history[1]));
    end
    link_history[1] = link_history[0];
    link_history[0] = link_in_data;
    link_edges++;
    if (link_half_toggle) begin
      for (int i = 0; i < 144; i += 32)
        half[i +: 32] = random32();
      link_in_data <= link_in_data ^ {half[143:0], ~half[143:0]};
    end else begin
      for (int i = 0; i < 288; i += 32)
        fresh[i +: 32] = random32();
      link_in_data <= fresh;
    end
  end

  // RAIL REGULATOR
  bit rail_auto = 1'b1;
  int rail_fall_delay = 30;
  int rail_rise_delay = 30;
  int rail_count = 0;

  always @(posedge clk) begin : regulator
    if (test_mode && rail_off_req)
      fail("rail_off_req high in test_mode");
    if (rail_auto) begin
      if (rail_good == rail_off_req) begin
        if (rail_count >= (rail_good ? rail_fall_delay : rail_rise_delay)) begin
          rail_good <= ~rail_good;
          rail_count <= 0;
        end else begin
          rail_count <= rail_count + 1;
        end
      end else begin
        rail_count <= 0;
      end
    end
  end

  // REGISTER PORT MONITOR
  localparam int ACK_EDGES_INTO_RST = 4;  // a transfer performed before rst_n completes by this reg_clk edge

  bit  reg_rst_n_at_reg_edge = 1'b0;
  int  reg_rst_low_edges = 0;
  int  rst_low_reg_edges = 0;
  bit  reg_ack_before = 1'b0;
  bit  reg_req_before = 1'b0;
  realtime reg_ack_rose_at = 0.0;

  always @(posedge reg_clk) begin : reg_edge
    reg_rst_n_at_reg_edge = reg_rst_n;
    if (!reg_rst_n)
      reg_rst_low_edges = reg_rst_low_edges + 1;
    else
      reg_rst_low_edges = 0;
    if (!rst_n)
      rst_low_reg_edges = rst_low_reg_edges + 1;
    else
      rst_low_reg_edges = 0;
  end

  always @(posedge reg_ack)
    reg_ack_rose_at = $realtime;

  always @(negedge reg_clk) begin : reg_monitor
    if (checks_on) begin
      if (reg_rst_low_edges >= 1 && reg_ack)
        fail("reg_ack high while reg_rst_n is asserted");
      if (reg_ack && !reg_ack_before) begin
        if (!reg_req_before)
          fail("reg_ack rose without reg_req");
        if (rst_low_reg_edges > ACK_EDGES_INTO_RST)
          fail($sformatf("register transfer completed (reg_ack rose) at reg_clk edge %0d of rst_n, limit %0d",
                         rst_low_reg_edges, ACK_EDGES_INTO_RST));
      end
      if (!reg_ack && reg_ack_before && reg_req_before && reg_req && reg_rst_n_at_reg_edge && reg_rst_n)
        fail("reg_ack fell while reg_req is still high");
    end
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
  end

  // REFUSED REQUESTS
  bit count_refused = 1'b0;
  int refused_cycles = 0;

  always @(posedge clk)
    if (count_refused && coh_req_valid && !coh_req_ready)
      refused_cycles++;

  // WRITE CHANNEL MONITOR
  // W beats, cycles in which the memory holds a valid AW or W, and the longest time from a W beat to its B
  // response since write_longest was last cleared. W beats are paired with AWs in order.
  longint      write_beats = 0;
  longint      write_held = 0;
  longint      write_longest = 0;
  logic [6:0]  write_aw_ids [$];
  longint      write_w_cycles [$];
  longint      write_w_cycle_of [logic [6:0]];

  always @(posedge clk) begin : write_monitor
    if (!rst_n) begin
      write_aw_ids.delete();
      write_w_cycles.delete();
      write_w_cycle_of.delete();
    end else begin
      if ((axi_awvalid && !axi_awready) || (axi_wvalid && !axi_wready))
        write_held++;
      if (axi_awvalid && axi_awready)
        write_aw_ids.push_back(axi_awid);
      if (axi_wvalid && axi_wready) begin
        write_beats++;
        write_w_cycles.push_back(cycle);
      end
      while (write_aw_ids.size() > 0 && write_w_cycles.size() > 0)
        write_w_cycle_of[write_aw_ids.pop_front()] = write_w_cycles.pop_front();
      if (axi_bvalid && axi_bready && write_w_cycle_of.exists(axi_bid)) begin
        if (cycle - write_w_cycle_of[axi_bid] > write_longest)
          write_longest = cycle - write_w_cycle_of[axi_bid];
        write_w_cycle_of.delete(axi_bid);
      end
    end
  end

  // TRAFFIC GENERATOR
  int traffic_mode = TRAFFIC_OFF;
  int traffic_slice = 0;
  int traffic_only_slice = -1;  // all traffic to this slice when not negative
  int traffic_slices = 4;       // hits rotate over slices 0 to traffic_slices - 1
  int traffic_update_pct = 60;
  int traffic_miss_pct = 30;
  logic [35:0] warm_lines [4][$];
  logic [25:0] pool_tags [$];
  int pool_set_base = 128;
  int pool_sets = 16;

  always @(posedge clk) begin : generator
    logic [35:0] line;
    int slice;
    if (traffic_mode != TRAFFIC_OFF && req_queue.size() < 3) begin
      slice = traffic_slice;
      traffic_slice = (traffic_slice + 1) % traffic_slices;
      if (traffic_mode == TRAFFIC_MIXED)
        slice = random_range(0, 3);
      if (traffic_only_slice >= 0)
        slice = traffic_only_slice;
      if (!(traffic_mode inside {TRAFFIC_HITS, TRAFFIC_READS}) && chance(traffic_miss_pct) || warm_lines[slice].size() == 0)
        line = {pool_tags[random_range(0, pool_tags.size() - 1)], 8'(pool_set_base + random_range(0, pool_sets - 1)), 2'(slice)};
      else
        line = warm_lines[slice][random_range(0, warm_lines[slice].size() - 1)];
      if (traffic_mode == TRAFFIC_READS)
        void'(send(OP_READ, {line, 2'(random_range(0, 3))}, '0));
      else
        void'(send_random({line, 2'(random_range(0, 3))}, traffic_update_pct));
    end
  end

  // REQUESTS
  function automatic int send(logic [3:0] op, logic [37:0] addr, logic [31:0] operand);
    request_t request;
    request.op = op;
    request.id = '0;
    request.addr = addr;
    request.operand = operand;
    request.ticket = next_ticket;
    next_ticket++;
    req_queue.push_back(request);
    return request.ticket;
  endfunction

  // A random operation; compare values come from the reference image, so most compares succeed.
  function automatic int send_random(logic [37:0] addr, int update_pct);
    logic [31:0] operand;
    logic [31:0] current;
    logic [3:0] op;
    int pick;
    operand = random32();
    current = ref_record(addr);
    if (!chance(update_pct)) begin
      op = chance(95) ? OP_READ : 4'(random_range(8, 15));
    end else begin
      pick = random_range(0, 9);
      case (pick)
        0: op = OP_WRITE;
        1, 2: op = OP_SET_FWD;
        3: op = OP_SET_BWD;
        4: op = OP_SET_STATE;
        5, 6: op = OP_CAS_FWD;
        7: op = OP_CAS_BWD;
        default: op = OP_CAS_STATE;
      endcase
      if (chance(80)) begin
        if (op == OP_CAS_FWD)
          operand[23:12] = current[11:0];
        if (op == OP_CAS_BWD)
          operand[23:12] = current[23:12];
        if (op == OP_CAS_STATE)
          operand[14:8] = current[30:24];
      end
    end
    return send(op, addr, operand);
  endfunction

  // TIME
  task automatic step(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ticket(int ticket, int limit = 20000);
    int waited;
    waited = 0;
    while (!ticket_done.exists(ticket)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("request %0d not answered within %0d cycles", ticket, limit));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit = 50000);
    int waited;
    waited = 0;
    while (req_queue.size() != 0 || coh_req_valid || id_busy != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("still waiting after %0d cycles: %0d queued, IDs 0x%016h unanswered",
                       limit, req_queue.size(), id_busy));
        dump_unanswered = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_answered(int limit);
    int waited;
    waited = 0;
    while (id_busy != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("IDs 0x%016h still unanswered after %0d cycles", id_busy, limit));
        return;
      end
    end
  endtask

  task automatic wait_memory_idle(int limit = 50000);
    int waited;
    waited = 0;
    while (mem_reads_outstanding != 0 || mem_writes_outstanding != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("memory still has %0d reads and %0d writes outstanding", mem_reads_outstanding, mem_writes_outstanding));
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit = 20000);
    int waited;
    waited = 0;
    while (!coh_req_ready) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("coh_req_ready still low after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic forbid(string reason);
    @(negedge clk);
    accept_forbidden = 1'b1;
    forbidden_reason = reason;
  endtask

  task automatic allow();
    @(negedge clk);
    accept_forbidden = 1'b0;
  endtask

  // RESETS
  // A reset edge falls at a random point of the clock period, away from the clock edges.
  task automatic random_phase(real period);
    real fraction;
    fraction = real'(random_range(5, 45)) / 100.0;
    if (chance(50))
      fraction += 0.5;
    #(period * fraction);
  endtask

  task automatic pulse_rst(int cycles);
    @(posedge clk);
    random_phase(period_ns);
    rst_n = 1'b0;
    #(period_ns * real'(cycles));
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_rst(int cycles);
    @(posedge reg_clk);
    random_phase(reg_period_ns);
    reg_rst_n = 1'b0;
    #(reg_period_ns * real'(cycles));
    reg_rst_n = 1'b1;
  endtask

  task automatic start_up(bit wait_for_ready = 1'b1);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(reg_period_ns * 5.0);
    @(posedge clk);
    random_phase(period_ns);
    rst_n = 1'b1;
    @(posedge reg_clk);
    random_phase(reg_period_ns);
    reg_rst_n = 1'b1;
    if (wait_for_ready)
      wait_ready();
  endtask

  // REGISTER HOST
  // The host drives and samples at the falling edge of reg_clk, away from the design's sampling edge.
  // A single host process makes every transfer, so the transfer code stands once in the compiled bench.
  bit          host_go = 1'b0;
  bit          host_done = 1'b0;
  bit          host_write = 1'b0;
  logic [7:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata = '0;
  bit          host_completed = 1'b0;
  longint      host_ack_cycle = 0;

  bit host_reset_seen = 1'b0;
  always @(negedge rst_n or negedge reg_rst_n)
    host_reset_seen = 1'b1;

  initial begin : register_host
    int guard;
    forever begin
      wait (host_go);
      host_go = 1'b0;
      host_completed = 1'b0;
      host_rdata = '0;
      @(negedge reg_clk);
      reg_addr = host_addr;
      reg_write = host_write;
      reg_wdata = host_wdata;
      reg_req = 1'b1;
      host_reset_seen = !rst_n || !reg_rst_n;
      guard = 0;
      do begin
        @(negedge reg_clk);
        guard++;
        if (guard > 2000)
          fail($sformatf("register transfer to 0x%02h: no reg_ack after %0d reg_clk cycles", host_addr, guard));
      end while (!reg_ack && reg_rst_n && guard <= 2000);
      if (reg_ack && reg_rst_n) begin
        host_ack_cycle = cycle;
        if (guard > 12 && !host_reset_seen)
          fail($sformatf("register transfer to 0x%02h: reg_ack rose %0d reg_clk cycles after reg_req, limit 12", host_addr, guard));
        host_rdata = reg_rdata;
        reg_req = 1'b0;
        host_reset_seen = !rst_n || !reg_rst_n;
        guard = 0;
        do begin
          @(negedge reg_clk);
          guard++;
          if (guard > 2000)
            fail($sformatf("register transfer to 0x%02h: reg_ack stays high after reg_req fell", host_addr));
        end while (reg_ack && reg_rst_n && guard <= 2000);
        if (guard > 12 && !host_reset_seen && reg_rst_n)
          fail($sformatf("register transfer to 0x%02h: reg_ack fell %0d reg_clk cycles after reg_req, limit 12", host_addr, guard));
        host_completed = !reg_ack && reg_rst_n;
      end
      // a transfer is abandoned when reg_rst_n is asserted
      reg_req = 1'b0;
      host_done = 1'b1;
    end
  end

  task automatic reg_transfer(input bit write, input logic [7:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output bit completed);
    host_write = write;
    host_addr = addr;
    host_wdata = data;
    host_done = 1'b0;
    host_go = 1'b1;
    wait (host_done);
    rdata = host_rdata;
    completed = host_completed;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit completed;
    reg_transfer(1'b0, addr, '0, data, completed);
    if (!completed)
      fail($sformatf("register read of 0x%02h did not complete", addr));
  endtask

  task automatic reg_write_cmd(input logic [7:0] addr, input logic [31:0] data);
    bit completed;
    logic [31:0] unused;
    reg_transfer(1'b1, addr, data, unused, completed);
    if (!completed)
      fail($sformatf("register write of 0x%02h did not complete", addr));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Reads STATUS until the sequencer shows the state.
  task automatic poll_state(input int state, input int limit_cycles, input string what, output logic [31:0] status);
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (int'(status[3:0]) == state)
        return;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: sequencer state %0d after %0d cycles, expected %0d (STATUS 0x%08h)",
                       what, status[3:0], limit_cycles, state, status));
        return;
      end
    end
  endtask

  longint last_flush_end = 0;
  longint last_flush_busy_for = 0;

  // Polls STATUS until the flush is done. The flush started before reg_ack rose for its command (start), and it
  // still ran when the last read that shows it busy was sampled, so it took at least last_flush_busy_for cycles.
  // That is the figure held to the flush bound, so that polling never makes a flush within the bound fail.
  task automatic wait_flush_done(input longint start, input int limit_cycles, input string what,
                                 output logic [31:0] status);
    longint read_start;
    last_flush_busy_for = 0;
    forever begin
      read_start = cycle;
      read_status(status);
      if (!status[ST_FLUSH_BUSY])
        break;
      last_flush_busy_for = read_start - start;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: flush still busy after %0d cycles", what, limit_cycles));
        break;
      end
    end
    last_flush_end = cycle;
  endtask

  // error_expected 2 leaves the flush error bit unjudged.
  task automatic run_flush(input string what, input int error_expected, input int limit_cycles, output longint took);
    logic [31:0] status;
    longint start;
    reg_write_cmd(REG_CTRL, CMD_FLUSH);
    start = host_ack_cycle;
    wait_flush_done(start, limit_cycles, what, status);
    took = cycle - start;
    if (error_expected != 2 && int'(status[ST_FLUSH_ERR]) != error_expected)
      fail($sformatf("%s: flush error bit %0d, expected %0d (STATUS 0x%08h)", what, status[ST_FLUSH_ERR], error_expected, status));
  endtask

  // Ends a run in RUNNING: everything answered, flushed, and DRAM holding every record of the reference image.
  task automatic final_check(string what);
    longint took;
    traffic_mode = TRAFFIC_OFF;
    wait_quiet();
    run_flush(what, 0, 200000, took);
    wait_memory_idle();
    void'(compare_dram(what));
  endtask

  // ADDRESSES
  logic [25:0] tag_base = '0;
  int          tag_count = 0;

  function automatic logic [25:0] fresh_tag();
    tag_count++;
    return tag_base + 26'(tag_count * 7);
  endfunction

  function automatic logic [35:0] fresh_line(int slice, int set);
    return {fresh_tag(), 8'(set), 2'(slice)};
  endfunction

  function automatic logic [37:0] rec_of(logic [35:0] line, int record);
    return {line, 2'(record)};
  endfunction

  // Brings lines into the cache with one read each.
  task automatic warm(logic [35:0] lines [$]);
    foreach (lines[i])
      void'(send(OP_READ, rec_of(lines[i], random_range(0, 3)), '0));
    wait_quiet();
  endtask

  // Evicts a line by missing on fresh tags in its set, until the memory has seen its write-back.
  task automatic evict(logic [35:0] line, int writes_before, string what);
    logic [35:0] other;
    int ticket;
    int waited;
    for (int i = 0; i < 8; i++) begin
      other = fresh_line(line[1:0], line[9:2]);
      ticket = send(OP_READ, rec_of(other, 0), '0);
      wait_ticket(ticket);
      if (aw_count(line) > writes_before)
        return;
    end
    waited = 0;
    while (aw_count(line) <= writes_before && waited < 3000) begin
      step(1);
      waited++;
    end
    if (aw_count(line) <= writes_before)
      fail($sformatf("%s: line 0x%09h was not written back after 8 misses in its set", what, line));
  endtask

  function automatic int aw_count(logic [35:0] line);
    return mem_aw_seen.exists(line) ? mem_aw_seen[line] : 0;
  endfunction

  // READ hits accepted per 1,000 cycles, rotating over slices 0 to slices - 1
  task automatic read_hit_rate(input int slices, output longint per_kcycle);
    longint first;
    longint window;
    traffic_slices = slices;
    traffic_slice = 0;
    traffic_mode = TRAFFIC_READS;
    step(200);
    first = accepted_total;
    window = 4000;
    step(int'(window));
    per_kcycle = (accepted_total - first) * 1000 / window;
    traffic_mode = TRAFFIC_OFF;
    wait_quiet();
    traffic_slices = 4;
  endtask

  // RUN: HITS
  task automatic run_hits();
    logic [35:0] lines [$];
    logic [35:0] line;
    longint rate;
    int worst;
    int ticket;
    watchdog_cycles = 200000;
    start_up();

    // warm 8 lines per slice
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 8; k++) begin
        line = fresh_line(s, 3 * k + 1);
        lines.push_back(line);
        warm_lines[s].push_back(line);
      end
    warm(lines);

    // HIT RATE ON ONE, TWO AND THREE SLICES
    read_hit_rate(1, rate);
    $display("FIGURE slice_ops_per_kcycle %0d", rate);
    if (rate < 500)
      fail($sformatf("READ hits to slice 0 alone: %0d accepted per 1,000 cycles, expected 500", rate));
    read_hit_rate(2, rate);
    $display("READ hits alternating over slices 0 and 1: %0d accepted per 1,000 cycles", rate);
    if (rate < 1000)
      fail($sformatf("READ hits alternating over slices 0 and 1: %0d accepted per 1,000 cycles, expected 1,000", rate));
    read_hit_rate(3, rate);
    $display("READ hits rotating over slices 0 to 2: %0d accepted per 1,000 cycles", rate);
    if (rate < 1000)
      fail($sformatf("READ hits rotating over slices 0 to 2: %0d accepted per 1,000 cycles, expected 1,000", rate));

    // LATENCY OF SINGLE HITS
    worst = 0;
    for (int i = 0; i < 48; i++) begin
      line = lines[random_range(0, lines.size() - 1)];
      ticket = send_random(rec_of(line, random_range(0, 3)), 60);
      wait_ticket(ticket);
      if (ticket_latency[ticket] > worst)
        worst = ticket_latency[ticket];
      if (ticket_latency[ticket] > HIT_LATENCY_LIMIT)
        fail($sformatf("hit answered %0d cycles after acceptance, limit %0d", ticket_latency[ticket], HIT_LATENCY_LIMIT));
      step(random_range(0, 3));
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // BACK-TO-BACK OPERATIONS ON ONE RECORD
    for (int i = 0; i < 12; i++) begin
      logic [37:0] addr;
      addr = rec_of(lines[random_range(0, lines.size() - 1)], random_range(0, 3));
      for (int k = 0; k < 8; k++)
        void'(send_random(addr, 80));
    end
    wait_quiet();

    // EVERY OPCODE ON ONE RECORD, INTERLEAVED OVER SLICES
    for (int op = 0; op < 16; op++)
      for (int s = 0; s < 4; s++) begin
        logic [37:0] addr;
        logic [31:0] current;
        logic [31:0] operand;
        addr = rec_of(warm_lines[s][0], 2);
        current = ref_record(addr);
        operand = random32();
        if (op == OP_CAS_FWD && s < 2)
          operand[23:12] = current[11:0];
        if (op == OP_CAS_BWD && s < 2)
          operand[23:12] = current[23:12];
        if (op == OP_CAS_STATE && s < 2)
          operand[14:8] = current[30:24];
        void'(send(4'(op), addr, operand));
      end
    wait_quiet();

    // RANDOM HITS WITH RANDOM RESPONSE READY
    rsp_ready_pct = 60;
    traffic_mode = TRAFFIC_MIXED;
    traffic_miss_pct = 0;
    step(3000);
    traffic_mode = TRAFFIC_OFF;
    wait_quiet();
    rsp_ready_pct = 100;
    final_check("hits");
  endtask

  // VICTIM ORDER OVER EVERY SET
  // Four dirty lines fill the empty ways of each set in way order, four hits touch the ways in an order of the
  // set's own, and four misses then evict the ways that the tree pseudo-LRU names, which the AW addresses show.
  // The sets advance one operation at a time together, so that every set sees touches of the others in between.
  bit plru_older_half [4][256];
  bit plru_older_way [4][256][2];
  logic [35:0] resident [4][256][WAYS];   // line held in each way after the victim order

  function automatic void plru_touch(int slice, int set, int way);
    plru_older_half[slice][set] = way < 2;
    plru_older_way[slice][set][way / 2] = way % 2 == 0;
  endfunction

  function automatic int plru_victim(int slice, int set);
    int half;
    half = int'(plru_older_half[slice][set]);
    return 2 * half + int'(plru_older_way[slice][set][half]);
  endfunction

  task automatic victim_order();
    logic [35:0] held [4][256][WAYS];
    logic [35:0] clean [$];
    logic [35:0] line;
    longint took;
    int order [4][256][WAYS];
    int victim [4][256];
    logic [WAYS-1:0] evicted [4][256];
    int wrong;
    int pick;
    int swap;
    rd_delay_min = 2;
    rd_delay_max = 8;
    wr_delay_min = 2;
    wr_delay_max = 8;

    // fill in way order
    for (int k = 0; k < WAYS; k++) begin
      for (int set = 0; set < 256; set++)
        for (int s = 0; s < 4; s++) begin
          held[s][set][k] = fresh_line(s, set);
          void'(send(OP_SET_FWD, rec_of(held[s][set][k], k), random32()));
          plru_touch(s, set, k);
        end
      wait_quiet();
    end

    // hits in a shuffled way order
    for (int set = 0; set < 256; set++)
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < WAYS; k++)
          order[s][set][k] = k;
        for (int k = WAYS - 1; k > 0; k--) begin
          pick = random_range(0, k);
          swap = order[s][set][k];
          order[s][set][k] = order[s][set][pick];
          order[s][set][pick] = swap;
        end
      end
    for (int k = 0; k < WAYS; k++) begin
      for (int set = 0; set < 256; set++)
        for (int s = 0; s < 4; s++) begin
          void'(send(OP_READ, rec_of(held[s][set][order[s][set][k]], random_range(0, 3)), '0));
          plru_touch(s, set, order[s][set][k]);
        end
      wait_quiet();
    end

    // misses, each evicting the way the tree names
    wrong = 0;
    for (int set = 0; set < 256; set++)
      for (int s = 0; s < 4; s++)
        evicted[s][set] = '0;
    for (int k = 0; k < WAYS; k++) begin
      for (int set = 0; set < 256; set++)
        for (int s = 0; s < 4; s++) begin
          victim[s][set] = plru_victim(s, set);
          evicted[s][set][victim[s][set]] = 1'b1;
          line = fresh_line(s, set);
          clean.push_back(line);
          resident[s][set][victim[s][set]] = line;
          void'(send(OP_READ, rec_of(line, 0), '0));
          plru_touch(s, set, victim[s][set]);
        end
      wait_quiet();
      wait_memory_idle();
      for (int set = 0; set < 256; set++)
        for (int s = 0; s < 4; s++)
          for (int w = 0; w < WAYS; w++)
            if (aw_count(held[s][set][w]) != int'(evicted[s][set][w])) begin
              wrong++;
              if (wrong <= 8)
                fail($sformatf("victim order: slice %0d set %0d way %0d written back %0d times after miss %0d, expected way %0d",
                               s, set, w, aw_count(held[s][set][w]), k, victim[s][set]));
            end
    end
    if (wrong != 0)
      fail($sformatf("victim order: %0d ways written back out of the tree pseudo-LRU order", wrong));

    // EVERY WAY REFILLED CLEAN
    // The misses left a line that was only read in every way of every set, so a flush must write none of them.
    run_flush("flush with every way refilled by a read", 0, 200000, took);
    wait_memory_idle();
    wrong = 0;
    foreach (clean[i])
      if (aw_count(clean[i]) != 0) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("line 0x%09h, only ever read, was written back %0d times", clean[i], aw_count(clean[i])));
      end
    rd_delay_min = 6;
    rd_delay_max = 30;
    wr_delay_min = 6;
    wr_delay_max = 30;
  endtask

  // VICTIM AFTER MISSES IN OTHER SETS
  // An access may change the pseudo-LRU bits of its own set only. Writes to all four ways of every set, the last
  // to way 2 or 3, leave each set with a dirty victim in way 0 or 1. One miss per set in ascending order then
  // touches only that half, so a set that also took another set's touch would evict way 2 or 3. A second round
  // in descending order, whose victims are all in way 2 or 3, covers the first sets of the first round, which
  // few other misses precede. A flush then leaves every line clean, as the victim order left them.
  task automatic victim_after_other_sets();
    logic [35:0] dirty [4][256][WAYS];
    logic [WAYS-1:0] evicted [4][256];
    logic [35:0] line;
    longint took;
    int order [WAYS];
    int victim [4][256];
    string direction;
    int wrong;
    int set;
    int pick;
    int swap;
    rd_delay_min = 2;
    rd_delay_max = 8;
    wr_delay_min = 2;
    wr_delay_max = 8;

    // dirty every way, the last in way 2 or 3
    for (int index = 0; index < 256; index++)
      for (int s = 0; s < 4; s++) begin
        order[3] = random_range(2, 3);
        order[0] = 0;
        order[1] = 1;
        order[2] = order[3] == 2 ? 3 : 2;
        for (int k = 2; k > 0; k--) begin
          pick = random_range(0, k);
          swap = order[k];
          order[k] = order[pick];
          order[pick] = swap;
        end
        for (int k = 0; k < WAYS; k++) begin
          void'(send(OP_SET_FWD, rec_of(resident[s][index][order[k]], random_range(0, 3)), random32()));
          plru_touch(s, index, order[k]);
        end
        dirty[s][index] = resident[s][index];
        evicted[s][index] = '0;
      end
    wait_quiet();

    // one miss per set, up and then down
    for (int round = 0; round < 2; round++) begin
      direction = "ascending";
      if (round == 1)
        direction = "descending";
      for (int index = 0; index < 256; index++) begin
        set = round == 0 ? index : 255 - index;
        for (int s = 0; s < 4; s++) begin
          victim[s][set] = plru_victim(s, set);
          evicted[s][set][victim[s][set]] = 1'b1;
          line = fresh_line(s, set);
          resident[s][set][victim[s][set]] = line;
          void'(send(OP_READ, rec_of(line, 0), '0));
          plru_touch(s, set, victim[s][set]);
        end
      end
      wait_quiet();
      wait_memory_idle();
      wrong = 0;
      for (int index = 0; index < 256; index++)
        for (int s = 0; s < 4; s++)
          for (int w = 0; w < WAYS; w++)
            if (aw_count(dirty[s][index][w]) != int'(evicted[s][index][w])) begin
              wrong++;
              if (wrong <= 8)
                fail($sformatf("victim after misses in other sets: slice %0d set %0d way %0d written back %0d times in the %s round, expected way %0d",
                               s, index, w, aw_count(dirty[s][index][w]), direction, victim[s][index]));
            end
      if (wrong != 0)
        fail($sformatf("victim after misses in other sets: %0d ways written back out of order in the %s round",
                       wrong, direction));
    end

    run_flush("flush after the misses in other sets", 0, 200000, took);
    wait_memory_idle();
    rd_delay_min = 6;
    rd_delay_max = 30;
    wr_delay_min = 6;
    wr_delay_max = 30;
  endtask

  // RUN: MISSES
  task automatic run_misses();
    logic [35:0] lines [$];
    logic [35:0] line;
    logic [35:0] set_a [$];
    logic [37:0] addr;
    int ticket;
    watchdog_cycles = 300000;
    start_up();
    victim_order();
    victim_after_other_sets();

    // MERGES
    for (int i = 0; i < 16; i++) begin
      line = fresh_line(i % 4, random_range(0, 255));
      lines.push_back(line);
      for (int k = 0; k < 3; k++)
        void'(send_random(rec_of(line, random_range(0, 3)), 70));
    end
    wait_quiet();

    // EVICTIONS AND READS AFTER WRITE-BACK
    wr_delay_min = 40;
    wr_delay_max = 200;
    for (int s = 0; s < 4; s++) begin
      lines.delete();
      for (int k = 0; k < 9; k++) begin
        line = fresh_line(s, 200 + s);
        lines.push_back(line);
        void'(send(OP_SET_FWD, rec_of(line, k % 4), random32()));
        void'(send(OP_SET_STATE, rec_of(line, (k + 1) % 4), random32()));
      end
      foreach (lines[i])
        void'(send_random(rec_of(lines[i], random_range(0, 3)), 50));
    end
    wait_quiet();
    wr_delay_min = 6;
    wr_delay_max = 30;

    // READ HELD BEHIND A WRITE-BACK
    // The evicted line's write response is held for 200 cycles while a READ misses on it. The memory model
    // fails any AR of a line whose write is unanswered, and the READ must return the written record.
    for (int s = 0; s < 4; s++) begin
      line = fresh_line(s, 5);
      void'(send(OP_WRITE, rec_of(line, 0), 32'h0000_0011));
      wait_quiet();
      wr_hold[line] = 1'b1;
      evict(line, 0, "eviction with its write response held");
      ticket = send(OP_READ, rec_of(line, 0), '0);
      step(200);
      if (ticket_done.exists(ticket) || mem_read_count[line] != 1)
        fail($sformatf("READ of line 0x%09h answered or sent to memory before the write-back's response", line));
      wr_hold.delete(line);
      wait_ticket(ticket);
      if (mem_read_count[line] != 2)
        fail($sformatf("line 0x%09h read %0d times, expected twice", line, mem_read_count[line]));
    end
    wait_quiet();
    held_read_cases();

    // SIX OPERATIONS ON ONE MISSING LINE WITH A SLOW FILL
    for (int s = 0; s < 4; s++) begin
      logic [31:0] value;
      line = fresh_line(s, 17 + s);
      rd_extra_delay[line] = 300;
      addr = rec_of(line, 1);
      value = random32();
      void'(send(OP_SET_FWD, addr, value));
      void'(send(OP_CAS_FWD, addr, {8'h00, value[11:0], 12'h5A5}));
      void'(send(OP_READ, rec_of(line, 0), '0));
      void'(send(OP_SET_BWD, rec_of(line, 3), random32()));
      void'(send(OP_CAS_FWD, addr, {8'h00, 12'h5A5, 12'h3C3}));
      void'(send(OP_READ, addr, '0));
      void'(send(OP_SET_STATE, rec_of(fresh_line(s, 17 + s), 0), random32()));
    end
    wait_quiet();
    full_queue_after_walk();

    // FILLS AGAINST HITS IN OTHER SETS
    for (int s = 0; s < 4; s++) begin
      set_a.delete();
      for (int w = 0; w < 4; w++)
        set_a.push_back(fresh_line(s, 90));
      warm(set_a);
      rd_delay_min = 10;
      rd_delay_max = 40;
      for (int i = 0; i < 120; i++) begin
        void'(send_random(rec_of(set_a[i % 4], random_range(0, 3)), 80));
        if (i % 6 == 0)
          void'(send_random(rec_of(fresh_line(s, 91 + (i % 37)), random_range(0, 3)), 80));
      end
      wait_quiet();
      foreach (set_a[i])
        for (int r = 0; r < 4; r++)
          void'(send(OP_READ, rec_of(set_a[i], r), '0));
      wait_quiet();
    end
    rd_delay_min = 6;
    rd_delay_max = 30;

    // FULL PENDING TABLE AND A SET WITH EVERY WAY RESERVED
    lines.delete();
    for (int k = 0; k < PENDING_ENTRIES + 2; k++) begin
      line = fresh_line(3, 110 + k);
      lines.push_back(line);
      rd_extra_delay[line] = 200;
    end
    for (int k = 0; k < WAYS + 2; k++) begin
      line = fresh_line(2, 130);
      lines.push_back(line);
      rd_extra_delay[line] = 200;
    end
    foreach (lines[i])
      void'(send_random(rec_of(lines[i], random_range(0, 3)), 70));
    foreach (lines[i])
      void'(send_random(rec_of(lines[i], random_range(0, 3)), 70));
    wait_quiet();
    rd_extra_delay.delete();

    // RANDOM MISSES, MERGES AND EVICTIONS
    for (int i = 0; i < 12; i++)
      pool_tags.push_back(fresh_tag());
    pool_set_base = 60;
    pool_sets = 4;
    traffic_miss_pct = 100;
    traffic_update_pct = 70;
    traffic_mode = TRAFFIC_MIXED;
    step(5000);
    traffic_mode = TRAFFIC_OFF;
    final_check("misses");
  endtask

  // ANOTHER WRITE ANSWERED AS A HELD READ IS ALLOCATED
  // A READ misses on a line of slice 0 whose write-back is held, in each pending entry in turn, with slow misses
  // in other sets holding the lower entries. The write response of another line of the slice is let go 0 to 8
  // cycles after the READ is accepted, so that it reaches the slice before, in and after the cycle that
  // allocates the READ. Only the line's own response may release its read.
  task automatic held_read_cases();
    logic [35:0] line;
    logic [35:0] other;
    logic [35:0] slow [$];
    longint accepted_before;
    int ticket;
    int waited;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      for (int k = 0; k <= 8; k++) begin
        line = fresh_line(0, 6);
        other = fresh_line(0, 7);
        void'(send(OP_WRITE, rec_of(line, 1), random32()));
        void'(send(OP_WRITE, rec_of(other, 2), random32()));
        wait_quiet();
        wr_hold[line] = 1'b1;
        wr_hold[other] = 1'b1;
        evict(line, 0, "eviction held for a read in a higher entry");
        evict(other, 0, "eviction answered while a read is allocated");
        slow.delete();
        for (int j = 0; j < e; j++) begin
          slow.push_back(fresh_line(0, 8 + j));
          rd_extra_delay[slow[j]] = 300;
          void'(send(OP_READ, rec_of(slow[j], 0), '0));
        end
        step(20);
        accepted_before = accepted_total;
        ticket = send(OP_READ, rec_of(line, 1), '0);
        waited = 0;
        while (accepted_total == accepted_before && waited < 1000) begin
          step(1);
          waited++;
        end
        if (accepted_total == accepted_before)
          fail($sformatf("READ of line 0x%09h not accepted within 1000 cycles", line));
        step(k);
        wr_hold.delete(other);
        step(100);
        if (ticket_done.exists(ticket) || mem_read_count[line] != 1)
          fail($sformatf("READ of line 0x%09h in pending entry %0d answered or sent to memory before its write-back's response (another write let go %0d cycles after the READ)",
                         line, e, k));
        wr_hold.delete(line);
        wait_quiet();
        foreach (slow[j])
          rd_extra_delay.delete(slow[j]);
      end
    end
  endtask

  // A FULL QUEUE MET IN CONSECUTIVE READ SLOTS
  // Three operations wait on a slow fill in every slice, and a flush walk then holds two more in each slice's
  // input buffer. When the walk ends they issue in consecutive read slots. The first fills the queue, and the
  // second must see that in its own issue cycle and stall until the replay.
  task automatic full_queue_after_walk();
    logic [35:0] held [4];
    logic [31:0] status;
    longint accepted_before;
    longint start;
    for (int s = 0; s < 4; s++) begin
      held[s] = fresh_line(s, 44 + s);
      rd_extra_delay[held[s]] = 2000;
      void'(send(OP_SET_FWD, rec_of(held[s], 0), random32()));
      void'(send(OP_SET_BWD, rec_of(held[s], 1), random32()));
      void'(send(OP_READ, rec_of(held[s], 2), '0));
    end
    step(100);
    reg_write_cmd(REG_CTRL, CMD_FLUSH);
    start = cycle;
    accepted_before = accepted_total;
    for (int s = 0; s < 4; s++) begin
      void'(send(OP_SET_STATE, rec_of(held[s], 3), random32()));
      void'(send(OP_READ, rec_of(held[s], 1), '0));
    end
    while (accepted_total < accepted_before + 8 && cycle - start < 300)
      step(1);
    if (accepted_total < accepted_before + 8)
      fail($sformatf("%0d of 8 operations accepted in the first 300 cycles of a flush", accepted_total - accepted_before));
    wait_flush_done(start, 20000, "flush holding operations behind a nearly full queue", status);
    wait_quiet();
    for (int s = 0; s < 4; s++) begin
      rd_extra_delay.delete(held[s]);
      if (mem_read_count[held[s]] != 1)
        fail($sformatf("line 0x%09h read %0d times, expected once for its five operations", held[s], mem_read_count[held[s]]));
    end
  endtask

  // RUN: STALLS
  task automatic run_stalls();
    logic [35:0] lines [$];
    logic [35:0] line;
    watchdog_cycles = 300000;
    start_up();
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 8; k++)
        warm_lines[s].push_back(fresh_line(s, 10 + k));
    for (int s = 0; s < 4; s++)
      warm(warm_lines[s]);

    // RESPONSES BLOCKED WHILE THREE SLICES REPLAY
    for (int round = 0; round < 3; round++) begin
      lines.delete();
      rd_delay_min = 60;
      rd_delay_max = 64;
      for (int s = 0; s < 3; s++)
        lines.push_back(fresh_line(s, 40 + round));
      for (int k = 0; k < 4; k++)
        foreach (lines[i])
          void'(send_random(rec_of(lines[i], k), 70));
      for (int k = 0; k < 4; k++)
        void'(send_random(rec_of(warm_lines[3][k], k), 70));
      step(30);
      if (round == 2)
        rsp_ready_pct = 30;
      else
        rsp_hold_low = 1'b1;
      step(round == 0 ? 120 : 60);
      rsp_hold_low = 1'b0;
      wait_quiet();
      rsp_ready_pct = 100;
    end
    rd_delay_min = 6;
    rd_delay_max = 30;

    // FULL WRITE-BACK LIST
    // Dirty lines evicted one after another in one set of each slice, with writes held for 600 cycles, fill
    // every slot of every slice.
    wr_delay_min = 600;
    wr_delay_max = 650;
    lines.delete();
    for (int k = 0; k < WB_SLOTS + 8; k++)
      for (int s = 0; s < 4; s++) begin
        line = fresh_line(s, 77);
        lines.push_back(line);
        void'(send(OP_SET_FWD, rec_of(line, k % 4), random32()));
      end
    for (int s = 0; s < 4; s++)
      void'(send_random(rec_of(warm_lines[s][0], 0), 70));
    wait_quiet();
    foreach (lines[i])
      void'(send(OP_READ, rec_of(lines[i], i % 4), '0));
    wait_quiet();
    wr_delay_min = 6;
    wr_delay_max = 30;

    // BACK-PRESSURE ON EVERY CHANNEL
    arready_pct = 35;
    awready_pct = 40;
    wready_pct = 30;
    rd_delay_max = 120;
    wr_delay_max = 120;
    rsp_ready_pct = 50;
    for (int i = 0; i < 10; i++)
      pool_tags.push_back(fresh_tag());
    pool_set_base = 100;
    pool_sets = 3;
    traffic_miss_pct = 50;
    traffic_update_pct = 70;
    traffic_mode = TRAFFIC_MIXED;
    step(6000);
    traffic_mode = TRAFFIC_OFF;
    wait_quiet();
    rsp_ready_pct = 100;
    final_check("stalls");
    arready_pct = 100;
    awready_pct = 100;
    wready_pct = 100;
  endtask

  // RUN: FLUSH
  task automatic run_flush_test();
    logic [35:0] lines [$];
    logic [35:0] line;
    logic [35:0] late;
    longint unsigned errors_before;
    logic [31:0] status;
    longint took;
    int writes;
    int wait_count;
    logic [31:0] snapshot [logic [37:0]];
    longint snapshot_cycle;
    longint start;
    watchdog_cycles = 400000;
    start_up();
    flush_takeover_cases();

    // QUIET FLUSH OF DIRTY LINES
    for (int i = 0; i < 48; i++) begin
      line = fresh_line(i % 4, random_range(0, 255));
      lines.push_back(line);
      void'(send(OP_SET_BWD, rec_of(line, random_range(0, 3)), random32()));
    end
    wait_quiet();
    writes = int'(mem_total_writes);
    run_flush("quiet flush", 0, 20000, took);
    wait_memory_idle();
    if (int'(mem_total_writes) - writes < 48)
      fail($sformatf("quiet flush: %0d write-backs for 48 dirty lines", int'(mem_total_writes) - writes));
    void'(compare_dram("after a quiet flush"));
    foreach (lines[i])
      void'(send(OP_READ, rec_of(lines[i], random_range(0, 3)), '0));
    wait_quiet();

    // QUIESCE DURING A FLUSH WAITS FOR IT AND RUNS ITS OWN
    for (int i = 0; i < 24; i++)
      void'(send(OP_SET_FWD, rec_of(lines[i], random_range(0, 3)), random32()));
    wait_quiet();
    wr_delay_min = 300;
    wr_delay_max = 400;
    reg_write_cmd(REG_CTRL, CMD_FLUSH);
    reg_write_cmd(REG_CTRL, CMD_FLUSH);
    reg_write_cmd(REG_CTRL, CMD_QUIESCE);
    poll_state(S_QUIESCED, 20000, "QUIESCE written during a flush", status);
    if (status[ST_FLUSH_BUSY] || status[ST_FLUSH_ERR] || mem_writes_outstanding != 0)
      fail($sformatf("quiesced after a flush: STATUS 0x%08h, %0d writes outstanding", status, mem_writes_outstanding));
    void'(compare_dram("QUIESCE after FLUSH"));
    wr_delay_min = 6;
    wr_delay_max = 30;
    reg_write_cmd(REG_CTRL, CMD_ON);
    poll_state(S_RUNNING, 2000, "ON from QUIESCED", status);
    wait_ready();

    // FLUSH WAITS FOR ITS WRITES
    // A write of the flush is held for 500 cycles, and STATUS must show the flush busy all that time. The
    // second round answers the write with an error, and the flush must end with error.
    for (int round = 0; round < 2; round++) begin
      line = fresh_line(round + 1, 160);
      void'(send(OP_SET_FWD, rec_of(line, 0), random32()));
      wait_quiet();
      wr_hold[line] = 1'b1;
      wr_error_resp = 2'b10;
      wr_error_count[line] = round;
      reg_write_cmd(REG_CTRL, CMD_FLUSH);
      wait_count = 0;
      while (aw_count(line) == 0 && wait_count < 5000) begin
        step(1);
        wait_count++;
      end
      if (aw_count(line) == 0)
        fail($sformatf("flush did not write back dirty line 0x%09h", line));
      start = cycle;
      while (cycle - start < 500) begin
        read_status(status);
        if (!status[ST_FLUSH_BUSY]) begin
          fail($sformatf("flush done %0d cycles after its write of line 0x%09h, which is still unanswered",
                         cycle - start, line));
          break;
        end
      end
      wr_hold.delete(line);
      start = cycle;
      forever begin
        read_status(status);
        if (!status[ST_FLUSH_BUSY] || cycle - start > 20000)
          break;
      end
      if (status[ST_FLUSH_BUSY] || int'(status[ST_FLUSH_ERR]) != round)
        fail($sformatf("flush with its write answered %s: STATUS 0x%08h", round == 0 ? "OKAY" : "SLVERR", status));
      wait_memory_idle();
    end

    // FLUSH, UPDATE AND EVICTION OF ONE LINE, WRITES COMPLETING OUT OF ORDER
    for (int s = 0; s < 4; s++) begin
      line = fresh_line(s, 150 + s);
      void'(send(OP_SET_FWD, rec_of(line, 0), random32()));
      wait_quiet();
      writes = aw_count(line);
      wr_extra_delay_once[line] = 500;
      reg_write_cmd(REG_CTRL, CMD_FLUSH);
      wait_count = 0;
      while (aw_count(line) == writes && wait_count < 5000) begin
        step(1);
        wait_count++;
      end
      if (aw_count(line) == writes)
        fail($sformatf("flush did not write back dirty line 0x%09h", line));
      void'(send(OP_SET_FWD, rec_of(line, 0), random32()));
      void'(send(OP_SET_BWD, rec_of(line, 2), random32()));
      wait_quiet();
      evict(line, writes + 1, "update after flush");
      poll_state(S_RUNNING, 20000, "after flush and eviction", status);
      wait_quiet();
      wait_memory_idle();
      read_status(status);
      if (status[ST_FLUSH_BUSY] || status[ST_FLUSH_ERR])
        fail($sformatf("flush with a delayed write: STATUS 0x%08h", status));
      for (int r = 0; r < 4; r++)
        if (dram_record(rec_of(line, r)) != ref_record(rec_of(line, r)))
          fail($sformatf("line 0x%09h record %0d: DRAM 0x%08h, expected 0x%08h after flush, update and eviction",
                         line, r, dram_record(rec_of(line, r)), ref_record(rec_of(line, r))));
      void'(send(OP_READ, rec_of(line, 0), '0));
      wait_quiet();
    end

    // A WRITE ERROR BEHIND THE WALK
    // The walk's write of one line of slice 0 is held until the walk has long ended. A line dirtied after the
    // walk is then evicted and its write answered SLVERR while the flush still waits. Once the walk has ended
    // only the recorded slots count, so the flush must end without error, and the next flush retries the slot.
    line = fresh_line(0, 170);
    late = fresh_line(0, 171);
    void'(send(OP_SET_FWD, rec_of(line, 0), random32()));
    void'(send(OP_READ, rec_of(late, 0), '0));
    wait_quiet();
    wr_hold[line] = 1'b1;
    reg_write_cmd(REG_CTRL, CMD_FLUSH);
    start = cycle;
    step(1000);
    read_status(status);
    if (!status[ST_FLUSH_BUSY] || aw_count(line) != 1)
      fail($sformatf("flush with a held write: STATUS 0x%08h and %0d writes of line 0x%09h after the walk", status,
                     aw_count(line), line));
    void'(send(OP_SET_BWD, rec_of(late, 1), random32()));
    wait_quiet();
    wr_error_resp = 2'b10;
    wr_error_count[late] = 1;
    errors_before = mem_total_write_errors;
    evict(late, 0, "eviction behind the walk");
    wait_count = 0;
    while (mem_total_write_errors == errors_before && wait_count < 2000) begin
      step(1);
      wait_count++;
    end
    step(20);
    read_status(status);
    if (mem_total_write_errors != errors_before + 1 || !status[ST_FLUSH_BUSY])
      fail($sformatf("eviction behind the walk: %0d write errors, STATUS 0x%08h, expected one error with the flush still busy",
                     mem_total_write_errors - errors_before, status));
    wr_hold.delete(line);
    wait_flush_done(start, 20000, "flush with a write error behind its walk", status);
    if (status[ST_FLUSH_ERR])
      fail($sformatf("flush ended with error after a write-back issued behind its walk failed: STATUS 0x%08h", status));
    wait_memory_idle();
    run_flush("flush retrying the slot that failed behind the walk", 0, 20000, took);
    wait_memory_idle();
    check_line_in_dram(late, "after the retry of its failed write-back");

    // FOUR SLICES FLUSHING AT ONCE
    // Every slice has a dirty line in each of its 256 sets, so the four walks share the write channel. In the
    // second round the memory holds wready low in 70% of cycles.
    for (int round = 0; round < 2; round++) begin
      for (int set = 0; set < SETS; set++)
        for (int s = 0; s < 4; s++)
          void'(send(OP_SET_FWD, rec_of(fresh_line(s, set), random_range(0, 3)), random32()));
      wait_quiet();
      wait_memory_idle();
      writes = int'(mem_total_writes);
      wready_pct = round == 0 ? 100 : 30;
      run_bounded_flush(round == 0 ? "flush of 256 lines in every slice" : "flush of 256 lines in every slice with wready at 30%",
                        1'b0, 40000, took);
      wready_pct = 100;
      wait_memory_idle();
      if (int'(mem_total_writes) - writes < 4 * SETS)
        fail($sformatf("flush of 256 lines in every slice: %0d write-backs", int'(mem_total_writes) - writes));
    end
    void'(compare_dram("after the flushes of 256 lines in every slice"));

    // FLUSH UNDER THE PEAK WORKLOAD
    start_peak_pools();
    traffic_mode = TRAFFIC_PEAK;
    step(2000);
    @(negedge clk);
    snapshot.delete();
    foreach (ref_image[addr])
      if (!record_outstanding.exists(addr) || record_outstanding[addr] == 0)
        snapshot[addr] = ref_image[addr];
    snapshot_cycle = cycle;
    run_bounded_flush("flush under the peak workload", 1'b1, 40000, took);
    $display("FIGURE flush_peak_cycles %0d", took);
    check_snapshot(snapshot, snapshot_cycle);
    step(500);
    traffic_mode = TRAFFIC_OFF;
    final_check("flush");
  endtask

  // Runs a FLUSH and holds it to the specification's bound. The write channel is counted from before the FLUSH
  // write to the end of polling, which covers the whole flush. earlier is set when write-backs issued before the
  // flush can still be unanswered when its walk needs a slot or ends.
  task automatic run_bounded_flush(input string what, input bit earlier, input int limit_cycles, output longint took);
    longint since;
    longint beats;
    longint held;
    longint bound;
    since = last_flush_end;
    beats = write_beats;
    held = write_held;
    write_longest = 0;
    run_flush(what, 0, limit_cycles, took);
    bound = flush_bound(since, write_beats - beats, write_held - held, write_longest, earlier);
    $display("%s: %0d cycles to the last STATUS read, busy for at least %0d, bound %0d (%0d W beats, %0d held, L %0d)",
             what, took, last_flush_busy_for, bound, write_beats - beats, write_held - held, write_longest);
    if (last_flush_busy_for > bound)
      fail($sformatf("%s was busy for at least %0d cycles, bound %0d", what, last_flush_busy_for, bound));
  endtask

  // The specification's flush bound. D is taken as the most lines of one slice changed since the previous flush,
  // which the walk can write back at most.
  function automatic longint flush_bound(longint since, longint beats, longint held, longint longest, bit earlier);
    bit changed [logic [35:0]];
    int dirty [4];
    int most;
    foreach (record_changed_at[addr])
      if (record_changed_at[addr] >= since)
        changed[line_of(addr)] = 1'b1;
    dirty = '{0, 0, 0, 0};
    foreach (changed[line])
      dirty[line[1:0]]++;
    most = 0;
    for (int s = 0; s < 4; s++)
      if (dirty[s] > most)
        most = dirty[s];
    return flush_bound_for(most, beats, held, longest, earlier);
  endfunction

  // 560 + 2 x D + 3 x N + ceil(D / 16) x (L + 10) cycles, one more for each cycle in which the memory holds AW or
  // W, and one L + 10 more for earlier write-backs. A walk with nothing to write back never waits.
  function automatic longint flush_bound_for(int lines, longint beats, longint held, longint longest, bit earlier);
    longint responses;
    if (lines == 0 && !earlier)
      return 560;
    responses = longint'((lines + WB_SLOTS - 1) / WB_SLOTS) + longint'(earlier);
    return 560 + 2 * longint'(lines) + 3 * beats + held + responses * (longest + 10);
  endfunction

  // A FAILED SLOT TAKEN OVER AT THE FLUSH START
  // A dirty line in a failed slot of slice 3 is evicted around a FLUSH, while four earlier evictions wait on a
  // stalled AW channel and hold the slice's write-back credits, so that the eviction waits in the staging
  // register. An eviction that issues as the flush starts takes the slot over before its retry, and the flush then
  // has nothing to retry and writes nothing back, so it must end within the bound for D = 0. AW is let go after
  // 400 cycles, so that the stalled writes are answered before the walk ends. The offset of the eviction follows
  // a staircase around the edge between an eviction ahead of the flush and one held behind its walk. Only a held
  // eviction lets the flush retry the old data, which shows as a second write of the line, and that flush has a
  // retry and is not judged.
  task automatic flush_takeover_cases();
    logic [35:0] line;
    logic [31:0] status;
    longint took;
    longint start;
    longint command_start;
    longint bound;
    int offset;
    int writes;
    int judged;
    int held;
    // One read slot more than the bound for D = 0, for the retry step that finds its slot taken over. The stalled
    // writes are answered before the walk ends, so they add nothing.
    bound = flush_bound_for(0, 0, 0, 0, 1'b0) + 2;
    offset = 12;
    judged = 0;
    held = 0;
    for (int attempt = 0; attempt < 10; attempt++) begin
      int base;
      base = 16 + 5 * attempt;

      // the line, cached clean in a failed slot, is dirtied again and made the victim of its set
      line = fresh_line(3, base);
      void'(send(OP_SET_FWD, rec_of(line, 0), random32()));
      wait_quiet();
      wr_error_resp = 2'b10;
      wr_error_count[line] = 1;
      run_flush("flush that leaves a cached line in a failed slot", 1, 20000, took);
      wait_memory_idle();
      void'(send(OP_SET_BWD, rec_of(line, 1), random32()));
      for (int w = 1; w < WAYS; w++)
        void'(send(OP_READ, rec_of(fresh_line(3, base), 0), '0));

      // four dirty lines, each the victim of its set
      for (int j = 1; j <= 4; j++) begin
        void'(send(OP_SET_FWD, rec_of(fresh_line(3, base + j), 0), random32()));
        for (int w = 1; w < WAYS; w++)
          void'(send(OP_READ, rec_of(fresh_line(3, base + j), 0), '0));
      end
      wait_quiet();

      // their evictions fill the AW register, its skid and both write-back entries of slice 3
      awready_pct = 0;
      for (int j = 1; j <= 4; j++)
        void'(send(OP_READ, rec_of(fresh_line(3, base + j), 0), '0));
      wait_quiet();

      // the eviction of the line around the flush start
      writes = aw_count(line);
      command_start = cycle;
      fork
        begin
          reg_write_cmd(REG_CTRL, CMD_FLUSH);
          start = host_ack_cycle;
        end
        begin
          wait (reg_req);
          step(offset);
          void'(send(OP_READ, rec_of(fresh_line(3, base), 0), '0));
        end
      join
      while (cycle - command_start < 400)
        step(1);
      awready_pct = 100;
      wait_flush_done(start, 20000, "flush around a takeover", status);
      took = last_flush_busy_for;
      wait_quiet();
      wait_memory_idle();
      if (status[ST_FLUSH_BUSY] || status[ST_FLUSH_ERR])
        fail($sformatf("flush around the eviction of line 0x%09h from a failed slot: STATUS 0x%08h", line, status));
      if (trace)
        $display("takeover attempt %0d: offset %0d, %0d writes of the line, flush %0d cycles", attempt, offset,
                 aw_count(line) - writes, took);
      if (aw_count(line) == writes + 1) begin
        judged++;
        if (took > bound)
          fail($sformatf("flush with a failed slot taken over at its start was busy for at least %0d cycles, bound %0d (offset %0d)",
                         took, bound, offset));
        offset++;
      end else if (aw_count(line) == writes + 2) begin
        held++;
        offset--;
      end else begin
        fail($sformatf("line 0x%09h written %0d times around the flush, expected once or twice", line,
                       aw_count(line) - writes));
      end
      check_line_in_dram(line, "after its eviction around a flush");
    end
    if (judged == 0 || held == 0)
      fail($sformatf("flush takeover cases: %0d evictions ahead of the flush and %0d held behind it, expected both",
                     judged, held));
  endtask

  // Records settled before the flush was written and not changed since must be in DRAM once it is done.
  task automatic check_snapshot(logic [31:0] snapshot [logic [37:0]], longint snapshot_cycle);
    int checked;
    int wrong;
    checked = 0;
    wrong = 0;
    foreach (snapshot[addr]) begin
      if (record_changed_at.exists(addr) && record_changed_at[addr] >= snapshot_cycle)
        continue;
      checked++;
      if (dram_record(addr) != snapshot[addr]) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("flush under traffic: record 0x%010h (slice %0d set %0d) is 0x%08h in DRAM, 0x%08h before the flush",
                         addr, addr[3:2], addr[11:4], dram_record(addr), snapshot[addr]));
      end
    end
    if (checked == 0)
      fail("flush under traffic: no settled record to check");
  endtask

  task automatic start_peak_pools();
    logic [35:0] lines [$];
    for (int s = 0; s < 4; s++) begin
      if (warm_lines[s].size() == 0) begin
        for (int k = 0; k < 16; k++)
          warm_lines[s].push_back(fresh_line(s, 2 * k));
        lines = warm_lines[s];
        warm(lines);
      end
    end
    pool_tags.delete();
    for (int i = 0; i < 8; i++)
      pool_tags.push_back(fresh_tag());
    pool_set_base = 128;
    pool_sets = 16;
    traffic_miss_pct = 30;
    traffic_update_pct = 85;
    rd_delay_min = 20;
    rd_delay_max = 60;
    wr_delay_min = 20;
    wr_delay_max = 60;
  endtask

  // RUN: RAIL
  task automatic run_rail();
    int writes;
    logic [31:0] status;
    logic [35:0] lines [$];
    logic [35:0] line;
    int seen [$];
    int ticket;
    watchdog_cycles = 400000;

    // POWER-UP WITH RAIL_GOOD LOW
    rail_auto = 1'b0;
    rail_good = 1'b0;
    start_up(1'b0);
    ticket = send(OP_READ, rec_of(fresh_line(1, 5), 1), '0);
    forbid("rail_good has never been high");
    step(300);
    reg_expect(REG_STATUS, 32'h0000_3FFF, 32'h0000_0020, "power-up with rail_good low");
    step(100);
    if (rail_off_req)
      fail("rail_off_req high at power-up with rail_good low");
    allow();
    rail_auto = 1'b1;
    wait_ready();
    wait_ticket(ticket);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_2012, "running after power-up");

    // TRAFFIC THAT DIRTIES LINES
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 6; k++)
        warm_lines[s].push_back(fresh_line(s, 30 + k));
    for (int s = 0; s < 4; s++)
      foreach (warm_lines[s][k])
        void'(send(OP_SET_STATE, rec_of(warm_lines[s][k], k % 4), random32()));
    wait_quiet();

    // OFF WITH RESPONSES WAITING
    rsp_hold_low = 1'b1;
    for (int i = 0; i < 12; i++)
      void'(send_random(rec_of(warm_lines[i % 4][i / 4], i % 4), 80));
    step(40);
    wr_delay_min = 800;
    wr_delay_max = 900;
    rail_fall_delay = 3000;
    reg_write_cmd(REG_CTRL, CMD_OFF);
    void'(send(OP_READ, rec_of(warm_lines[0][0], 0), '0));
    poll_state(S_DRAINING, 2000, "OFF with responses waiting", status);
    forbid("the sequencer is draining for OFF");
    step(200);
    reg_expect(REG_STATUS, 32'h0000_000F, S_DRAINING, "OFF with responses waiting, still draining");
    if (rail_off_req)
      fail("rail_off_req high while responses wait for coh_rsp_ready");
    rsp_hold_low = 1'b0;
    seen.delete();
    forever begin
      read_status(status);
      if (seen.size() == 0 || seen[$] != int'(status[3:0]))
        seen.push_back(int'(status[3:0]));
      if (status[3:0] == S_OFF || seen.size() > 8)
        break;
      if (cycle > watchdog_cycles - 1000) begin
        fail($sformatf("OFF sequence stopped in state %0d", status[3:0]));
        break;
      end
    end
    if ((seen.find_first_index(x) with (x == S_FLUSHING)).size() == 0 ||
        (seen.find_first_index(x) with (x == S_POWERING_OFF)).size() == 0)
      fail($sformatf("OFF sequence: states seen %p, expected flushing (4) and powering off (7) on the way to off (8)", seen));
    reg_expect(REG_STATUS, 32'h0000_007F, 32'h0000_0028, "off");
    if (!rail_off_req)
      fail("rail_off_req low in OFF");
    wait_memory_idle();
    if (id_busy != 0)
      fail("responses outstanding in OFF");
    void'(compare_dram("in OFF"));
    wr_delay_min = 6;
    wr_delay_max = 30;
    rail_fall_delay = 30;

    // COMMANDS NOT VALID IN OFF ARE IGNORED
    writes = int'(mem_total_writes) + int'(mem_total_reads);
    reg_write_cmd(REG_CTRL, CMD_FLUSH);
    reg_write_cmd(REG_CTRL, CMD_QUIESCE);
    reg_write_cmd(REG_CTRL, CMD_BIST);
    reg_expect(REG_STATUS, 32'h0000_01FF, 32'h0000_0028, "FLUSH, QUIESCE and BIST_START written in OFF");
    if (int'(mem_total_writes) + int'(mem_total_reads) != writes)
      fail("AXI traffic in OFF");
    for (int a = 0; a < 4; a++)
      reg_expect(REG_WB_ERR_ADDR + 8'(8 * a), 32'hFFFF_FFFF, 32'h0, "write-back error address while the slices are off");

    // TEST_MODE HOLDS RAIL_OFF_REQ LOW
    rail_auto = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    step(6);
    if (rail_off_req)
      fail("rail_off_req high in test_mode");
    test_mode = 1'b0;
    step(3);
    if (!rail_off_req)
      fail("rail_off_req did not return after test_mode fell in OFF");
    rail_auto = 1'b1;

    // ON
    rail_rise_delay = 3000;
    allow();
    forbid("the sequencer is powering on");
    reg_write_cmd(REG_CTRL, CMD_ON);
    poll_state(S_POWERING_ON, 2000, "ON", status);
    if (rail_off_req)
      fail("rail_off_req high while powering on");
    allow();
    wait_ready(10000);
    rail_rise_delay = 30;
    poll_state(S_RUNNING, 2000, "ON", status);
    for (int s = 0; s < 4; s++)
      foreach (warm_lines[s][k])
        void'(send_random(rec_of(warm_lines[s][k], random_range(0, 3)), 70));
    wait_quiet();

    // QUIESCE, ON, QUIESCE, OFF
    reg_write_cmd(REG_CTRL, CMD_QUIESCE);
    poll_state(S_QUIESCED, 20000, "QUIESCE", status);
    void'(compare_dram("quiesced"));
    reg_write_cmd(REG_CTRL, CMD_ON);
    poll_state(S_RUNNING, 2000, "ON from QUIESCED", status);
    wait_ready();
    for (int s = 0; s < 4; s++)
      void'(send_random(rec_of(warm_lines[s][1], 2), 90));
    wait_quiet();
    reg_write_cmd(REG_CTRL, CMD_QUIESCE);
    poll_state(S_QUIESCED, 20000, "second QUIESCE", status);

    // RST_N WHILE OFF
    reg_write_cmd(REG_CTRL, CMD_OFF);
    poll_state(S_OFF, 20000, "OFF from QUIESCED", status);
    rail_auto = 1'b0;
    pulse_rst(12);
    forbid("reset released with rail_good low");
    step(400);
    reg_expect(REG_STATUS, 32'h0000_003F, 32'h0000_0020, "reset while off, rail_good low");
    if (rail_off_req)
      fail("rail_off_req high after a reset while off");
    allow();
    rail_auto = 1'b1;
    wait_ready(10000);
    poll_state(S_RUNNING, 2000, "after reset while off", status);

    // UNREQUESTED RAIL LOSS WITH NOTHING OUTSTANDING
    // Every ID passes the request port while coh_req_valid is low. None of them is accepted, so the loss must
    // bring no answer at all, and the on sequence must follow by itself.
    wait_quiet();
    for (int id = 0; id < 64; id++) begin
      @(negedge clk);
      coh_req_data = {4'(random_range(0, 15)), 6'(id), 38'({random32(), random32()}), random32()};
    end
    step(4);
    rail_auto = 1'b0;
    rail_good = 1'b0;
    forbid("rail_good was lost with nothing outstanding");
    step(20);
    read_status(status);
    if (!(status[3:0] inside {S_LOST, S_ISOLATED}) || !status[ST_LOSS_SEEN])
      fail($sformatf("rail loss with nothing outstanding: STATUS 0x%08h, expected LOST or ISOLATED and loss seen", status));
    step(300);
    resync_on_accept = 1'b1;
    allow();
    rail_auto = 1'b1;
    wait_ready(10000);
    poll_state(S_RUNNING, 2000, "after a rail loss with nothing outstanding", status);

    // UNREQUESTED RAIL LOSS WITH READS OUTSTANDING
    for (int round = 0; round < 2; round++) begin
      lines.delete();
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 2; k++) begin
          line = fresh_line(s, 70 + k);
          lines.push_back(line);
          rd_extra_delay[line] = 400;
          line_mode[line] = LINE_MEMERR;
        end
      foreach (lines[i]) begin
        void'(send(OP_SET_FWD, rec_of(lines[i], 0), random32()));
        void'(send(OP_READ, rec_of(lines[i], 1), '0));
      end
      for (int s = 0; s < 4; s++)
        void'(send_random(rec_of(warm_lines[s][0], 1), 70));
      step(60);
      @(negedge clk);
      mark_busy_memerr = 1'b1;
      line_mode.delete();
      memerr_window = 1'b1;
      rail_auto = 1'b0;
      rail_good = 1'b0;
      // the router may take requests until the loss has passed the synchronizer
      step(10);
      memerr_window = 1'b0;
      forbid("rail_good was lost");
      step(20);
      poll_state(S_LOST, 2000, "unrequested rail loss", status);
      if (!status[ST_LOSS_SEEN])
        fail($sformatf("STATUS bit 12 not set after an unrequested rail loss (0x%08h)", status));
      if (round == 0) begin
        wait_answered(5000);
        wait_memory_idle();
        step(100);
      end
      // in the second round rail_good returns while the reads are still outstanding
      resync_on_accept = 1'b1;
      void'(send(OP_READ, rec_of(lines[0], 2), '0));
      allow();
      rail_auto = 1'b1;
      wait_ready(10000);
      wait_quiet();
      foreach (lines[i])
        rd_extra_delay.delete(lines[i]);
      for (int s = 0; s < 4; s++)
        foreach (warm_lines[s][k])
          void'(send_random(rec_of(warm_lines[s][k], random_range(0, 3)), 70));
      foreach (lines[i])
        void'(send_random(rec_of(lines[i], 0), 70));
      wait_quiet();
      reg_expect(REG_STATUS, 32'h0000_100F, 32'h0000_1002, "rail loss seen stays set after the automatic on sequence");
    end

    // RAIL LOSS WHILE ONE SLICE ANSWERS EVERY OTHER CYCLE
    // A hit stream to one slice leaves a response pulse frozen on its output at one of every two loss points.
    // The clamp must hide it, or the top queues the same response again and again.
    for (int s = 0; s < 4; s++)
      for (int point = 0; point < 3; point++) begin
        lines = warm_lines[s];
        warm(lines);
        traffic_only_slice = s;
        traffic_update_pct = 50;
        traffic_mode = TRAFFIC_HITS;
        step(40 + point);
        traffic_mode = TRAFFIC_OFF;
        mark_busy_memerr = 1'b1;
        memerr_window = 1'b1;
        rail_auto = 1'b0;
        rail_good = 1'b0;
        step(10);
        memerr_window = 1'b0;
        forbid("rail_good was lost under a hit stream");
        wait_answered(5000);
        wait_memory_idle();
        step(40);
        read_status(status);
        if (!(status[3:0] inside {S_LOST, S_ISOLATED}) || !status[ST_ISO])
          fail($sformatf("rail loss under a hit stream to slice %0d: STATUS 0x%08h, expected LOST or ISOLATED, clamped", s, status));
        resync_on_accept = 1'b1;
        allow();
        rail_auto = 1'b1;
        wait_ready(10000);
        wait_quiet();
      end
    traffic_only_slice = -1;

    reg_write_cmd(REG_CTRL, CMD_ON);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_2012, "ON clears the rail loss bit and changes nothing else while running");

    // ON WRITTEN IN LOST
    // The one response waits at the west port, so LOST lasts until coh_rsp_ready rises.
    wait_quiet();
    wait_memory_idle();
    rsp_hold_low = 1'b1;
    void'(send(OP_READ, rec_of(fresh_line(1, 90), 1), '0));
    step(60);
    mark_busy_memerr = 1'b1;
    rail_auto = 1'b0;
    rail_good = 1'b0;
    step(10);
    rail_good = 1'b1;
    rail_auto = 1'b1;
    forbid("the response held over a rail loss keeps the sequencer in LOST");
    poll_state(S_LOST, 2000, "rail loss with a response held", status);
    step(200);
    reg_write_cmd(REG_CTRL, CMD_ON);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_003A, "ON written in LOST clears the rail loss bit");
    resync_on_accept = 1'b1;
    allow();
    rsp_hold_low = 1'b0;
    wait_answered(5000);
    wait_ready(10000);
    poll_state(S_RUNNING, 2000, "restart after ON in LOST", status);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_2012, "running again after ON written in LOST");
    void'(send(OP_READ, rec_of(warm_lines[1][0], 1), '0));
    wait_quiet();

    // RAIL_GOOD RETURNING IN OFF
    reg_write_cmd(REG_CTRL, CMD_OFF);
    poll_state(S_OFF, 20000, "OFF before rail_good returns", status);
    rail_auto = 1'b0;
    @(negedge clk);
    rail_good = 1'b1;
    forbid("rail_good returned in OFF");
    step(300);
    reg_expect(REG_STATUS, 32'h0000_003F, 32'h0000_0038, "rail_good high in OFF");
    if (!rail_off_req)
      fail("rail_off_req fell when rail_good returned in OFF");
    allow();
    rail_auto = 1'b1;
    reg_write_cmd(REG_CTRL, CMD_ON);
    wait_ready(10000);
    final_check("rail");
  endtask

  // RUN: RESETS
  task automatic mid_traffic_rst(int cycles);
    int ticket;
    traffic_mode = TRAFFIC_MIXED;
    step(random_range(200, 900));
    pulse_rst(cycles);
    traffic_mode = TRAFFIC_OFF;
    req_queue.delete();
    ticket = send(OP_SET_FWD, rec_of(warm_lines[random_range(0, 3)][0], 3), random32());
    wait_ready();
    wait_ticket(ticket);
    wait_quiet();
  endtask

  task automatic mid_traffic_reg_rst(int cycles, string what);
    logic [31:0] data;
    logic [35:0] lines [$];
    bit completed;

    // MIXED TRAFFIC
    traffic_mode = TRAFFIC_MIXED;
    step(random_range(100, 400));
    fork
      reg_transfer(1'b0, REG_STATUS, '0, data, completed);
      begin
        #(reg_period_ns * real'(random_range(0, 6)));
        reg_probe_reset(cycles);
      end
    join
    // an access in the first reg_clk cycle after the reset ends
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, $sformatf("%s: first read after reg_rst_n", what));

    // HIT STREAM
    // Hits rotating over the slices are accepted one a cycle, so the west port must take a request in every
    // cycle of reg_rst_n. Mixed traffic gives no such promise, because a slice that stalls on a miss holds
    // coh_req_ready low for as long as it needs.
    traffic_mode = TRAFFIC_OFF;
    wait_quiet();
    for (int s = 0; s < 4; s++)
      lines = {lines, warm_lines[s]};
    warm(lines);
    traffic_slice = 0;
    traffic_mode = TRAFFIC_HITS;
    step(50);
    refused_cycles = 0;
    count_refused = 1'b1;
    fork
      reg_transfer(1'b0, REG_STATUS, '0, data, completed);
      begin
        #(reg_period_ns * real'(random_range(0, 6)));
        reg_probe_reset(cycles);
      end
    join
    count_refused = 1'b0;
    if (refused_cycles != 0)
      fail($sformatf("%s: coh_req_ready low in %0d cycles of a hit stream during reg_rst_n", what, refused_cycles));
    traffic_mode = TRAFFIC_OFF;
  endtask

  // reg_rst_n with reg_req held high during it: no transfer may complete while the port is in reset.
  task automatic reg_probe_reset(int cycles);
    realtime release_at;
    @(posedge reg_clk);
    random_phase(reg_period_ns);
    reg_rst_n = 1'b0;
    release_at = $realtime + reg_period_ns * real'(cycles);
    #(reg_period_ns);
    @(negedge reg_clk);
    reg_addr = REG_ID;
    reg_write = 1'b0;
    reg_req = 1'b1;
    #(release_at - $realtime - 0.3 * reg_period_ns);
    reg_req = 1'b0;
    #(release_at - $realtime);
    reg_rst_n = 1'b1;
  endtask

  // HANDSHAKES UP AT A RESET
  localparam int UP_REQUEST        = 0;
  localparam int UP_RESPONSE       = 1;
  localparam int UP_READ_ADDRESS   = 2;
  localparam int UP_WRITE          = 3;  // AW and W together
  localparam int UP_READ_DATA      = 4;
  localparam int UP_WRITE_RESPONSE = 5;
  localparam int UP_RAIL_OFF       = 6;

  function automatic bit handshake_up(int which);
    case (which)
      UP_REQUEST: return coh_req_valid && coh_req_ready;
      UP_RESPONSE: return coh_rsp_valid && coh_rsp_ready;
      UP_READ_ADDRESS: return axi_arvalid && axi_arready;
      UP_WRITE: return axi_awvalid && axi_awready && axi_wvalid && axi_wready;
      UP_READ_DATA: return axi_rvalid && axi_rready;
      UP_WRITE_RESPONSE: return axi_bvalid && axi_bready;
      default: return rail_off_req;
    endcase
  endfunction

  function automatic string rst_gated_high();
    string names;
    names = "";
    if (coh_req_ready)
      names = {names, " coh_req_ready"};
    if (coh_rsp_valid)
      names = {names, " coh_rsp_valid"};
    if (axi_awvalid)
      names = {names, " axi_awvalid"};
    if (axi_wvalid)
      names = {names, " axi_wvalid"};
    if (axi_arvalid)
      names = {names, " axi_arvalid"};
    if (axi_bready)
      names = {names, " axi_bready"};
    if (axi_rready)
      names = {names, " axi_rready"};
    if (rail_off_req)
      names = {names, " rail_off_req"};
    return names;
  endfunction

  function automatic string transfers_up();
    string names;
    names = "";
    if (coh_req_valid && coh_req_ready)
      names = {names, " request"};
    if (coh_rsp_valid && coh_rsp_ready)
      names = {names, " response"};
    if (axi_awvalid && axi_awready)
      names = {names, " AW"};
    if (axi_wvalid && axi_wready)
      names = {names, " W"};
    if (axi_arvalid && axi_arready)
      names = {names, " AR"};
    if (axi_rvalid && axi_rready)
      names = {names, " R"};
    if (axi_bvalid && axi_bready)
      names = {names, " B"};
    return names;
  endfunction

  // Waits for a clock period that opens with the handshake up, asserts rst_n inside it, and samples the port
  // just after the assertion and just before the next edge. Both sides are sampled off the edge, so the result
  // does not depend on the order of processes at the edge.
  task automatic rst_inside_period(input int which, input string what, input int limit);
    int waited;
    real fraction;
    string high;
    string moving;
    waited = 0;
    forever begin
      @(posedge clk);
      #(period_ns * 0.01);
      if (handshake_up(which))
        break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: the handshake was not up within %0d cycles, so its reset gate went unchecked", what, limit));
        return;
      end
    end
    fraction = real'(random_range(15, 85)) / 100.0;
    #(period_ns * (fraction - 0.01));
    rst_n = 1'b0;

    #(period_ns * 0.01);
    high = rst_gated_high();
    if (high != "")
      fail($sformatf("%s: rst_n asserted %0.0f%% into the clock period, and%s still high just after it", what,
                     fraction * 100.0, high));

    #(period_ns * (0.98 - fraction));
    high = rst_gated_high();
    moving = transfers_up();
    if (high != "")
      fail($sformatf("%s: rst_n asserted %0.0f%% into the clock period, and%s still high before the next edge", what,
                     fraction * 100.0, high));
    if (moving != "")
      fail($sformatf("%s: with rst_n asserted, the%s transfer completes at the next edge", what, moving));

    #(period_ns * 4.0);
    rst_n = 1'b1;
  endtask

  // reg_rst_n inside the reg_clk period in which reg_ack rises, before the host's sampling edge or after it.
  task automatic reg_rst_inside_period(bit late);
    int waited;
    real fraction;
    @(negedge reg_clk);
    reg_addr = REG_ID;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      #(reg_period_ns * 0.01);
      if (reg_ack)
        break;
      waited++;
      if (waited > 40) begin
        fail("reg_ack did not rise within 40 reg_clk cycles, so its reset gate went unchecked");
        reg_req = 1'b0;
        return;
      end
    end
    fraction = late ? real'(random_range(60, 90)) / 100.0 : real'(random_range(10, 40)) / 100.0;
    #(reg_period_ns * (fraction - 0.01));
    reg_rst_n = 1'b0;

    #(reg_period_ns * 0.01);
    if (reg_ack)
      fail($sformatf("reg_rst_n asserted %0.0f%% into the reg_clk period, and reg_ack still high just after it",
                     fraction * 100.0));
    #(reg_period_ns * (0.98 - fraction));
    if (reg_ack)
      fail($sformatf("reg_rst_n asserted %0.0f%% into the reg_clk period, and reg_ack still high before the next edge",
                     fraction * 100.0));

    @(negedge reg_clk);
    reg_req = 1'b0;
    #(reg_period_ns * 4.0);
    reg_rst_n = 1'b1;
  endtask

  task automatic after_gate_reset();
    wait_ready(10000);
    wait_quiet();
    wait_memory_idle();
    arready_pct = 100;
    awready_pct = 100;
    wready_pct = 100;
    rsp_hold_low = 1'b0;
  endtask

  // Every handshake output that the reset gates is brought up in turn, with the other side of its transfer up
  // as well, so that a missing gate completes a transfer at the first edge of the reset.
  task automatic handshake_resets();
    logic [35:0] line;
    logic [31:0] status;
    int waited;

    // REQUEST PRESENTED
    void'(send(OP_READ, rec_of(warm_lines[0][0], 0), '0));
    rst_inside_period(UP_REQUEST, "request presented with coh_req_ready high", 20);
    after_gate_reset();

    // RESPONSE WAITING
    rsp_hold_low = 1'b1;
    void'(send(OP_READ, rec_of(warm_lines[1][0], 1), '0));
    waited = 0;
    while (!coh_rsp_valid && waited < 1000) begin
      step(1);
      waited++;
    end
    rsp_hold_low = 1'b0;
    rst_inside_period(UP_RESPONSE, "response offered with coh_rsp_ready high", 20);
    after_gate_reset();

    // READ ADDRESS WAITING
    arready_pct = 0;
    void'(send(OP_READ, rec_of(fresh_line(2, 30), 0), '0));
    waited = 0;
    while (!axi_arvalid && waited < 1000) begin
      step(1);
      waited++;
    end
    arready_pct = 100;
    rst_inside_period(UP_READ_ADDRESS, "AR offered with arready high", 20);
    after_gate_reset();

    // WRITE ADDRESS AND DATA WAITING
    line = fresh_line(3, 31);
    void'(send(OP_SET_FWD, rec_of(line, 0), random32()));
    wait_quiet();
    awready_pct = 0;
    wready_pct = 0;
    reg_write_cmd(REG_CTRL, CMD_FLUSH);
    waited = 0;
    while (!(axi_awvalid && axi_wvalid) && waited < 2000) begin
      step(1);
      waited++;
    end
    awready_pct = 100;
    wready_pct = 100;
    rst_inside_period(UP_WRITE, "AW and W offered with awready and wready high", 20);
    after_gate_reset();

    // READ DATA
    void'(send(OP_READ, rec_of(fresh_line(1, 32), 2), '0));
    rst_inside_period(UP_READ_DATA, "R offered with rready high", 1000);
    after_gate_reset();

    // WRITE RESPONSE
    // AW is held until the flush command has passed the register port, so that B comes after it.
    line = fresh_line(0, 33);
    void'(send(OP_SET_BWD, rec_of(line, 1), random32()));
    wait_quiet();
    awready_pct = 0;
    reg_write_cmd(REG_CTRL, CMD_FLUSH);
    waited = 0;
    while (!axi_awvalid && waited < 2000) begin
      step(1);
      waited++;
    end
    awready_pct = 100;
    rst_inside_period(UP_WRITE_RESPONSE, "B offered with bready high", 1000);
    after_gate_reset();

    // RAIL OFF REQUESTED
    reg_write_cmd(REG_CTRL, CMD_OFF);
    poll_state(S_OFF, 20000, "OFF before a reset inside the clock period", status);
    rst_inside_period(UP_RAIL_OFF, "rail_off_req high in OFF", 20);
    after_gate_reset();

    // REGISTER ACKNOWLEDGE
    for (int late = 0; late < 2; late++) begin
      reg_rst_inside_period(late);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "first read after reg_rst_n inside the period of reg_ack");
    end
  endtask

  task automatic setup_reset_traffic();
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 6; k++)
        warm_lines[s].push_back(fresh_line(s, 20 + k));
    for (int i = 0; i < 10; i++)
      pool_tags.push_back(fresh_tag());
    pool_set_base = 140;
    pool_sets = 3;
    traffic_miss_pct = 50;
    traffic_update_pct = 70;
    rd_delay_max = 80;
    wr_delay_max = 80;
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit completed;
    watchdog_cycles = 300000;
    start_up();
    setup_reset_traffic();

    // RST_N ALONE IN MID-TRAFFIC
    for (int i = 0; i < 3; i++)
      mid_traffic_rst(10);

    // RST_N ACROSS A REGISTER TRANSFER
    for (int i = 0; i < 3; i++) begin
      traffic_mode = TRAFFIC_MIXED;
      step(100);
      fork
        reg_transfer(1'b0, REG_ID, '0, data, completed);
        begin
          #(period_ns * real'(random_range(2, 40)));
          pulse_rst(10);
        end
      join
      if (!completed || data != ID_VALUE)
        fail($sformatf("ID read across rst_n: completed %0d data 0x%08h", completed, data));
      traffic_mode = TRAFFIC_OFF;
      req_queue.delete();
      wait_ready();
      wait_quiet();
    end

    // RESETS INSIDE A CLOCK PERIOD WITH EACH HANDSHAKE UP
    wait_memory_idle();
    handshake_resets();

    // REG_RST_N ALONE IN MID-TRAFFIC
    for (int i = 0; i < 3; i++)
      mid_traffic_reg_rst(6, "reg_rst_n in mid-traffic");
    wait_quiet();
    final_check("resets");
  endtask

  // RUN: RESET_MIN
  task automatic run_reset_min();
    logic [31:0] data;
    bit completed;
    int span;
    longint start;
    watchdog_cycles = 400000;
    start_up();
    setup_reset_traffic();

    // MINIMUM LENGTH, ALONE AND TOGETHER, FROM A RANDOM STATE
    for (int i = 0; i < 3; i++)
      mid_traffic_rst(4);
    for (int i = 0; i < 3; i++)
      mid_traffic_reg_rst(4, "reg_rst_n of 4 cycles");
    for (int i = 0; i < 3; i++) begin
      traffic_mode = TRAFFIC_MIXED;
      step(random_range(200, 600));
      fork
        pulse_rst(4);
        begin
          #(period_ns * real'(random_range(0, 8)));
          pulse_reg_rst(4);
        end
      join
      traffic_mode = TRAFFIC_OFF;
      req_queue.delete();
      wait_ready();
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "first read after both resets");
      reg_expect(REG_STATUS, 32'h0000_000F, S_RUNNING, "after both resets");
      wait_quiet();
    end

    // LENGTH OF ONE TRANSFER
    start = cycle;
    reg_read(REG_ID, data);
    span = int'(cycle - start) + 8;

    // RST_N IN EACH CLK CYCLE OF A TRANSFER
    for (int k = 0; k < span; k++) begin
      bit write;
      write = k % 2;
      fork
        reg_transfer(write, write ? REG_CTRL : REG_ID, '0, data, completed);
        begin
          @(negedge reg_clk);
          #(period_ns * (real'(k) + 0.3));
          rst_n = 1'b0;
          #(period_ns * 4.0);
          rst_n = 1'b1;
        end
      join
      if (!completed)
        fail($sformatf("transfer with rst_n at clk cycle %0d did not complete", k));
      if (!write && data != ID_VALUE)
        fail($sformatf("ID read with rst_n at clk cycle %0d returned 0x%08h", k, data));
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, $sformatf("read after rst_n at clk cycle %0d", k));
    end
    wait_ready();

    // REG_RST_N IN EACH REG_CLK CYCLE OF A TRANSFER
    span = span / 8 + 3;
    for (int k = 0; k < span; k++) begin
      bit write;
      write = k % 2;
      fork
        reg_transfer(write, write ? REG_CTRL : REG_ID, '0, data, completed);
        begin
          @(negedge reg_clk);
          #(reg_period_ns * (real'(k) + 0.7));
          reg_rst_n = 1'b0;
          #(reg_period_ns * 4.0);
          reg_rst_n = 1'b1;
        end
      join
      wait (reg_rst_n);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, $sformatf("first read after reg_rst_n at reg_clk cycle %0d", k));
    end
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_2012, "after the reset sweeps");
    final_check("reset_min");
  endtask

  // RUN: RESET_EDGES
  // rst_n is asserted just before and just after each reg_clk edge of a register transfer, so that some points
  // meet the edge that completes it, and reg_rst_n just before and just after each clk edge of the handshake.
  // Reads alternate between ID and BIST_FAIL_TOP (0), so that read data left from the transfer before shows.
  localparam int  SWEEP_REG_EDGES = 8;
  localparam int  SWEEP_CLK_EDGES = 112;
  localparam real SWEEP_OFFSETS_NS [6] = '{-0.6, -0.2, -0.05, 0.05, 0.2, 0.6};

  logic [7:0] sweep_addr = REG_ID;

  function automatic logic [7:0] sweep_next_read();
    sweep_addr = sweep_addr == REG_ID ? REG_BIST_FAIL_TOP : REG_ID;
    return sweep_addr;
  endfunction

  function automatic logic [31:0] sweep_value(logic [7:0] addr);
    return addr == REG_ID ? ID_VALUE : 32'h0;
  endfunction

  task automatic sweep_check(input bit write, input logic [7:0] addr, input logic [31:0] data, input bit completed,
                             input bit must_complete, input string where);
    logic [7:0] next;
    if (must_complete && !completed)
      fail($sformatf("%s with %s did not complete", write ? "write" : "read", where));
    if (completed && !write && data != sweep_value(addr))
      fail($sformatf("read of 0x%02h with %s returned 0x%08h, expected 0x%08h", addr, where, data, sweep_value(addr)));
    next = sweep_next_read();
    reg_expect(next, 32'hFFFF_FFFF, sweep_value(next), $sformatf("first read after %s", where));
  endtask

  task automatic rst_edge_sweep();
    logic [31:0] data;
    logic [7:0] addr;
    bit completed;
    bit write;
    int trial;
    int ack_edge;
    int met;
    realtime start;
    realtime asserted_at;
    realtime rose_before;
    string where;

    // REFERENCE TRANSFER
    fork
      reg_transfer(1'b0, sweep_next_read(), '0, data, completed);
      begin
        @(negedge reg_clk);
        start = $realtime;
      end
    join
    ack_edge = int'((reg_ack_rose_at - start) / reg_period_ns - 0.5);
    if (ack_edge + 1 >= SWEEP_REG_EDGES)
      fail($sformatf("a transfer completes at reg_clk edge %0d, past the %0d edges that the rst_n sweep covers",
                     ack_edge, SWEEP_REG_EDGES));

    // RST_N AROUND EACH REG_CLK EDGE
    trial = 0;
    met = 0;
    for (int e = 0; e < SWEEP_REG_EDGES; e++)
      for (int k = 0; k < 6; k++) begin
        write = trial % 3 == 2;
        addr = write ? REG_CTRL : sweep_next_read();
        rose_before = reg_ack_rose_at;
        fork
          reg_transfer(write, addr, '0, data, completed);
          begin
            @(negedge reg_clk);
            #(reg_period_ns * (real'(e) + 0.5) + SWEEP_OFFSETS_NS[k]);
            asserted_at = $realtime;
            rst_n = 1'b0;
            #(period_ns * 4.0);
            rst_n = 1'b1;
          end
        join
        if (reg_ack_rose_at != rose_before && reg_ack_rose_at > asserted_at - 0.7 && reg_ack_rose_at < asserted_at + 0.7)
          met++;
        where = $sformatf("rst_n %0.2f ns from reg_clk edge %0d", SWEEP_OFFSETS_NS[k], e);
        sweep_check(write, addr, data, completed, 1'b1, where);
        trial++;
      end
    $display("rst_n sweep: %0d transfers, %0d with rst_n within 0.7 ns of the edge at which reg_ack rose", trial, met);
    if (met == 0)
      fail("no point of the rst_n sweep met the reg_clk edge that completes a transfer");
  endtask

  task automatic reg_rst_edge_sweep();
    logic [31:0] data;
    logic [7:0] addr;
    bit completed;
    bit write;
    int trial;
    int abandoned;
    string where;

    // REG_RST_N AROUND EACH CLK EDGE
    trial = 0;
    abandoned = 0;
    for (int c = 0; c < SWEEP_CLK_EDGES; c++)
      for (int late = 0; late < 2; late++) begin
        write = trial % 3 == 2;
        addr = write ? REG_CTRL : sweep_next_read();
        fork
          reg_transfer(write, addr, '0, data, completed);
          begin
            @(negedge reg_clk);
            #(period_ns * real'(c));
            @(posedge clk);
            #(late ? 0.05 : period_ns - 0.05);
            reg_rst_n = 1'b0;
            #(reg_period_ns * 4.0);
            reg_rst_n = 1'b1;
          end
        join
        if (!completed)
          abandoned++;
        where = $sformatf("reg_rst_n %s clk edge %0d", late ? "just after" : "just before", late ? c : c + 1);
        sweep_check(write, addr, data, completed, 1'b0, where);
        trial++;
      end
    $display("reg_rst_n sweep: %0d transfers, %0d abandoned", trial, abandoned);
    if (abandoned == 0 || abandoned == trial)
      fail("the reg_rst_n sweep did not reach both sides of the transfer's end");
  endtask

  // A request raised while rst_n is asserted is performed only after the release.
  task automatic transfer_in_reset();
    logic [31:0] data;
    logic [7:0] addr;
    bit completed;
    realtime released_at;
    addr = sweep_next_read();
    fork
      begin
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        #(reg_period_ns * 12.0);
        rst_n = 1'b1;
        released_at = $realtime;
      end
      begin
        #(period_ns * 2.0);
        reg_transfer(1'b0, addr, '0, data, completed);
      end
    join
    if (!completed || reg_ack_rose_at < released_at)
      fail($sformatf("read of 0x%02h raised during rst_n: completed %0d, reg_ack rose %0.1f ns after the release",
                     addr, completed, reg_ack_rose_at - released_at));
    sweep_check(1'b0, addr, data, completed, 1'b1, "a read raised during rst_n");
  endtask

  task automatic run_reset_edges();
    watchdog_cycles = 200000;
    start_up();
    rst_edge_sweep();
    reg_rst_edge_sweep();
    transfer_in_reset();
    wait_ready();
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_2012, "after the reset sweeps");
    final_check("reset_edges");
  endtask

  // RUN: REGPORT
  task automatic run_regport();
    logic [31:0] data;
    logic [31:0] value;
    bit completed;
    int writes;
    watchdog_cycles = 300000;
    start_up();
    setup_reset_traffic();
    traffic_mode = TRAFFIC_MIXED;

    // EVERY ADDRESS, READ WITH TRAFFIC RUNNING
    for (int a = 0; a < 256; a += 4) begin
      reg_read(8'(a), data);
      case (a)
        REG_ID: value = ID_VALUE;
        REG_CTRL: value = 32'h0;
        REG_STATUS: value = 32'h0000_2012;
        REG_WB_ERR_COUNT: value = 32'h0;
        default: value = 32'h0;
      endcase
      if (a == REG_BIST_FAIL || a == REG_BIST_FAIL_TOP)
        continue;
      if (a == REG_STATUS) begin
        // flush and BIST bits stay clear under traffic; the state is RUNNING
        if ((data & 32'hFFFF_FFBF) != value)
          fail($sformatf("STATUS reads 0x%08h under traffic, expected 0x%08h", data, value));
      end else if (data != value) begin
        fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", a, data, value));
      end
    end

    // WRITES TO READ-ONLY AND UNDEFINED ADDRESSES ARE IGNORED
    for (int a = 0; a < 256; a += 4) begin
      if (a == REG_CTRL)
        continue;
      reg_write_cmd(8'(a), random32());
    end
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after writes");
    reg_expect(REG_STATUS, 32'hFFFF_FFBF, 32'h0000_2012, "STATUS after writes");
    for (int a = 8'h18; a < 256; a += 4)
      reg_expect(8'(a), 32'hFFFF_FFFF, 32'h0, "write-back error records and undefined addresses after writes");

    // CTRL
    reg_write_cmd(REG_CTRL, 32'h0);
    reg_write_cmd(REG_CTRL, CMD_ON);
    reg_write_cmd(REG_CTRL, 32'hFFFF_FFE0);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reads 0");
    reg_expect(REG_STATUS, 32'hFFFF_FFBF, 32'h0000_2012, "ON and unused CTRL bits ignored while running");

    // BIST RESULTS AFTER RESET, UNALIGNED ADDRESSES, READ DATA HELD ACROSS A WRITE
    reg_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after reset");
    reg_expect(REG_BIST_FAIL_TOP, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL_TOP after reset");
    for (int a = 1; a < 16; a++)
      if (a % 4 != 0)
        reg_expect(8'(a), 32'hFFFF_FFFF, 32'h0, "unaligned address");
    reg_read(REG_ID, data);
    reg_transfer(1'b1, REG_CTRL, 32'h0, data, completed);
    if (!completed || data != ID_VALUE)
      fail($sformatf("reg_rdata during a write's acknowledge is 0x%08h, expected the last read (ID)", data));

    // CTRL WITH SEVERAL COMMAND BITS IS IGNORED
    traffic_mode = TRAFFIC_OFF;
    wait_quiet();
    wait_memory_idle();
    writes = int'(mem_total_writes);
    reg_write_cmd(REG_CTRL, CMD_FLUSH | CMD_QUIESCE);
    reg_write_cmd(REG_CTRL, CMD_OFF | CMD_ON);
    reg_write_cmd(REG_CTRL, CMD_QUIESCE | CMD_BIST);
    step(600);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_2012, "CTRL writes with several command bits are ignored");
    if (int'(mem_total_writes) != writes)
      fail("a CTRL write with FLUSH and QUIESCE set started a flush");
    back_to_running();
    traffic_mode = TRAFFIC_MIXED;

    // BACK-TO-BACK TRANSFERS
    for (int i = 0; i < 20; i++) begin
      reg_read(i % 2 ? REG_ID : REG_WB_ERR_COUNT, data);
      if (data != (i % 2 ? ID_VALUE : 32'h0))
        fail($sformatf("back-to-back read %0d returned 0x%08h", i, data));
    end
    traffic_mode = TRAFFIC_OFF;
    wait_quiet();
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_2012, "STATUS when idle");
    final_check("regport");
  endtask

  // RUN: BIST
  task automatic run_bist();
    logic [31:0] status;
    logic [35:0] lines [$];
    watchdog_cycles = 600000;
    start_up();
    setup_reset_traffic();
    traffic_mode = TRAFFIC_MIXED;
    step(300);

    // REFUSED UNDER TRAFFIC
    reg_write_cmd(REG_CTRL, CMD_BIST);
    read_status(status);
    if (!status[ST_BIST_REFUSE] || status[ST_BIST_BUSY] || status[3:0] != S_RUNNING)
      fail($sformatf("BIST start under traffic: STATUS 0x%08h, expected refused and running", status));
    step(300);
    traffic_mode = TRAFFIC_OFF;
    wait_quiet();

    // QUIESCE, PASSING BIST, NORMAL OPERATION
    bist_cycle(0);
    traffic_mode = TRAFFIC_MIXED;
    step(2000);
    traffic_mode = TRAFFIC_OFF;
    wait_quiet();

    // FAILING BISTS FROM A STUCK BIT IN EVERY DATA MACRO, THEN IN EVERY TAG MACRO
    bist_cycle(1);
    traffic_mode = TRAFFIC_MIXED;
    step(1000);
    traffic_mode = TRAFFIC_OFF;
    wait_quiet();
    bist_cycle(2);
    traffic_mode = TRAFFIC_MIXED;
    step(500);
    traffic_mode = TRAFFIC_OFF;
    wait_quiet();

    // FAILING BIST FROM A STUCK BIT IN EVERY TOP REGISTER FILE
    bist_cycle(3);
    traffic_mode = TRAFFIC_MIXED;
    step(500);
    traffic_mode = TRAFFIC_OFF;
    wait_quiet();

    // RAIL LOSS DURING BIST
    reg_write_cmd(REG_CTRL, CMD_QUIESCE);
    poll_state(S_QUIESCED, 50000, "QUIESCE before a rail loss in BIST", status);
    reg_write_cmd(REG_CTRL, CMD_BIST);
    read_status(status);
    if (status[3:0] != S_BIST)
      fail($sformatf("BIST start: STATUS 0x%08h", status));
    forbid("BIST lost its rail");
    rail_auto = 1'b0;
    @(negedge clk);
    rail_good = 1'b0;
    // With nothing outstanding the sequencer may pass through LOST to ISOLATED before the first read.
    step(20);
    read_status(status);
    if (!(status[3:0] inside {S_LOST, S_ISOLATED}))
      fail($sformatf("rail loss during BIST: STATUS 0x%08h, expected LOST or ISOLATED", status));
    if (status[ST_BIST_DONE] || status[ST_BIST_BUSY] || !status[ST_LOSS_SEEN])
      fail($sformatf("rail loss during BIST: STATUS 0x%08h, expected BIST aborted, not done, loss seen", status));
    step(200);
    resync_on_accept = 1'b1;
    allow();
    rail_auto = 1'b1;
    wait_ready(10000);
    read_status(status);
    if (status[ST_BIST_DONE])
      fail($sformatf("BIST done bit set after an aborted BIST (0x%08h)", status));
    traffic_mode = TRAFFIC_MIXED;
    step(1000);
    final_check("bist");
  endtask

  // fault 0 none, 1 a stuck bit in every data macro, 2 a stuck bit in every tag macro, 3 in every top register file
  task automatic bist_cycle(int fault);
    logic [31:0] status;
    longint start;
    void'(send(OP_READ, rec_of(warm_lines[0][0], 0), '0));
    reg_write_cmd(REG_CTRL, CMD_QUIESCE);
    poll_state(S_QUIESCED, 50000, "QUIESCE", status);
    forbid("the sequencer is quiesced");
    if (status[ST_BIST_REFUSE] != (fault == 0))
      fail($sformatf("quiesced: BIST refused bit %0d (STATUS 0x%08h)", status[ST_BIST_REFUSE], status));
    if (mem_reads_outstanding != 0 || mem_writes_outstanding != 0)
      fail("quiesced with AXI transactions outstanding");
    void'(compare_dram("quiesced"));
    stuck_address = 8'h5A;
    stuck_bit = fault == 1 ? 77 : 19;
    data_stuck_armed = fault == 1;
    tag_stuck_armed = fault == 2;
    regfile_stuck_armed = fault == 3;
    reg_write_cmd(REG_CTRL, CMD_BIST);
    start = cycle;
    read_status(status);
    if (status[3:0] != S_BIST || !status[ST_BIST_BUSY] || status[ST_BIST_REFUSE])
      fail($sformatf("BIST start when quiesced: STATUS 0x%08h, expected BIST state and busy", status));
    allow();
    forbid("BIST is running");
    forever begin
      read_status(status);
      if (!status[ST_BIST_BUSY])
        break;
      if (cycle - start > 400000) begin
        fail("BIST did not finish");
        break;
      end
    end
    data_stuck_armed = 1'b0;
    tag_stuck_armed = 1'b0;
    regfile_stuck_armed = 1'b0;
    allow();
    wait_ready(2000);
    poll_state(S_RUNNING, 2000, "after BIST", status);
    if (!status[ST_BIST_DONE] || status[ST_BIST_REFUSE] || status[ST_BIST_BUSY])
      fail($sformatf("after BIST: STATUS 0x%08h, expected done, not refused, not busy", status));
    reg_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, fault == 1 ? 32'h0F0F_0F0F : fault == 2 ? 32'hF0F0_F0F0 : 32'h0, "BIST_FAIL");
    reg_expect(REG_BIST_FAIL_TOP, 32'hFFFF_FFFF, fault == 3 ? 32'h0000_000F : 32'h0, "BIST_FAIL_TOP");
    $display("BIST took about %0d cycles", cycle - start);
  endtask

  // A dirty line whose write-back is answered with an error; operations that miss on it get memory error.
  task automatic make_failed_line(input int slice, input int set, output logic [35:0] line);
    int errors_before;
    line = fresh_line(slice, set);
    void'(send(OP_SET_FWD, rec_of(line, 1), random32()));
    void'(send(OP_SET_STATE, rec_of(line, 2), random32()));
    wait_quiet();
    wr_error_resp = 2'b10;
    wr_error_count[line] = 1;
    errors_before = int'(mem_total_write_errors);
    evict(line, aw_count(line), "write-back error");
    wait_quiet();
    wait_memory_idle();
    if (int'(mem_total_write_errors) != errors_before + 1)
      fail("the failing write-back was not answered");
    line_mode[line] = LINE_MEMERR;
  endtask

  // Brings the sequencer back to RUNNING after a case that may have left it elsewhere.
  task automatic back_to_running();
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[3:0] == S_RUNNING)
        break;
      if (status[3:0] inside {S_OFF, S_QUIESCED, S_FLUSH_ERROR})
        reg_write_cmd(REG_CTRL, CMD_ON);
      else
        step(200);
      if (cycle - start > 40000) begin
        fail($sformatf("cannot return to RUNNING (STATUS 0x%08h)", status));
        break;
      end
    end
    wait_ready();
  endtask

  task automatic check_line_in_dram(logic [35:0] line, string what);
    for (int r = 0; r < 4; r++)
      if (dram_record(rec_of(line, r)) != ref_record(rec_of(line, r)))
        fail($sformatf("%s: line 0x%09h record %0d is 0x%08h in DRAM, expected 0x%08h", what, line, r,
                       dram_record(rec_of(line, r)), ref_record(rec_of(line, r))));
  endtask

  task automatic expect_error_records(logic [31:0] count, string what);
    reg_expect(REG_WB_ERR_COUNT, 32'hFFFF_FFFF, count, $sformatf("WB_ERR_COUNT %s", what));
    if (count == 0)
      for (int a = 0; a < 4; a++) begin
        reg_expect(REG_WB_ERR_ADDR + 8'(8 * a), 32'hFFFF_FFFF, 32'h0, $sformatf("WB_ERR_ADDR_LO of slice %0d %s", a, what));
        reg_expect(REG_WB_ERR_ADDR + 8'(8 * a + 4), 32'hFFFF_FFFF, 32'h0, $sformatf("WB_ERR_ADDR_HI of slice %0d %s", a, what));
      end
  endtask

  // Write-back slots that fail while their line is still cached, all in slice 3, whose error count is not judged.
  task automatic failed_slot_cases();
    logic [35:0] line;
    logic [35:0] clean_line;
    logic [35:0] set_lines [$];
    logic [6:0]  first_id;
    logic [6:0]  clean_id;
    logic [31:0] counts;
    logic [31:0] status;
    longint took;
    longint accepted_before;
    int ticket;
    int waited;
    int answered_before;
    int answered;
    longint start;

    // A CACHED LINE IN A FAILED SLOT IS HIT, THEN ITS NEXT WRITE-BACK TAKES THE SLOT OVER
    line = fresh_line(3, 100);
    void'(send(OP_SET_FWD, rec_of(line, 0), random32()));
    wait_quiet();
    wr_error_count[line] = 1;
    run_flush("flush whose write-back of a cached line fails", 1, 20000, took);
    wait_memory_idle();
    if (aw_count(line) != 1)
      fail($sformatf("flush wrote the dirty line %0d times, expected once", aw_count(line)));
    first_id = mem_last_awid[line];
    void'(send(OP_READ, rec_of(line, 0), '0));
    void'(send(OP_SET_BWD, rec_of(line, 2), random32()));
    wait_quiet();
    evict(line, 1, "eviction of a cached line in a failed slot");
    wait_quiet();
    wait_memory_idle();
    check_line_in_dram(line, "after the newer write-back replaced the failed one");
    if (mem_last_awid[line] != first_id)
      fail($sformatf("newer write-back of line 0x%09h used AWID 0x%02h, expected the failed slot's 0x%02h",
                     line, mem_last_awid[line], first_id));
    void'(send(OP_READ, rec_of(line, 2), '0));
    wait_quiet();

    // CLEAN EVICTION OF A CACHED LINE IN A FAILED SLOT
    // The line leaves its way without a write, and the next dirty line in that way must still get a slot and an
    // address of its own.
    line = fresh_line(3, 101);
    void'(send(OP_SET_STATE, rec_of(line, 1), random32()));
    wait_quiet();
    wr_error_count[line] = 1;
    run_flush("flush whose write-back of a second cached line fails", 1, 20000, took);
    wait_memory_idle();
    clean_line = line;
    clean_id = mem_last_awid[line];
    // three misses fill the empty ways, and four more evict every way once
    for (int k = 0; k < 7; k++) begin
      set_lines.push_back(fresh_line(3, 101));
      ticket = send(OP_READ, rec_of(set_lines[k], k % 4), '0);
      wait_ticket(ticket);
    end
    line_mode[line] = LINE_MEMERR;
    void'(send(OP_READ, rec_of(line, 1), '0));
    wait_quiet();
    for (int k = 3; k < 7; k++)
      void'(send(OP_SET_FWD, rec_of(set_lines[k], k % 4), random32()));
    wait_quiet();
    for (int k = 0; k < 4; k++) begin
      ticket = send(OP_READ, rec_of(fresh_line(3, 101), 0), '0);
      wait_ticket(ticket);
    end
    wait_memory_idle();
    if (aw_count(line) != 1)
      fail($sformatf("line 0x%09h in a failed slot was written %0d times after its clean eviction, expected once in all",
                     line, aw_count(line)));
    for (int k = 3; k < 7; k++) begin
      if (aw_count(set_lines[k]) != 1)
        fail($sformatf("dirty line 0x%09h written back %0d times after four misses in its set, expected once",
                       set_lines[k], aw_count(set_lines[k])));
      check_line_in_dram(set_lines[k], "dirty line in the way of a failed line");
    end

    // A MISS WAITING FOR A WRITE-BACK THAT FAILS
    // The write response is held and let go 0 to 5 cycles after the miss is accepted, so that it reaches the
    // slice before, in and after the cycle that allocates the miss.
    for (int k = 0; k < 6; k++) begin
      line = fresh_line(3, 102 + k);
      void'(send(OP_SET_FWD, rec_of(line, 3), random32()));
      wait_quiet();
      wr_error_count[line] = 1;
      wr_hold[line] = 1'b1;
      evict(line, 0, "write-back held for a waiting miss");
      line_mode[line] = LINE_MEMERR;
      accepted_before = accepted_total;
      void'(send(OP_READ, rec_of(line, 3), '0));
      void'(send(OP_SET_BWD, rec_of(line, 0), random32()));
      waited = 0;
      while (accepted_total == accepted_before && waited < 1000) begin
        step(1);
        waited++;
      end
      if (accepted_total == accepted_before)
        fail($sformatf("miss on line 0x%09h not accepted within 1000 cycles", line));
      step(k);
      wr_hold.delete(line);
      wait_quiet();
      wait_memory_idle();
      if (mem_read_count[line] != 1)
        fail($sformatf("line 0x%09h read %0d times, expected no read after the write it waited for failed",
                       line, mem_read_count[line]));
    end

    // THE WAITING MISS IN EACH HIGHER ENTRY
    // Slow misses in other sets hold the lower pending entries, so that the miss that waits for the failing
    // write takes entry e, while its neighbours wait for their fills.
    for (int e = 1; e < PENDING_ENTRIES; e++) begin
      logic [35:0] slow [$];
      line = fresh_line(3, 180 + e);
      void'(send(OP_SET_FWD, rec_of(line, 1), random32()));
      wait_quiet();
      wr_error_count[line] = 1;
      wr_hold[line] = 1'b1;
      evict(line, 0, "write-back held for a miss in a higher entry");
      line_mode[line] = LINE_MEMERR;
      for (int k = 0; k < e; k++) begin
        slow.push_back(fresh_line(3, 184 + k));
        rd_extra_delay[slow[k]] = 300;
        void'(send(OP_SET_BWD, rec_of(slow[k], 2), random32()));
      end
      step(20);
      void'(send(OP_READ, rec_of(line, 0), '0));
      void'(send(OP_SET_STATE, rec_of(line, 3), random32()));
      step(30);
      wr_hold.delete(line);
      wait_quiet();
      wait_memory_idle();
      foreach (slow[k])
        rd_extra_delay.delete(slow[k]);
      if (mem_read_count[line] != 1)
        fail($sformatf("line 0x%09h read %0d times, expected no read after the write it waited for in entry %0d failed",
                       line, mem_read_count[line], e));
    end

    // A WRITE-BACK STALLED BEHIND A WRITE THAT FAILS
    // The flush's write of the line is held while a hit dirties the line again and a miss evicts it. The
    // eviction waits in issue, and the error then hands the failed slot and its AWID to the newer data.
    line = fresh_line(3, 110);
    void'(send(OP_SET_FWD, rec_of(line, 0), random32()));
    wait_quiet();
    reg_read(REG_WB_ERR_COUNT, counts);
    wr_error_count[line] = 1;
    wr_hold[line] = 1'b1;
    reg_write_cmd(REG_CTRL, CMD_FLUSH);
    waited = 0;
    while (aw_count(line) == 0 && waited < 5000) begin
      step(1);
      waited++;
    end
    if (aw_count(line) == 0)
      fail($sformatf("flush did not write back line 0x%09h", line));
    first_id = mem_last_awid[line];
    void'(send(OP_SET_BWD, rec_of(line, 2), random32()));
    wait_quiet();
    for (int k = 0; k < WAYS; k++)
      void'(send(OP_READ, rec_of(fresh_line(3, 110), k), '0));
    step(300);
    if (aw_count(line) != 1)
      fail($sformatf("line 0x%09h written %0d times while its first write was unanswered", line, aw_count(line)));
    wr_hold.delete(line);
    wait_quiet();
    wait_memory_idle();
    read_status(status);
    if (status[ST_FLUSH_BUSY] || !status[ST_FLUSH_ERR])
      fail($sformatf("flush whose marked write failed under a stalled write-back: STATUS 0x%08h, expected done with error", status));
    if (aw_count(line) != 2 || mem_last_awid[line] != first_id)
      fail($sformatf("line 0x%09h: %0d writes, last AWID 0x%02h, expected 2 writes in slot 0x%02h", line, aw_count(line),
                     mem_last_awid[line], first_id));
    check_line_in_dram(line, "after the stalled write-back took over the failed slot");
    if (counts[31:24] != 8'hFF)
      reg_expect(REG_WB_ERR_COUNT, 32'hFF00_0000, {counts[31:24] + 8'd1, 24'd0}, "slice 3 error count after the failed write");
    run_flush("flush after the stalled write-back", 0, 20000, took);
    wait_memory_idle();
    if (aw_count(line) != 2)
      fail($sformatf("line 0x%09h written again by a later flush", line));
    void'(send(OP_READ, rec_of(line, 2), '0));
    wait_quiet();

    // A FLUSH RETRY AHEAD OF THE WALK'S NEWER DATA
    // A line in a failed slot is dirtied again by a hit. The next flush retries the old data first, and the walk
    // must write the new data only after the retry's response, which is held until the walk has long reached the
    // line. The new data's write is then delayed, and the flush must stay busy until it is answered. In the
    // second round the retry fails, the new data reuses the slot, and the flush ends with error.
    for (int round = 0; round < 2; round++) begin
      line = fresh_line(3, 240 + round);
      void'(send(OP_SET_FWD, rec_of(line, 0), random32()));
      wait_quiet();
      wr_error_count[line] = 1;
      run_flush("flush that leaves the line in a failed slot", 1, 20000, took);
      wait_memory_idle();
      first_id = mem_last_awid[line];
      void'(send(OP_SET_FWD, rec_of(line, 0), random32()));
      wait_quiet();
      wr_error_count[line] = round;
      wr_hold[line] = 1'b1;
      answered_before = mem_write_count.exists(line) ? mem_write_count[line] : 0;
      reg_write_cmd(REG_CTRL, CMD_FLUSH);
      waited = 0;
      while (aw_count(line) < 2 && waited < 5000) begin
        step(1);
        waited++;
      end
      step(700);
      if (aw_count(line) != 2)
        fail($sformatf("line 0x%09h: %0d writes before the retry was answered, expected the failed write and the retry",
                       line, aw_count(line)));
      wr_extra_delay_once[line] = 300;
      wr_hold.delete(line);
      start = cycle;
      forever begin
        read_status(status);
        if (!status[ST_FLUSH_BUSY] || cycle - start > 20000)
          break;
      end
      answered = mem_write_count.exists(line) ? mem_write_count[line] : 0;
      if (status[ST_FLUSH_BUSY])
        fail("flush with a retry and newer data still busy after 20000 cycles");
      if (answered != answered_before + (round == 0 ? 2 : 1))
        fail($sformatf("flush of line 0x%09h ended with %0d good writes answered, expected %0d", line,
                       answered - answered_before, round == 0 ? 2 : 1));
      if (int'(status[ST_FLUSH_ERR]) != round)
        fail($sformatf("flush with the retry %s: STATUS 0x%08h", round == 0 ? "answered OKAY" : "failing", status));
      if (aw_count(line) != 3 || (round == 1 && mem_last_awid[line] != first_id))
        fail($sformatf("line 0x%09h: %0d writes, last AWID 0x%02h, expected 3 writes%s", line, aw_count(line),
                       mem_last_awid[line], round == 1 ? " with the newer data in the failed slot" : ""));
      wait_memory_idle();
      check_line_in_dram(line, "after a retry and the walk's newer write");
    end

    // REPAIR
    run_flush("flush with good retries after the failed-slot cases", 0, 20000, took);
    wait_memory_idle();
    foreach (line_mode[failed])
      check_line_in_dram(failed, "after the good retries");
    if (mem_last_awid[clean_line] != clean_id)
      fail($sformatf("retry of line 0x%09h used AWID 0x%02h, expected its failed slot's 0x%02h", clean_line,
                     mem_last_awid[clean_line], clean_id));
    line_mode.delete();
    void'(send(OP_READ, rec_of(line, 0), '0));
    wait_quiet();
  endtask

  // The error records live in the slices, so they read 0 while the clamps are on, and the slice reset of the
  // next on sequence clears them.
  task automatic isolated_error_records();
    logic [35:0] lines [$];
    logic [35:0] line;
    logic [39:0] byte_address;
    logic [31:0] status;

    // UNREQUESTED RAIL LOSS
    wait_quiet();
    wait_memory_idle();
    expect_error_records(32'hFFFF_FFFF, "before the rail loss");
    rail_auto = 1'b0;
    @(negedge clk);
    rail_good = 1'b0;
    forbid("rail_good was lost with error records in every slice");
    step(40);
    read_status(status);
    if (!(status[3:0] inside {S_LOST, S_ISOLATED}) || !status[ST_ISO])
      fail($sformatf("rail loss with nothing outstanding: STATUS 0x%08h, expected LOST or ISOLATED, clamped", status));
    expect_error_records(32'h0, "while rail_good is low");
    resync_on_accept = 1'b1;
    allow();
    rail_auto = 1'b1;
    wait_ready(10000);
    expect_error_records(32'h0, "after the on sequence that follows a rail loss");

    // OFF FROM THE FLUSH ERROR STATE
    for (int s = 0; s < 4; s++) begin
      make_failed_line(s, 120 + s, line);
      lines.push_back(line);
    end
    wait_memory_idle();
    reg_expect(REG_WB_ERR_COUNT, 32'hFFFF_FFFF, 32'h0101_0101, "one failed write-back in every slice");
    for (int s = 0; s < 4; s++) begin
      byte_address = line_byte_address(lines[s]);
      reg_expect(REG_WB_ERR_ADDR + 8'(8 * s), 32'hFFFF_FFFF, byte_address[31:0], $sformatf("WB_ERR_ADDR_LO of slice %0d", s));
      reg_expect(REG_WB_ERR_ADDR + 8'(8 * s + 4), 32'hFFFF_FFFF, {1'b1, 23'd0, byte_address[39:32]},
                 $sformatf("WB_ERR_ADDR_HI of slice %0d", s));
    end
    wr_error_count[lines[0]] = 1;
    reg_write_cmd(REG_CTRL, CMD_OFF);
    poll_state(S_FLUSH_ERROR, 20000, "OFF with a failing retry in slice 0", status);
    reg_write_cmd(REG_CTRL, CMD_OFF);
    poll_state(S_OFF, 40000, "OFF from the flush error state", status);
    if (!status[ST_ISO] || status[ST_FLUSH_ERR] || status[ST_STOP_ERR] || !rail_off_req)
      fail($sformatf("OFF from the flush error state: STATUS 0x%08h rail_off_req %0d", status, rail_off_req));
    line_mode.delete();
    void'(compare_dram("off after a flush error"));
    expect_error_records(32'h0, "while off");
    reg_write_cmd(REG_CTRL, CMD_ON);
    poll_state(S_RUNNING, 20000, "ON after OFF from the flush error state", status);
    wait_ready();
    expect_error_records(32'h0, "after the on sequence");
  endtask

  // RUN: ERRORS
  task automatic run_errors();
    logic [35:0] line;
    logic [35:0] victim;
    logic [37:0] addr;
    logic [31:0] status;
    logic [31:0] bad;
    logic [39:0] byte_address;
    longint took;
    int ticket;
    int writes;
    int memerr_count;
    bit dirty;
    logic [35:0] failed_lines [$];
    watchdog_cycles = 400000;
    start_up();

    // SLOT CASES IN SLICE 0
    // The slice reset of the on sequence after rst_n then clears the error counts and records that they leave.
    clean_way_cases();
    slot_reuse_cases();
    failed_retry_cases();
    fill_error_entries();
    final_check("slot cases");
    pulse_rst(10);
    wait_ready();

    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 4; k++)
        warm_lines[s].push_back(fresh_line(s, 220 + k));
    for (int s = 0; s < 4; s++)
      warm(warm_lines[s]);

    // UNDEFINED OPCODES ON HITS AND MISSES
    for (int op = 8; op < 16; op++) begin
      void'(send(4'(op), rec_of(warm_lines[op % 4][1], op % 4), random32()));
      void'(send(4'(op), rec_of(fresh_line(op % 4, op), op % 4), random32()));
    end
    wait_quiet();

    // ERROR ON A FILL
    for (int k = 0; k < 2; k++) begin
      line = fresh_line(k + 1, 33);
      rd_error_resp = k ? 2'b11 : 2'b10;
      rd_error_count[line] = 1;
      line_mode[line] = LINE_MEMERR;
      void'(send(OP_READ, rec_of(line, 0), '0));
      void'(send(OP_SET_FWD, rec_of(line, 1), random32()));
      void'(send(OP_CAS_STATE, rec_of(line, 0), random32()));
      wait_quiet();
      line_mode.delete(line);
      void'(send(OP_READ, rec_of(line, 1), '0));
      void'(send(OP_SET_BWD, rec_of(line, 2), random32()));
      wait_quiet();
    end

    // RECORD PARITY ERROR IN DRAM
    line = fresh_line(1, 61);
    for (int r = 0; r < 4; r += 2) begin
      bad = dram_record(rec_of(line, r)) ^ 32'h0000_0020;
      dram_set_record(rec_of(line, r), bad);
    end
    addr = rec_of(line, 0);
    void'(send(OP_READ, addr, '0));
    void'(send(OP_SET_FWD, addr, random32()));
    void'(send(OP_CAS_FWD, addr, {8'h0, ref_record(addr) & 32'hFFF, 12'h123}));
    void'(send(OP_SET_STATE, addr, random32()));
    void'(send(4'd9, addr, random32()));
    void'(send(OP_WRITE, addr, random32()));
    void'(send(OP_READ, addr, '0));
    void'(send(OP_CAS_STATE, rec_of(line, 2), random32()));
    void'(send(OP_READ, rec_of(line, 1), '0));
    wait_quiet();
    void'(send(OP_SET_BWD, rec_of(line, 2), random32()));
    void'(send(OP_WRITE, rec_of(line, 2), random32()));
    void'(send(OP_SET_BWD, rec_of(line, 2), random32()));
    wait_quiet();

    // MEMORY ERROR OVER PARITY ERROR
    line = fresh_line(2, 62);
    dram_set_record(rec_of(line, 3), dram_record(rec_of(line, 3)) ^ 32'h0100_0000);
    rd_error_resp = 2'b10;
    rd_error_count[line] = 1;
    line_mode[line] = LINE_MEMERR;
    void'(send(OP_READ, rec_of(line, 3), '0));
    wait_quiet();
    line_mode.delete(line);
    void'(send(OP_READ, rec_of(line, 3), '0));
    wait_quiet();

    // ERROR ON A WRITE-BACK
    make_failed_line(3, 68, line);
    void'(send(OP_READ, rec_of(line, 1), '0));
    void'(send(OP_SET_BWD, rec_of(line, 0), random32()));
    wait_quiet();
    byte_address = line_byte_address(line);
    reg_expect(REG_WB_ERR_COUNT, 32'hFFFF_FFFF, 32'h0100_0000, "write-back error count after one failed write");
    reg_expect(REG_WB_ERR_ADDR + 8'd24, 32'hFFFF_FFFF, byte_address[31:0], "WB_ERR_ADDR_LO of slice 3");
    reg_expect(REG_WB_ERR_ADDR + 8'd28, 32'h8000_00FF, {1'b1, 23'd0, byte_address[39:32]}, "WB_ERR_ADDR_HI of slice 3");
    reg_expect(REG_WB_ERR_ADDR + 8'd4, 32'h8000_0000, 32'h0, "WB_ERR_ADDR_HI of slice 0");

    // FLUSH RETRIES THE FAILED SLOT AND ENDS WITH ERROR
    wr_error_count[line] = 1;
    writes = aw_count(line);
    run_flush("flush with a failing retry", 1, 20000, took);
    if (aw_count(line) != writes + 1)
      fail($sformatf("flush retried the failed write-back %0d times, expected once", aw_count(line) - writes));
    if (mode_of(line) == LINE_MEMERR && dram_record(rec_of(line, 1)) == ref_record(rec_of(line, 1)))
      line_mode.delete(line);
    void'(send(OP_READ, rec_of(line, 2), '0));
    wait_quiet();
    reg_expect(REG_STATUS, 32'h0000_00FF, 32'h0000_0092, "flush error bit stays set until the next command");

    // OFF STOPPED BY THE FLUSH ERROR, THEN QUIESCE RETRYING, THEN ON
    // Every subcase makes a failed slot of its own, so that one wrong outcome does not hide the next.
    make_failed_line(3, 69, line);
    wr_error_count[line] = 1;
    reg_write_cmd(REG_CTRL, CMD_OFF);
    poll_state(S_FLUSH_ERROR, 20000, "OFF with a failing retry", status);
    if (!status[ST_STOP_ERR] || !status[ST_RAIL_GOOD] || status[ST_ISO] || rail_off_req)
      fail($sformatf("flush error during OFF: STATUS 0x%08h rail_off_req %0d", status, rail_off_req));
    back_to_running();
    make_failed_line(3, 70, line);
    wr_error_count[line] = 1;
    reg_write_cmd(REG_CTRL, CMD_OFF);
    poll_state(S_FLUSH_ERROR, 20000, "second OFF with a failing retry", status);
    wr_error_count[line] = 1;
    writes = aw_count(line);
    reg_write_cmd(REG_CTRL, CMD_QUIESCE);
    step(300);
    wait_memory_idle();
    poll_state(S_FLUSH_ERROR, 20000, "QUIESCE retrying from the flush error state", status);
    if (aw_count(line) != writes + 1)
      fail($sformatf("QUIESCE in the flush error state retried the failed write-back %0d times, expected once", aw_count(line) - writes));
    if (!status[ST_STOP_ERR] || !status[ST_FLUSH_ERR])
      fail($sformatf("QUIESCE stopped by a flush error: STATUS 0x%08h, expected bits 7 and 11", status));
    reg_write_cmd(REG_CTRL, CMD_ON);
    poll_state(S_RUNNING, 2000, "ON after a flush error", status);
    if (status[ST_STOP_ERR])
      fail($sformatf("STATUS bit 11 still set after ON (0x%08h)", status));
    if (!status[ST_FLUSH_ERR])
      fail($sformatf("STATUS bit 7 cleared by ON (0x%08h), expected it until the next FLUSH, OFF or QUIESCE", status));
    back_to_running();
    wr_error_count.delete();

    // A GOOD RETRY REPAIRS EVERY FAILED LINE
    run_flush("flush with a good retry", 0, 20000, took);
    wait_memory_idle();
    foreach (line_mode[failed])
      for (int r = 0; r < 4; r++)
        if (dram_record(rec_of(failed, r)) != ref_record(rec_of(failed, r)))
          fail($sformatf("line 0x%09h record %0d: DRAM 0x%08h after the good retry, expected 0x%08h",
                         failed, r, dram_record(rec_of(failed, r)), ref_record(rec_of(failed, r))));
    line_mode.delete();
    void'(send(OP_READ, rec_of(line, 1), '0));
    void'(send(OP_CAS_FWD, rec_of(line, 1), {8'h0, ref_record(rec_of(line, 1)) & 32'hFFF, 12'h777}));
    wait_quiet();

    failed_slot_cases();

    // EVERY WRITE-BACK SLOT FAILED
    // Sixteen dirty lines of every slice fail their write-backs. A miss whose victim is dirty then finds no slot
    // and is answered memory error; which miss meets the dirty victim is the replacement order's choice.
    failed_lines.delete();
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < WB_SLOTS; k++) begin
        line = fresh_line(s, 160 + k);
        failed_lines.push_back(line);
        void'(send(OP_SET_STATE, rec_of(line, k % 4), random32()));
      end
    wait_quiet();
    // The misses that evict a failing line are dirty, and so is the line that takes its way. Further dirty
    // misses then evict that line too while the slot is failed: it takes a slot of its own, or is answered
    // memory error once every slot has failed, and the failed line keeps its slot until the flush below.
    foreach (failed_lines[k]) begin
      wr_error_count[failed_lines[k]] = 1;
      for (int i = 0; i < 8 && aw_count(failed_lines[k]) == 0; i++) begin
        ticket = send(OP_SET_FWD, rec_of(fresh_line(k / WB_SLOTS, 160 + k % WB_SLOTS), i % 4), random32());
        wait_ticket(ticket);
      end
      wait_memory_idle();
      if (aw_count(failed_lines[k]) == 0)
        fail($sformatf("line 0x%09h was not written back after 8 dirty misses in its set", failed_lines[k]));
      line_mode[failed_lines[k]] = LINE_MEMERR;
      for (int i = 0; i < 6; i++) begin
        victim = fresh_line(k / WB_SLOTS, 160 + k % WB_SLOTS);
        if (k % WB_SLOTS == WB_SLOTS - 1) begin
          line_mode[victim] = LINE_EITHER;
          void'(send(OP_READ, rec_of(victim, i % 4), '0));
        end else begin
          void'(send(OP_SET_FWD, rec_of(victim, i % 4), random32()));
        end
      end
      wait_quiet();
    end
    wait_quiet();
    wait_memory_idle();
    reg_expect(REG_WB_ERR_COUNT, 32'h00FF_FFFF, {8'(WB_SLOTS), 8'(WB_SLOTS), 8'(WB_SLOTS)},
               "write-back error counts of slices 0 to 2 with every slot failed");
    byte_address = line_byte_address(failed_lines[0]);
    reg_expect(REG_WB_ERR_ADDR, 32'hFFFF_FFFF, byte_address[31:0], "WB_ERR_ADDR_LO of slice 0 names the first failure");
    line = fresh_line(0, 190);
    void'(send(OP_SET_FWD, rec_of(line, 0), random32()));
    wait_quiet();
    memerr_count = 0;
    for (int k = 0; k < 8; k++) begin
      victim = fresh_line(0, 190);
      line_mode[victim] = LINE_EITHER;
      ticket = send(OP_READ, rec_of(victim, 1), '0);
      wait_ticket(ticket);
      if (ticket_answer[ticket][57:56] == ST_MEM_ERR)
        memerr_count++;
    end
    if (memerr_count == 0)
      fail("every write-back slot failed: no miss with a dirty victim was answered memory error");
    void'(send(OP_READ, rec_of(failed_lines[3], 0), '0));
    wait_quiet();

    // ERROR COUNTS SATURATE
    // Fifteen flushes whose retries all fail add 16 errors each to every slice.
    foreach (failed_lines[k])
      wr_error_count[failed_lines[k]] = 15;
    for (int i = 0; i < 15; i++) begin
      run_flush("flush with every retry failing", 1, 40000, took);
      wait_memory_idle();
      if (i == 0)
        reg_expect(REG_WB_ERR_COUNT, 32'h00FF_FFFF, {8'(2 * WB_SLOTS), 8'(2 * WB_SLOTS), 8'(2 * WB_SLOTS)},
                   "write-back error counts after one flush of failing retries");
    end
    reg_expect(REG_WB_ERR_COUNT, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "write-back error counts saturated at 255");
    run_flush("flush retrying every slot", 0, 40000, took);
    wait_memory_idle();
    foreach (failed_lines[k]) begin
      line_mode.delete(failed_lines[k]);
      for (int r = 0; r < 4; r++)
        if (dram_record(rec_of(failed_lines[k], r)) != ref_record(rec_of(failed_lines[k], r)))
          fail($sformatf("line 0x%09h record %0d: DRAM 0x%08h after retrying every slot, expected 0x%08h", failed_lines[k], r,
                         dram_record(rec_of(failed_lines[k], r)), ref_record(rec_of(failed_lines[k], r))));
    end
    line_mode.delete();
    void'(send(OP_READ, rec_of(failed_lines[5], 1), '0));
    void'(send(OP_READ, rec_of(line, 0), '0));
    wait_quiet();

    isolated_error_records();

    // TAG PARITY ERROR
    line = fresh_line(2, 77);
    tag_fault_value = line[35:10];
    tag_fault_bit = 5;
    tag_fault_hits = 0;
    tag_fault_armed = 1'b1;
    line_mode[line] = LINE_EITHER;
    ticket = send(OP_SET_FWD, rec_of(line, 0), random32());
    wait_quiet();
    tag_fault_armed = 1'b0;
    dirty = ticket_answer[ticket][57:56] == ST_DONE;
    if (tag_fault_hits == 0)
      fail($sformatf("tag parity case: tag word of tag 0x%07h written %0d times with the fault", line[35:10], tag_fault_hits));
    line_mode[line] = LINE_MEMERR;
    victim = fresh_line(2, 77);
    line_mode[victim] = LINE_MEMERR;
    void'(send(OP_READ, rec_of(line, 1), '0));
    void'(send(OP_SET_FWD, rec_of(line, 2), random32()));
    void'(send(OP_READ, rec_of(victim, 0), '0));
    void'(send(OP_SET_FWD, rec_of(victim, 0), random32()));
    void'(send(OP_READ, rec_of(fresh_line(2, 78), 0), '0));
    wait_quiet();
    // A line dirtied by its own replay must be skipped by the flush, which then ends with error. A clean way
    // with a bad tag gives the flush nothing to skip, so its error bit is not judged here.
    if (dirty) begin
      run_flush("flush meeting a dirty way with a tag parity error", 1, 20000, took);
      if (aw_count(line) != 0)
        fail("a way with bad tag parity was written back");
    end else begin
      $display("note: the replay after the fill answered memory error; the flush error is not judged");
      run_flush("flush meeting a clean way with a tag parity error", 2, 20000, took);
    end
    void'(send(OP_READ, rec_of(victim, 0), '0));
    wait_quiet();
    pulse_rst(10);
    wait_ready();
    line_mode.delete();
    void'(send(OP_READ, rec_of(line, 1), '0));
    void'(send(OP_SET_FWD, rec_of(victim, 0), random32()));
    wait_quiet();
    final_check("errors");
  endtask

  // SLOT CASES
  // The cases stay in slice 0, because the slice's own sign-off mutates that instance alone.

  // A way that a flush walk or an eviction left clean must never be written back again.
  task automatic clean_way_cases();
    logic [35:0] walked [$];
    logic [35:0] evicted [$];
    logic [35:0] line;
    longint took;
    int ticket;

    // CLEANED BY THE WALK
    for (int w = 0; w < WAYS; w++) begin
      walked.push_back(fresh_line(0, 60));
      ticket = send(OP_SET_FWD, rec_of(walked[w], w), random32());
      wait_ticket(ticket);
    end
    run_flush("flush of four dirty ways", 0, 20000, took);
    wait_memory_idle();
    run_flush("second flush with every way clean", 0, 20000, took);
    wait_memory_idle();
    foreach (walked[w])
      if (aw_count(walked[w]) != 1)
        fail($sformatf("way %0d of a set, dirty before two flushes, was written back %0d times, expected once",
                       w, aw_count(walked[w])));

    // CLEANED BY AN EVICTION
    // Hits in the way order 1, 0, 2, 3 make way 1 the pseudo-LRU victim, and a READ miss then takes that way
    // clean. The flush must write the three dirty ways and not the line read into way 1.
    for (int w = 0; w < WAYS; w++) begin
      evicted.push_back(fresh_line(0, 61));
      ticket = send(OP_SET_FWD, rec_of(evicted[w], w), random32());
      wait_ticket(ticket);
    end
    foreach (evicted[i])
      void'(send(OP_READ, rec_of(evicted[i == 0 ? 1 : (i == 1 ? 0 : i)], 0), '0));
    wait_quiet();
    line = fresh_line(0, 61);
    ticket = send(OP_READ, rec_of(line, 3), '0);
    wait_ticket(ticket);
    wait_memory_idle();
    if (aw_count(evicted[1]) != 1)
      fail($sformatf("miss after hits in the way order 1, 0, 2, 3: way 1 written back %0d times, expected once",
                     aw_count(evicted[1])));
    run_flush("flush after a clean fill into way 1", 0, 20000, took);
    wait_memory_idle();
    if (aw_count(line) != 0)
      fail($sformatf("line 0x%09h, read into a way that its eviction cleaned, was written back %0d times",
                     line, aw_count(line)));
    foreach (evicted[w])
      if (aw_count(evicted[w]) != 1)
        fail($sformatf("dirty way %0d written back %0d times by the eviction and the flush, expected once",
                       w, aw_count(evicted[w])));
  endtask

  // Sixteen cached lines fail their flush write-backs and hold every slot. Each line is then dirtied again and
  // evicted, and its newer data must reuse the line's own failed slot and AWID.
  task automatic slot_reuse_cases();
    logic [35:0] held [WB_SLOTS][WAYS];
    logic [6:0]  first_id [WB_SLOTS];
    logic [WB_SLOTS-1:0] slots_used;
    logic [35:0] line;
    logic [31:0] counts;
    longint took;

    // FOUR WAYS IN SIXTEEN SETS, DIRTY IN WAY 0
    for (int w = 0; w < WAYS; w++) begin
      for (int k = 0; k < WB_SLOTS; k++) begin
        held[k][w] = fresh_line(0, 20 + k);
        if (w == 0)
          void'(send(OP_SET_FWD, rec_of(held[k][w], 1), random32()));
        else
          void'(send(OP_READ, rec_of(held[k][w], w), '0));
      end
      wait_quiet();
    end

    // THE FLUSH FAILS EVERY WRITE-BACK
    reg_read(REG_WB_ERR_COUNT, counts);
    for (int k = 0; k < WB_SLOTS; k++)
      wr_error_count[held[k][0]] = 1;
    run_flush("flush whose sixteen write-backs fail", 1, 40000, took);
    wait_memory_idle();
    reg_expect(REG_WB_ERR_COUNT, 32'h0000_00FF, counts + 32'(WB_SLOTS), "slice 0 error count after sixteen failed write-backs");
    slots_used = '0;
    for (int k = 0; k < WB_SLOTS; k++) begin
      if (aw_count(held[k][0]) != 1)
        fail($sformatf("flush wrote the dirty line 0x%09h %0d times, expected once", held[k][0], aw_count(held[k][0])));
      first_id[k] = mem_last_awid[held[k][0]];
      slots_used[first_id[k][3:0]] = 1'b1;
    end
    if (slots_used != '1)
      fail($sformatf("the sixteen failed write-backs used the slots 0x%04h, expected every slot", slots_used));

    // DIRTY AGAIN AND EVICTED
    // Hits in the way order 0, 1, 2, 3 leave way 0 as the pseudo-LRU victim.
    for (int k = 0; k < WB_SLOTS; k++) begin
      void'(send(OP_SET_BWD, rec_of(held[k][0], 2), random32()));
      for (int w = 1; w < WAYS; w++)
        void'(send(OP_READ, rec_of(held[k][w], 0), '0));
    end
    wait_quiet();
    for (int k = 0; k < WB_SLOTS; k++)
      void'(send(OP_READ, rec_of(fresh_line(0, 20 + k), 0), '0));
    wait_quiet();
    wait_memory_idle();
    for (int k = 0; k < WB_SLOTS; k++) begin
      line = held[k][0];
      if (aw_count(line) != 2 || mem_last_awid[line] != first_id[k])
        fail($sformatf("line 0x%09h: %0d writes, last AWID 0x%02h, expected 2 writes with the newer data in failed slot 0x%02h",
                       line, aw_count(line), mem_last_awid[line], first_id[k]));
      check_line_in_dram(line, "after the eviction into its failed slot");
    end
    reg_expect(REG_WB_ERR_COUNT, 32'h0000_00FF, counts + 32'(WB_SLOTS), "slice 0 error count after the good write-backs");

    // THE LINES MISS AGAIN WITH NO SLOT FAILED
    for (int k = 0; k < WB_SLOTS; k++)
      void'(send(OP_READ, rec_of(held[k][0], 2), '0));
    wait_quiet();
  endtask

  // Sixteen cached lines fail their flush write-backs twice, in the walk and in the next flush's retries, so
  // that every slot is retried and fails again. Each line, dirtied again and evicted, must still reuse its own
  // failed slot and AWID. The dirty way moves by one in each of four rounds, so that every slot meets every way.
  task automatic failed_retry_cases();
    logic [35:0] held [WB_SLOTS][WAYS];
    logic [6:0]  first_id [WB_SLOTS];
    logic [35:0] line;
    longint took;
    int dirty_way;
    int base;
    for (int round = 0; round < WAYS; round++) begin
      base = 100 + WB_SLOTS * round;

      // FOUR WAYS IN SIXTEEN SETS, ONE OF THEM DIRTY
      for (int w = 0; w < WAYS; w++) begin
        for (int k = 0; k < WB_SLOTS; k++) begin
          held[k][w] = fresh_line(0, base + k);
          if (w == (k + round) % WAYS)
            void'(send(OP_SET_FWD, rec_of(held[k][w], w), random32()));
          else
            void'(send(OP_READ, rec_of(held[k][w], w), '0));
        end
        wait_quiet();
      end

      // THE WALK AND THE RETRIES FAIL
      wr_error_resp = 2'b10;
      for (int k = 0; k < WB_SLOTS; k++)
        wr_error_count[held[k][(k + round) % WAYS]] = 2;
      run_flush("flush whose sixteen write-backs fail", 1, 40000, took);
      wait_memory_idle();
      for (int k = 0; k < WB_SLOTS; k++)
        first_id[k] = mem_last_awid[held[k][(k + round) % WAYS]];
      run_flush("flush whose sixteen retries fail", 1, 40000, took);
      wait_memory_idle();
      for (int k = 0; k < WB_SLOTS; k++) begin
        line = held[k][(k + round) % WAYS];
        if (aw_count(line) != 2 || mem_last_awid[line] != first_id[k])
          fail($sformatf("line 0x%09h: %0d writes, last AWID 0x%02h, expected its write and its retry in slot 0x%02h",
                         line, aw_count(line), mem_last_awid[line], first_id[k]));
      end

      // DIRTY AGAIN AND EVICTED
      // Hits on the dirty way, then its neighbour in the tree, then the other pair leave the dirty way as the
      // pseudo-LRU victim.
      for (int k = 0; k < WB_SLOTS; k++) begin
        dirty_way = (k + round) % WAYS;
        for (int j = 0; j < WAYS; j++) begin
          if (j == 0)
            void'(send(OP_SET_BWD, rec_of(held[k][dirty_way], 2), random32()));
          else
            void'(send(OP_READ, rec_of(held[k][dirty_way ^ j], 0), '0));
        end
      end
      wait_quiet();
      for (int k = 0; k < WB_SLOTS; k++)
        void'(send(OP_READ, rec_of(fresh_line(0, base + k), 0), '0));
      wait_quiet();
      wait_memory_idle();
      for (int k = 0; k < WB_SLOTS; k++) begin
        line = held[k][(k + round) % WAYS];
        if (aw_count(line) != 3 || mem_last_awid[line] != first_id[k])
          fail($sformatf("line 0x%09h in way %0d: %0d writes, last AWID 0x%02h, expected the eviction after two failed writes in slot 0x%02h",
                         line, (k + round) % WAYS, aw_count(line), mem_last_awid[line], first_id[k]));
        check_line_in_dram(line, "after its eviction into a slot whose retry failed");
      end
    end
  endtask

  // A fill error on every pending entry. Four misses with slow fills hold entries 0 to 3 at once, and the
  // patterns fail alternate entries and then all of them.
  task automatic fill_error_entries();
    logic [35:0] lines [PENDING_ENTRIES];
    logic [PENDING_ENTRIES-1:0] pattern;

    for (int round = 0; round < 3; round++) begin
      pattern = round == 0 ? 4'b0101 : (round == 1 ? 4'b1010 : 4'b1111);
      rd_error_resp = round == 1 ? 2'b11 : 2'b10;
      for (int e = 0; e < PENDING_ENTRIES; e++) begin
        lines[e] = fresh_line(0, 80 + 4 * round + e);
        rd_extra_delay[lines[e]] = 60;
        if (pattern[e]) begin
          rd_error_count[lines[e]] = 1;
          line_mode[lines[e]] = LINE_MEMERR;
        end
        void'(send(OP_SET_FWD, rec_of(lines[e], 1), random32()));
        void'(send(OP_READ, rec_of(lines[e], 3), '0));
      end
      wait_quiet();
      for (int e = 0; e < PENDING_ENTRIES; e++) begin
        if (mem_read_count[lines[e]] != 1)
          fail($sformatf("line 0x%09h read %0d times, expected once for its miss and the merged operation",
                         lines[e], mem_read_count[lines[e]]));
        line_mode.delete(lines[e]);
        rd_extra_delay.delete(lines[e]);
        void'(send(OP_READ, rec_of(lines[e], 1), '0));
        void'(send(OP_SET_BWD, rec_of(lines[e], 0), random32()));
      end
      wait_quiet();
    end
    rd_error_resp = 2'b10;
  endtask


  // RUN: WORKLOAD
  task automatic run_workload();
    logic [35:0] lines [$];
    longint unsigned reads_before;
    longint unsigned writes_before;
    longint first;
    longint count;
    longint window;
    watchdog_cycles = 200000;
    start_up();

    // SUSTAINED HITS ROTATING OVER SLICES
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 32; k++)
        warm_lines[s].push_back(fresh_line(s, 2 * k));
    for (int s = 0; s < 4; s++) begin
      lines = warm_lines[s];
      warm(lines);
    end
    traffic_update_pct = 60;
    traffic_slice = 0;
    traffic_mode = TRAFFIC_HITS;
    step(300);
    first = accepted_total;
    window = 4000;
    step(int'(window));
    count = accepted_total - first;
    $display("FIGURE hit_ops_per_kcycle %0d", count * 1000 / window);
    if (count * 1000 / window < 1000)
      fail($sformatf("sustained hits: %0d requests accepted in %0d cycles, expected one per cycle", count, window));
    traffic_mode = TRAFFIC_OFF;
    wait_quiet();

    // PEAK WORKLOAD
    start_peak_pools();
    traffic_mode = TRAFFIC_PEAK;
    link_half_toggle = 1'b1;
    step(200);
    $display("FIGURE peak_start_ns %0d", longint'($realtime));
    reads_before = mem_total_reads;
    writes_before = mem_total_writes;
    first = accepted_total;
    step(6000);
    $display("FIGURE peak_end_ns %0d", longint'($realtime));
    $display("peak workload: %0d requests, %0d line reads and %0d write-backs in 6000 cycles",
             accepted_total - first, mem_total_reads - reads_before, mem_total_writes - writes_before);
    if (mem_total_reads - reads_before < 200 || mem_total_writes - writes_before < 200)
      fail("peak workload: fewer than 200 line reads or write-backs");
    link_half_toggle = 1'b0;
    traffic_mode = TRAFFIC_OFF;
    final_check("workload");
  endtask

  // MAIN
  initial begin : main
    logic [31:0] tag_word;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_random(longint'(seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name[0]));
    tag_word = random32();
    tag_base = {tag_word[25:16], 16'h0};
    $display("bench seed %0d, clk period %0.3f ns", seed, period_ns);
    if (!(test_name inside {"hits", "misses", "stalls", "flush", "rail", "resets", "reset_min", "reset_edges", "regport", "bist", "errors", "workload"})) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1'b1;
    end
    wait (run_done);
    step(5);
    $display("run %s: %0d requests accepted, %0d answered, %0d reads and %0d writes at the memory, %0d cycles",
             test_name, accepted_total, answered_total, mem_total_reads, mem_total_writes, cycle);
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Each run is a process of its own, which keeps the compiled processes small.
  bit run_done = 1'b0;
  initial begin #0; if (test_name == "hits") begin run_hits(); run_done = 1'b1; end end
  initial begin #0; if (test_name == "misses") begin run_misses(); run_done = 1'b1; end end
  initial begin #0; if (test_name == "stalls") begin run_stalls(); run_done = 1'b1; end end
  initial begin #0; if (test_name == "flush") begin run_flush_test(); run_done = 1'b1; end end
  initial begin #0; if (test_name == "rail") begin run_rail(); run_done = 1'b1; end end
  initial begin #0; if (test_name == "resets") begin run_resets(); run_done = 1'b1; end end
  initial begin #0; if (test_name == "reset_min") begin run_reset_min(); run_done = 1'b1; end end
  initial begin #0; if (test_name == "reset_edges") begin run_reset_edges(); run_done = 1'b1; end end
  initial begin #0; if (test_name == "regport") begin run_regport(); run_done = 1'b1; end end
  initial begin #0; if (test_name == "bist") begin run_bist(); run_done = 1'b1; end end
  initial begin #0; if (test_name == "errors") begin run_errors(); run_done = 1'b1; end end
  initial begin #0; if (test_name == "workload") begin run_workload(); run_done = 1'b1; end end

endmodule
