SHELL := /bin/bash
BUILD ?= build
SEED ?= 2
SEEDS ?= 1 2 3 4
export TMPDIR := /tmp

FPGA_FILES := $(shell sed -e 's/#.*//' flow/files_fpga.f)
ASIC_FILES := $(shell sed -e 's/#.*//' flow/files_asic.f)
TB_FILES := $(shell sed -e 's/#.*//' flow/files_tb.f 2>/dev/null)
INCLUDE := -Irtl/include

LINT_FLAGS := --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	-Wno-PINCONNECTEMPTY $(INCLUDE) --top-module arouca_top

.PHONY: directed ci lint unit host-unit host-script sim sim-fpga sim-asic events trace-check synth pack pnr seeds model mutants \
	release coverage netlist-smoke four-state goodput goodput-1 goodput-2 goodput-aging link-loss-load atomic-load \
	trace-load trace-wrap release-link-loss-load release-atomic-load release-trace-load release-trace-wrap \
	sdram-hold clean

ci:
	bash flow/ci.sh

# lint
lint:
	verilator $(LINT_FLAGS) $(FPGA_FILES)
	verilator $(LINT_FLAGS) $(ASIC_FILES)
	python3 scripts/check_pins.py constraints/arouca.lpf rtl/proto/arouca_top.v
	python3 scripts/check_registers.py
	python3 scripts/check_registers.py --table tests/cases/registers_moved.tsv --expect-fail MR_LENGTH
	python3 scripts/check_registers.py --table tests/cases/registers_trace_count.tsv --expect-fail "the RTL keeps"
	python3 scripts/check_trace_codes.py
	python3 scripts/check_async_clears.py --top async_clear_case --netlist $(BUILD)/lint/async_clear_case.json \
		tests/cases/async_clear_case.v rtl/common/cdc.v --expect-fail split_ --expect-hits 2
	python3 scripts/check_async_clears.py --top arouca_top --netlist $(BUILD)/lint/async_clears.json \
		--define SYNTHESIS --include rtl/include $(FPGA_FILES)

# unit testbenches
unit:
	python3 scripts/run_units.py --build $(BUILD)/unit

# host program: its unit tests, and its bring-up script replayed by the top-level testbench
host-unit:
	python3 -m unittest discover -s host/tests

host-script:
	bash tb/top/run.sh $(SIMULATOR) fpga host_script $(BUILD)/host-script
	HOST_SCRIPT=tests/cases/host_wait_timeout.script HOST_EXPECT_FAIL="TRACE_STATUS = 0x0000000a after" \
		bash tb/top/run.sh $(SIMULATOR) fpga host_script $(BUILD)/host-wait-timeout

# top-level test on both faces
sim: sim-fpga sim-asic events

SIMULATOR ?= icarus

sim-fpga sim-asic: sim-%:
	bash tb/top/run.sh $(SIMULATOR) $* smoke $(BUILD)/sim-$*

events:
	python3 scripts/compare_events.py $(BUILD)/sim-fpga/events.log $(BUILD)/sim-asic/events.log

# trace region against the core event log, and the pipeline distances in the trace
trace-check:
	bash flow/trace_check.sh $(BUILD)/trace-cycles

# directed top-level tests and model cases, outside CI
DIRECTED = rewind_post boundaries rearm_race mr_change rearm_atomic short_resets ecc trace mr_atomics sdram_reset_atomic \
	gates write_reset trace_reset mr_window rearm_held_result qp_error_rearm atomic_dup_window atomic_load \
	aging_long_read aging_outage aging_ecc aging_disable aging_stale aging_reuse aging_overwrite aging_window \
	host_write_atomic host_write_trace host_write_reset host_script trace_cycles pllb_refresh pllb_mr \
	sdram_hold_window sdram_hold_waits sdram_hold_rearm sdram_hold_mr refresh_count
CASES = $(basename $(notdir $(wildcard tests/cases/*.case)))

directed:
	mkdir -p $(BUILD)/directed && rm -f $(BUILD)/directed/summary.txt
	for t in $(DIRECTED); do \
		( bash tb/top/run.sh $(SIMULATOR) fpga $$t $(BUILD)/directed/$$t > $(BUILD)/directed-$$t.log 2>&1; \
		  echo "$$t exit $$?: $$(tail -n 1 $(BUILD)/directed-$$t.log)" >> $(BUILD)/directed/summary.txt ) & \
	done; \
	for c in $(CASES); do \
		( bash tb/top/run.sh $(SIMULATOR) fpga case $(BUILD)/directed/case-$$c +case=tests/cases/$$c.case > $(BUILD)/directed-case-$$c.log 2>&1; \
		  echo "case $$c exit $$?: $$(tail -n 1 $(BUILD)/directed-case-$$c.log)" >> $(BUILD)/directed/summary.txt ) & \
	done; \
	( bash tb/top/run.sh $(SIMULATOR) fpga smoke $(BUILD)/directed/dq_early +dq_early > $(BUILD)/directed-dq_early.log 2>&1; \
	  echo "dq_early exit $$?: $$(tail -n 1 $(BUILD)/directed-dq_early.log)" >> $(BUILD)/directed/summary.txt ) & \
	wait
	sort $(BUILD)/directed/summary.txt
	! grep -v "exit 0" $(BUILD)/directed/summary.txt > /dev/null

# synthesis and packing
SYNTH_INPUTS = $(FPGA_FILES) rtl/include/arouca_defs.vh flow/files_fpga.f flow/synth.tcl flow/synth.sh \
	scripts/check_synth.py flow/synth_reference.tsv

synth:
	INPUTS="$(SYNTH_INPUTS)" bash flow/stage.sh $(BUILD)/synth bash flow/synth.sh $(BUILD)/synth

pack: synth
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/synth/arouca.json \
		--lpf constraints/arouca.lpf --pack-only --write $(BUILD)/pack/packed.json \
		--log $(BUILD)/pack/nextpnr.log > /dev/null 2>&1 \
		|| { grep -E "ERROR|Error" $(BUILD)/pack/nextpnr.log; exit 1; }
	python3 scripts/check_pack.py $(BUILD)/pack/nextpnr.log
	python3 scripts/check_io_enables.py $(BUILD)/pack/packed.json sda_dq sdb_dq usb_data phy_mdio
	yosys -q -l $(BUILD)/pack/case_yosys.log -p "read_verilog -DSYNTHESIS rtl/proto/io_cells.v \
		tests/cases/io_enable_fabric.v; synth_ecp5 -top io_enable_fabric -json $(BUILD)/pack/case.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/pack/case.json \
		--lpf tests/cases/io_enable_fabric.lpf --pack-only --write $(BUILD)/pack/case_packed.json \
		--log $(BUILD)/pack/case_nextpnr.log > /dev/null 2>&1 \
		|| { grep -E "ERROR|Error" $(BUILD)/pack/case_nextpnr.log; exit 1; }
	python3 scripts/check_io_enables.py --expect-fail "pad[1]" $(BUILD)/pack/case_packed.json pad

# full-size place and route, outside CI
PNR_INPUTS = $(BUILD)/synth/arouca.json constraints/arouca.lpf constraints/floorplan.tsv flow/pnr.sh flow/crossings.py \
	flow/placement.py flow/floorplan.py

pnr: synth
	INPUTS="$(PNR_INPUTS)" bash flow/stage.sh $(BUILD)/pnr-$(SEED) bash flow/pnr.sh $(SEED) $(BUILD)/pnr-$(SEED)
	python3 scripts/summarize_pnr.py $(BUILD)/pnr-$(SEED)
	python3 scripts/check_crossings.py $(BUILD)/pnr-$(SEED)/nextpnr.log $(BUILD)/pnr-$(SEED)/crossings.json

seeds: synth
	for s in $(SEEDS); do \
		INPUTS="$(PNR_INPUTS)" bash flow/stage.sh $(BUILD)/pnr-$$s bash flow/pnr.sh $$s $(BUILD)/pnr-$$s & \
	done; wait
	python3 scripts/summarize_pnr.py $(foreach s,$(SEEDS),$(BUILD)/pnr-$(s))
	for s in $(SEEDS); do python3 scripts/check_crossings.py $(BUILD)/pnr-$$s/nextpnr.log $(BUILD)/pnr-$$s/crossings.json; done

# protocol models, outside CI
model:
	$(MAKE) -C model

# planted faults
mutants:
	python3 scripts/mutants.py --build $(BUILD)/mutants

# release runs, outside CI
coverage:
	bash flow/sim.sh fpga smoke $(BUILD)/coverage coverage
	python3 scripts/coverage.py $(BUILD)/coverage/coverage.dat

netlist-smoke: synth
	NETLIST_JSON=$(BUILD)/synth/arouca.json bash flow/netlist_smoke.sh $(BUILD)/netlist

four-state: synth
	bash flow/four_state.sh $(BUILD)/four-state

SIM_SEED ?= 1

# SDRAM reset held 100 ms at the top level, outside CI (Verilator)
sdram-hold:
	SIM_TIMEOUT=$${SIM_TIMEOUT:-14400} bash flow/sim.sh fpga sdram_hold $(BUILD)/sdram-hold

GOODPUT_RUN ?= goodput-$(SIM_SEED)
GOODPUT_ARGS ?=

goodput:
	bash tb/top/run.sh $(SIMULATOR) fpga goodput $(BUILD)/$(GOODPUT_RUN) +seed=$(SIM_SEED) $(GOODPUT_ARGS)

link-loss-load:
	bash tb/top/run.sh $(SIMULATOR) fpga link_loss_load $(BUILD)/link-loss-load +seed=$(SIM_SEED)

# every trace event captured under the release load, and the same long enough to wrap the trace region
trace-load trace-wrap: trace-%:
	bash tb/top/run.sh $(SIMULATOR) fpga trace_$* $(BUILD)/trace-$* +seed=$(SIM_SEED)

# the long form of the directed test atomic_load
atomic-load:
	bash tb/top/run.sh $(SIMULATOR) fpga atomic_load $(BUILD)/atomic-load +seed=$(SIM_SEED) \
		+read_qps=64 +warmup_us=3000 +window_us=3000 +timeout_us=1500

# the release load figures are Verilator runs
goodput-1 goodput-2: goodput-%:
	SIM_TIMEOUT=7200 $(MAKE) BUILD=$(BUILD) SIMULATOR=verilator SIM_SEED=$* goodput

# aging at the timeout derived for a requester with a 1.2 ms retry timer
goodput-aging:
	SIM_TIMEOUT=7200 $(MAKE) BUILD=$(BUILD) SIMULATOR=verilator SIM_SEED=3 GOODPUT_RUN=goodput-aging \
		GOODPUT_ARGS="+aging_timeout=148 +retry_timer_us=1200 +aged_min=1000" goodput

release-link-loss-load release-atomic-load release-trace-load: release-%:
	SIM_TIMEOUT=7200 $(MAKE) BUILD=$(BUILD) SIMULATOR=verilator SIM_SEED=1 $*

# 172 ms of simulated time, 2 to 3 hours beside the other release runs
release-trace-wrap:
	SIM_TIMEOUT=14400 $(MAKE) BUILD=$(BUILD) SIMULATOR=verilator SIM_SEED=1 trace-wrap

# every release run side by side, so one failure leaves the others running;
# the wrap run is the longest and is started first
release:
	$(MAKE) -k -j 10 BUILD=$(BUILD) release-trace-wrap seeds coverage netlist-smoke four-state model \
		goodput-1 goodput-2 goodput-aging release-link-loss-load release-atomic-load release-trace-load

clean:
	rm -rf $(BUILD)/*
