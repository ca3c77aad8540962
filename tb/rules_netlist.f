-f tb/netlist/cells.f
+incdir+tb
tb/netlist/gallego_ssw.sv
tb/rules_tb.sv
