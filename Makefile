# maratea-sl build and test targets

PYTHON  ?= python3
BUILD   ?= build
SEED    ?= 3
TB_JOBS ?= 8
export TMPDIR := /tmp

RTL_FILES := $(shell cat flow/rtl_files.f)
SIM_FILES := $(wildcard sim/*.sv)

CLOCKING_TEST := tests/unit/clocking/run.sh
PNR_CHECKS    := tests/unit/pnr_checks/run.sh

.PHONY: ci clocking pnr-checks units unit-readout unit-ethernet-mac unit-ethernet-engine unit-ethernet-seeds unit-control unit-serializer unit-dpram unit-lanes unit-matchers unit-backend fourstate tb-netlist coverage coverage-check faults lint test-model tables physics tb-ci tb-full synth pack pnr pnr-seeds images ooc pins model results clean

ci: lint pins clocking pnr-checks units test-model faults coverage-check tb-ci synth pack

lint:
	verilator --lint-only -Wall rtl/lint.vlt $(SIM_FILES) $(RTL_FILES) --top-module sl_top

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

tb-ci:
	$(PYTHON) tb/run.py --loopback
	$(PYTHON) tb/run.py --suite ci

tb-full:
	$(PYTHON) tb/run.py --suite full

# line coverage of rtl/ by the full-length list, outside CI
coverage: coverage-check
	$(PYTHON) tb/run.py --coverage --suite full --jobs $(TB_JOBS)

# the coverage report must reject faulty data
coverage-check:
	$(PYTHON) scripts/coverage_report.py --expect-fail tests/cases/coverage_bad.dat
	$(PYTHON) scripts/coverage_report.py --expect-fail --results tests/cases/coverage_cases_bad.txt

# smoke case on the synthesized netlist, outside CI (about 30 minutes)
tb-netlist:
	$(PYTHON) tb/run.py --netlist

synth:
	flow/synth.sh

pack: synth
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/synth/sl_top.json \
	  --lpf constraints/sl_top.lpf --pack-only --log $(BUILD)/synth/pack.log > /dev/null
	grep -A30 "Device utilisation" $(BUILD)/synth/pack.log | grep -E "TRELLIS_(COMB|FF|IO)|DP16KD|EHXPLLL"

pnr: synth
	flow/pnr.sh $(SEED)

pnr-seeds: synth
	SEED=$(SEED) flow/pnr_seeds.sh 1 2 3 4

ooc:
	flow/ooc.sh

# field image and the flash file with both images, outside CI; the golden image is the one of make pnr
images: synth
	SEED=$(SEED) flow/images.sh

faults:
	$(PYTHON) scripts/plant_faults.py run

model:
	formal/run.sh

results: ci unit-ethernet-seeds unit-lanes unit-matchers unit-backend physics tb-full tb-netlist coverage pnr-seeds ooc fourstate
	$(MAKE) images

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth-field $(BUILD)/pnr $(BUILD)/pnr-field $(BUILD)/images $(BUILD)/tb $(BUILD)/tables
