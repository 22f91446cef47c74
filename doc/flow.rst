Build flow
==========

Every result is rebuilt from the repository by make targets. The build folder holds nothing that the repository cannot regenerate, and a stage is redone only when the content of its inputs changes (a SHA-256 digest of the input files and the command is kept beside each stage's output).

Targets
-------

===================== ===================================================================== ==========
Target                Work                                                                  In CI
===================== ===================================================================== ==========
``make ci``           the continuous-integration run below                                  yes
``make lint``         Verilator lint of the whole design on both faces, pin and bank check, yes
                      register table check
``make unit``         every unit testbench, Icarus on both faces and Verilator on the FPGA  yes
                      face
``make sim``          the short top-level test on both faces and the event-log comparison   yes
``make host-unit``    the host program's unit tests                                         yes
``make host-script``  the host program's bring-up script against the top-level testbench,   yes
                      Icarus, FPGA face
``make synth``        Yosys synth_ecp5 of the whole design, cell counts, multiplier and     yes
                      unit-size checks
``make pack``         nextpnr-ecp5 packing for the LFE5U-85F-8 CABGA381 with the LPF, and   yes
                      the check that every bidirectional pad takes its output enable from
                      the tristate register of its own I/O cell
``make mutants``      the planted faults of the mutant table, each of which must be caught  yes
``make pnr``          full-size place and route on one seed (SEED, default 2)               no
``make seeds``        place and route on seeds 1 to 4 side by side                          no
``make directed``     the directed top-level tests and model cases, Icarus, FPGA face       no
``make model``        the Murphi models of the replay protocol                              no
``make goodput``      the release goodput run on one seed (SIM_SEED, default 1), and the    no
                      load tests ``make link-loss-load`` and ``make atomic-load``
``make release``      seeds, coverage, netlist smoke test, four-state run, model, goodput   no
                      on seeds 1 and 2, link-loss-load and atomic-load in Verilator
===================== ===================================================================== ==========

``make sdram-hold`` runs the top-level test ``sdram_hold`` with its 100 ms SDRAM reset in Verilator, outside CI and outside ``make release``. It takes about 56 minutes with the build on a loaded machine, so its simulator limit is 14,400 s (``SIM_TIMEOUT``). ``flow/sim.sh`` builds with ``VERILATOR_JOBS`` Verilator threads, 4 unless set.

Continuous integration
----------------------

``.ci/run`` checks that the tools are installed, prints their versions and calls ``make ci``. Synthesis runs yosys on one thread (YOSYS_MAX_THREADS=1), because with more threads three of five runs of one netlist stopped progressing in an opt pass of synth_ecp5 (runs/ci.md). The synthesis check fails on a multiplier, an unmapped cell, an error in the log, a conflicting driver or latch, and any unit whose size has moved out of its band around the last release (unit sizes, below). It also prints the LUT4 and EBR of each unit of the customer's table beside the table's estimates. Synthesis and packing run beside the simulations, and every job has its own time budget, after which it counts as failed.

============ ========== ===============================================================
Job          Budget (s) Content
============ ========== ===============================================================
synth        1200       synthesis of the whole design
pack         300        packing into device cells with every pin placed, and the output-enable check
lint         300        lint, pin check and register table check
host-unit    120        unit tests of the host program
host-script  900        the host program's bring-up script in the top-level test host_script, FPGA face, Icarus
unit         1200       unit testbenches
sim-fpga     1200       top-level smoke test, FPGA face, Icarus
sim-asic     1200       top-level smoke test, ASIC face, Icarus
vsim-fpga    1200       top-level smoke test, FPGA face, Verilator (built at -j 4 without optimization)
events       60         the two faces' core event logs compared, Icarus
xevents      60         the FPGA face's core event logs of Icarus and Verilator compared
mutants      1200       planted faults, four at a time, each in its own copy of the tree
============ ========== ===============================================================

The Verilator job runs the FPGA face only, and builds its model without optimization. At the default optimization, one CI run with Verilator jobs on both faces stopped both at their 1,200 s budget, still compiling the largest generated file, on a machine shared with four place-and-route runs (runs/ci.md). Unoptimized, the build and the smoke test took 498 s together on that machine, so synthesis and packing still set the length of the run. The ASIC face runs in Verilator outside CI.

Outside CI, and for the unit benches in CI, the Verilator models are built at the default optimization, except for generated files above 4 MB, which ``flow/large_objects.mk`` compiles at -O0 without the precompiled header. Among the unit benches this catches only the main process of rgmii_port_tb (6.9 MB), whose compile at -Os took 18 minutes and set the length of the unit job. The only such file holds the testbench's main process as one coroutine of about 390,000 lines (28 MB), which alone took over an hour at -Os. With it at -O0 the model of the load tests built in 4.5 minutes on a quiet machine and in 8.5 minutes in the release 1.3 run, and a goodput run of 1 ms took 14 minutes, against 12 for the -Os model of release 1.1 beside it, so the load runs are about 15% slower. The netlist models of the netlist smoke test and the four-state run are built wholly at -O0, because Verilator groups the netlist's 200 generated files into a few large ones, and their runs take minutes.

The run ends with one line of the form ``ci: N passed, N failed`` and exits non-zero if any job failed.

Unit sizes
~~~~~~~~~~

``scripts/check_synth.py`` gives every cell of the flattened netlist a unit and compares each unit's LUT4 (a CCU2C or DPR16X4 counts as two), TRELLIS_FF and DP16KD counts with ``flow/synth_reference.tsv``. The table holds the counts of the last release's synthesis and names the release, commit and run that they come from. A unit fails when its LUT4 count moves by more than 10% of the reference, its FF count by more than 5%, or its EBR count at all.

Cell names are no guide to the unit, because yosys names most mapped cells after a neighbouring net, which may belong to another unit. A flip-flop, EBR or LUT RAM therefore goes to the deepest instance whose module is the cell's own source file (the ``src`` attribute), chosen among the instances that its name or the RTL names of its outputs pass through. When the names leave several instances of that module, such as the counters of one RGMII port, whose outputs carry only the register bus's names, the first unit among them found on a walk back through the cell's inputs is taken. A LUT4, CCU2C or mux takes the majority unit of its drivers, so logic between two units counts with the unit that computes its inputs. Cells reached from no unit (clock, reset and pin logic, 1,407 LUT4 in release 1.3) are printed as "no unit" and not checked.

The bands come from the same counts taken from the synthesis of releases 1.1, 1.2 and 1.3 (the make release runs of commits 6d6ac25, 89b7506 and 00e3f3c):

============================= ======== ======== ======== ======== ======= ======= ======= ========
Unit                          LUT4 1.1 LUT4 1.2 LUT4 1.3 move (%) FF 1.1  FF 1.2  FF 1.3  move (%)
============================= ======== ======== ======== ======== ======= ======= ======= ========
g_port[0]                     1,521    1,536    1,529    1.0      1,050   1,046   1,050   0.4
g_port[1]                     1,479    1,478    1,470    0.5      1,060   1,059   1,050   0.8
g_port[2]                     1,469    1,479    1,473    0.7      1,047   1,060   1,059   1.2
g_port[3]                     1,531    1,511    1,500    1.3      1,051   1,028   1,031   2.2
u_core.g_lane[0].u_parser     1,364    1,358    1,315    3.2      927     927     927     0
u_core.g_lane[1].u_parser     1,259    1,262    1,266    0.3      927     927     927     0
u_core.g_lane[2].u_parser     1,240    1,245    1,269    1.9      927     927     927     0
u_core.g_lane[3].u_parser     1,230    1,229    1,224    0.4      927     927     927     0
u_core.g_lane[0].u_builder    1,983    2,005    1,982    1.1      1,867   1,867   1,867   0
u_core.g_lane[1].u_builder    1,981    1,985    1,991    0.3      1,867   1,867   1,867   0
u_core.g_lane[2].u_builder    1,977    1,985    1,991    0.4      1,867   1,867   1,867   0
u_core.g_lane[3].u_builder    1,984    1,980    1,992    0.6      1,867   1,867   1,867   0
u_core.u_validator            12,279   12,170   12,394   1.8      8,295   8,295   8,313   0.2
u_core.u_scheduler            5,949    6,439    6,215    8.2      3,616   3,662   3,669   1.3
u_core.u_exec                 3,234    3,461    3,379    7.0      1,609   1,627   1,631   1.1
u_mem                         3,677    3,702    3,717    0.7      4,640   4,641   4,641   0
u_core.u_trace                3,541    3,533    3,540    0.2      1,592   1,592   1,592   0
u_host                        528      524      538      2.7      699     699     699     0
u_core.u_regs                 3,839    3,795    3,794    1.1      1,695   1,695   1,695   0
============================= ======== ======== ======== ======== ======= ======= ======= ========

Units whose RTL did not change between two releases moved by at most 3.2% in LUT4 and 2.2% in FFs, which is the noise of mapping the same logic inside a different whole. The largest moves came from RTL changes, the scheduler (+8.2%) and the executor (+7.0%) between releases 1.1 and 1.2, whose commits rewrote their error handling. The LUT4 band of 10% passes every release step seen, and fails when a tenth of a unit's logic is lost, where the estimate check that it replaces needed three quarters. FF counts moved less, so their band is 5%. On the copy of the design used to see the check fail (port 2's frame counters read as zero), the other units moved by up to 5.3% in LUT4 (the parser of lane 0) and 3.4% in FFs (port 3), and the register bus lost 5.5% of its LUT4 with the read of those counters, so the FF band keeps the least margin. No unit's EBR count changed between the three releases, and a memory that synthesis drops or maps to LUTs changes it, so EBRs must match. A unit emptied in part fails even when the total is within a few hundred LUT4 of the last release.

