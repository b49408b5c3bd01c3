+incdir+rtl
rtl/clock_gate.v
rtl/fma32.v
tb/cells/ICGx2_ASAP7_75t_R.v
tests/fma32_tb.sv
