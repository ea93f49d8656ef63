`verilator_config
// the package serves every unit, so a single unit leaves most of it unused
lint_off -rule UNUSEDPARAM -file "*txs_pkg.sv"
// the reference model keeps record fields wider than the record
lint_off -rule UNUSEDSIGNAL -file "*txs_model_pkg.sv"