At a release, after its synthesis, the table is rewritten from that synthesis and committed with the release record::

    python3 scripts/check_synth.py --write-reference "release N, commit HASH, synthesis of its make release (runs/release-N.md)" BUILD/synth/stat.json BUILD/synth/yosys.log BUILD/synth/arouca.json

A change between releases that moves a unit out of its band on purpose rewrites the table in the same commit, with the reason in the commit message, and the release record then names both. The check takes about 16 s of the synthesis job.

Packing
-------

``make pack`` packs the synthesized netlist with nextpnr-ecp5 and writes the packed design. ``scripts/check_pack.py`` fails on an error in the log, a missing utilisation table or a cell kind over capacity. ``scripts/check_io_enables.py`` fails unless every pad of sda_dq, sdb_dq, usb_data and phy_mdio has a bidirectional buffer with its T input unconnected, whose enable comes from the tristate register (TSREG in FF mode, set at configuration) of the I/O logic that also drives the pad's data from its ODDRX1F. A missing port, a pad without exactly one buffer and a fabric route to T are faults. The target then synthesizes and packs ``tests/cases/io_enable_fabric.v``, whose second pad takes its enable from a fabric flop, and fails unless the check reports that pad and no other.

Place and route
---------------

``flow/pnr.sh`` runs nextpnr-ecp5 with ``--85k --package CABGA381 --speed 8 --placer static``, router1, the LPF and a seed, without any option that lets timing or unconstrained clocks pass. The committed seed is 2 (``make pnr``), and ``make seeds`` runs seeds 1 to 4. Router1 finishes this design in about 35 minutes, while router2 levelled off with thousands of overused wires under either weighting (runs/pnr-05-ring-ahead.md, runs/pnr-06-router1.md). A pre-place script binds the regions of ``constraints/floorplan.tsv`` (empty in the image, floorplan chapter), or of the table named by FLOORPLAN. A post-route script lists the routed delay of every gray-pointer and synchronizer net and writes the whole routed graph, from which ``scripts/worst_paths.py`` lists the worst path into each endpoint of a clock with its start and end unit and its routing share, using the slice delays of nextpnr's own path reports. ``scripts/summarize_pnr.py`` prints each clock's achieved frequency against its target, the hold result and the cell use, and fails on any clock that misses, any clock left at nextpnr's default constraint and any multiplier. ``scripts/check_crossings.py`` fails on any clock-to-clock path above 8 ns, the period of the fastest clock on either side, and on any gray-pointer net above the same bound. ``scripts/placement_png.py`` draws the placement.

