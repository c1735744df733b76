# ============================================================================
# pfa.toml  Sign-off configuration of the pfa level
# ============================================================================

include = "signoff/pfa.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The layout is the flow's (south) or, after the timing ECO, its ECO variant:
# signoff run signoff/pfa.toml -D variant=south_eco
[vars]
variant = "south"

[files]
synth = "build/flow/results/asap7/pfa/synth/1_2_yosys.v"
odb   = "build/flow/results/asap7/pfa/$variant/6_final.odb"
gds   = "build/flow/results/asap7/pfa/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/pfa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/pfa_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the clk_core and clk_ring parts of scan chain 7 (specification section 7.3)"

# Header fields that a channel does not use are sent as zero, and reserved
# bits are zero (interface, sections 3.1 to 3.3): forward headers carry no
# entry, and no forward, home or snoop opcode sets bit 3 (bit 2 for snoops).
[[allow]]
what = "constant_output"
names = [
  "fwd_hdr[3]", "fwd_hdr[18]", "fwd_hdr[19]", "fwd_hdr[20]", "fwd_hdr[21]", "fwd_hdr[22]",
  "fwd_hdr[23]", "fwd_hdr[87]", "fwd_hdr[88]", "fwd_hdr[89]", "fwd_hdr[90]", "fwd_hdr[91]",
  "fwd_hdr[92]", "fwd_hdr[93]", "fwd_hdr[94]", "fwd_hdr[95]", "fwd_hdr[96]", "fwd_hdr[97]",
  "fwd_hdr[98]", "fwd_hdr[99]", "fwd_hdr[100]", "fwd_hdr[101]", "fwd_hdr[102]", "fwd_hdr[103]",
  "fwd_hdr[104]", "fwd_hdr[105]", "fwd_hdr[106]", "fwd_hdr[107]", "fwd_hdr[108]", "fwd_hdr[109]",
  "fwd_hdr[110]", "fwd_hdr[111]", "fwd_hdr[112]", "fwd_hdr[113]", "fwd_hdr[114]", "fwd_hdr[115]",
  "fwd_hdr[116]", "fwd_hdr[117]", "fwd_hdr[118]", "fwd_hdr[119]", "fwd_hdr[120]", "fwd_hdr[121]",
  "fwd_hdr[122]", "fwd_hdr[123]", "fwd_hdr[124]", "fwd_hdr[125]", "fwd_hdr[126]", "fwd_hdr[127]",
  "home_hdr[3]", "home_hdr[87]", "home_hdr[88]", "home_hdr[89]", "home_hdr[90]", "home_hdr[91]",
  "home_hdr[92]", "home_hdr[93]", "home_hdr[94]", "home_hdr[95]", "home_hdr[96]", "home_hdr[97]",
  "home_hdr[98]", "home_hdr[99]", "home_hdr[100]", "home_hdr[101]", "home_hdr[102]",
  "home_hdr[103]", "home_hdr[104]", "home_hdr[105]", "home_hdr[106]", "home_hdr[107]",
  "home_hdr[108]", "home_hdr[109]", "home_hdr[110]", "home_hdr[111]", "home_hdr[112]",
  "home_hdr[113]", "home_hdr[114]", "home_hdr[115]", "home_hdr[116]", "home_hdr[117]",
  "home_hdr[118]", "home_hdr[119]", "home_hdr[120]", "home_hdr[121]", "home_hdr[122]",
  "home_hdr[123]", "home_hdr[124]", "home_hdr[125]", "home_hdr[126]", "home_hdr[127]",
  "snp_msg[2]", "snp_msg[52]", "snp_msg[53]", "snp_msg[54]", "snp_msg[55]", "snp_msg[56]",
  "snp_msg[57]", "snp_msg[58]", "snp_msg[59]", "snp_msg[60]", "snp_msg[61]", "snp_msg[62]",
  "snp_msg[63]", "snp_msg[64]", "snp_msg[65]", "snp_msg[66]", "snp_msg[67]", "snp_msg[68]",
  "snp_msg[69]", "snp_msg[70]", "snp_msg[71]", "snp_msg[72]", "snp_msg[73]", "snp_msg[74]",
  "snp_msg[75]", "snp_msg[76]", "snp_msg[77]", "snp_msg[78]", "snp_msg[79]", "snp_msg[80]",
  "snp_msg[81]", "snp_msg[82]", "snp_msg[83]", "snp_msg[84]", "snp_msg[85]", "snp_msg[86]",
  "snp_msg[87]", "snp_msg[88]", "snp_msg[89]", "snp_msg[90]", "snp_msg[91]", "snp_msg[92]",
  "snp_msg[93]", "snp_msg[94]", "snp_msg[95]"]
reason = "reserved and unused header fields are sent as zero; opcode bits that no message of the channel sets"

