`verilator_config
// ============================================================================
//  unit_lint.vlt   Lint waiver for package constants a unit does not use
// ============================================================================

lint_off -rule UNUSEDPARAM -file "*/ink_pkg.sv"
