include = "signoff/mxu_seq_w256.limits.toml"
name = "mxu_seq_w256_m1"
design = "design_w256_m1.json"
patience = 3

# The RTL is the derivative's with eco/revision.patch (make m1-rtl), and the
# synthesized netlist is that RTL's, which the equivalence check compares with
# the fixed layout.
[files]
synth = "build/w256_m1/synth/mxu_seq.v"
def = "build/w256_m1/results/6_final.def"
gds = "build/w256_m1/results/6_final.gds"

# FROZEN SINCE THE SPARED DERIVATIVE
# The fix is made in metal alone on the spared derivative's routed database.
[frozen]
start = "build/w256/flow/results/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
# Every metal and via layer is held to the start, so that a wire that the
# router moved outside the fix fails. The exceptions are the fix's nets as
# make metal-fix-except lists them: the new gates' outputs, the register
# outputs, decoder terms and D nets that the spares now load, and the tie
# nets of the groups whose spares were taken.
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8",
  "M9", "V9", "Pad"]
except = [
  "_06807_", "_06808_", "_06809_", "_06810_", "_06811_", "_06812_", "_06815_", "_06816_", "_06817_",
  "_06818_", "_06820_", "_06821_", "_06822_", "_06966_", "_11477_", "_13087_", "_13091_", "_13096_",
  "_13104_", "_13486_", "_13493_", "_13498_", "_13503_", "_13508_", "_13513_", "_13521_", "_13523_",
  "_13528_", "_13557_", "_19353_", "m1_read_data_0", "m1_read_data_0_inverted", "m1_read_data_1",
  "m1_read_data_16", "m1_read_data_1_inverted", "m1_read_data_2", "m1_read_data_2_inverted",
  "m1_read_data_3", "m1_read_data_4", "m1_read_data_4_inverted", "m1_read_data_4_unbuffered",
  "m1_read_data_5", "m1_read_data_5_inverted", "m1_read_data_5_unbuffered", "m1_read_data_6",
  "m1_read_data_7", "m1_read_data_8", "m1_read_data_8_inverted", "m1_read_decode_0",
  "m1_read_decode_1", "m1_read_decode_2", "m1_read_decode_3", "m1_read_decode_4", "m1_read_decode_5",
  "m1_read_match", "m1_read_response_1", "m1_read_response_1_inverted", "m1_read_select",
  "m1_write_decode_0", "m1_write_decode_1", "m1_write_decode_2", "m1_write_decode_3",
  "m1_write_decode_4", "m1_write_decode_5", "m1_write_decode_6", "m1_write_decode_7",
  "m1_write_response_1", "m1_write_select", "spare_g00_low", "spare_g01_low", "spare_g02_low",
  "spare_g03_low", "spare_g13_low",
]
reason = "the metal fix reconnects spare gates and ties on these nets and routes them again, while every other net keeps its wires"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/mxu_seq_func.sdc"]
vars = { CLK_PERIOD_PS = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/mxu_seq_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# REVISION BENCH
# The locked testbench never reads offset 0x040, so the register has its own
# bench. It counts here for coverage and mutants on the RTL, and make
# m1-revision-netlists runs it on the netlists.
[[extra_bench]]
top = "revision_tb"
files = ["tests/revision/revision_tb.sv"]
plusargs = ["+ready_delay=0", "+ready_delay=3"]
timescale = "1ns/1ps"

# FAULTS
# The fix's RTL without its patch. Resynthesis takes seconds, while a final
# netlist without the patch would need the whole metal fix laid out again, so
# the REVISION bench is run on the synthesized netlist alone.
[[fault]]
name = "revision_left_out"
patch = "tests/faults/revision_left_out.patch"
build = "make m1-synth"
command = "make m1-revision-netlists REVISION_NETLISTS=build/w256_m1/synth/mxu_seq.v"
says = "REVISION bench fails on mxu_seq.v"
needs = ["build/w256_m1/synth/mxu_seq.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb[2]", "csr_wstrb[3]"]
reason = "no writable register field lies above bit 8, so the upper write data and its byte enables are never read"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"

# HAND-OFF VIEWS

[[rebuilt]]
committed = "views/mxu_seq_w256_m1/*.lef"
built = "build/handoff/mxu_seq_w256_m1/*.lef"

[[rebuilt]]
committed = "views/mxu_seq_w256_m1/*.lib"
built = "build/handoff/mxu_seq_w256_m1/*.lib"

[[rebuilt]]
committed = "views/mxu_seq_w256_m1/*.sdc"
built = "build/handoff/mxu_seq_w256_m1/*.sdc"
