model/afc_model_pkg.sv
tb/afc_tb_axi.sv
tb/afc_tb_lane.sv
tb/afc_tb_tap.sv
tb/afc_tb.sv
