`verilator_config

// Lint only our own sources, not the kit's cell and SRAM models
lint_off -file "*/ihp-sg13g2/libs.ref/*"
