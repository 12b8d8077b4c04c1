rtl/phase_tracker.sv
tb/unit/phase_tracker_tb.sv
