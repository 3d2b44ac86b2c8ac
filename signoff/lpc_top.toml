include = "signoff/lpc_top.limits.toml"
design = "design.json"

[vars]
slice_views = "build/lpc_slice/views"

[files]
synth = "build/lpc_top/synth.v"
odb = "build/lpc_top/final.odb"
gds = "build/lpc_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/lpc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lpc_top_shift.sdc"]

# The shift SDC names each slice clock gate's output as a clock of its own (clk through the gate).
[[timing.clock]]
name = ["slice_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the power grid with their SE on scan_en, and the chains are stitched after placement"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_arlen", "axi_awsize", "axi_arsize", "axi_awburst", "axi_arburst", "axi_wstrb", "axi_wlast"]
reason = "every AXI transfer is a single INCR beat of 16 bytes that carries a whole line, so lpc_axi ties len to 0, size to 3'b100, burst to 2'b01, wlast to 1 and every write strobe to 1 (List-pointer cache: interface, AXI use)"

[[allow]]
what = "constant_output"
names = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
]
reason = "both address channels carry the line byte address {tag, set, slice, 4'b0000}, so the four offset bits inside a 16-byte line are always 0 (List-pointer cache: interface, AXI use)"

[[allow]]
what = "constant_output"
names = ["axi_arid[4]"]
reason = "read IDs are {slice, 1'b0, pending entry}. The pending entry takes four bits of the five-bit slot field, whose full width carries the write-back slot in write IDs (List-pointer cache: interface, AXI use)"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is one beat, so rlast is always 1 and the block does not check it (List-pointer cache: interface, AXI use)"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]",
  "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
  "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
  "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "CTRL is the only writable register, and only its command bits [4:0] are captured. Writes to other addresses are ignored, and write data bits [31:5] are never read (List-pointer cache: interface, Register map)"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta", "u_rst_sync.rst_out_n"]
reason = "core reset, asserted asynchronously at both stages of lpc_rst_sync and released by them two clk edges later. All other clk logic takes the synchronized reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_reg_rst_sync.meta", "u_reg_port.u_reg_rst_sync.rst_out_n"]
reason = "register-port reset, asserted asynchronously at both stages of lpc_rst_sync and released by them two reg_clk edges later. The other reg_clk flops take the synchronized reset, and it clears the acknowledge synchronizer, the one reg_clk flop pair besides these with an asynchronous reset"

# ASYNCHRONOUS INPUT
[[crossing]]
scheme = "synchronizer"
from = ["rail_good"]
to = ["u_rail_seq.u_rail_good_sync.meta"]
reason = "rail_good reports VDD_PC up. It is asynchronous to clk and reaches the sequencer only through the two-flop lpc_sync u_rail_good_sync"

# REGISTER PORT HANDSHAKE
[[crossing]]
scheme = "synchronizer"
from = ["u_reg_port.req_out"]
to = ["u_reg_port.u_req_sync.meta"]
reason = "request of the register port's four-phase handshake, a reg_clk flop taken into clk by the two-flop lpc_sync u_req_sync. It rises only while the synchronized acknowledge is low and falls only once it is high"

[[crossing]]
scheme = "synchronizer"
from = ["u_reg_port.ack_c"]
to = ["u_reg_port.u_ack_sync.meta"]
reason = "acknowledge of the same handshake, a clk flop taken into reg_clk by the two-flop lpc_sync u_ack_sync. It follows the synchronized request and holds each level until the reg_clk side has answered it. The core reset never raises it and clears it only once the request has fallen, so it never pulses"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_write", "u_reg_port.xfer_addr", "u_reg_port.xfer_command"]
to = ["u_reg_port.cmd_*", "u_reg_port.read_hold"]
reason = "transfer fields, loaded in reg_clk at the edge that raises req_out and not again until the acknowledge has fallen. The clk side reads them only under perform (req_s high, ack_c low), a one-cycle pulse two clk edges or more after the first clk edge that can capture req_out, and the maximum delay bounds their paths to two clk periods less 352 ps (2,000 ps) for the skew between the request synchronizer and the capturing registers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "read data, loaded in clk under perform, last at the edge that raises ack_c, and not again until a new request is performed. reg_rdata takes it in reg_clk only while req_out and ack_s, the synchronized ack_c, are both high, at least two reg_clk periods after the load"

