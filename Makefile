# leiria-l1t build flow, run from the repository root

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD ?= build
RTL_FILES ?= flow/rtl_files.txt
RTL = $(shell cat $(RTL_FILES))
PRIMITIVES = $(wildcard sim/primitives/*.v)
LPF ?= constraints/l1t.lpf
CELLS := $(shell yosys-config --datdir)/ecp5

VARIANTS ?= barrel forward
params_barrel := K=8 S=32 TWO_ELECTRON=0
params_forward := K=16 S=16 TWO_ELECTRON=1
params_barrel35 := K=8 S=35 TWO_ELECTRON=0
parameters = $(addprefix -G ,$(params_$(1)))

# The committed seed of every variant. It was 1 up to commit 641f90d, on
# which forward seed 1 missed proc on a locked shell route
# (runs/pnr-641f90d.rst); the four seeds of make full are the same.
SEED ?= 2
EXTRA_SEEDS ?= 1 3 4
# seed of the reference placement that the committed lock was taken from
LOCK_SEED ?= 7
REFERENCE ?= forward
PLACEMENT ?= constraints/shell_placement.json

.PHONY: all pins lint lint-list rtl-files primitives model model-tests tb test synth pack pnr pnr-runs
.PHONY: lock-shell check-lock ooc report png full bitstreams clean
.PHONY: unit-tests core-tests lpf-check cdc cdc-selftest mutation-tests report-selftest lock-selftest paths-selftest closure-selftest paths congestion closure

all: test

# RTL file list
rtl-files:
	ls rtl/common/*.sv rtl/core/*.sv rtl/shell/*.sv rtl/shell/*/*.sv rtl/top/*.sv 2>/dev/null | sort > flow/rtl_files.txt

# Lint
LINT_VARIANTS := barrel forward barrel35

lint: $(addprefix lint-,$(LINT_VARIANTS))

lint-list:
	@if [ "$(RTL_FILES)" = flow/rtl_files.txt ]; then \
	  ls rtl/common/*.sv rtl/core/*.sv rtl/shell/*.sv rtl/shell/*/*.sv rtl/top/*.sv 2>/dev/null | sort \
	    | diff -u flow/rtl_files.txt - || { echo "lint: flow/rtl_files.txt does not match rtl/, run make rtl-files" >&2; exit 1; }; \
	fi

# Unused outputs of device primitives are left open by name, so PINCONNECTEMPTY is off
lint-%: lint-list
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --timing --top-module l1t_top $(addprefix -G,$(params_$*)) $(PRIMITIVES) $(RTL)

# The constraint file must be what the pin planner writes today
pins: | $(BUILD)/flow
	python3 flow/pinplan.py --output $(BUILD)/flow/l1t.lpf
	diff -u $(LPF) $(BUILD)/flow/l1t.lpf
	python3 flow/pinplan.py --tables > $(BUILD)/flow/pin_tables.rst
	! grep -Fxv -f doc/pin_plan.rst $(BUILD)/flow/pin_tables.rst

# Device models
primitives: | $(BUILD)/flow
	iverilog -g2012 -Wall -o $(BUILD)/flow/ehxplll_tb.vvp sim/primitives/tests/ehxplll_tb.sv sim/primitives/EHXPLLL.v
	vvp -n $(BUILD)/flow/ehxplll_tb.vvp | tee $(BUILD)/flow/ehxplll_tb.log
	grep -qx PASS $(BUILD)/flow/ehxplll_tb.log
	iverilog -g2012 -Wall -o $(BUILD)/flow/trellis_ff_tb.vvp sim/primitives/tests/trellis_ff_tb.sv sim/primitives/TRELLIS_FF.v
	vvp -n $(BUILD)/flow/trellis_ff_tb.vvp | tee $(BUILD)/flow/trellis_ff_tb.log
	grep -qx PASS $(BUILD)/flow/trellis_ff_tb.log

# Reference model
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

model-tests: model
	L1T_MODEL=$(abspath $(BUILD))/model/l1t_model tests/model/run_cases.sh

# Testbench
tb:
	tb/run_ci.sh

# Unit testbenches, the core-level testbench and the planted-bug run
unit-tests:
	tb/link/run.sh
	tb/control/run.sh
	tb/readout/run.sh
	tb/common/run.sh

core-tests: model
	tb/core/run.sh --variant all

lpf-check:
	python3 flow/check_lpf.py $(LPF) --makefile Makefile --pinplan flow/pinplan.py

cdc: $(foreach v,$(VARIANTS),$(BUILD)/synth/top_$(v).json)
	status=0; for netlist in $^; do python3 flow/cdc_check.py $$netlist || status=1; done; exit $$status

cdc-selftest:
	python3 flow/cdc_check_selftest.py

report-selftest:
	python3 flow/report_selftest.py

lock-selftest:
	python3 flow/check_lock_selftest.py

paths-selftest:
	python3 flow/paths_selftest.py

closure-selftest:
	python3 flow/closure_selftest.py

mutation-tests: model
	python3 flow/mutation/selftest.py
	python3 flow/mutation/run.py

# CI test command
# The 35-tile barrel is synthesized and packed against the same shell, so the
# locked shell is known to take it.
test:
	$(MAKE) -k -j 8 VARIANTS="barrel forward barrel35" \
	  pins lint primitives model-tests lpf-check unit-tests core-tests tb pack cdc cdc-selftest mutation-tests report-selftest lock-selftest paths-selftest closure-selftest fourstate-negative

# Synthesis: the shell once, each core alone, then joined at the top.
# The design uses no multipliers, so DSP inference is off.
synth: $(foreach v,$(VARIANTS),$(BUILD)/synth/top_$(v).json)

# Each full-size stage depends on a stamp that holds the hash of its command,
# the tool version and every file it reads. A stamp is rewritten only when
# that hash changes, so a checkout laid anew with new dates rebuilds nothing.
STAMP = python3 flow/stamp.py
YOSYS_VERSION = $(shell yosys -V)
NEXTPNR_VERSION = $(shell nextpnr-ecp5 --version 2>&1)
SYNTH_INPUTS = $(CELLS)/cells_bb.v flow/ecp5_fabric_bb.v $(RTL)

# Every target here is secondary, so FORCE must be phony to run the stamps
.PHONY: FORCE
FORCE:

# Each shell flip-flop gets a LUT of its own on its D input, so that the
# packer pairs the same flip-flops with LUTs in every variant and the shell
# lock holds.
define synth_shell
yosys -q -l $(BUILD)/synth/shell.log -p "read_slang -v $(CELLS)/cells_bb.v -v flow/ecp5_fabric_bb.v $(RTL) --top l1t_shell; \
  synth_ecp5 -nowidelut -nodsp -top l1t_shell; select l1t_shell; write_json -selected $(BUILD)/synth/shell.json"
python3 flow/split_drivers.py $(BUILD)/synth/shell.json
endef

$(BUILD)/synth/shell.json: $(BUILD)/synth/shell.stamp
	$(synth_shell)

$(BUILD)/synth/shell.stamp: export STAGE_COMMAND = $(YOSYS_VERSION) $(synth_shell)
$(BUILD)/synth/shell.stamp: FORCE | $(BUILD)/synth
	@$(STAMP) $@ $(SYNTH_INPUTS) flow/split_drivers.py

synth_core = yosys -q -l $(BUILD)/synth/core_$*.log -p "read_slang -v $(CELLS)/cells_bb.v -v flow/ecp5_fabric_bb.v $(RTL) --top l1t_core $(call parameters,$*); \
  synth_ecp5 -nowidelut -nodsp -top l1t_core; select l1t_core; write_json -selected $(BUILD)/synth/core_$*.json"

$(BUILD)/synth/core_%.json: $(BUILD)/synth/core_%.stamp
	$(synth_core)

$(BUILD)/synth/core_%.stamp: export STAGE_COMMAND = $(YOSYS_VERSION) $(synth_core)
$(BUILD)/synth/core_%.stamp: FORCE | $(BUILD)/synth
	@$(STAMP) $@ $(SYNTH_INPUTS)

# The shell and core instances are imported as blackboxes carrying every
# parameter of their source, local ones too. The netlists are not parametric,
# so we strip the parameters from the two instances before loading them.
define synth_top
yosys -q -l $(BUILD)/synth/top_$*.log -p "read_slang -v $(CELLS)/cells_bb.v -v flow/ecp5_fabric_bb.v $(RTL) --top l1t_top $(call parameters,$*) \
  --blackboxed-module l1t_shell --blackboxed-module l1t_core; delete =l1t_shell =l1t_core; write_rtlil $(BUILD)/synth/top_$*.il"
awk '/^  cell \\l1t_(shell|core) /{inside=1} inside && /^    parameter /{next} /^  end$$/{inside=0} {print}' \
  $(BUILD)/synth/top_$*.il > $(BUILD)/synth/top_$*_bare.il
yosys -q -l $(BUILD)/synth/top_$*.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
  read_rtlil $(BUILD)/synth/top_$*_bare.il; read_json $(BUILD)/synth/shell.json; read_json $(BUILD)/synth/core_$*.json; \
  hierarchy -check -top l1t_top; flatten -noscopeinfo; select -assert-none t:\$$* t:\$$_TBUF_ %d; \
  stat; select l1t_top; write_json -selected $(BUILD)/synth/top_$*.json"
python3 flow/split_drivers.py $(BUILD)/synth/top_$*.json --top l1t_top --prefix u_shell.
endef

$(BUILD)/synth/top_%.json: $(BUILD)/synth/top_%.stamp
	$(synth_top)

$(BUILD)/synth/top_%.stamp: export STAGE_COMMAND = $(YOSYS_VERSION) $(synth_top)
$(BUILD)/synth/top_%.stamp: $(BUILD)/synth/shell.json $(BUILD)/synth/core_%.json FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS) $(BUILD)/synth/shell.json $(BUILD)/synth/core_$*.json

# Pack only
pack: $(foreach v,$(VARIANTS),$(BUILD)/pnr/$(v)_pack.log)

$(BUILD)/pnr/%_pack.log: $(BUILD)/synth/top_%.json $(LPF) | $(BUILD)/pnr
	flow/nextpnr.sh --85k --package CABGA756 --speed 8 --lpf $(LPF) --json $< --pack-only -q -l $@.tmp
	mv $@.tmp $@

# Place and route, one run per variant and seed, side by side. A run that
# misses timing still writes its routed image, so every seed is reported and
# the report fails instead. Its exit status is kept next to the log.
# The placer's threads do not change its result, only its share of the cores
# when several runs go side by side. The floorplan regions are applied with
# FLOORPLAN=flow/floorplan.py. They are off by default, because on the current
# netlists only the 35-tile barrel gets through the static placer's
# legalization with them (doc/floorplan.rst).
PNR_THREADS ?= 2
# The static placer was quicker than the default and used less wire
PLACER ?= static
FLOORPLAN ?=
FLOORPLAN_REGIONS ?= left,right,top,middle
floorplan_option = $(if $(FLOORPLAN),--pre-place $(FLOORPLAN) )
floorplan_env = $(if $(FLOORPLAN),FLOORPLAN_REGIONS=$(FLOORPLAN_REGIONS) )
# A placement and routing run that is not done after PNR_TIME_LIMIT seconds
# fails, as a router that does not converge would otherwise run without end
PNR_TIME_LIMIT ?= 10800
# Timing-driven rip-up: router2 keeps routing the nets of failing arcs after
# the overuse is gone, up to its 1,500th iteration, and ends as before when
# every arc meets its clock. It fixed the single long shell nets of the seeds
# that missed on commit 641f90d (runs/pnr-tmg-ripup.rst).
ROUTE_OPTIONS ?= --tmg-ripup
NEXTPNR = NEXTPNR_TIME_LIMIT=$(PNR_TIME_LIMIT) flow/nextpnr.sh --85k --package CABGA756 --speed 8 --lpf $(LPF) --placer $(PLACER) --router router2 \
  $(ROUTE_OPTIONS) --detailed-timing-report --threads $(PNR_THREADS)
# ANCHOR=flow/anchor_slots.py binds each receiver's slot memory next to its
# pin in runs without a lock, the reference among them. It is off, because
# router2 diverged on every such placement (runs/pnr-anchor.rst).
ANCHOR ?=
anchor_option = $(if $(ANCHOR),--pre-place $(ANCHOR) )
# CORE_REGION=flow/core_region.py holds the core's logic, in runs under the
# lock, to the tiles where the lock's reference run placed it.
CORE_REGION ?=
core_region_option = $(if $(CORE_REGION),--pre-place $(CORE_REGION) )
PNR_INPUTS = $(LPF) $(FLOORPLAN) $(ANCHOR) $(CORE_REGION) flow/floorplan.py flow/place_shell.py $(wildcard $(PLACEMENT))

pnr:
	$(MAKE) -j $(words $(VARIANTS)) pnr-runs RUNS="$(foreach v,$(VARIANTS),$(v)_$(SEED))"

pnr-runs: $(foreach r,$(RUNS),$(BUILD)/pnr/$(r).routed.json)

run_variant = $(firstword $(subst _, ,$*))
run_seed = $(lastword $(subst _, ,$*))

# The lock applies whenever the placement file exists
pnr_run = $(floorplan_env)$(if $(wildcard $(PLACEMENT)),SHELL_PLACEMENT=$(PLACEMENT) )$(NEXTPNR) --json $(BUILD)/synth/top_$(run_variant).json \
  --seed $(run_seed) $(if $(wildcard $(PLACEMENT)),--pre-place flow/place_shell.py $(core_region_option),$(anchor_option))$(floorplan_option)--report $(BUILD)/pnr/$*.json \
  --router2-heatmap $(BUILD)/pnr/heat/$* --write $(BUILD)/pnr/$*.routed.json.tmp --textcfg $(BUILD)/pnr/$*.config -q -l $(BUILD)/pnr/$*.log

# NO_PNR=1 fails a missing routed image instead of running it again, for the
# reports of make full after a run has failed
$(BUILD)/pnr/%.routed.json: $(BUILD)/pnr/%.stamp
	$(if $(NO_PNR),@echo "pnr: $* has no routed image (see $(BUILD)/pnr/$*.log)" >&2; exit 1)
	rm -f $@ $@.tmp $(BUILD)/bit/$*.bit $(BUILD)/pnr/$*.status $(BUILD)/pnr/heat/$*_congestion_*
	mkdir -p $(BUILD)/pnr/heat
	status=0; $(pnr_run) || status=$$?; echo $$status > $(BUILD)/pnr/$*.status
	[ -f $@.tmp ] || { echo "pnr: $* wrote no routed image, see $(BUILD)/pnr/$*.log" >&2; exit 1; }
	mv $@.tmp $@

.SECONDEXPANSION:
$(BUILD)/pnr/%.stamp: export STAGE_COMMAND = $(NEXTPNR_VERSION) $(pnr_run)
$(BUILD)/pnr/%.stamp: $(BUILD)/synth/top_$$(firstword $$(subst _, ,$$*)).json FORCE | $(BUILD)/pnr
	@$(STAMP) $@ $(PNR_INPUTS) $(BUILD)/synth/top_$(run_variant).json

# Reference run that places the shell and writes the placement lock. With
# FLOORPLAN set, the shell goes into its regions here and the locked runs keep
# the region of the core alone.
reference_run = $(floorplan_env)$(NEXTPNR) --json $(BUILD)/synth/top_$(REFERENCE).json --seed $(LOCK_SEED) $(anchor_option)$(floorplan_option)\
  --report $(BUILD)/lock/$(REFERENCE).json --router2-heatmap $(BUILD)/lock/heat/$(REFERENCE) --write $(BUILD)/lock/$(REFERENCE).routed.json.tmp -q -l $(BUILD)/lock/$(REFERENCE).log

lock-shell: $(BUILD)/lock/$(REFERENCE).routed.json
	python3 flow/lock_shell.py $< $(PLACEMENT) --source "$(REFERENCE) seed $(LOCK_SEED), static placer"

$(BUILD)/lock/$(REFERENCE).routed.json: $(BUILD)/lock/$(REFERENCE).stamp
	rm -f $@.tmp $(BUILD)/lock/$(REFERENCE).status $(BUILD)/lock/heat/$(REFERENCE)_congestion_*
	mkdir -p $(BUILD)/lock/heat
	status=0; $(reference_run) || status=$$?; echo $$status > $(BUILD)/lock/$(REFERENCE).status
	[ -f $@.tmp ] || { echo "lock-shell: the reference run wrote no routed image" >&2; exit 1; }
	mv $@.tmp $@

$(BUILD)/lock/$(REFERENCE).stamp: export STAGE_COMMAND = $(NEXTPNR_VERSION) $(reference_run)
$(BUILD)/lock/$(REFERENCE).stamp: $(BUILD)/synth/top_$(REFERENCE).json FORCE | $(BUILD)/lock
	@$(STAMP) $@ $(LPF) $(FLOORPLAN) $(ANCHOR) flow/floorplan.py $(BUILD)/synth/top_$(REFERENCE).json

CHECK_RUNS ?= $(foreach v,$(VARIANTS),$(v)_$(SEED))

check-lock:
	python3 flow/check_lock.py --lock $(PLACEMENT) $(foreach r,$(CHECK_RUNS),$(BUILD)/pnr/$(r).routed.json)

# Out-of-context block runs
ooc:
	shopt -s nullglob; scripts=(flow/ooc/*.sh); \
	if [ $${#scripts[@]} -eq 0 ]; then echo "ooc: no flow/ooc/*.sh scripts" >&2; exit 1; fi; \
	for script in "$${scripts[@]}"; do echo "ooc $$script"; bash $$script; done

# The 35-tile barrel must close on the same shell, so make full routes it too
FULL_VARIANTS ?= barrel forward barrel35
FULL_RUNS = $(foreach v,$(FULL_VARIANTS),$(foreach s,$(SEED) $(EXTRA_SEEDS),$(v)_$(s)))

# Reports, placement pictures and bitstreams of the runs in RUNS. A run
# without a log or a routed image fails its report.
RUNS ?= $(FULL_RUNS)

report:
	status=0; for run in $(RUNS); do variant=$${run%_*}; echo "== $$run"; \
	  python3 flow/report.py $(BUILD)/pnr/$$run.log --status $(BUILD)/pnr/$$run.status --report $(BUILD)/pnr/$$run.json \
	    --netlist $(BUILD)/synth/top_$$variant.json --stamp $(BUILD)/pnr/$$run.stamp | tee $(BUILD)/pnr/$$run.txt || status=1; \
	done; exit $$status

# The worst endpoints of every clock, from the SDF of each routed image
paths:
	status=0; for run in $(RUNS); do \
	  python3 flow/paths.py $(BUILD)/pnr/$$run.routed.json --report $(BUILD)/pnr/$$run.json > $(BUILD)/pnr/$$run.paths.txt || status=1; \
	done; exit $$status

# Where the router's last iteration found overused wires, from the heatmaps
# that every run writes
congestion:
	status=0; for run in $(RUNS); do echo "== $$run"; \
	  python3 flow/heatmap.py $(BUILD)/pnr/heat/$$run | tee $(BUILD)/pnr/$$run.congestion.txt || status=1; \
	done; exit $$status

png:
	status=0; for run in $(RUNS); do \
	  python3 flow/placement_png.py $(BUILD)/pnr/$$run.routed.json $(BUILD)/pnr/$$run.png || status=1; \
	done; exit $$status

bitstreams: $(foreach r,$(RUNS),$(BUILD)/bit/$(r).bit)

$(BUILD)/bit/%.bit: $(BUILD)/pnr/%.routed.json | $(BUILD)/bit
	ecppack --compress $(BUILD)/pnr/$*.config $@.tmp
	mv $@.tmp $@

# Timing closure from the reports of the runs in RUNS: every variant meets
# every check on the committed seed and at least one other
closure:
	python3 flow/closure.py --dir $(BUILD)/pnr --seed $(SEED) $(RUNS) | tee $(BUILD)/pnr/closure.txt; \
	exit $${PIPESTATUS[0]}

# Everything full-size from the committed files. The lock is written only
# when it is missing, because both variants must keep the committed one.
# Every run is reported before the target fails. It fails when a run writes
# no routed image, a picture or a bitstream, when the lock check fails, and
# when a variant is not closed (make closure); a report that fails on a
# seed other than the committed one is listed by make closure and does not
# fail the target alone.
PNR_JOBS ?= $(words $(FULL_RUNS))

full: $(foreach v,$(FULL_VARIANTS),$(BUILD)/synth/top_$(v).json)
	[ -f $(PLACEMENT) ] || $(MAKE) lock-shell
	status=0; \
	$(MAKE) -k -j $(PNR_JOBS) pnr-runs RUNS="$(FULL_RUNS)" || status=1; \
	$(MAKE) -k report RUNS="$(FULL_RUNS)" NO_PNR=1 || echo "full: make report failed on a run, see make closure"; \
	$(MAKE) -k png bitstreams RUNS="$(FULL_RUNS)" NO_PNR=1 || status=1; \
	$(MAKE) check-lock CHECK_RUNS="$(FULL_RUNS)" || status=1; \
	$(MAKE) closure RUNS="$(FULL_RUNS)" || status=1; \
	exit $$status

$(BUILD)/flow $(BUILD)/synth $(BUILD)/pnr $(BUILD)/lock $(BUILD)/bit:
	mkdir -p $@

clean:
	rm -rf $(BUILD)/flow $(BUILD)/synth $(BUILD)/pnr $(BUILD)/lock $(BUILD)/bit

# Release checks outside CI
include $(wildcard flow/mk/*.mk)
