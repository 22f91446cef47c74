# Verilator puts a testbench's main process, one coroutine of up to 400,000
# lines, into one file, which took over an hour to compile at -Os and runs
# once. Files above 4 MB are compiled at -O0 and without the precompiled
# header, whose flags must match those of the file.
large := $(patsubst ./%.cpp,%.o,$(shell find . -maxdepth 1 -name '*.cpp' -size +4M))
$(large): private OPT_FAST = -O0
$(large): private VK_PCH_I_FAST =
