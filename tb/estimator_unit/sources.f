rtl/dingo_pkg.sv
tb/models/ICGx1_ASAP7_75t_L.v
rtl/common/clock_gate.sv
rtl/common/sine_rom.sv
rtl/top/est_known_data.sv
rtl/top/est_conj_product.sv
rtl/top/est_sine_lookup.sv
rtl/top/est_phase_gen.sv
rtl/top/est_first_pass.sv
rtl/top/est_second_pass.sv
rtl/top/cordic_vector.sv
rtl/top/preamble_capture.sv
rtl/top/freq_estimator.sv
tb/estimator_unit/tb_freq_estimator.sv
