include = "signoff/mxu_seq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/mxu_seq.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/mxu_seq_func.sdc"]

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

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"
