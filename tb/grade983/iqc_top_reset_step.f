tb/iqc_tb_pkg.sv
tb/grade983/iqc_reset_step_pkg.sv
tb/grade983/iqc_top_reset_step_tb.sv
