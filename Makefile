# Final-fit board image

BUILD   ?= build
SEED    ?= 7
SEEDS   ?= 7 11 23 42
PYTHON  ?= python3
export FF_BUILD := $(abspath $(BUILD))

PKG     := rtl/pkg/ff_pkg.sv
UNITPKG := $(sort $(filter-out $(PKG),$(wildcard rtl/*/*_pkg.sv)))
RTL     := $(PKG) $(UNITPKG) $(sort $(filter-out $(PKG) $(UNITPKG),$(wildcard rtl/*/*.sv)))
LPF     := constraints/ff_top.lpf
UNITS   := $(sort $(patsubst tb/unit/%/run.sh,%,$(wildcard tb/unit/*/run.sh)))
CACHED  := $(PYTHON) flow/cached.py

.PHONY: coverage netlist-sim test test-lint test-models test-pins test-io test-unit test-sim test-pack lint model-test unit sim synth pack pins mutants pnr pnr-seeds ooc results model efficiency clean

CHECK   := sh flow/check.sh

# Continuous integration set, each check held against tests/cases/known_failures.txt
test:
	$(MAKE) --no-print-directory -k -j3 test-lint test-models test-pins test-io test-unit test-sim test-pack
	$(CHECK) mutants -- $(MAKE) --no-print-directory mutants
	@echo "make test: every check passed or is a listed known miss"

test-lint:
	$(CHECK) lint -- $(MAKE) --no-print-directory lint
test-models:
	$(CHECK) model-test -- $(MAKE) --no-print-directory model-test
test-pins:
	$(CHECK) pins -- $(MAKE) --no-print-directory pins
test-io:
	$(CHECK) io-budget -- $(PYTHON) flow/io_budget.py constraints/io_budget.csv
test-unit:
	$(CHECK) unit -- $(MAKE) --no-print-directory unit
test-sim:
	$(CHECK) sim -- $(MAKE) --no-print-directory sim
test-pack:
	$(CHECK) pack -- sh flow/pack.sh $(BUILD)

lint:
	@echo "lint: verilator over $(words $(RTL)) files"
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  -Itb/sim/ecp5 --top-module ff_top $(RTL) tb/sim/ecp5/*.v
	@echo "lint: slang elaboration"
	yosys -q -p "read_verilog -lib +/lattice/cells_bb_ecp5.v" -p "read_slang -D SYNTHESIS --top ff_top $(RTL)" -p "hierarchy -top ff_top"

model-test:
	$(PYTHON) -m pytest -q tests

pins:
	$(PYTHON) flow/check_pins.py --lpf $(LPF) --top rtl/top/ff_top.sv
	$(PYTHON) flow/check_pins.py --lpf $(LPF) --top rtl/top/ff_top.sv --freeze constraints/pins_frozen.csv

unit:
	sh flow/run_units.sh

sim:
	sh tb/top/run.sh

# Synthesis of the whole image and packing for the device
synth: $(BUILD)/synth/ff_top.json

$(BUILD)/synth/ff_top.json: FORCE
	$(CACHED) --stamp $(BUILD)/synth/stamp --inputs $(RTL) flow/synth.sh --outputs $@ -- \
	  sh flow/synth.sh ff_top $(BUILD)/synth $(RTL)

pack:
	sh flow/pack.sh $(BUILD)

# Planted faults that the checks must catch
mutants:
	$(PYTHON) flow/mutate.py --table tests/cases/mutations.csv run --work $(BUILD)/mutants

# Full-size place and route on the committed seed
PNR_INPUTS := $(BUILD)/synth/ff_top.json $(LPF) flow/pnr.sh flow/hold_check.py flow/crossings.py constraints/crossings.csv

# Each seed's exit status goes to pnr.exit, because it carries the hold, crossing and packing results.
# The summary is written for a failing run too, and the verdict decides.
pnr: synth
	@mkdir -p $(BUILD)/pnr-$(SEED) && rm -f $(BUILD)/pnr-$(SEED)/pnr.exit
	$(CACHED) --stamp $(BUILD)/pnr-$(SEED)/stamp --inputs $(PNR_INPUTS) --outputs $(BUILD)/pnr-$(SEED)/report.json -- \
	  sh flow/pnr.sh $(BUILD)/synth/ff_top.json $(BUILD)/pnr-$(SEED) $(SEED); echo $$? > $(BUILD)/pnr-$(SEED)/pnr.exit
	-$(PYTHON) flow/report.py $(BUILD)/pnr-$(SEED)/report.json --out $(BUILD)/pnr-$(SEED)/summary.txt
	$(PYTHON) flow/pnr_verdict.py --build $(BUILD) --committed $(SEED)

pnr-seeds: synth
	@for seed in $(SEEDS); do \
	  mkdir -p $(BUILD)/pnr-$$seed && rm -f $(BUILD)/pnr-$$seed/pnr.exit; \
	  { $(CACHED) --stamp $(BUILD)/pnr-$$seed/stamp --inputs $(PNR_INPUTS) --outputs $(BUILD)/pnr-$$seed/report.json -- \
	      sh flow/pnr.sh $(BUILD)/synth/ff_top.json $(BUILD)/pnr-$$seed $$seed; \
	    echo $$? > $(BUILD)/pnr-$$seed/pnr.exit; } & \
	done; wait
	$(PYTHON) flow/pnr_verdict.py --build $(BUILD) --committed $(SEED) --out $(BUILD)/pnr-seeds.txt $(SEEDS)

# Out-of-context timing of every processing unit
OOC_UNITS := scan_engine fit_engine tree_scorer dispatcher stub_convert track_sorter
ooc:
	@for unit in $(OOC_UNITS); do \
	  sh flow/ooc.sh $$unit 120 $(BUILD)/ooc/$$unit "1 2 3" $(RTL) || true; \
	done

# Line coverage of the RTL by the top-level cases and the unit benches
coverage:
	sh flow/coverage.sh $(BUILD)/coverage

# Smoke test of the synthesized netlist, with its own synthesis for the host ports
netlist-sim:
	sh flow/netlist_sim.sh --synth $(BUILD)/netlist-sim

efficiency:
	$(PYTHON) -m models.ff.efficiency --events 10000 --out $(BUILD)/efficiency

model:
	sh models/murphi/run.sh $(BUILD)/murphi

# Every result from committed files
results: test pnr-seeds ooc efficiency model coverage netlist-sim

clean:
	rm -rf $(BUILD)/*

FORCE:
