# corridor-rx build flow

TOP      ?= corridor_top
RTL_LIST ?= flow/rtl_files.txt
LPF      ?= constr/corridor.lpf
BUILD    ?= build

RTL_FILES  = $(shell grep -v -e '^[[:space:]]*\#' -e '^[[:space:]]*$$' $(RTL_LIST))
PRIM_FILES = sim/prims/ecp5_prims.sv
DEVICE     = --85k --package CABGA554 --speed 8

# Keep yosys-abc away from long temporary paths, where it can hang.
export TMPDIR := /tmp

YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)

# read_slang sees no parameters of the cell library's CCU2C, so it reads a
# declaration of its own, which stays a black box and names the library cell.
CCU2C_DECLARATION = flow/ccu2c_bb.v

# The RTL's own CCU2C cells carry keep, because abc9 optimizes through the
# library model and was seen to drop a compare from a clock enable. Once
# the LUTs are mapped the attribute is removed, so that cells whose outputs
# nothing reads (the energy path of a tracking engine) still go.
CCU2C_RELEASE = setattr -unset keep t:CCU2C; opt_clean

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all lint synth netlist netlist-proof pack pnr pnr-ooc bit test model release sim-prims \
        unit-tests top-short four-state netlist-smoke full-runs check-pins faults-run flow-selftest clean-flow \
        lockstep lockstep-faults FORCE

all: synth

# Rewrite a hash file only when the inputs' content changes, so that make
# compares content rather than checkout dates.
define update_hash
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "$(@D): inputs changed"; fi
endef

# Lint

lint:
	@echo "lint: verilator on $(words $(RTL_FILES)) RTL files"
	verilator --lint-only -Wall --timing --top-module $(TOP) flow/lint.vlt $(PRIM_FILES) $(RTL_FILES)
	@echo "lint: clean"

# Synthesis

SYNTH_DIR   = $(BUILD)/synth
SYNTH_JSON  = $(SYNTH_DIR)/$(TOP).json
# Wide-function muxes tie LUT pairs to one slice, which the legalizer cannot
# afford at this utilization, so they are left out.
SYNTH_FLAGS ?= -abc9 -nowidelut

# The LVDS complement pins belong to the true pin's differential buffer, so
# their ports are removed before nextpnr sees the netlist.
DELETE_PORTS = delete -port $(TOP)/adc_d_n $(TOP)/adc_or_n $(TOP)/adc_dco_n

synth: $(SYNTH_JSON) $(SYNTH_DIR)/usage.md

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call update_hash,$(RTL_LIST) $(RTL_FILES) $(CCU2C_DECLARATION),yosys -V; echo "$(TOP) $(SYNTH_FLAGS) $(CCU2C_RELEASE)")

$(SYNTH_JSON): $(SYNTH_DIR)/inputs.sha
	@echo "synth: yosys synth_ecp5 $(SYNTH_FLAGS) on $(TOP)"
	yosys -q -l $(SYNTH_DIR)/synth.log \
	    -p "read_verilog -lib +/ecp5/cells_sim.v" \
	    -p "read_slang -v $(YOSYS_DATDIR)/ecp5/cells_bb.v -v $(CCU2C_DECLARATION) --top $(TOP) $(RTL_FILES)" \
	    -p "hierarchy -top $(TOP)" \
	    -p "$(DELETE_PORTS)" \
	    -p "synth_ecp5 $(SYNTH_FLAGS) -top $(TOP)" \
	    -p "$(CCU2C_RELEASE)" \
	    -p "write_json $@" \
	    -p "tee -q -o $(SYNTH_DIR)/stat.txt stat"
	@echo "synth: wrote $@"

# Resources per unit, charged by instance path
$(SYNTH_DIR)/usage.md: $(SYNTH_JSON) scripts/unit_usage.py
	python3 scripts/unit_usage.py $(SYNTH_JSON) --top $(TOP) --out $@

