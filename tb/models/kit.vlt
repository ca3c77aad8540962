`verilator_config

// Waive the kit's SRAM and cell models, which are not project code
lint_off -file "*/libs.ref/*"
