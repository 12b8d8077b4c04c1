rtl/switch_control.sv
tb/unit/switch_control_tb.sv
