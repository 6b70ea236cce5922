PYTHON ?= python3
export TMPDIR ?= /tmp

RTL := $(sort $(wildcard rtl/*.v)) $(wildcard rtl/*.vh) $(wildcard rtl/generated/*.vh)
LPF := constraints/pins.lpf constraints/clocks.lpf
SEEDS := 1 2 3 4
STAGE := $(PYTHON) scripts/stage.py

.PHONY: ci print-ci-targets lint model-test pins unit unit-link unit-engine unit-tx unit-tx-cells unit-cfg unit-cfr unit-cfr-development tb synth fanout pack pnr pnr-seeds crossings ooc ooc-growth measure measure-filters measure-evm measure-cfr top-full top-frame top-sweep top-coverage top-netlist top-four-state release mutants clean

# CONTINUOUS INTEGRATION
CI_TARGETS := lint model-test pins unit tb synth fanout pack mutants

ci: $(CI_TARGETS)

print-ci-targets:
	@echo $(CI_TARGETS)

ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

lint:
	test -f $(ECP5_CELLS)
	mkdir -p build/lint
	printf '`verilator_config\nlint_off -file "%s"\nlint_off -file "%s"\n' $(ECP5_CELLS) \
	    $(abspath sim/dp16kd.v) > build/lint/cells.vlt
	verilator --lint-only -Wall -Irtl -Irtl/generated --top-module burnisher_duc_top \
	    build/lint/cells.vlt $(ECP5_CELLS) $(abspath sim/dp16kd.v) $(sort $(wildcard rtl/*.v))

model-test:
	$(PYTHON) model/coefficients.py --check
	$(PYTHON) -m pytest -q -m "not slow" tests/model tests/scripts tests/top/test_sweep_choice.py

pins:
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) scripts/check_clocks.py

unit: unit-link unit-engine unit-tx unit-tx-cells unit-cfg unit-cfr

unit-link:
	$(MAKE) -C tests/unit/link -j4 all

unit-engine:
	$(MAKE) -C tests/unit/engine test

unit-tx:
	$(MAKE) -C tests/unit/tx all

# The ramp and anchor cases again on the accumulators' CCU2C chains, which
# the RTL simulation replaces by an add
unit-tx-cells:
	$(MAKE) -C tests/unit/tx cells

# every testbench unless CFG_TESTS names some
CFG_TESTS ?= all

unit-cfg:
	$(MAKE) -C tests/unit/cfg -j2 $(CFG_TESTS)

# The CFR unit's cases from the specification against model/cfr.py, and its
# development cases at three parameter sets in the release
unit-cfr:
	$(MAKE) -C tests/unit/cfr spec

unit-cfr-development:
	$(MAKE) -C tests/unit/cfr all

tb:
	$(MAKE) -C tests/top ci

# SYNTHESIS AND PACK
synth:
	mkdir -p build/synth
	$(STAGE) synth --inputs $(RTL) flow/synth.ys --outputs build/synth/burnisher_duc.json -- \
	    yosys -q -l build/synth/yosys.log -s flow/synth.ys

# Every non-clock net above the limit must be in the keep list with its reason.
FANOUT_LIMIT ?= 100

fanout: synth
	$(PYTHON) scripts/fanout.py build/synth/burnisher_duc.json --out build/synth/fanout.txt \
	    --limit $(FANOUT_LIMIT) --fail --keep flow/fanout_keep.tsv

pack: synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/synth/burnisher_duc.json \
	    $(foreach file,$(LPF),--lpf $(file)) --pack-only --log build/synth/pack.log

# FULL-SIZE RUNS, OUTSIDE CI
# Seed 1 is the committed seed. A failing seed does not stop the others.
pnr: synth
	$(STAGE) pnr-seed$(SEED) --inputs build/synth/burnisher_duc.json $(LPF) flow/pnr.sh \
	    flow/floorplan.py flow/pre_route.py flow/post_route.py scripts/placement_picture.py scripts/pnr_summary.py \
	    --outputs build/pnr/seed$(SEED)/burnisher_duc.bit -- sh flow/pnr.sh $(SEED)

pnr-seeds: synth
	-$(MAKE) -j4 $(addprefix pnr-seed,$(SEEDS))
	$(PYTHON) scripts/pnr_summary.py 1 $(SEEDS)

crossings:
	$(PYTHON) scripts/check_crossings.py build/pnr/seed1/routed.json

pnr-seed%:
	$(MAKE) pnr SEED=$*

ooc: ooc-link ooc-engine ooc-tx ooc-cfg

measure: measure-filters measure-evm measure-cfr

measure-filters:
	$(PYTHON) scripts/measure_filters.py

# The second EVM run drives the link and the DAC 12.6 dB below full scale, the
# least backoff at which no format saturates on any plan with seeds 1 and 2.
EVM_JOBS ?= 4

measure-evm:
	$(PYTHON) scripts/measure_evm.py --jobs $(EVM_JOBS) --seed 1 --seed 2
	$(PYTHON) scripts/measure_evm.py --jobs $(EVM_JOBS) --seed 1 --seed 2 --backoff 12.6 \
	    --no-saturation --out build/evm-full-scale

# CFR on every EVM plan and a sparse 5 MHz plan, at 13 and 12.6 dB, with the
# chosen parameters, pulse rule and threshold rule
CFR_JOBS ?= 5

measure-cfr:
	$(PYTHON) scripts/measure_cfr.py --jobs $(CFR_JOBS)

top-full: top-frame top-sweep top-coverage top-netlist top-four-state

top-frame:
	$(MAKE) -C tests/top full

# Lane training at full length in Verilator, two scenarios at a time: the
# whole sweep over 128 taps, the whole sweep that runs pass 2 again at the
# frame lane's second run, an rx reset inside a dwell of 24 us, the counts
# driven past their wrap and to saturation, and the stuck lanes
top-sweep:
	$(MAKE) -C tests/top sweep

top-coverage:
	$(MAKE) -C tests/top coverage

top-netlist:
	$(MAKE) -C tests/top netlist

top-four-state:
	$(MAKE) -C tests/top four-state

ooc-%:
	$(MAKE) -C tests/unit/$* ooc

# SIZE GROWTH OF THE SCHEDULER AND THE COMBINER UNIT
# Each unit is synthesized alone with the image's settings, then packed and
# placed out of context, and its logic cells and flip-flops are checked against
# release 1.0. GROWTH_COMMIT measures the RTL of that commit in place of rtl/.
GROWTH_COMMIT ?=
GROWTH_OUT := build/growth/$(or $(GROWTH_COMMIT),tree)
GROWTH_RTL := $(if $(GROWTH_COMMIT),$(GROWTH_OUT)/rtl,rtl)
GROWTH_UNITS := scheduler combiner_unit
GROWTH_BASELINE := runs/growth/baseline.tsv

ooc-growth:
	rm -rf $(GROWTH_OUT)
	mkdir -p $(GROWTH_OUT)
	$(if $(GROWTH_COMMIT),git archive -o $(GROWTH_OUT)/rtl.tar $(GROWTH_COMMIT) rtl && tar -xf $(GROWTH_OUT)/rtl.tar -C $(GROWTH_OUT))
	for unit in $(GROWTH_UNITS); do \
	    ( yosys -q -l $(GROWTH_OUT)/$$unit-yosys.log -p "read_verilog -DSYNTHESIS \
	          -I$(GROWTH_RTL) -I$(GROWTH_RTL)/generated $(GROWTH_RTL)/*.v tests/unit/growth/combiner_unit.v; \
	          synth_ecp5 -nowidelut -top $$unit -json $(GROWTH_OUT)/$$unit.json" && \
	      nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	          --json $(GROWTH_OUT)/$$unit.json --placer static --seed 1 --no-route \
	          --report $(GROWTH_OUT)/$$unit-report.json --log $(GROWTH_OUT)/$$unit-nextpnr.log; \
	      echo $$? > $(GROWTH_OUT)/$$unit-status ) > /dev/null 2>&1 & \
	done; wait
	for unit in $(GROWTH_UNITS); do \
	    test "$$(cat $(GROWTH_OUT)/$$unit-status)" = 0 || \
	        { echo "ooc-growth: $$unit failed, logs in $(GROWTH_OUT)"; exit 1; }; \
	done
	revision=$$(git describe --always --dirty) && \
	$(PYTHON) scripts/growth.py table --out $(GROWTH_OUT)/growth.tsv \
	    --made-by "make ooc-growth$(if $(GROWTH_COMMIT), GROWTH_COMMIT=$(GROWTH_COMMIT)) at $$revision" \
	    $(addprefix $(GROWTH_OUT)/,$(GROWTH_UNITS))
	cat $(GROWTH_OUT)/growth.tsv
	$(PYTHON) scripts/growth.py check $(GROWTH_BASELINE) $(GROWTH_OUT)/growth.tsv

# Every step runs even when an earlier one fails, and the release fails if any
# did. The place-and-route seeds take four cores, and the other steps run
# beside them in chains of their own; the three long top-level runs take a
# chain each, so a release wants about fifteen cores.
RELEASE_PNR := fanout pnr-seeds crossings
RELEASE_OOC := ooc-link ooc-engine ooc-tx ooc-cfg unit-cfr-development
RELEASE_MEASURE := measure-filters measure-evm measure-cfr
RELEASE_TOP := top-frame top-coverage top-sweep
RELEASE_GATES := top-four-state top-netlist
RELEASE_STEPS := $(RELEASE_PNR) $(RELEASE_OOC) $(RELEASE_MEASURE) $(RELEASE_TOP) $(RELEASE_GATES)

release:
	mkdir -p build/release
	rm -f build/release/steps.txt
	run() { for step in "$$@"; do \
	        start=$$(date +%s); \
	        if $(MAKE) $$step > build/release/$$step.out 2>&1; then result=passed; else result=FAILED; fi; \
	        echo "$$step $$result in $$(( $$(date +%s) - start )) s" >> build/release/steps.txt; \
	    done; }; \
	run $(RELEASE_PNR) & run $(RELEASE_OOC) & run $(RELEASE_MEASURE) & \
	$(foreach step,$(RELEASE_TOP),run $(step) &) run $(RELEASE_GATES) & wait
	cat build/release/steps.txt
	test $$(grep -c " passed in " build/release/steps.txt) -eq $(words $(RELEASE_STEPS))

mutants:
	$(PYTHON) scripts/mutants.py run --jobs 2

clean:
	rm -rf build/*