# Carry outputs that nothing reads are unhooked, because nextpnr-ecp5 gives
# each of them a feed-out slice, and constant carry inputs are absorbed into
# the chain's head, because nextpnr-ecp5 gives each of them a feed-in slice
# and a route from the chip's one constant driver. Global buffer outputs keep
# only flip-flop control pins, because nextpnr-ecp5 locks general wires for
# every other sink of a global. The other constant pins that nextpnr-ecp5
# routes from its one driver then get LUT4 drivers of their own, one per
# value for every CONSTANT_GROUP cells that are placed together (distributed
# RAMs of one memory, multipliers sharing an operand).
#
# Every rewritten netlist is proven equal to the synthesized one, cone by cone
# at each pin whose source changed, before it is used. make netlist-proof
# runs the slower whole-netlist proof with Yosys (hours on the whole design).

NETLIST_DIR  = $(BUILD)/netlist
NETLIST_JSON = $(NETLIST_DIR)/$(TOP).json
CONSTANT_GROUP ?= 4

netlist: $(NETLIST_JSON)

netlist-proof: $(NETLIST_DIR)/equiv.done

$(NETLIST_DIR)/inputs.sha: $(SYNTH_JSON) FORCE
	$(call update_hash,$(SYNTH_JSON) scripts/carry_chain_ends.py scripts/global_fabric_sinks.py \
	    scripts/local_constants.py scripts/netlist_local_proof.py scripts/check_rx_feedback.py \
	    scripts/test_check_rx_feedback.py,echo "$(TOP) $(CONSTANT_GROUP)")

$(NETLIST_JSON): $(NETLIST_DIR)/inputs.sha
	python3 scripts/carry_chain_ends.py $(SYNTH_JSON) --top $(TOP) --out $(NETLIST_DIR)/trimmed.json
	python3 scripts/global_fabric_sinks.py $(NETLIST_DIR)/trimmed.json --top $(TOP) --out $(NETLIST_DIR)/sinks.json
	python3 scripts/local_constants.py $(NETLIST_DIR)/sinks.json --top $(TOP) --group-size $(CONSTANT_GROUP) \
	    --out $(NETLIST_DIR)/rewritten.json
	rm $(NETLIST_DIR)/trimmed.json $(NETLIST_DIR)/sinks.json
	python3 scripts/netlist_local_proof.py $(SYNTH_JSON) $(NETLIST_DIR)/rewritten.json --top $(TOP) \
	    > $(NETLIST_DIR)/local_proof.log || { cat $(NETLIST_DIR)/local_proof.log; rm $(NETLIST_DIR)/rewritten.json; exit 1; }
	cat $(NETLIST_DIR)/local_proof.log
ifeq ($(TOP),corridor_top)
	python3 scripts/check_rx_feedback.py $(NETLIST_DIR)/rewritten.json --top $(TOP) \
	    || { rm $(NETLIST_DIR)/rewritten.json; exit 1; }
	python3 scripts/test_check_rx_feedback.py $(NETLIST_DIR)/rewritten.json --top $(TOP) \
	    || { rm $(NETLIST_DIR)/rewritten.json; exit 1; }
endif
	mv $(NETLIST_DIR)/rewritten.json $@

$(NETLIST_DIR)/equiv.done: $(NETLIST_JSON) scripts/netlist_equiv.py
	python3 scripts/netlist_equiv.py $(SYNTH_JSON) $(NETLIST_JSON) --top $(TOP) --log $(NETLIST_DIR)/equiv.log
	touch $@

# Packing

PACK_DIR = $(BUILD)/pack

pack: $(PACK_DIR)/pack.done

$(PACK_DIR)/inputs.sha: $(NETLIST_JSON) FORCE
	@test -f $(LPF) || { echo "pack: constraint file $(LPF) does not exist"; exit 1; }
	$(call update_hash,$(NETLIST_JSON) $(LPF) $(FLOORPLAN) $(FLOORPLAN_TABLE),nextpnr-ecp5 --version 2>&1; \
	    echo "$(FLOORPLAN_MAX_FILL)")

