-F cells.f
xcheck_tb.sv
