+define+FUNCTIONAL
+define+SRAM_WINDOW_MODELS
+incdir+tb
-f rtl/files.f
tb/models/sram_window.v
tb/models/clock_gate_late.v
tb/gallego_ssw_tb.sv
