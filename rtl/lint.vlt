// ===========================================================================
// lint.vlt
// Lint waivers for the whole design
// ===========================================================================
`verilator_config

// Outputs left open on purpose are named with an empty connection
lint_off -rule PINCONNECTEMPTY

// Primitive models belong to the testbench and are linted there
lint_off -file "tb/*"

// The package holds constants for every unit, and each unit uses a few
lint_off -rule UNUSEDPARAM -file "*rtl/common/wfd_pkg.sv"

// The envelope and the gates hold their handshakes off with a flop of their
// own that their img reset copy clears asynchronously, while the rest of
// each unit and its output slice take the same copy as a synchronous reset.
// The copy is a register of the img domain, released on a clock edge.
lint_off -rule SYNCASYNCNET -file "*rtl/common/stream_slice.sv" -match "*'wfd_top.__Vcellinp__u_envelope_slice__rst'*"
lint_off -rule SYNCASYNCNET -file "*rtl/common/stream_slice.sv" -match "*'wfd_top.__Vcellinp__u_image_slice__rst'*"
