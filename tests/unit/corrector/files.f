../../../rtl/sjc_pkg.sv
../../../rtl/models/fakeram_256x64.v
../../../rtl/models/fakeram7_256x32.v
../../models/ICGx1_ASAP7_75t_R.v
../../../rtl/sjc_clock_gate.sv
../../../rtl/sjc_corrector_twiddle.sv
../../../rtl/sjc_corrector_read.sv
../../../rtl/sjc_corrector_split.sv
../../../rtl/sjc_corrector_fifo.sv
../../../rtl/sjc_corrector_angle.sv
../../../rtl/sjc_corrector_factor.sv
../../../rtl/sjc_corrector_rotate.sv
../../../rtl/sjc_corrector_output.sv
../../../rtl/sjc_corrector.sv
tb_corrector.sv