Note that nextpnr-ecp5 models the global clock network with zero skew, so its hold check sees clock-to-output plus routing against the hold time only.

Release runs
------------

Three checks of a release run outside CI, each from one command, and each fails on any result that it cannot read.

=========================================== ==================== ====================================================
Command                                     Folder               Passes when
=========================================== ==================== ====================================================
``make coverage``, ``scripts/coverage.py``  ``build/coverage``   the smoke test covers at least 90% of the RTL lines
``make netlist-smoke``                      ``build/netlist``    the smoke test passes on the synthesized netlist,
                                                                 and its trace of ``trace_cycles`` shows the
                                                                 pipeline distances and events of the RTL
``make four-state``                         ``build/four-state`` no output pin is unknown in the first 200 µs of the
                                                                 smoke test in Icarus once reset is released, and
                                                                 every strobe, enable and reset sits at its idle
                                                                 level before its first clock edge, on the RTL and
                                                                 on the netlist of ``make synth``
=========================================== ==================== ====================================================

Line coverage
~~~~~~~~~~~~~

``make coverage`` builds the top-level testbench on the FPGA face with ``--coverage-line`` and runs the smoke test, which writes ``coverage.dat`` only when the test ends normally. ``scripts/coverage.py`` turns the file into an lcov info file with ``verilator_coverage --write-info``, reads it and prints the lines, the lines hit and the share of each RTL file and each RTL folder, then the total.

