tb/cpr_model_pkg.sv
tb/cpr_stim_pkg.sv
tb/cpr_tb.sv
