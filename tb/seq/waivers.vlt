`verilator_config
// Unused ports and bits of the design under test are its own lint matter.
lint_off -rule UNUSEDSIGNAL -file "*rtl/seq/*"
// The copy index only keeps the three copies apart in synthesis.
lint_off -rule UNUSEDPARAM -file "*rtl/seq/*_copy.sv"