The RTL files are those of ``flow/files_fpga.f`` under ``rtl/core``, ``rtl/proto``, ``rtl/common`` and ``rtl/wrap/fpga``. Testbench and model files are left out. A line counts when at least one of Verilator's line-coverage points spans it, that is a statement block of an always or initial block, a task or a function, or one arm of an if or case statement. It is hit when at least one of those points was reached, in any instance of its module. This is the DA count of the info file, which is the largest count among the points of the line, so an if and its else written on one line count as one line that is hit when either arm runs. Declarations, continuous assignments, instances and code left out by ``ifdef`` are not lines, so a file with only such code (engine_core.v, secded72_correct.v, clock_gate.v) shows none. A constant function that is only evaluated during elaboration, such as the one in secded72.v, counts as lines that are never hit. Neither the RTL nor the testbench has ``coverage_off`` regions.

The script fails on a missing ``verilator_coverage`` or coverage file, on a file that does not start with the coverage header, ends inside a line or holds a line that is not a point record, and on any line of the info file that it does not parse. It also compares the points in the file with those declared in the C++ of the Verilator model beside it (``obj``, or ``--model``), with the instances of a module merged as Verilator merges them, and fails on any point missing or unknown, so a file cut at a line boundary or taken from another build does not pass. It fails when an RTL file that holds always or initial blocks has no points, because its module was not elaborated, and when the total is below 90%.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``flow/netlist_smoke.sh`` simulates ``build/synth/arouca.json`` in Verilator, or the netlist that ``NETLIST_JSON`` names. ``make netlist-smoke`` sets it to the synthesis output of its own ``BUILD`` folder.

==== ====================================================================================================
Step Work
==== ====================================================================================================
1    Yosys reads the JSON, renames the top to arouca_netlist and writes ``netlist.v`` with
     ``write_verilog -noattr``.
2    ``tb/netlist/prepare.py`` lists every cell type of the netlist with the model that simulates it, and
     writes the shell described below. A cell type without a model, or with only a black box, fails.
3    The clock and I/O models are compared with the behavioural branches of clock_reset and io_cells
     (below).
4    ``tb/netlist/ram_check.v``, which holds the block RAM shapes of the design (sram_ecc 256×72, 256×144,
     512×144 and 1,024×144, and a 1,024×35 cdc_fifo), goes through synth_ecp5 and its netlist is compared
     with its RTL over 20,000 cycles of random traffic.