$(PACK_DIR)/pack.done: $(PACK_DIR)/inputs.sha
	@echo "pack: nextpnr-ecp5 --pack-only"
	nextpnr-ecp5 $(DEVICE) --json $(NETLIST_JSON) --lpf $(LPF) --pack-only \
	    --log $(PACK_DIR)/pack.log -q
ifeq ($(TOP),corridor_top)
	@echo "pack: floorplan check of $(FLOORPLAN)"
	FLOORPLAN_CHECK_ONLY=1 FLOORPLAN_REPORT=$(PACK_DIR)/floorplan.md FLOORPLAN_MAX_FILL=$(FLOORPLAN_MAX_FILL) \
	    FLOORPLAN_TABLE=$(FLOORPLAN_TABLE) nextpnr-ecp5 $(DEVICE) --json $(NETLIST_JSON) --lpf $(LPF) \
	    --run $(FLOORPLAN) --log $(PACK_DIR)/floorplan.log -q \
	    || { cat $(PACK_DIR)/floorplan.md 2>/dev/null | grep -e '^- ' -e '^Result'; echo "pack: floorplan check FAILED"; exit 1; }
	@grep -q "^Result: floorplan checks met" $(PACK_DIR)/floorplan.md || { echo "pack: floorplan report has no passing result"; exit 1; }
endif
	touch $@
	@echo "pack: done"

# Place and route, one folder per seed

SEED       ?= 1
SEEDS      ?= $(SEED)
# The static placer leaves a sixth less wire than heap at this utilization,
# and router2's overuse turns upward after a few iterations on both.
PLACER     ?= static
ROUTER     ?= router1
PNR_THREADS ?= 2

# The heap placer's per-cell attempt limit stops it on FFs that feed
# distributed-RAM write ports at this utilization, so the limit is lifted.
PLACER_OPTS = $(if $(filter heap,$(PLACER)),--placer-heap-cell-placement-timeout 0)
PNR_DIR     = $(BUILD)/pnr
SYNC_PAIR  ?= clk_pool:clk_ctl
# The ADC clock keeps the name of its pin, adc_dco_p, in nextpnr.
PNR_CLOCKS ?= adc_dco_p=100 clk_pool=125 clk_ctl=62.5 clk_rx=125 clk_sram=125

# Floorplan of scripts/floorplan.py, applied before placement. In sites mode
# every EBR and multiplier and four pool reset copies are bound to sites of
# their units' regions and the logic is left to the placer, because the
# static placer of nextpnr-ecp5 0.11 does not converge with the logic
# constrained to regions. Regions mode
# constrains every cell (for the heap placer). FLOORPLAN= places without it.
FLOORPLAN  ?= scripts/floorplan.py
FLOORPLAN_MODE ?= sites
# The lower band of rows holds the pool control, scheduler and records, and
# the registers at their unit boundaries fill it to 91%.
FLOORPLAN_MAX_FILL ?= 0.92
FLOORPLAN_TABLE ?=
# PRE_PLACE names further scripts to run before placement.
PRE_PLACE  ?=
FLOORPLAN_OPTS = $(addprefix --pre-place ,$(FLOORPLAN) $(PRE_PLACE))

pnr: $(foreach seed,$(SEEDS),$(PNR_DIR)/seed$(seed)/checks.done)

$(PNR_DIR)/seed%/inputs.sha: $(NETLIST_JSON) FORCE
	@test -f $(LPF) || { echo "pnr: constraint file $(LPF) does not exist"; exit 1; }
	$(call update_hash,$(NETLIST_JSON) $(LPF) $(FLOORPLAN) $(FLOORPLAN_TABLE) $(PRE_PLACE),nextpnr-ecp5 --version 2>&1; \
	    echo "seed $* placer $(PLACER) $(PLACER_OPTS) router $(ROUTER) floorplan $(FLOORPLAN) $(FLOORPLAN_MODE) $(FLOORPLAN_MAX_FILL)")

