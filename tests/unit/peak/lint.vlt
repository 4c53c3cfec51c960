// ===========================================================================
// lint.vlt
// Lint waivers of the peak-hold unit
// ===========================================================================

`verilator_config

// Primitive models belong to the testbench
lint_off -file "*/tb/ecp5/*"
