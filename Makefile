# maratea-sl build and test targets

PYTHON  ?= python3
BUILD   ?= build
SEED    ?= 3
TB_JOBS ?= 12
FAULT_JOBS ?= 10
export TMPDIR := /tmp

RTL_FILES := $(shell cat flow/rtl_files.f)
SIM_FILES := $(wildcard sim/*.sv)

CLOCKING_TEST := tests/unit/clocking/run.sh
PNR_CHECKS    := tests/unit/pnr_checks/run.sh

.PHONY: ci ebr-drivers tb-ci-top tb-ci-field tb-field-full synth-field pack-field pnr-seeds-field tb-ci-loopback clocking pnr-checks units unit-readout unit-ethernet-mac unit-ethernet-engine unit-ethernet-seeds unit-control unit-serializer unit-dpram unit-lanes unit-matchers unit-backend fourstate tb-netlist coverage coverage-check faults lint test-model tables physics tb-ci tb-full synth pack pnr pnr-seeds images ooc pins model results clean

# Start the longest chains first: synthesis, then the top-level testbench build and its cases
ci: synth synth-field tb-ci-top tb-ci-field tb-ci-loopback faults units clocking pnr-checks test-model lint pins coverage-check pack pack-field ebr-drivers

lint:
	verilator --lint-only -Wall rtl/lint.vlt $(SIM_FILES) $(RTL_FILES) --top-module sl_top
	verilator --lint-only -Wall -GFIELD_IMAGE=1 rtl/lint.vlt $(SIM_FILES) $(RTL_FILES) --top-module sl_top

pins:
	$(PYTHON) scripts/check_pins.py constraints/sl_top.lpf
	$(PYTHON) scripts/check_pins.py --expect-fail tests/cases/pins_bad.lpf
	mkdir -p $(BUILD)/pins
	{ echo "# expect: frequency-net"; grep -v 'FREQUENCY NET "core_clock"' constraints/sl_top.lpf; } \
	  > $(BUILD)/pins/no_core_frequency.lpf
	$(PYTHON) scripts/check_pins.py --expect-fail $(BUILD)/pins/no_core_frequency.lpf

clocking:
	$(CLOCKING_TEST)

pnr-checks:
	$(PNR_CHECKS)

# unit testbenches of the readout, Ethernet, control and output serializer units, run in CI
units: unit-readout unit-ethernet-mac unit-ethernet-engine unit-control unit-serializer unit-dpram

unit-readout:
	tests/unit/readout/run.sh

unit-ethernet-mac:
	tests/unit/ethernet_mac/run.sh

# CI runs 12 seeds of tests/cases/ethernet_engine_seeds.txt, and unit-ethernet-seeds all 100 (about 150 s on 2 cores)
unit-ethernet-engine:
	tests/unit/ethernet_engine/run.sh

unit-control:
	tests/unit/control/run.sh

unit-serializer:
	tests/unit/serializer/run.sh

unit-dpram:
	tests/unit/dpram/run.sh

# unit testbenches outside CI
unit-ethernet-seeds:
	tests/unit/ethernet_engine/seeds.sh

unit-lanes:
	tests/unit/lanes/run.sh

unit-matchers:
	tests/unit/matchers/run.sh

unit-backend:
	tests/unit/backend/run.sh

# four-state start of the netlist in Icarus, outside CI (about 45 minutes)
fourstate:
	tests/fourstate/run.sh

test-model:
	$(PYTHON) -m pytest -v tests/model

tables:
	$(PYTHON) -m model tables --out $(BUILD)/tables

physics:
	$(PYTHON) -m model physics --out $(BUILD)/physics/report.txt

tb-ci: tb-ci-top tb-ci-loopback

tb-ci-top:
	$(PYTHON) tb/run.py --suite ci --jobs $(TB_JOBS)

# short cases of the field image, with its own Verilator build
tb-ci-field:
	$(PYTHON) tb/run.py --image field --suite field-ci --jobs $(TB_JOBS)

tb-field-full:
	$(PYTHON) tb/run.py --image field --suite field-full --jobs $(TB_JOBS)

tb-ci-loopback:
	$(PYTHON) tb/run.py --loopback --jobs $(TB_JOBS)

tb-full:
	$(PYTHON) tb/run.py --suite full

# line coverage of rtl/ by the full-length lists of both images, outside CI
coverage: coverage-check
	$(PYTHON) tb/run.py --coverage --suite all-full --jobs $(TB_JOBS)

# the coverage report must reject faulty data
coverage-check:
	$(PYTHON) scripts/coverage_report.py --expect-fail tests/cases/coverage_bad.dat
	$(PYTHON) scripts/coverage_report.py --expect-fail --results tests/cases/coverage_cases_bad.txt

# smoke case on the synthesized netlist, outside CI (about 30 minutes)
tb-netlist:
	$(PYTHON) tb/run.py --netlist

synth:
	flow/synth.sh

synth-field:
	IMAGE=field flow/synth.sh

pack: synth
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/synth/sl_top.json \
	  --lpf constraints/sl_top.lpf --pack-only --log $(BUILD)/synth/pack.log > /dev/null
	grep -A30 "Device utilisation" $(BUILD)/synth/pack.log | grep -E "TRELLIS_(COMB|FF|IO)|DP16KD|EHXPLLL"

pack-field: synth-field
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/synth-field/sl_top.json \
	  --lpf constraints/sl_top.lpf --pack-only --log $(BUILD)/synth-field/pack.log > /dev/null
	grep -A30 "Device utilisation" $(BUILD)/synth-field/pack.log | grep -E "TRELLIS_(COMB|FF|IO)|DP16KD|EHXPLLL"

# Pattern and window RAM pins that a flip-flop drives straight, on the netlist and on a case that has one
ebr-drivers: synth synth-field
	$(PYTHON) tests/unit/matchers/check_ebr_drivers.py $(BUILD)/synth/sl_top.json
	$(PYTHON) tests/unit/matchers/check_ebr_drivers.py $(BUILD)/synth-field/sl_top.json
	mkdir -p $(BUILD)/ebr_drivers
	yosys -q -l $(BUILD)/ebr_drivers/yosys.log -p "read_slang --keep-hierarchy tests/cases/ebr_straight_driver.sv \
	  --top ebr_straight_driver; setattr -mod -set keep_hierarchy 1 sl_*; \
	  synth_ecp5 -top ebr_straight_driver -json $(BUILD)/ebr_drivers/straight.json" > /dev/null
	$(PYTHON) tests/unit/matchers/check_ebr_drivers.py --expect-fail $(BUILD)/ebr_drivers/straight.json
	sed 's/sl_wire_matcher/wire_unit/g' $(BUILD)/ebr_drivers/straight.json > $(BUILD)/ebr_drivers/renamed.json
	! $(PYTHON) tests/unit/matchers/check_ebr_drivers.py $(BUILD)/ebr_drivers/renamed.json \
	  > $(BUILD)/ebr_drivers/renamed.txt 2>&1
	grep "no DP16KD found in sl_wire_matcher" $(BUILD)/ebr_drivers/renamed.txt

pnr: synth
	flow/pnr.sh $(SEED)

pnr-seeds: synth
	SEED=$(SEED) flow/pnr_seeds.sh 1 2 3 4

pnr-seeds-field: synth-field
	IMAGE=field SEED=$(SEED) flow/pnr_seeds.sh 1 2 3 4

ooc:
	flow/ooc.sh

# field image and the flash file with both images, outside CI; the golden image is the one of make pnr
images: synth
	SEED=$(SEED) flow/images.sh

# Run fewer copies than cores, because each copy builds and simulates in parallel too and every check has a
# time limit that a crowded machine can reach
faults:
	$(PYTHON) scripts/plant_faults.py run --jobs $(FAULT_JOBS)

model:
	formal/run.sh

results: ci unit-ethernet-seeds unit-lanes unit-matchers unit-backend physics tb-full tb-field-full tb-netlist coverage pnr-seeds pnr-seeds-field ooc fourstate
	$(MAKE) images

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth-field $(BUILD)/pnr $(BUILD)/pnr-field $(BUILD)/images $(BUILD)/tb $(BUILD)/tables
