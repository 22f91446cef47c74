rtl/core/secded72.v
rtl/core/secded72_correct.v
rtl/core/secded72_read.v
rtl/wrap/asic/sram_ecc.v
rtl/wrap/asic/clock_gate.v
rtl/wrap/asic/clock_divider.v
