`verilator_config
lint_off -file "*asap7_cells_lvt.v"
