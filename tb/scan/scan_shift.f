-f tb/netlist/cells.f
tb/scan/scan_shift_tb.sv