# Place and route in one run, because a run resumed from a written placement
# packs the PLL again and loses the clock targets of the global networks.
# nextpnr stops with an error on a missed clock only after it has written the
# routed design and the report, so its exit status is kept for the checks,
# and only a run that ended before writing them fails here.
$(PNR_DIR)/seed%/routed.json: $(PNR_DIR)/seed%/inputs.sha
	@echo "pnr: seed $* placer $(PLACER) started"
	@rm -f $(@D)/nextpnr.status $(@D)/report.json
	status=0; FLOORPLAN_REPORT=$(@D)/floorplan.md FLOORPLAN_ASSIGNMENT=$(@D)/floorplan.json \
	FLOORPLAN_MODE=$(FLOORPLAN_MODE) FLOORPLAN_MAX_FILL=$(FLOORPLAN_MAX_FILL) FLOORPLAN_TABLE=$(FLOORPLAN_TABLE) \
	nextpnr-ecp5 $(DEVICE) --json $(NETLIST_JSON) --lpf $(LPF) $(FLOORPLAN_OPTS) \
	    --seed $* --placer $(PLACER) $(PLACER_OPTS) --router $(ROUTER) --threads $(PNR_THREADS) \
	    --report $(@D)/report.json --detailed-timing-report \
	    --placed-svg $(@D)/placed.svg --textcfg $(@D)/$(TOP).config \
	    --write $(@D)/routed.tmp.json --log $(@D)/pnr.log -q || status=$$?; \
	echo $$status > $(@D)/nextpnr.status; \
	if [ -f $(@D)/report.json ] && grep -q "Program finished normally" $(@D)/pnr.log; then \
	    mv $(@D)/routed.tmp.json $@; echo "pnr: seed $* routed, nextpnr status $$status"; \
	else echo "pnr: seed $* stopped before routing ended (status $$status, see $(@D)/pnr.log)"; exit 1; fi

# Write every summary before failing, so that a failed seed is still reported.
$(PNR_DIR)/seed%/checks.done: $(PNR_DIR)/seed%/routed.json scripts/pnr_report.py scripts/check_crossings.py \
        scripts/placement_map.py
	@echo "pnr: checking seed $*"
	@status=0; \
	python3 scripts/pnr_report.py --report $(@D)/report.json --log $(@D)/pnr.log --status $(@D)/nextpnr.status \
	    $(addprefix --clock ,$(PNR_CLOCKS)) --out $(@D)/summary.md || status=1; \
	python3 scripts/check_crossings.py --report $(@D)/report.json --log $(@D)/pnr.log \
	    --netlist $(NETLIST_JSON) --routed $(@D)/routed.json --top $(TOP) \
	    $(addprefix --sync-pair ,$(SYNC_PAIR)) --out $(@D)/crossings.md || status=1; \
	python3 scripts/placement_png.py $(@D)/placed.svg $(@D)/placed.png || status=1; \
	$(if $(FLOORPLAN),python3 scripts/floorplan.py --verify $(@D)/routed.json --top $(TOP) \
	    --assignment $(@D)/floorplan.json || status=1;) \
	python3 scripts/placement_map.py $(@D)/routed.json $(@D)/placement_map.png \
	    $(if $(FLOORPLAN),--floorplan $(@D)/floorplan.json) || status=1; \
	exit $$status
	touch $@

# Place and route of one unit out of context
# FREQ gives every clock one target, CLOCKS gives targets by net name
# (CLOCKS="clk_pool=167 clk_ctl=83"), and a clock left without either stops
# the run.

OOC_DIR = $(BUILD)/pnr-ooc/$(UNIT)
CLOCKS ?=

