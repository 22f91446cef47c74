rtl/core/secded72.v
rtl/core/secded72_correct.v
rtl/core/secded72_read.v
rtl/wrap/fpga/sram_ecc.v
rtl/wrap/fpga/clock_gate.v
rtl/wrap/fpga/clock_divider.v
