rtl/ixu_pkg.sv
rtl/ixu_clock_gate.sv
rtl/ixu_sram_256x64.sv
rtl/ixu_sram_256x32.sv
rtl/ixu_reset_sampler.sv
rtl/ixu_booth_encode.sv
rtl/ixu_booth_mul.sv
rtl/ixu_compress42.sv
rtl/ixu_lzc.sv
rtl/ixu_lane.sv
rtl/ixu_recip.sv
rtl/ixu_intake.sv
rtl/ixu_xcache.sv
rtl/ixu_issue.sv
rtl/ixu_result.sv
rtl/ixu_store.sv
rtl/ixu_regs.sv
rtl/ixu.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/fourstate/ixu_fourstate_tb.sv