pnr-ooc:
	@test -n "$(UNIT)" || { echo "pnr-ooc: give UNIT=<module> and FREQ=<MHz> or CLOCKS=\"<net>=<MHz> ...\""; exit 1; }
	@test -n "$(FREQ)$(CLOCKS)" || { echo "pnr-ooc: give FREQ=<MHz> or CLOCKS=\"<net>=<MHz> ...\""; exit 1; }
	@mkdir -p $(OOC_DIR)
	@echo "pnr-ooc: $(UNIT) at $(if $(CLOCKS),$(CLOCKS))$(if $(FREQ), $(FREQ) MHz for other clocks)"
	yosys -q -l $(OOC_DIR)/synth.log \
	    -p "read_verilog -lib +/ecp5/cells_sim.v" \
	    -p "read_slang -v $(YOSYS_DATDIR)/ecp5/cells_bb.v -v $(CCU2C_DECLARATION) --top $(UNIT) $(RTL_FILES)" \
	    -p "synth_ecp5 $(SYNTH_FLAGS) -top $(UNIT)" \
	    -p "$(CCU2C_RELEASE)" \
	    -p "write_json $(OOC_DIR)/synth.json"
	python3 scripts/carry_chain_ends.py $(OOC_DIR)/synth.json --top $(UNIT) --out $(OOC_DIR)/carry.json
	python3 scripts/local_constants.py $(OOC_DIR)/carry.json --top $(UNIT) --group-size $(CONSTANT_GROUP) \
	    --out $(OOC_DIR)/netlist.json
	@rm -f $(OOC_DIR)/report.json
	status=0; OOC_CLOCKS="$(CLOCKS)" OOC_FREQ="$(FREQ)" \
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(OOC_DIR)/netlist.json --pre-pack scripts/ooc_clocks.py \
	    --seed $(SEED) --placer $(PLACER) $(PLACER_OPTS) --router $(ROUTER) --threads $(PNR_THREADS) \
	    --report $(OOC_DIR)/report.json --detailed-timing-report \
	    --write $(OOC_DIR)/routed.json --log $(OOC_DIR)/pnr.log -q || status=$$?; \
	echo $$status > $(OOC_DIR)/nextpnr.status; \
	test -f $(OOC_DIR)/report.json || { echo "pnr-ooc: nextpnr stopped before routing ended (status $$status)"; exit 1; }
	python3 scripts/pnr_report.py --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log \
	    --status $(OOC_DIR)/nextpnr.status --out-of-context $(foreach clock,$(CLOCKS),--clock $(clock)) --out $(OOC_DIR)/summary.md

# Bitstream

BIT_DIR = $(BUILD)/bit

bit: $(BIT_DIR)/$(TOP).bit

$(BIT_DIR)/$(TOP).bit: $(PNR_DIR)/seed$(SEED)/checks.done
	@mkdir -p $(@D)
	ecppack --compress $(PNR_DIR)/seed$(SEED)/$(TOP).config $@
	@echo "bit: wrote $@"

# CI test stages

# Longest stages first, since up to STAGE_JOBS of them run side by side
TEST_STAGES ?= top-short synth faults-run unit-tests four-state lint docs sim-prims flow-selftest model-tests check-pins pack:synth
STAGE_JOBS  ?= 5
export STAGE_JOBS

test:
	@bash flow/run_stages.sh $(TEST_STAGES)

sim-prims:
	@bash tb/prims/run.sh

# Run a stage script that another unit provides, and fail plainly while it is missing.
define run_script
	@test -f $(1) || { echo "$@: $(1) does not exist yet"; exit 1; }
	$(2) $(1) $(3)
endef

unit-tests:
	@ls tb/unit/*/run.sh >/dev/null 2>&1 || { echo "unit-tests: no tb/unit/*/run.sh exists"; exit 1; }
	@bash flow/run_tests.sh tb/unit/*/run.sh

# Every document parses without a warning
docs:
	python3 scripts/check_docs.py

# Unit tests of the bit-exact model
model-tests:
	python3 -m pytest -q -p no:cacheprovider model/tests
	python3 scripts/gen_handoff_thresholds.py --check rtl/sched/handoff_threshold.sv

# One unit testbench, as a planted fault's check
unit-%:
	@test -f tb/unit/$*/run.sh || { echo "unit-$*: tb/unit/$*/run.sh does not exist"; exit 1; }
	@bash tb/unit/$*/run.sh

# Four-state reset run of the behavioural netlist in Icarus
four-state:
	@bash flow/run_tests.sh tb/top/icarus_reset_check.sh

