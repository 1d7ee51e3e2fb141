tb.sv
