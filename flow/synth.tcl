yosys -import

set out $::env(OUT)

read_verilog -DSYNTHESIS -Irtl/include {*}$::env(FILES)

# the lattice flow runs abc9 with &mfs last, whose assertion (Lit >= 0) fails
# on this design; the mapping step is run here with the same script less &mfs
synth_ecp5 -top arouca_top -nowidelut -nodsp -run :map_luts
techmap -map +/lattice/latches_map.v
abc9 -W 300 -script {+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-v;&ps}
clean
synth_ecp5 -top arouca_top -nowidelut -nodsp -run map_cells: -json $out/arouca.json

tee -q -o $out/stat.txt stat
tee -q -o $out/stat.json stat -json
