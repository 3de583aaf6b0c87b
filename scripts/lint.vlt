`verilator_config

// KIT CELL MODELS
// The kit's sequential model is read where the kit installs it and cannot be
// changed. It uses blocking assignments in its sequential blocks, and the
// notifier and condition wires of its timing checks, which the linter skips
// with the specify blocks, are left undriven or unused.
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/stdcell/*"

// Generated wrappers that give the LVT cells the RVT cells' models
lint_off -file "*build/sim/asap7_seq_lvt.v"

// MACRO MODELS
// Simulation models of the SRAM macros stand in for the kit's macros and are
// never synthesized, so they are read as a library.
lint_off -file "*macros/*.v"

// PROJECT RTL
// Unread inputs that the sign-off configurations list as allowed. The scan
// chains are stitched by the layout flow, registers sit on word addresses,
// and no writable register field lies above bit 8.
lint_off -rule UNUSEDSIGNAL -file "*rtl/mxu_seq.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/csr_axil.sv" -match "*'csr_awaddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/csr_axil.sv" -match "*'csr_araddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/csr_regs.sv" -match "*'write_data'[31:9]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/csr_regs.sv" -match "*'write_mask'[31:9]*"
