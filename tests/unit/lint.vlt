`verilator_config
// the package serves every unit, so a single unit leaves most of it unused
lint_off -rule UNUSEDPARAM -file "*txs_pkg.sv"
// the reference model keeps record fields wider than the record
lint_off -rule UNUSEDSIGNAL -file "*txs_model_pkg.sv"
// the row unit and the survivor lane leave the kernels' sign copies open,
// so they are not built
lint_off -rule PINCONNECTEMPTY -file "*txs_row_unit.sv"
lint_off -rule PINCONNECTEMPTY -file "*txs_surv_lane.sv"
lint_off -rule PINCONNECTEMPTY -file "*_tb.sv"
// each lane group of a quantize-rate stage loads its elements of the stage
// arrays under its own gate of the one core clock
