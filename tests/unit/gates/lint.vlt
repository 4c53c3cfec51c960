// ===========================================================================
// lint.vlt
// Lint waivers of the gate unit
// ===========================================================================

`verilator_config

// Only the apply and abort strobes and the generation concern the gates
lint_off -rule UNUSEDSIGNAL -file "*/env/gates.sv" -match "*commit_control*"

// The handshake hold flop takes rst_img as an asynchronous clear, and the
// rest of the unit takes it as a synchronous reset (img_live in gates.sv)
lint_off -rule SYNCASYNCNET -file "*/env/gates.sv" -match "*'rst_img'*"