5    The testbench files of ``flow/files_tb.f`` are built with the netlist and run ``+test=smoke``, and
     ``scripts/check_closing.py`` judges the log.
6    The same build runs ``+test=trace_cycles +trace_dump``, and its trace is checked for the pipeline
     distances and matched with the event log of an RTL run of that test (verification chapter, trace
     checks).
==== ====================================================================================================

Steps 3 and 4 still run when step 2 fails, and the script then fails before step 5. ``NETLIST_SMOKE=no`` leaves out step 5. The RTL run of step 6 is made in Icarus on the FPGA face with ``-DTB_SDRAM_INIT_CYCLES=12500`` into ``rtl-trace-cycles`` of the output folder, unless ``NETLIST_REFERENCE`` names a folder that holds one. A comparison builds the same testbench twice, runs both, keeps the last printed line of each time step and needs the two traces to be identical.

The installed models are read from ``$(yosys-config --datdir)/ecp5/cells_sim.v`` as a Verilator library (``-v``) with ``NO_INCLUDES`` defined, because that file includes ``cells_ff.vh`` and ``cells_io.vh`` twice over and the netlist uses none of their cells. Synthesis maps OFS1P3BX to a TRELLIS_FF, so only step 3 needs a model of it, and ``tb/netlist/ecp5_models.v`` builds it from TRELLIS_FF with the parameters of that mapping. Where ``tb/netlist/ecp5_models.v`` has a module of the same name, Verilator keeps it and warns MODDUP about the library copy. The script fails on any MODDUP warning that points outside the installed folder.

========================================== ==================== ====================================================
Cell                                       Model                Notes
========================================== ==================== ====================================================
LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4   installed
TRELLIS_IO                                 ``ecp5_models.v``    The installed model compares T with z, which
                                                                Verilator rejects (tristate in top-level I/O). A
                                                                floating T counts as 0.
BB                                         ``ecp5_models.v``    Built on TRELLIS_IO, for the comparison of step 3.
                                                                Synthesis maps BB to TRELLIS_IO.
DP16KD                                     ``ecp5_models.v``    The installed module is a black box.
EHXPLLL                                    ``ecp5_models.v``    no installed model
IDDRX1F                                    ``ecp5_models.v``    no installed model, registers as in io_cells
ODDRX1F                                    ``ecp5_models.v``    No installed model. The pin is one register loaded
                                                                on both edges, which settles as io_cells does but
                                                                has no delta-cycle glitch after a falling edge.
DELAYG                                     ``ecp5_models.v``    a wire, as the behavioural branch has no input delay
DCCA                                       ``ecp5_models.v``    no installed model, CLKI gated by CE
========================================== ==================== ====================================================

The EHXPLLL model takes the VCO as CLKFB_DIV × the feedback output's divider ÷ CLKI_DIV reference periods, 500 MHz for both PLLs of clock_reset, and fails at time zero on a feedback path or divider that does not give a whole number of output cycles per reference cycle. From the third reference edge on, each enabled output runs its cycles in a burst timed from the last measured reference period, which is how the behavioural branch starts its clocks under Verilator. The phase of an output is (CPHASE − DIV + 1) VCO periods plus FPHASE eighths, measured from the feedback output, and is applied as a transport delay. For the SDRAM shifted clock this is 2 VCO periods, 4.0 ns. LOCK rises on the sixteenth reference edge, before that edge's output burst begins. The dynamic phase inputs, STDBY and the ENCLK inputs are ignored.

The DP16KD model holds 1,024 rows of 18 bits. Narrow ports reach the data bits of a row's two 9-bit bytes, a 36-bit port reaches two rows with the low half in the even row, and a 36-bit port A only writes while a 36-bit port B only reads onto DOA and DOB. It models the write modes, the output register, synchronous and asynchronous reset, chip-select decoding and clock inversion. Only the shapes of step 4 have been compared with synthesis. The bit order of the 1, 2 and 4-bit modes relative to the wider modes is assumed, and no design memory uses those modes.