# Fields that a channel does not use are ignored on receipt (interface,
# sections 3.1 and 3.4): requests carry no dst, entry or dirty field,
# responses no dst, txn or attr field, and home_cpl[15:6] is zero.
[[allow]]
what = "unread_input"
names = [
  "req_hdr[7]", "req_hdr[8]", "req_hdr[9]", "req_hdr[18]", "req_hdr[19]", "req_hdr[20]",
  "req_hdr[21]", "req_hdr[22]", "req_hdr[23]", "req_hdr[28]", "req_hdr[29]", "req_hdr[30]",
  "req_hdr[31]", "req_hdr[87]", "req_hdr[88]", "req_hdr[89]", "req_hdr[90]", "req_hdr[91]",
  "req_hdr[92]", "req_hdr[93]", "req_hdr[94]", "req_hdr[95]", "req_hdr[96]", "req_hdr[97]",
  "req_hdr[98]", "req_hdr[99]", "req_hdr[100]", "req_hdr[101]", "req_hdr[102]", "req_hdr[103]",
  "req_hdr[104]", "req_hdr[105]", "req_hdr[106]", "req_hdr[107]", "req_hdr[108]", "req_hdr[109]",
  "req_hdr[110]", "req_hdr[111]", "req_hdr[112]", "req_hdr[113]", "req_hdr[114]", "req_hdr[115]",
  "req_hdr[116]", "req_hdr[117]", "req_hdr[118]", "req_hdr[119]", "req_hdr[120]", "req_hdr[121]",
  "req_hdr[122]", "req_hdr[123]", "req_hdr[124]", "req_hdr[125]", "req_hdr[126]", "req_hdr[127]",
  "rsp_hdr[7]", "rsp_hdr[8]", "rsp_hdr[9]", "rsp_hdr[10]", "rsp_hdr[11]", "rsp_hdr[12]",
  "rsp_hdr[13]", "rsp_hdr[14]", "rsp_hdr[15]", "rsp_hdr[16]", "rsp_hdr[17]", "rsp_hdr[32]",
  "rsp_hdr[33]", "rsp_hdr[34]", "rsp_hdr[35]", "rsp_hdr[36]", "rsp_hdr[37]", "rsp_hdr[38]",
  "rsp_hdr[39]", "rsp_hdr[40]", "rsp_hdr[41]", "rsp_hdr[42]", "rsp_hdr[43]", "rsp_hdr[44]",
  "rsp_hdr[45]", "rsp_hdr[46]", "rsp_hdr[47]", "rsp_hdr[87]", "rsp_hdr[88]", "rsp_hdr[89]",
  "rsp_hdr[90]", "rsp_hdr[91]", "rsp_hdr[92]", "rsp_hdr[93]", "rsp_hdr[94]", "rsp_hdr[95]",
  "rsp_hdr[96]", "rsp_hdr[97]", "rsp_hdr[98]", "rsp_hdr[99]", "rsp_hdr[100]", "rsp_hdr[101]",
  "rsp_hdr[102]", "rsp_hdr[103]", "rsp_hdr[104]", "rsp_hdr[105]", "rsp_hdr[106]", "rsp_hdr[107]",
  "rsp_hdr[108]", "rsp_hdr[109]", "rsp_hdr[110]", "rsp_hdr[111]", "rsp_hdr[112]", "rsp_hdr[113]",
  "rsp_hdr[114]", "rsp_hdr[115]", "rsp_hdr[116]", "rsp_hdr[117]", "rsp_hdr[118]", "rsp_hdr[119]",
  "rsp_hdr[120]", "rsp_hdr[121]", "rsp_hdr[122]", "rsp_hdr[123]", "rsp_hdr[124]", "rsp_hdr[125]",
  "rsp_hdr[126]", "rsp_hdr[127]", "home_cpl[6]", "home_cpl[7]", "home_cpl[8]", "home_cpl[9]",
  "home_cpl[10]", "home_cpl[11]", "home_cpl[12]", "home_cpl[13]", "home_cpl[14]", "home_cpl[15]"]
reason = "reserved and unused header fields are ignored on receipt, as the interface document states"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# The ring node and the register block talk by a four-phase handshake: the
# ring side raises reg_req with address, write and data held; the core side
# answers with reg_ack and holds read data and status until reg_req falls.
# reg_ready tells the ring side that the core is out of reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.reg_req", "u_ring.u_regs.reg_ack", "u_ring.u_regs.reg_ready"]
reason = "handshake and ready levels, each through a two-stage synchronizer (specification section 8)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1_q"]
reason = "asynchronous assertion, synchronous release of the core reset"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.stage1_q"]
reason = "asynchronous assertion, synchronous release of the ring reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.reg_write", "u_ring.u_node.reg_address", "u_ring.u_node.reg_wdata"]
reason = "held by the ring node while reg_req is high (assertion in the ring node); taken in the core domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.reg_rdata", "u_ring.u_regs.reg_status"]
reason = "held by the register block while reg_ack is high; taken in the ring domain on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Port budgets the specification leaves open
# ----------------------------------------------------------------------------
# Credit returns travel with their channel, so they take its budget: the
# snoop and forward receivers sit with the south channel (500 ps), and the
# link adapter with the west channel (450 ps).
[[timing.port]]
name = "snp_credit"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fwd_credit_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_credit"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_credit_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports are used at speed only in capture, from the tester's pads. The
# functional mode leaves scan_en free, so this budget times it into every
# scan flop's scan enable and every clock gate's test enable.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Shift mode runs both clocks at 10 ns; every port keeps at least 600 ps
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
