include = "signoff/mxu_seq_narrow.limits.toml"
design = "design_lp.json"
patience = 3

# FLOW_WORK of the make rules; a trial layout is judged with -D flow_dir=FOLDER
[vars]
flow_dir = "build/narrow/flow"

[files]
synth = "build/lp/synth/mxu_seq.v"
def = "$flow_dir/results/6_final.def"
gds = "$flow_dir/results/6_final.gds"

# The first stepping's ports, and each pin on its edge in the same order.
# The outline and the pins' places are this level's own.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pin_order"]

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
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# FAULTS
# The queue's write gate opened by push, one cycle ahead of the write enable,
# so that the last write of a burst loses its clock edge.
[[fault]]
name = "gate_enable_early"
patch = "tests/faults/gate_enable_early.patch"
fails = "bench"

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
committed = "views/mxu_seq_narrow/*.lef"
built = "build/handoff/mxu_seq_narrow/*.lef"

[[rebuilt]]
committed = "views/mxu_seq_narrow/*.lib"
built = "build/handoff/mxu_seq_narrow/*.lib"

[[rebuilt]]
committed = "views/mxu_seq_narrow/*.sdc"
built = "build/handoff/mxu_seq_narrow/*.sdc"
