# Depth camera FPGA build

ROOT   := $(abspath .)
BUILD  := $(ROOT)/build
PYTHON ?= python3
STAGE  := $(PYTHON) $(ROOT)/flow/stage.py

VARIANTS := range fast
variant_id = $(if $(filter range,$(1)),0,1)

RTL_COMMON := rtl/common/rsld_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_SHELL  := $(sort $(wildcard rtl/shell/*.sv))
RTL_CORE   := $(sort $(wildcard rtl/core/*.sv))
RTL_TOP    := rtl/top/rsld_top.sv
SIM_PRIMS  := $(sort $(wildcard sim/ecp5/*.sv))
LPF        := constraints/rsld.lpf

NEXTPNR_DEVICE := --85k --package CABGA756 --speed 8

.PHONY: all test lint model-test model unit flow-checks top synth check-shell check-sync pack pnr ooc release clean mutants \
        $(addprefix synth-,$(VARIANTS)) $(addprefix pack-,$(VARIANTS)) \
        $(addprefix pnr-,$(VARIANTS)) $(addprefix top-,$(VARIANTS)) synth-shell full shell-lock netlist-smoke coverage four-state netlist-units \
        $(addprefix netlist-smoke-,$(VARIANTS)) cases

all: test

# what CI runs
test: lint model-test unit flow-checks top synth check-shell check-sync pack mutants
	@echo "make test: all stages passed"

# lint
lint:
	$(PYTHON) flow/lint.py --root $(ROOT) --out $(BUILD)/lint

# model tests
model-test:
	cd model && $(PYTHON) -m pytest -q tests

# protocol models of the bridge write path under rumur, outside CI
model:
	$(PYTHON) model/murphi/run_models.py --out $(BUILD)/model

# unit testbenches
unit:
	$(PYTHON) tests/unit/run_units.py --root $(ROOT) --out $(BUILD)/unit

# crossing and I/O delay checkers on a small hand-written image, hold check on a small routed image,
# synchronizer source check on a small hand-written netlist
flow-checks:
	$(PYTHON) tests/unit/flow/test_crossings.py --out $(BUILD)/unit/flow
	$(PYTHON) tests/unit/flow/test_hold.py --out $(BUILD)/unit/flow_hold
	$(PYTHON) tests/unit/flow/test_sync_sources.py --out $(BUILD)/unit/flow_sync

# planted faults, each must be caught
mutants:
	$(PYTHON) flow/mutants.py run --root $(ROOT) --out $(BUILD)/mutants

# top-level short-frame tests: stream, errors, resets
top:
	$(PYTHON) tests/top/run_suite.py --out $(BUILD)/top/suite

$(addprefix top-,$(VARIANTS)): top-%:
	$(PYTHON) tests/top/run_top.py --variant $*

# synthesis: the shell once, the core per variant, then the link
synth-shell:
	@mkdir -p $(BUILD)/synth/shell
	$(STAGE) --name synth_shell --stamp $(BUILD)/synth/shell/stamp --log $(BUILD)/synth/shell/yosys.log \
	  --inputs $(RTL_COMMON) $(RTL_SHELL) flow/synth_shell.tcl --outputs $(BUILD)/synth/shell/shell.json -- \
	  env RSLD_ROOT=$(ROOT) RSLD_OUT=$(BUILD)/synth/shell TMPDIR=/tmp yosys -c flow/synth_shell.tcl

$(addprefix synth-,$(VARIANTS)): synth-%: synth-shell
	@mkdir -p $(BUILD)/synth/$*
	$(STAGE) --name synth_core_$* --stamp $(BUILD)/synth/$*/core.stamp --log $(BUILD)/synth/$*/core.log \
	  --inputs $(RTL_COMMON) $(RTL_CORE) flow/synth_core.tcl --outputs $(BUILD)/synth/$*/core.json -- \
	  env RSLD_ROOT=$(ROOT) RSLD_OUT=$(BUILD)/synth/$* RSLD_VARIANT=$(call variant_id,$*) TMPDIR=/tmp \
	  yosys -c flow/synth_core.tcl
	$(STAGE) --name link_$* --stamp $(BUILD)/synth/$*/link.stamp --log $(BUILD)/synth/$*/link.log \
	  --inputs $(BUILD)/synth/shell/shell.json $(BUILD)/synth/$*/core.json rtl/common/rsld_pkg.sv $(RTL_TOP) \
	    flow/link.tcl flow/merge_netlists.py --outputs $(BUILD)/synth/$*/linked.json -- \
	  sh -c '$(PYTHON) flow/merge_netlists.py $(BUILD)/synth/$*/merged.json $(BUILD)/synth/shell/shell.json \
	    $(BUILD)/synth/$*/core.json && env RSLD_ROOT=$(ROOT) RSLD_OUT=$(BUILD)/synth/$* TMPDIR=/tmp yosys -c flow/link.tcl'
	$(PYTHON) flow/resources.py --variant $* --shell $(BUILD)/synth/shell/shell_stat.json \
	  --core $(BUILD)/synth/$*/core_stat.json --ooc $(BUILD)/ooc --out $(BUILD)/synth/$*/resources.txt

synth: $(addprefix synth-,$(VARIANTS))

check-shell: synth
	$(PYTHON) flow/check_shell.py $(BUILD)/synth/shell/shell.json $(BUILD)/synth/range/linked.json $(BUILD)/synth/fast/linked.json

# every synchronizer's first stage samples a register, a pin or a hard cell, never a decode
check-sync: synth
	$(PYTHON) flow/check_sync_sources.py $(BUILD)/synth/shell/shell.json \
	  $(foreach variant,$(VARIANTS),$(BUILD)/synth/$(variant)/core.json $(BUILD)/synth/$(variant)/linked.json)

# packing for the device
pack: $(addprefix pack-,$(VARIANTS))

$(addprefix pack-,$(VARIANTS)): pack-%: synth-%
	$(PYTHON) flow/check_pins.py --lpf $(LPF) --top $(RTL_TOP)
	$(PYTHON) flow/pin_table.py --lpf $(LPF) --top $(RTL_TOP) --netlist $(BUILD)/synth/shell/shell.json --doc doc/pin_plan.rst
	$(STAGE) --name pack_$* --stamp $(BUILD)/pack/$*/stamp --log $(BUILD)/pack/$*/nextpnr.log \
	  --inputs $(BUILD)/synth/$*/linked.json $(LPF) --outputs $(BUILD)/pack/$*/nextpnr.log -- \
	  nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(BUILD)/synth/$*/linked.json --lpf $(LPF) --pack-only

# full-size place and route, outside CI: both images on four seeds with the
# shell lock, each checked for shell sites, crossings and I/O registers
# Fast takes seeds 9 to 12, because seeds 1 to 8 of the current Fast netlist gave one routed image
# that met every clock (runs/pnr-d5d9e36).
SEEDS ?= range:1,2,3,4 fast:9,10,11,12
COMMITTED_SEED_range ?= 4
COMMITTED_SEED_fast ?= 11
# An image that routes finishes router2 within minutes of placement, about 30 minutes in all on a
# loaded machine, while one still routing after 50 minutes has not converged on any lock so far.
SEED_MINUTES ?= 75
pnr: synth
	$(PYTHON) flow/seeds.py --root $(ROOT) --out $(BUILD)/pnr --seeds $(SEEDS) --shell $(BUILD)/synth/shell/shell.json \
	  --committed range:$(COMMITTED_SEED_range),fast:$(COMMITTED_SEED_fast) --timeout-minutes $(SEED_MINUTES)

# one image on its committed seed, or on SEED
$(addprefix pnr-,$(VARIANTS)): pnr-%: synth-%
	$(PYTHON) flow/pnr.py --variant $* --seed $(or $(SEED),$(COMMITTED_SEED_$*)) --root $(ROOT) \
	  --out $(BUILD)/pnr/$*/seed$(or $(SEED),$(COMMITTED_SEED_$*)) --pack

# shell site lock, redone after any change to the shell: Range placed once with the shell held in
# its strips, and the sites of every shell cell written out. Seed 1 packed the safety monitor against
# the right end of its strip on the current shell, and no image routed on that lock.
LOCK_SEED ?= 2
shell-lock: synth-range
	$(PYTHON) flow/pnr.py --variant range --seed $(LOCK_SEED) --root $(ROOT) --out $(BUILD)/pnr/lock --lock none \
	  --placer heap --allow-fail --place-only
	$(PYTHON) flow/shell_lock.py $(BUILD)/pnr/lock/routed.json --out constraints/shell_sites.txt

# out-of-context timing of the core units, and the bridge alone on its pins
ooc:
	$(PYTHON) flow/ooc.py --root $(ROOT) --out $(BUILD)/ooc; units=$$?; \
	$(PYTHON) flow/bridge_timing.py --root $(ROOT) --out $(BUILD)/ooc/bridge; bridge=$$?; \
	test $$units -eq 0 -a $$bridge -eq 0

# full-length runs of both variants at rated frame size, outside CI
full:
	$(PYTHON) tests/top/run_full.py --variant both

# the linked netlist of each variant under the top-level testbench, outside CI
netlist-smoke: $(addprefix netlist-smoke-,$(VARIANTS))

$(addprefix netlist-smoke-,$(VARIANTS)): netlist-smoke-%: synth-%
	$(PYTHON) tests/top/run_top.py --variant $* --rows 16 --frames 1 --jobs 4 --netlist $(BUILD)/synth/$*/linked.json --work $(BUILD)/netlist

# block RAM model, HyperRAM subsystem and shell netlists at gate level, and
# the same runs with the blackbox block RAM, which must fail
netlist-units: synth-shell
	$(PYTHON) tests/netlist/run_units.py --out $(BUILD)/netlist_units
	$(PYTHON) tests/netlist/run_units.py --out $(BUILD)/netlist_units_plant --plant

# the RTL against the model on 24-row crops of the accuracy cases, outside CI, in a
# folder of its own because the CI suite runs two of the same crops beside it in a release
cases:
	$(PYTHON) tests/top/run_cases.py --out $(BUILD)/top/cases --work $(BUILD)/top/cases/work

# line coverage of the RTL under the top-level suite, outside CI
coverage:
	$(PYTHON) tests/top/run_coverage.py --out $(BUILD)/coverage --jobs 3

# no unknown control output after reset (Icarus), the whole design of each variant
# from a generic netlist of its RTL through one short frame, and the run must
# fail on a core flip-flop whose reset is removed
four-state:
	$(PYTHON) tests/netlist/run_four_state.py --variant range --out $(BUILD)/four_state
	$(PYTHON) tests/netlist/run_four_state.py --variant fast --out $(BUILD)/four_state
	$(PYTHON) tests/netlist/run_four_state.py --variant fast --out $(BUILD)/four_state --plant --limit-us 60 \
	  > $(BUILD)/four_state/plant.log; \
	  test $$? -eq 1 && grep -q "planted: reset removed from .*u_bridge_fifo.rd_request" $(BUILD)/four_state/plant.log \
	  && grep -q "FAIL .*usb_wr_n .*is x" $(BUILD)/four_state/plant.log

# every full-size result from committed files: synthesis, then every stage side by side
# (flow/release.py), with a table of the stages in build/release/summary.md
release:
	$(PYTHON) flow/release.py --root $(ROOT) --out $(BUILD)/release

clean:
	rm -rf $(BUILD)/*