# Gate-level smoke test of the netlist step's output in Verilator, outside CI
netlist-smoke:
	@bash tb/top/netlist_smoke.sh

top-short:
	@test -f tb/top/run_all.sh || { echo "top-short: tb/top/run_all.sh does not exist"; exit 1; }
	python3 tb/top/make_full_cases.py --check
	@bash flow/run_tests.sh tb/top/run_all.sh

# Full-length top-level cases, outside CI, side by side
FULL_CASES ?= full_acq48

full-runs:
	python3 tb/top/make_full_cases.py --check
	TB_TOP_CASE_JOBS=$(words $(FULL_CASES)) bash tb/top/run_all.sh $(FULL_CASES)

check-pins:
	$(call run_script,scripts/check_pins.py,python3,$(LPF))
	bash scripts/test_check_pins.sh

faults-run:
	python3 scripts/faults.py run --min-rows 3

# Run the whole flow on a small two-clock design, including one bad case per checker.
flow-selftest:
	@bash flow/selftest/run.sh

# Lockstep comparison of a unit with its RTL at a reference commit, outside CI
# UNIT is sched or loop. CHANGED names another working tree to compare in
# place of this one, and CYCLES the length of each random run.
LOCKSTEP_SEEDS ?= 1 2 3

lockstep:
	@test -n "$(UNIT)" && test -n "$(REF)" || { echo "lockstep: give UNIT=sched|loop and REF=<commit>"; exit 1; }
	bash tb/lockstep/run.sh $(UNIT) $(REF) --seeds "$(LOCKSTEP_SEEDS)" $(if $(CHANGED),--root $(CHANGED)) \
	    $(if $(CYCLES),--cycles $(CYCLES)) $(if $(COMMANDS_IN_SEARCH),--commands-in-search)

# Planted faults that the lockstep bench must report
lockstep-faults:
	bash tb/lockstep/faults.sh $(or $(REF),HEAD) $(UNIT)

# Murphi models, outside CI

MODEL_DIR = $(BUILD)/model
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= 2

model:
	@ls formal/*.m >/dev/null 2>&1 || { echo "model: no formal/*.m found"; exit 1; }
	@command -v rumur >/dev/null || { echo "model: rumur is missing (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@status=0; for model in formal/*.m; do \
	    name=$$(basename $$model .m); \
	    echo "model: $$name"; \
	    rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c $$model && \
	    cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread && \
	    timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	    rc=$$?; tail -n 5 $(MODEL_DIR)/$$name.log 2>/dev/null; \
	    if [ $$rc -eq 124 ]; then echo "model: $$name timed out after $(MODEL_TIMEOUT) s"; status=1; \
	    elif [ $$rc -ne 0 ]; then echo "model: $$name failed (exit $$rc)"; status=1; \
	    else echo "model: $$name passed"; fi; \
	done; exit $$status

# Release, from committed files only

OTHER_SEEDS ?= 2 3 4
RELEASE_DIR = $(BUILD)/release

release:
	@test -z "$$(git status --porcelain --untracked-files=no)" || \
	    { echo "release: the checkout has uncommitted changes"; git status --short --untracked-files=no; exit 1; }
	@echo "release: commit $$(git rev-parse --short HEAD)"
	$(MAKE) check-pins synth
	$(MAKE) netlist-proof
	-$(MAKE) -k -j4 pnr SEEDS="$(SEED) $(OTHER_SEEDS)"
	@bash flow/release_check.sh $(PNR_DIR) $(RELEASE_DIR) $(SEED) $(OTHER_SEEDS)
	$(MAKE) bit
	@mkdir -p $(RELEASE_DIR)
	cp $(BIT_DIR)/$(TOP).bit $(RELEASE_DIR)/
	@echo "release: done, results in $(RELEASE_DIR)"

clean-flow:
	rm -rf $(SYNTH_DIR) $(PACK_DIR) $(PNR_DIR) $(BIT_DIR) $(MODEL_DIR) $(RELEASE_DIR)

FORCE:
