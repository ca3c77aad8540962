-f tb/netlist/cells.f
+incdir+tb
tb/netlist/gallego_ssw.sv
tb/gallego_ssw_tb.sv
