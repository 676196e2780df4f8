`verilator_config
// Package constants serve the whole core, so a single unit leaves most of them unused.
lint_off -rule UNUSEDPARAM -file "*/mpc_pkg.sv"
// The lane resets its pipeline synchronously from the same reset net that other units use asynchronously.
lint_off -rule SYNCASYNCNET -file "*/mpc_core.sv"
