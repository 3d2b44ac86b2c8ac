`timescale 1ns/1ps

// AXI MEMORY
// Holds the lines of the benches' address space, {tag, set, slice} with tag TAG_BASE + t and set
// SET_BASE + SET_STEP * k. Reads and writes complete out of order after a random delay, and DRAM takes a
// write's data when its response is sent. A read of a line whose write is still outstanding, or a second
// write of such a line, breaks the design's ordering rule and is an error.
module netsim_axi_memory #(
  parameter [25:0] TAG_BASE = 26'h0,
  parameter        TAGS     = 6,
  parameter [7:0]  SET_BASE = 8'd5,
  parameter        SET_STEP = 16,
  parameter        SETS     = 8
) (
  input              clk,
  input              rst_n,
  input              awvalid,
  output reg         awready,
  input      [6:0]   awid,
  input      [39:0]  awaddr,
  input      [7:0]   awlen,
  input      [2:0]   awsize,
  input      [1:0]   awburst,
  input              wvalid,
  output reg         wready,
  input      [127:0] wdata,
  input      [15:0]  wstrb,
  input              wlast,
  output reg         bvalid,
  input              bready,
  output reg [6:0]   bid,
  output reg [1:0]   bresp,
  input              arvalid,
  output reg         arready,
  input      [6:0]   arid,
  input      [39:0]  araddr,
  input      [7:0]   arlen,
  input      [2:0]   arsize,
  input      [1:0]   arburst,
  output reg         rvalid,
  input              rready,
  output reg [6:0]   rid,
  output reg [127:0] rdata,
  output reg [1:0]   rresp,
  output             rlast
);

  localparam LINES = TAGS * SETS * 4;

  reg [127:0] dram [0:LINES-1];
  integer     errors = 0;
  integer     reads_total = 0;
  integer     writes_total = 0;
  integer     outstanding = 0;
  integer     delay_min = 6;
  integer     delay_max = 30;
  integer     ready_percent = 80;
  integer     seed = 7;
  integer     now = 0;

  // Outstanding reads and writes, indexed by AXI ID, which is unique among each kind while outstanding.
  reg         read_busy  [0:127];
  integer     read_line  [0:127];
  integer     read_due   [0:127];
  reg         write_busy [0:127];
  integer     write_line [0:127];
  integer     write_due  [0:127];
  reg [127:0] write_data [0:127];

  // AW and W pair in order through two FIFOs.
  reg [6:0]   aw_fifo_id   [0:255];
  integer     aw_fifo_line [0:255];
  integer     aw_head = 0;
  integer     aw_tail = 0;
  reg [127:0] w_fifo       [0:255];
  integer     w_head = 0;
  integer     w_tail = 0;

  integer     i;
  integer     pick;
  integer     start;
  integer     line;

  assign rlast = 1'b1;

  // DRAM CONTENT
  // A record starts as a hash of its address with correct parity.
  function [31:0] initial_record(input [37:0] address);
    reg [63:0] mix;
    begin
      mix = {26'd0, address} * 64'h9E37_79B9_7F4A_7C15 ^ 64'h5851_F42D_4C95_7F2D;
      mix = mix ^ (mix >> 29);
      mix = mix * 64'hBF58_476D_1CE4_E5B9;
      mix = mix ^ (mix >> 32);
      initial_record = {^mix[30:0], mix[30:0]};
    end
  endfunction

  function [35:0] line_address(input integer index);
    reg [25:0] tag;
    reg [7:0]  set;
    reg [1:0]  slice;
    begin
      tag = TAG_BASE + index / (SETS * 4);
      set = SET_BASE + SET_STEP * ((index / 4) % SETS);
      slice = index % 4;
      line_address = {tag, set, slice};
    end
  endfunction

  // -1 for an address outside the space
  function integer line_index(input [39:0] address);
    integer t;
    integer k;
    begin
      line_index = -1;
      t = address[39:14] - TAG_BASE;
      k = (address[13:6] - SET_BASE) / SET_STEP;
      if (address[3:0] == 4'd0 && address[39:14] >= TAG_BASE && t < TAGS && address[13:6] >= SET_BASE
          && (address[13:6] - SET_BASE) % SET_STEP == 0 && k < SETS)
        line_index = (t * SETS + k) * 4 + address[5:4];
    end
  endfunction

  initial begin
    for (i = 0; i < LINES; i = i + 1)
      dram[i] = {initial_record({line_address(i), 2'd3}), initial_record({line_address(i), 2'd2}),
                 initial_record({line_address(i), 2'd1}), initial_record({line_address(i), 2'd0})};
    for (i = 0; i < 128; i = i + 1) begin
      read_busy[i] = 1'b0;
      write_busy[i] = 1'b0;
    end
  end

  task fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("NETSIM ERROR at %0t ns: AXI memory: %0s", $time, message);
    end
  endtask

  function line_written(input integer index);
    integer k;
    begin
      line_written = 1'b0;
      for (k = 0; k < 128; k = k + 1)
        if (write_busy[k] && write_line[k] == index)
          line_written = 1'b1;
      for (k = aw_head; k < aw_tail; k = k + 1)
        if (aw_fifo_line[k % 256] == index)
          line_written = 1'b1;
    end
  endfunction

  function integer random_range(input integer low, input integer high);
    random_range = low + {$random(seed)} % (high - low + 1);
  endfunction

  // rst_n is low from time 0, so the reset branch below first acts at the first clock edge. The outputs
  // start at their reset values, as from a memory held in reset, so that the design never samples an
  // unknown from the model at that edge.
  initial begin
    arready = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    rvalid = 1'b0;
    bvalid = 1'b0;
    rid = 7'd0;
    rdata = 128'd0;
    rresp = 2'd0;
    bid = 7'd0;
    bresp = 2'd0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < 128; i = i + 1) begin
        read_busy[i] = 1'b0;
        write_busy[i] = 1'b0;
      end
      aw_head = 0;
      aw_tail = 0;
      w_head = 0;
      w_tail = 0;
      outstanding = 0;
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
      rid <= 7'd0;
      rdata <= 128'd0;
      rresp <= 2'd0;
      bid <= 7'd0;
      bresp <= 2'd0;
    end else begin
      now = now + 1;

      // READ ADDRESS
      if (arvalid && arready) begin
        line = line_index(araddr);
        if (arlen != 8'd0 || arsize != 3'b100 || arburst != 2'b01)
          fail("AR is not one 16-byte INCR beat");
        if (line < 0)
          fail("AR outside the address space");
        else if (read_busy[arid])
          fail("AR reuses an outstanding read ID");
        else if (line_written(line))
          fail("AR of a line whose write is outstanding");
        else begin
          read_busy[arid] = 1'b1;
          read_line[arid] = line;
          read_due[arid] = now + random_range(delay_min, delay_max);
          reads_total = reads_total + 1;
          outstanding = outstanding + 1;
        end
      end

      // WRITE ADDRESS AND DATA
      if (awvalid && awready) begin
        line = line_index(awaddr);
        if (awlen != 8'd0 || awsize != 3'b100 || awburst != 2'b01)
          fail("AW is not one 16-byte INCR beat");
        if (line < 0)
          fail("AW outside the address space");
        else if (line_written(line))
          fail("AW of a line whose write is outstanding");
        aw_fifo_id[aw_tail % 256] = awid;
        aw_fifo_line[aw_tail % 256] = line;
        aw_tail = aw_tail + 1;
        outstanding = outstanding + 1;
      end
      if (wvalid && wready) begin
        if (wstrb != 16'hFFFF || !wlast)
          fail("W without every strobe and last");
        w_fifo[w_tail % 256] = wdata;
        w_tail = w_tail + 1;
      end
      while (aw_head < aw_tail && w_head < w_tail) begin
        pick = aw_fifo_id[aw_head % 256];
        if (write_busy[pick])
          fail("AW reuses an outstanding write ID");
        write_busy[pick] = 1'b1;
        write_line[pick] = aw_fifo_line[aw_head % 256];
        write_data[pick] = w_fifo[w_head % 256];
        write_due[pick] = now + random_range(delay_min, delay_max);
        aw_head = aw_head + 1;
        w_head = w_head + 1;
      end

      // READ DATA
      if (rvalid && !rready)
        fail("rready low outside reset");
      if (rvalid && rready) begin
        read_busy[rid] = 1'b0;
        outstanding = outstanding - 1;
      end
      if (!rvalid || rready) begin
        rvalid <= 1'b0;
        pick = -1;
        start = random_range(0, 127);
        for (i = 0; i < 128; i = i + 1)
          if (pick < 0 && read_busy[(start + i) % 128] && read_due[(start + i) % 128] <= now
              && !(rvalid && rid == (start + i) % 128))
            pick = (start + i) % 128;
        if (pick >= 0) begin
          rvalid <= 1'b1;
          rid <= pick;
          rdata <= dram[read_line[pick]];
          rresp <= 2'b00;
          read_due[pick] = 32'h7FFF_FFFF;
        end
      end

      // WRITE RESPONSE
      if (bvalid && !bready)
        fail("bready low outside reset");
      if (bvalid && bready) begin
        write_busy[bid] = 1'b0;
        outstanding = outstanding - 1;
      end
      if (!bvalid || bready) begin
        bvalid <= 1'b0;
        pick = -1;
        start = random_range(0, 127);
        for (i = 0; i < 128; i = i + 1)
          if (pick < 0 && write_busy[(start + i) % 128] && write_due[(start + i) % 128] <= now
              && !(bvalid && bid == (start + i) % 128))
            pick = (start + i) % 128;
        if (pick >= 0) begin
          bvalid <= 1'b1;
          bid <= pick;
          bresp <= 2'b00;
          dram[write_line[pick]] = write_data[pick];
          writes_total = writes_total + 1;
          write_due[pick] = 32'h7FFF_FFFF;
        end
      end

      // BACK-PRESSURE
      arready <= random_range(0, 99) < ready_percent;
      awready <= random_range(0, 99) < ready_percent;
      wready <= random_range(0, 99) < ready_percent;
    end
  end

endmodule
