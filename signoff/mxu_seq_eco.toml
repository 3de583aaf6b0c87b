include = ["signoff/mxu_seq_eco.limits.toml", "signoff/mxu_seq.limits.toml"]
name = "mxu_seq_eco"
design = "design.json"
patience = 3

# The second stepping's database, ECO_DIR of the make rules, which the 900 MHz
# revision and the 1 GHz grade both judge; a trial build is judged with
# -D eco_dir=FOLDER
[vars]
eco_dir = "build/stepping2"

[files]
synth = "build/synth/mxu_seq.v"
def = "$eco_dir/results/6_final.def"
gds = "$eco_dir/results/6_final.gds"

# FROZEN AT NETLIST FREEZE
# Placement is not kept whole, because the round changes cells' Vt in place
# (and other kinds of round resize, add and move cells). The macros' places
# and orientations are held by the ECO's own check.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/mxu_seq_func.sdc"]
vars = { CLK_PERIOD_PS = "1110" }

[[mode]]
name = "shift"
sdc = ["constraints/mxu_seq_shift.sdc"]

# POWER
# The workload runs the bench at the ECO's period.
[power]
workload = "test=workload +period_ns=1.11"

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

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
committed = "views/mxu_seq_eco/*.lef"
built = "build/handoff/mxu_seq_eco/*.lef"

[[rebuilt]]
committed = "views/mxu_seq_eco/*.lib"
built = "build/handoff/mxu_seq_eco/*.lib"

[[rebuilt]]
committed = "views/mxu_seq_eco/*.sdc"
built = "build/handoff/mxu_seq_eco/*.sdc"
