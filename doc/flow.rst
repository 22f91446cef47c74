Build flow
==========

Every result is rebuilt from the repository by make targets. The build folder holds nothing that the repository cannot regenerate, and a stage is redone only when the content of its inputs changes (a SHA-256 digest of the input files and the command is kept beside each stage's output).

Targets
-------

================= ===================================================================== ==========
Target            Work                                                                  In CI
================= ===================================================================== ==========
``make ci``       the continuous-integration run below                                  yes
``make lint``     Verilator lint of the whole design on both faces, pin and bank check  yes
``make unit``     every unit testbench, Icarus on both faces and Verilator on the FPGA  yes
                  face
``make sim``      the short top-level test on both faces and the event-log comparison   yes
``make synth``    Yosys synth_ecp5 of the whole design, cell counts, multiplier check   yes
``make pack``     nextpnr-ecp5 packing for the LFE5U-85F-8 CABGA381 with the LPF        yes
``make mutants``  the planted faults of the mutant table, each of which must be caught  yes
``make pnr``      full-size place and route on one seed (SEED, default 1)               no
``make seeds``    place and route on seeds 1 to 4 side by side                          no
``make model``    the Murphi models of the replay protocol                              no
``make release``  seeds, coverage, netlist smoke test, four-state run, goodput, model   no
================= ===================================================================== ==========

Continuous integration
----------------------

``.ci/run`` checks that the tools are installed, prints their versions and calls ``make ci``. Synthesis and packing run beside the simulations, and every job has its own time budget, after which it counts as failed.

============ ========== ===============================================================
Job          Budget (s) Content
============ ========== ===============================================================
synth        1200       synthesis of the whole design
pack         300        packing into device cells with every pin placed
lint         300        lint and pin check
unit         900        unit testbenches
sim-fpga     1200       top-level smoke test, FPGA face, Verilator
sim-asic     1200       top-level smoke test, ASIC face, Verilator
events       60         the two faces' core event logs compared
mutants      900        planted faults
============ ========== ===============================================================

The run ends with one line of the form ``ci: N passed, N failed`` and exits non-zero if any job failed.

Place and route
---------------

``flow/pnr.sh`` runs nextpnr-ecp5 with ``--85k --package CABGA381 --speed 8 --placer static``, the LPF and a seed, without any option that lets timing or unconstrained clocks pass. A post-route script lists the routed delay of every gray-pointer and synchronizer net. ``scripts/summarize_pnr.py`` prints each clock's achieved frequency against its target, the hold result and the cell use, and fails on any clock that misses, any clock left at nextpnr's default constraint and any multiplier. ``scripts/check_crossings.py`` fails on any clock-to-clock path above 8 ns, the period of the fastest clock on either side, and on any gray-pointer net above the same bound. ``scripts/placement_png.py`` draws the placement.

Note that nextpnr-ecp5 models the global clock network with zero skew, so its hold check sees clock-to-output plus routing against the hold time only.
