yosys -import

set out $::env(OUT)

read_verilog -DSYNTHESIS -Irtl/include {*}$::env(FILES)
synth_ecp5 -top arouca_top -nowidelut -nodsp -json $out/arouca.json
tee -q -o $out/stat.txt stat
tee -q -o $out/stat.json stat -json
