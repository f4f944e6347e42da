+incdir+.
../../../rtl/models/fakeram_256x64.v
../../../rtl/models/fakeram7_256x32.v
../../../rtl/models/fakeregfile_128x64.v
../../../rtl/models/fakeregfile_64x64.v
../../../rtl/models/fakeregfile_32x46.v
../../models/ICGx1_ASAP7_75t_R.v
../../../rtl/sjc_sync.sv
../../../rtl/sjc_reset.sv
../../../rtl/sjc_clock_gate.sv
../../../rtl/sjc_sram_1rw.sv
../../../rtl/sjc_rf_1r1w.sv
../../../rtl/sjc_tap.sv
../../../rtl/sjc_mbist_macro.sv
../../../rtl/sjc_mbist.sv
tb_test.sv
