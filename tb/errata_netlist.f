-f tb/netlist/cells.f
+incdir+tb
tb/netlist/gallego_ssw.sv
tb/errata_tb.sv