The netlist is wrapped in a generated module named arouca_top with the ports of the netlist and a SDRAM_INIT_CYCLES parameter that is ignored. The netlist keeps the synthesized 12,500 cycles, so its SDRAMs leave initialization 12,300 cycles (98.4 µs) later than in an RTL run. Every ``dut.`` reference of the testbench, outside branches of ``ifdef`` that the build leaves out, becomes a wire of the same hierarchical name in the shell, driven by the netlist net that synthesis flattened to that name, with generate loops for indexed scopes. A reference with no such net fails step 2. A tap is a copy, so the shell stops the run if a tap ever differs from its netlist net, which is what a ``force`` through the testbench would cause.

Synthesis drops the names of most nets inside the core, and the core and SDRAM resets survive only as the active-high outputs of their DCCA buffers. The netlist build defines ``NETLIST``, and references inside ``ifndef NETLIST`` are neither tapped nor compiled. A netlist build watches the two resets through ``u_clock_reset.core_rst_global`` and ``u_clock_reset.sdram_rst_global``, and leaves out the core monitor, the scenario replay and the test mr_atomics, which it reports as unknown tests. The smoke test on the netlist therefore keeps every check of the requester, the reference model and the PHY, FIFO and SDRAM models, but not the pipeline timing of the core monitor, its event log or its count of accepted headers. Step 6 checks the pipeline timing from the trace instead, as far as the trace shows it. The smoke test still reads the header counter through the register bus.

Four-state run
~~~~~~~~~~~~~~

``flow/four_state.sh`` builds the FPGA face and the files of ``flow/files_tb.f`` in Icarus (``iverilog -g2012``) with ``tb/netlist/xcheck.v`` as a second top module, and runs ``+test=smoke +max_us=200`` (``FOUR_STATE_US`` sets the window). The monitor arms when every clock domain of the design has left reset and then checks every output pin of arouca_top, and each bidirectional pin while the tristate register of its I/O cell drives it (phy_mdio, sda_dq, sdb_dq and usb_data). An unknown enable leaves its pins unknown, so it is reported too. A pin counts as unknown when it is x or z. Each change is checked 1 ps after it happens, once its time step has settled, and all pins are also checked every 97.1 ns. The first unknown of each pin is printed with its time, and every one is counted. The script also fails when an output or inout port of arouca_top has no check in the monitor.

A second monitor, ``tb/netlist/start_check.v``, checks the pins of the pin chapter's table of levels from configuration, each from time zero until the first rising edge of the clock of its I/O register (usb_clk, sdram_clk or core_clk). It prints each pin found at another level or unknown, and a summary line, and fails when a register clock never rises. The same monitor then runs on the synthesized netlist (``NETLIST_JSON``, by default ``synth/arouca.json`` beside the run's folder) for ``START_US`` µs (3 by default). The netlist is written, tapped and built with the cell models as for the netlist smoke test, in Verilator, because Icarus had not finished building it after 30 minutes. A two-state simulator loses nothing here, since every cell model of the netlist starts at 0 or 1. A small top module (``start_top``) holds the testbench and the monitor, and the monitor prints its summary once the last clock has started, because Verilator runs no final block after the testbench's closing ``$fatal``.

The testbench ends a run that exceeds ``max_us`` as a failed time-out, so that time-out is the one failure allowed. The run fails on any other FAIL line, on an unknown pin, on a monitor that never armed, on a missing monitor summary or closing line, on a closing line whose failed count is not that time-out, on a simulator time-out, on a non-zero exit status without the test time-out, and on a start check that found a pin at the wrong level or printed no summary, on either build. A missing netlist or Verilator fails the run.

Checks of the checks
~~~~~~~~~~~~~~~~~~~~

Each script was run once on a bad input and failed as follows. The coverage files of the first four rows came from a smoke run in a scratch copy of the testbench, made before the smoke test passed, whose closing ``$fatal`` was changed to ``$display``.

=============================== ==================================================== ==========================================================
Script                          Bad input                                            Result
=============================== ==================================================== ==========================================================
``scripts/coverage.py``         the smoke coverage file cut after 300,000 bytes      ``ends in the middle of a line, so it is cut short``
``scripts/coverage.py``         the same file cut after 3,000 lines                  ``holds 2999 points, of which 0 are unknown to the model,
                                                                                     and lacks 1803 of the model's 4802``
