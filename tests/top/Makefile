ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PYTHON ?= python3
JOBS ?= 2
BUILD_JOBS ?= 4
RUN := cd $(ROOT) && $(PYTHON) tests/top/run_top.py --build-jobs $(BUILD_JOBS)

# TOP_ONLY names scenarios of the set to run alone, as a planted fault's check does
TOP_ONLY ?=
ONLY := $(if $(TOP_ONLY),--only $(TOP_ONLY))

.PHONY: ci full sweep coverage netlist four-state negative model-dry-run model-dry-run-negative link-stop-negative \
        pin-trip-negative

ci:
	$(RUN) --set ci --jobs $(JOBS) --monitor-window 250 $(ONLY)

# The ramp scenarios through the model alone, and every (case, bandwidth, R)
model-dry-run:
	cd $(ROOT) && $(PYTHON) tests/top/model_dry_run.py
	cd $(ROOT) && $(PYTHON) tests/top/model_dry_run.py --pattern 'trim_*.json' --no-coverage

# A set of ramp scenarios that lacks combinations must fail the dry run
model-dry-run-negative:
	cd $(ROOT) && $(PYTHON) tests/top/model_dry_run.py --cases tests/cases/top/negative/ramp_coverage \
	    | tee /dev/stderr | grep -q "^FAIL coverage: 42 combinations missing"

# A link stop too short for the CI monitor window must fail the LINK_CLOCK_LOST read
link-stop-negative:
	$(RUN) --cases $(ROOT)/tests/cases/top/negative/link_stop_unseen --set ci --jobs 1 --monitor-window 250 \
	    | tee /dev/stderr | grep -q "^    read link_clock_lost_1: 0x[0-9a-f]*, expected 0x00000020"

# A playback that cannot trip within the run must fail the trip check at the pins
pin-trip-negative:
	$(RUN) --cases $(ROOT)/tests/cases/top/negative/pin_trip_unseen --set netlist --jobs 1 \
	    | tee /dev/stderr | grep -q "^    pin trips: no trip at the pins"

# Every scenario check must fail on a corrupted copy of a finished ci run
negative:
	cd $(ROOT) && $(PYTHON) tests/top/negative_checks.py

# The full-size sets build and run in folders of their own, build/top-NAME,
# so that the release runs them side by side
full:
	$(RUN) --build $(ROOT)/build/top-full --set full --jobs 1 --timeout 14400

# The two whole sweeps run side by side, and the short cases follow them
sweep:
	$(RUN) --build $(ROOT)/build/top-sweep --set sweep --jobs 2 --timeout 7200

coverage:
	$(RUN) --build $(ROOT)/build/top-coverage --set ci --coverage --jobs $(JOBS) --monitor-window 250

netlist:
	$(RUN) --build $(ROOT)/build/top-netlist --set netlist --dut netlist --jobs 1 --timeout 7200

four-state:
	$(RUN) --build $(ROOT)/build/top-four-state --set four_state --simulator icarus --jobs 1 --timeout 7200 \
	    --monitor-window 250