# SLICE OUTPUTS
[[crossing]]
scheme = "static"
from = ["u_slice*.rd_slot[2]", "u_slice*.rd_slot[3]"]
to = ["u_axi.rq_entry"]
reason = "with PENDING_ENTRIES = 4 the read slot is the two-bit pending-entry index, zero-extended in lpc_pending_table, and the slice ties rd_slot[3:2] low. The slice's timing view has no arc to these two pins, which are therefore taken as asynchronous starts"

# BUMPS
# Feed points written by the floorplan stage (flow/lpc_top/floorplan.tcl, build/lpc_top/bumps.toml),
# on the 50 um bump grid from the origin (8.0, 8.0 um): VDD_PC and VSS over the slices, VDD and VSS
# elsewhere. Each bump's 16 um pad joins the M9 strap of its net along its whole width, so a bump gives
# nine points on that strap, 1.6 um apart and centred on the bump. scripts/check_top_floorplan.tcl
# compares this table with the floorplan's points.
[power]
sources.VDD = [
  ["M9", 4.400, 1.600], ["M9", 4.400, 3.200], ["M9", 4.400, 4.800],
  ["M9", 4.400, 6.400], ["M9", 4.400, 8.000], ["M9", 4.400, 9.600],
  ["M9", 4.400, 11.200], ["M9", 4.400, 12.800], ["M9", 4.400, 14.400],
  ["M9", 4.400, 101.600], ["M9", 4.400, 103.200], ["M9", 4.400, 104.800],
  ["M9", 4.400, 106.400], ["M9", 4.400, 108.000], ["M9", 4.400, 109.600],
  ["M9", 4.400, 111.200], ["M9", 4.400, 112.800], ["M9", 4.400, 114.400],
  ["M9", 4.400, 201.600], ["M9", 4.400, 203.200], ["M9", 4.400, 204.800],
  ["M9", 4.400, 206.400], ["M9", 4.400, 208.000], ["M9", 4.400, 209.600],
  ["M9", 4.400, 211.200], ["M9", 4.400, 212.800], ["M9", 4.400, 214.400],
  ["M9", 4.400, 301.600], ["M9", 4.400, 303.200], ["M9", 4.400, 304.800],
  ["M9", 4.400, 306.400], ["M9", 4.400, 308.000], ["M9", 4.400, 309.600],
  ["M9", 4.400, 311.200], ["M9", 4.400, 312.800], ["M9", 4.400, 314.400],
  ["M9", 4.400, 401.600], ["M9", 4.400, 403.200], ["M9", 4.400, 404.800],
  ["M9", 4.400, 406.400], ["M9", 4.400, 408.000], ["M9", 4.400, 409.600],
  ["M9", 4.400, 411.200], ["M9", 4.400, 412.800], ["M9", 4.400, 414.400],
  ["M9", 4.400, 501.600], ["M9", 4.400, 503.200], ["M9", 4.400, 504.800],
  ["M9", 4.400, 506.400], ["M9", 4.400, 508.000], ["M9", 4.400, 509.600],
  ["M9", 4.400, 511.200], ["M9", 4.400, 512.800], ["M9", 4.400, 514.400],
  ["M9", 54.400, 551.600], ["M9", 54.400, 553.200], ["M9", 54.400, 554.800],
  ["M9", 54.400, 556.400], ["M9", 54.400, 558.000], ["M9", 54.400, 559.600],
  ["M9", 54.400, 561.200], ["M9", 54.400, 562.800], ["M9", 54.400, 564.400],
  ["M9", 104.400, 1.600], ["M9", 104.400, 3.200], ["M9", 104.400, 4.800],
  ["M9", 104.400, 6.400], ["M9", 104.400, 8.000], ["M9", 104.400, 9.600],
  ["M9", 104.400, 11.200], ["M9", 104.400, 12.800], ["M9", 104.400, 14.400],
  ["M9", 154.400, 551.600], ["M9", 154.400, 553.200], ["M9", 154.400, 554.800],
  ["M9", 154.400, 556.400], ["M9", 154.400, 558.000], ["M9", 154.400, 559.600],
  ["M9", 154.400, 561.200], ["M9", 154.400, 562.800], ["M9", 154.400, 564.400],
  ["M9", 204.400, 1.600], ["M9", 204.400, 3.200], ["M9", 204.400, 4.800],
  ["M9", 204.400, 6.400], ["M9", 204.400, 8.000], ["M9", 204.400, 9.600],
  ["M9", 204.400, 11.200], ["M9", 204.400, 12.800], ["M9", 204.400, 14.400],
  ["M9", 204.400, 101.600], ["M9", 204.400, 103.200], ["M9", 204.400, 104.800],
  ["M9", 204.400, 106.400], ["M9", 204.400, 108.000], ["M9", 204.400, 109.600],
  ["M9", 204.400, 111.200], ["M9", 204.400, 112.800], ["M9", 204.400, 114.400],
  ["M9", 204.400, 201.600], ["M9", 204.400, 203.200], ["M9", 204.400, 204.800],
  ["M9", 204.400, 206.400], ["M9", 204.400, 208.000], ["M9", 204.400, 209.600],
  ["M9", 204.400, 211.200], ["M9", 204.400, 212.800], ["M9", 204.400, 214.400],
  ["M9", 204.400, 301.600], ["M9", 204.400, 303.200], ["M9", 204.400, 304.800],
  ["M9", 204.400, 306.400], ["M9", 204.400, 308.000], ["M9", 204.400, 309.600],
  ["M9", 204.400, 311.200], ["M9", 204.400, 312.800], ["M9", 204.400, 314.400],
  ["M9", 204.400, 401.600], ["M9", 204.400, 403.200], ["M9", 204.400, 404.800],
  ["M9", 204.400, 406.400], ["M9", 204.400, 408.000], ["M9", 204.400, 409.600],
  ["M9", 204.400, 411.200], ["M9", 204.400, 412.800], ["M9", 204.400, 414.400],
  ["M9", 204.400, 501.600], ["M9", 204.400, 503.200], ["M9", 204.400, 504.800],
  ["M9", 204.400, 506.400], ["M9", 204.400, 508.000], ["M9", 204.400, 509.600],
  ["M9", 204.400, 511.200], ["M9", 204.400, 512.800], ["M9", 204.400, 514.400],
]
sources.VDD_PC = [
  ["M9", 61.600, 51.600], ["M9", 61.600, 53.200], ["M9", 61.600, 54.800],
  ["M9", 61.600, 56.400], ["M9", 61.600, 58.000], ["M9", 61.600, 59.600],
  ["M9", 61.600, 61.200], ["M9", 61.600, 62.800], ["M9", 61.600, 64.400],
  ["M9", 61.600, 151.600], ["M9", 61.600, 153.200], ["M9", 61.600, 154.800],
  ["M9", 61.600, 156.400], ["M9", 61.600, 158.000], ["M9", 61.600, 159.600],
  ["M9", 61.600, 161.200], ["M9", 61.600, 162.800], ["M9", 61.600, 164.400],
  ["M9", 61.600, 251.600], ["M9", 61.600, 253.200], ["M9", 61.600, 254.800],
  ["M9", 61.600, 256.400], ["M9", 61.600, 258.000], ["M9", 61.600, 259.600],
  ["M9", 61.600, 261.200], ["M9", 61.600, 262.800], ["M9", 61.600, 264.400],
  ["M9", 61.600, 351.600], ["M9", 61.600, 353.200], ["M9", 61.600, 354.800],
  ["M9", 61.600, 356.400], ["M9", 61.600, 358.000], ["M9", 61.600, 359.600],
  ["M9", 61.600, 361.200], ["M9", 61.600, 362.800], ["M9", 61.600, 364.400],
  ["M9", 61.600, 451.600], ["M9", 61.600, 453.200], ["M9", 61.600, 454.800],
  ["M9", 61.600, 456.400], ["M9", 61.600, 458.000], ["M9", 61.600, 459.600],
  ["M9", 61.600, 461.200], ["M9", 61.600, 462.800], ["M9", 61.600, 464.400],
  ["M9", 111.600, 101.600], ["M9", 111.600, 103.200], ["M9", 111.600, 104.800],
  ["M9", 111.600, 106.400], ["M9", 111.600, 108.000], ["M9", 111.600, 109.600],
  ["M9", 111.600, 111.200], ["M9", 111.600, 112.800], ["M9", 111.600, 114.400],
  ["M9", 111.600, 201.600], ["M9", 111.600, 203.200], ["M9", 111.600, 204.800],
  ["M9", 111.600, 206.400], ["M9", 111.600, 208.000], ["M9", 111.600, 209.600],
  ["M9", 111.600, 211.200], ["M9", 111.600, 212.800], ["M9", 111.600, 214.400],
  ["M9", 111.600, 301.600], ["M9", 111.600, 303.200], ["M9", 111.600, 304.800],
  ["M9", 111.600, 306.400], ["M9", 111.600, 308.000], ["M9", 111.600, 309.600],
  ["M9", 111.600, 311.200], ["M9", 111.600, 312.800], ["M9", 111.600, 314.400],
  ["M9", 111.600, 401.600], ["M9", 111.600, 403.200], ["M9", 111.600, 404.800],
  ["M9", 111.600, 406.400], ["M9", 111.600, 408.000], ["M9", 111.600, 409.600],
  ["M9", 111.600, 411.200], ["M9", 111.600, 412.800], ["M9", 111.600, 414.400],
  ["M9", 111.600, 501.600], ["M9", 111.600, 503.200], ["M9", 111.600, 504.800],
  ["M9", 111.600, 506.400], ["M9", 111.600, 508.000], ["M9", 111.600, 509.600],
  ["M9", 111.600, 511.200], ["M9", 111.600, 512.800], ["M9", 111.600, 514.400],
  ["M9", 161.600, 51.600], ["M9", 161.600, 53.200], ["M9", 161.600, 54.800],
  ["M9", 161.600, 56.400], ["M9", 161.600, 58.000], ["M9", 161.600, 59.600],
  ["M9", 161.600, 61.200], ["M9", 161.600, 62.800], ["M9", 161.600, 64.400],
  ["M9", 161.600, 151.600], ["M9", 161.600, 153.200], ["M9", 161.600, 154.800],
  ["M9", 161.600, 156.400], ["M9", 161.600, 158.000], ["M9", 161.600, 159.600],
  ["M9", 161.600, 161.200], ["M9", 161.600, 162.800], ["M9", 161.600, 164.400],
  ["M9", 161.600, 251.600], ["M9", 161.600, 253.200], ["M9", 161.600, 254.800],
  ["M9", 161.600, 256.400], ["M9", 161.600, 258.000], ["M9", 161.600, 259.600],
  ["M9", 161.600, 261.200], ["M9", 161.600, 262.800], ["M9", 161.600, 264.400],
  ["M9", 161.600, 351.600], ["M9", 161.600, 353.200], ["M9", 161.600, 354.800],
  ["M9", 161.600, 356.400], ["M9", 161.600, 358.000], ["M9", 161.600, 359.600],
  ["M9", 161.600, 361.200], ["M9", 161.600, 362.800], ["M9", 161.600, 364.400],
  ["M9", 161.600, 451.600], ["M9", 161.600, 453.200], ["M9", 161.600, 454.800],
  ["M9", 161.600, 456.400], ["M9", 161.600, 458.000], ["M9", 161.600, 459.600],
  ["M9", 161.600, 461.200], ["M9", 161.600, 462.800], ["M9", 161.600, 464.400],
]
sources.VSS = [
  ["M9", 8.000, 51.600], ["M9", 8.000, 53.200], ["M9", 8.000, 54.800],
  ["M9", 8.000, 56.400], ["M9", 8.000, 58.000], ["M9", 8.000, 59.600],
  ["M9", 8.000, 61.200], ["M9", 8.000, 62.800], ["M9", 8.000, 64.400],
  ["M9", 8.000, 151.600], ["M9", 8.000, 153.200], ["M9", 8.000, 154.800],
  ["M9", 8.000, 156.400], ["M9", 8.000, 158.000], ["M9", 8.000, 159.600],
  ["M9", 8.000, 161.200], ["M9", 8.000, 162.800], ["M9", 8.000, 164.400],
  ["M9", 8.000, 251.600], ["M9", 8.000, 253.200], ["M9", 8.000, 254.800],
  ["M9", 8.000, 256.400], ["M9", 8.000, 258.000], ["M9", 8.000, 259.600],
  ["M9", 8.000, 261.200], ["M9", 8.000, 262.800], ["M9", 8.000, 264.400],
  ["M9", 8.000, 351.600], ["M9", 8.000, 353.200], ["M9", 8.000, 354.800],
  ["M9", 8.000, 356.400], ["M9", 8.000, 358.000], ["M9", 8.000, 359.600],
  ["M9", 8.000, 361.200], ["M9", 8.000, 362.800], ["M9", 8.000, 364.400],
  ["M9", 8.000, 451.600], ["M9", 8.000, 453.200], ["M9", 8.000, 454.800],
  ["M9", 8.000, 456.400], ["M9", 8.000, 458.000], ["M9", 8.000, 459.600],
  ["M9", 8.000, 461.200], ["M9", 8.000, 462.800], ["M9", 8.000, 464.400],
  ["M9", 8.000, 551.600], ["M9", 8.000, 553.200], ["M9", 8.000, 554.800],
  ["M9", 8.000, 556.400], ["M9", 8.000, 558.000], ["M9", 8.000, 559.600],
  ["M9", 8.000, 561.200], ["M9", 8.000, 562.800], ["M9", 8.000, 564.400],
  ["M9", 58.000, 1.600], ["M9", 58.000, 3.200], ["M9", 58.000, 4.800],
  ["M9", 58.000, 6.400], ["M9", 58.000, 8.000], ["M9", 58.000, 9.600],
  ["M9", 58.000, 11.200], ["M9", 58.000, 12.800], ["M9", 58.000, 14.400],
  ["M9", 58.000, 101.600], ["M9", 58.000, 103.200], ["M9", 58.000, 104.800],
  ["M9", 58.000, 106.400], ["M9", 58.000, 108.000], ["M9", 58.000, 109.600],
  ["M9", 58.000, 111.200], ["M9", 58.000, 112.800], ["M9", 58.000, 114.400],
  ["M9", 58.000, 201.600], ["M9", 58.000, 203.200], ["M9", 58.000, 204.800],
  ["M9", 58.000, 206.400], ["M9", 58.000, 208.000], ["M9", 58.000, 209.600],
  ["M9", 58.000, 211.200], ["M9", 58.000, 212.800], ["M9", 58.000, 214.400],
  ["M9", 58.000, 301.600], ["M9", 58.000, 303.200], ["M9", 58.000, 304.800],
  ["M9", 58.000, 306.400], ["M9", 58.000, 308.000], ["M9", 58.000, 309.600],
  ["M9", 58.000, 311.200], ["M9", 58.000, 312.800], ["M9", 58.000, 314.400],
  ["M9", 58.000, 401.600], ["M9", 58.000, 403.200], ["M9", 58.000, 404.800],
  ["M9", 58.000, 406.400], ["M9", 58.000, 408.000], ["M9", 58.000, 409.600],
  ["M9", 58.000, 411.200], ["M9", 58.000, 412.800], ["M9", 58.000, 414.400],
  ["M9", 58.000, 501.600], ["M9", 58.000, 503.200], ["M9", 58.000, 504.800],
  ["M9", 58.000, 506.400], ["M9", 58.000, 508.000], ["M9", 58.000, 509.600],
  ["M9", 58.000, 511.200], ["M9", 58.000, 512.800], ["M9", 58.000, 514.400],
  ["M9", 108.000, 51.600], ["M9", 108.000, 53.200], ["M9", 108.000, 54.800],
  ["M9", 108.000, 56.400], ["M9", 108.000, 58.000], ["M9", 108.000, 59.600],
  ["M9", 108.000, 61.200], ["M9", 108.000, 62.800], ["M9", 108.000, 64.400],
  ["M9", 108.000, 151.600], ["M9", 108.000, 153.200], ["M9", 108.000, 154.800],
  ["M9", 108.000, 156.400], ["M9", 108.000, 158.000], ["M9", 108.000, 159.600],
  ["M9", 108.000, 161.200], ["M9", 108.000, 162.800], ["M9", 108.000, 164.400],
  ["M9", 108.000, 251.600], ["M9", 108.000, 253.200], ["M9", 108.000, 254.800],
  ["M9", 108.000, 256.400], ["M9", 108.000, 258.000], ["M9", 108.000, 259.600],
  ["M9", 108.000, 261.200], ["M9", 108.000, 262.800], ["M9", 108.000, 264.400],
  ["M9", 108.000, 351.600], ["M9", 108.000, 353.200], ["M9", 108.000, 354.800],
  ["M9", 108.000, 356.400], ["M9", 108.000, 358.000], ["M9", 108.000, 359.600],
  ["M9", 108.000, 361.200], ["M9", 108.000, 362.800], ["M9", 108.000, 364.400],
  ["M9", 108.000, 451.600], ["M9", 108.000, 453.200], ["M9", 108.000, 454.800],
  ["M9", 108.000, 456.400], ["M9", 108.000, 458.000], ["M9", 108.000, 459.600],
  ["M9", 108.000, 461.200], ["M9", 108.000, 462.800], ["M9", 108.000, 464.400],
  ["M9", 108.000, 551.600], ["M9", 108.000, 553.200], ["M9", 108.000, 554.800],
  ["M9", 108.000, 556.400], ["M9", 108.000, 558.000], ["M9", 108.000, 559.600],
  ["M9", 108.000, 561.200], ["M9", 108.000, 562.800], ["M9", 108.000, 564.400],
  ["M9", 158.000, 1.600], ["M9", 158.000, 3.200], ["M9", 158.000, 4.800],
  ["M9", 158.000, 6.400], ["M9", 158.000, 8.000], ["M9", 158.000, 9.600],
  ["M9", 158.000, 11.200], ["M9", 158.000, 12.800], ["M9", 158.000, 14.400],
  ["M9", 158.000, 101.600], ["M9", 158.000, 103.200], ["M9", 158.000, 104.800],
  ["M9", 158.000, 106.400], ["M9", 158.000, 108.000], ["M9", 158.000, 109.600],
  ["M9", 158.000, 111.200], ["M9", 158.000, 112.800], ["M9", 158.000, 114.400],
  ["M9", 158.000, 201.600], ["M9", 158.000, 203.200], ["M9", 158.000, 204.800],
  ["M9", 158.000, 206.400], ["M9", 158.000, 208.000], ["M9", 158.000, 209.600],
  ["M9", 158.000, 211.200], ["M9", 158.000, 212.800], ["M9", 158.000, 214.400],
  ["M9", 158.000, 301.600], ["M9", 158.000, 303.200], ["M9", 158.000, 304.800],
  ["M9", 158.000, 306.400], ["M9", 158.000, 308.000], ["M9", 158.000, 309.600],
  ["M9", 158.000, 311.200], ["M9", 158.000, 312.800], ["M9", 158.000, 314.400],
  ["M9", 158.000, 401.600], ["M9", 158.000, 403.200], ["M9", 158.000, 404.800],
  ["M9", 158.000, 406.400], ["M9", 158.000, 408.000], ["M9", 158.000, 409.600],
  ["M9", 158.000, 411.200], ["M9", 158.000, 412.800], ["M9", 158.000, 414.400],
  ["M9", 158.000, 501.600], ["M9", 158.000, 503.200], ["M9", 158.000, 504.800],
  ["M9", 158.000, 506.400], ["M9", 158.000, 508.000], ["M9", 158.000, 509.600],
  ["M9", 158.000, 511.200], ["M9", 158.000, 512.800], ["M9", 158.000, 514.400],
  ["M9", 208.000, 51.600], ["M9", 208.000, 53.200], ["M9", 208.000, 54.800],
  ["M9", 208.000, 56.400], ["M9", 208.000, 58.000], ["M9", 208.000, 59.600],
  ["M9", 208.000, 61.200], ["M9", 208.000, 62.800], ["M9", 208.000, 64.400],
  ["M9", 208.000, 151.600], ["M9", 208.000, 153.200], ["M9", 208.000, 154.800],
  ["M9", 208.000, 156.400], ["M9", 208.000, 158.000], ["M9", 208.000, 159.600],
  ["M9", 208.000, 161.200], ["M9", 208.000, 162.800], ["M9", 208.000, 164.400],
  ["M9", 208.000, 251.600], ["M9", 208.000, 253.200], ["M9", 208.000, 254.800],
  ["M9", 208.000, 256.400], ["M9", 208.000, 258.000], ["M9", 208.000, 259.600],
  ["M9", 208.000, 261.200], ["M9", 208.000, 262.800], ["M9", 208.000, 264.400],
  ["M9", 208.000, 351.600], ["M9", 208.000, 353.200], ["M9", 208.000, 354.800],
  ["M9", 208.000, 356.400], ["M9", 208.000, 358.000], ["M9", 208.000, 359.600],
  ["M9", 208.000, 361.200], ["M9", 208.000, 362.800], ["M9", 208.000, 364.400],
  ["M9", 208.000, 451.600], ["M9", 208.000, 453.200], ["M9", 208.000, 454.800],
  ["M9", 208.000, 456.400], ["M9", 208.000, 458.000], ["M9", 208.000, 459.600],
  ["M9", 208.000, 461.200], ["M9", 208.000, 462.800], ["M9", 208.000, 464.400],
  ["M9", 208.000, 551.600], ["M9", 208.000, 553.200], ["M9", 208.000, 554.800],
  ["M9", 208.000, 556.400], ["M9", 208.000, 558.000], ["M9", 208.000, 559.600],
  ["M9", 208.000, 561.200], ["M9", 208.000, 562.800], ["M9", 208.000, 564.400],
]

[[macro]]
name = "lpc_slice"
lef = "$slice_views/lpc_slice.lef"
gds = "build/lpc_slice/final.gds"
lib = { slow = "$slice_views/lpc_slice_slow.lib", typical = "$slice_views/lpc_slice_typical.lib", fast = "$slice_views/lpc_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[coverage.exclude]]
module = "lpc_rail_seq"
text = ["default: begin"]
reason = "state only ever takes the twelve codes of state_t, from reset and from every arm of the next-state case, so the arm for the four unused codes of its 4-bit register is never entered"

# DIE OUTLINE
# Four slices in one column with 11.928 um channels, the regfile strip east and a 16 um VDD bump strip at
# each end: twelve rows of the 50 um bump grid (566 um, rounded up to whole rows).
[[goal]]
figure = "die_width_um"
max = 216.0

[[goal]]
figure = "die_height_um"
max = 566.19
