`verilator_config
// Kit SRAM model: 40-bit constant on a 32-bit parameter
lint_off -rule WIDTHTRUNC -file "*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