``scripts/coverage.py``         a line ``C 'garbage`` inserted                       ``/tmp/c3.dat:101: unparsed line``
``scripts/coverage.py``         a target of 95% on a 92.0% file                      ``line coverage 92.0% is below 95%``
``flow/netlist_smoke.sh``       ``NETLIST_JSON`` naming a missing file               ``/nonexistent.json is missing, run make synth``
``flow/netlist_smoke.sh``       the models without DP16KD                            ``DP16KD MISSING (installed one is a black box)``, then
                                                                                     ``ram differs from the reference``
``flow/netlist_smoke.sh``       the models with D0 and D1 of ODDRX1F swapped         ``primitives differs from the reference``
``flow/netlist_smoke.sh``       the models with DCCA passing CE instead of CLKI      ``primitives differs from the reference``
netlist smoke test              ``+break=payload`` on the netlist build              ``708 passed, 1 failed``
netlist smoke test              ``+test=case`` on the netlist build                  ``unknown or unbuilt test``
``flow/four_state.sh``          ``PLUSARGS=+xcheck_fault``, which forces phy_mdc     ``phy_mdc unknown at 1660.001 ns``, ``1445 unknown outputs
                                to x 1 µs after arming, with a 7 µs window that      in 1705 checks``
                                passes without it
``flow/four_state.sh``          the I/O cells of commit f5f84bf, whose strobes and   ``usb_rd_n is 0 before the first edge of its clock, at
                                resets start at zero, with a 20 µs window            0.001 ns``, 20 pins at the wrong level on the RTL
                                                                                     (the 16 strobes and resets and the four unknown
                                                                                     output enables) and 16 on the netlist
``scripts/check_synth.py``      the unchanged netlist against a reference table      ``check_synth: /tmp/ref_missing.tsv has no row for
                                without the executor's row                           u_core.u_exec``, exit status 1
``scripts/check_synth.py``      a reference table that does not exist                ``check_synth: no reference table /tmp/none.tsv``, exit
                                                                                     status 1
``scripts/check_synth.py``      the netlist of a copy whose port 2 drives its frame  ``FAIL g_port[2]: 1193 LUT4 against 1473 in the
                                counters as zero                                     reference (-19.0%)`` and the same for 826 FF, exit
                                                                                     status 1
``scripts/check_io_enables.py`` the packed netlist of commit bbb33df, whose          ``sda_dq[0]: enable from the fabric
                                enables were fabric flops                            (g_sd_dq[0].u_sda.oe_LUT4_D F)``, 73 pads, 73 faults,
                                                                                     exit status 1
``scripts/check_io_enables.py`` ``tests/cases/io_enable_fabric.v``, in every         ``pad[1]: enable from the fabric (buffer_T_LUT4_Z
                                ``make pack``                                        F)``, 2 pads, 1 fault, as expected
=============================== ==================================================== ==========================================================

Runs
~~~~

The figures below come from the runs of runs/release-runs.md.

============== ================================================================================================
Check          Result
============== ================================================================================================
coverage       Passes. 92.0% of 3,343 lines (rtl/core 91.1%, rtl/proto 92.5%, rtl/common and rtl/wrap/fpga
               100%). The largest unhit blocks are the MDIO frame engine and the trace capture and spill,
               which the smoke test never starts.
netlist smoke  Passes. Steps 1 to 4 pass on a netlist of 42,862 LUT4, 35,630 TRELLIS_FF and 150 DP16KD, with
               2 testbench taps, and the smoke test passes with 709 checks (1,265 s build, 92 s run). The
               core monitor's checks do not run on the netlist.
four-state     Passes. No unknown output in 52,981 checks over 200 µs, and none in 306,538 checks over the
               whole smoke test, which passed. The SDRAM models see CKE and the command pins unknown at their
               first clock edge, before the monitor arms (README, known issues).
============== ================================================================================================
