SHELL := /bin/bash
THREADS ?= 8
CONFIG := signoff/octans_xpf.toml
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

export THREADS

.PHONY: gate-timing reset-readback all ci bench unit slip fourstate model early check-floorplan signoff release release-tables clock-report integration-tables mbist-gatesim clean

all: ci

# function checks of the sign-off command
bench:
	signoff run $(CONFIG) --only $(SIGNOFF_CHECKS) --out build/signoff/function -j $(THREADS)

unit:
	bash tests/run_unit.sh

# rotation slips in lock at 64-QAM and above, a top-level bench run outside the sign-off command's runs
slip:
	bash tests/run_slip.sh

fourstate:
	bash scripts/fourstate.sh

model:
	$(MAKE) -C model/murphi model

-include flow/flow.mk
-include flow/backend.mk

early: place
	signoff run $(CONFIG) --early build/flow/4_place.odb --out build/signoff/early -j $(THREADS)

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

ci: bench unit fourstate early check-floorplan

# full sign-off from the built layout, then the project's own checks
# Every step runs even when an earlier one fails, and the target fails if any of them did.
SIGNOFF_OUT ?= build/signoff/octans_xpf
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: finish
	@failed=""; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	bash scripts/scan_shift_sim.sh build/flow/final.v || failed="$$failed scan_shift"; \
	bash scripts/fourstate.sh || failed="$$failed fourstate"; \
	bash tests/run_slip.sh || failed="$$failed slip"; \
	openroad -exit -no_init scripts/check_utilization.tcl || failed="$$failed utilization"; \
	openroad -exit -no_init scripts/check_supply_taps.tcl || failed="$$failed supply_taps"; \
	python3 scripts/check_power_grid.py $(SIGNOFF_OUT)/ir || failed="$$failed power_grid"; \
	$(MAKE) --no-print-directory gate-timing || failed="$$failed gate_timing"; \
	bash scripts/reset_readback.sh build/flow/final.v || failed="$$failed reset_readback"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# the release run, and the tables and drop map of its record
RELEASE_OUT ?= build/signoff/release
# the commit that the release run read
COMMIT ?= $(shell git rev-parse --short HEAD)
release:
	signoff run $(CONFIG) --release --out $(RELEASE_OUT) -j $(THREADS)

release-tables:
	$(if $(RUN),,$(error name the run, as in make release-tables RUN=r50))
	python3 scripts/check_power_grid.py $(RELEASE_OUT)/ir > $(RELEASE_OUT)_grid.txt
	python3 scripts/release_tables.py $(RELEASE_OUT) $(RELEASE_OUT)_grid.txt $(RUN) $(COMMIT) \
		> $(RELEASE_OUT)_tables.rst
	python3 scripts/drop_map.py $(RELEASE_OUT)/ir/VDD.voltage.csv runs/$(RUN)_drop_vdd.png 1.2 1.25

# clock insertion delay and skew per clock at each corner, on the parasitics of the last sign-off run
CLOCK_OUT ?= build/clock_report
CLOCK_THREADS ?= 4
clock-report:
	@mkdir -p $(CLOCK_OUT)
	@for corner in slow fast; do \
		rm -f $(CLOCK_OUT)/clock_arrival_$$corner.csv; \
		CLOCK_CORNER=$$corner CLOCK_OUT=$(CLOCK_OUT) CLOCK_SIGNOFF_OUT=$(SIGNOFF_OUT) FLOW_BUILD=build/flow \
			FLOW_THREADS=$(CLOCK_THREADS) TMPDIR=/tmp openroad -no_init -exit -threads $(CLOCK_THREADS) \
			-log $(CLOCK_OUT)/clock_arrival_$$corner.log scripts/clock_arrival.tcl > /dev/null \
			&& [ -s $(CLOCK_OUT)/clock_arrival_$$corner.csv ] \
			|| { grep -h 'FAIL' $(CLOCK_OUT)/clock_arrival_$$corner.log || tail -n 5 $(CLOCK_OUT)/clock_arrival_$$corner.log; \
				exit 1; }; \
	done
	@cat $(CLOCK_OUT)/clock_arrival_slow.csv > $(CLOCK_OUT)/clock_arrival.csv
	@tail -n +2 $(CLOCK_OUT)/clock_arrival_fast.csv >> $(CLOCK_OUT)/clock_arrival.csv
	@column -t -s , $(CLOCK_OUT)/clock_arrival.csv

# enable timing at every clock gate on the parasitics of the last sign-off run, setup at the slow corner
# and hold at the fast, in the two functional modes
GATE_OUT ?= build/gate_timing
gate-timing:
	@mkdir -p $(GATE_OUT)
	@failed=""; \
	for mode in func bist; do for corner in slow fast; do \
		GATE_MODE=$$mode GATE_CORNER=$$corner GATE_OUT=$(GATE_OUT) GATE_SIGNOFF_OUT=$(SIGNOFF_OUT) FLOW_BUILD=build/flow \
			FLOW_THREADS=$(CLOCK_THREADS) TMPDIR=/tmp openroad -no_init -exit -threads $(CLOCK_THREADS) \
			-log $(GATE_OUT)/gate_enable_$${mode}_$$corner.log scripts/gate_enable_timing.tcl > /dev/null; \
		grep -h '^gate_enable_timing:' $(GATE_OUT)/gate_enable_$${mode}_$$corner.log \
			|| echo "gate_enable_timing: FAIL $$mode $$corner printed no result"; \
		grep -q '^gate_enable_timing: FAIL' $(GATE_OUT)/gate_enable_$${mode}_$$corner.log \
			&& failed="$$failed $$mode/$$corner"; \
		grep -q '^gate_enable_timing: .* gates timed' $(GATE_OUT)/gate_enable_$${mode}_$$corner.log \
			|| failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "gate-timing: failed:$$failed"; exit 1; fi

# every register's reset value read back after power-up and after rst_axi_n alone, on the final netlist
reset-readback:
	bash scripts/reset_readback.sh build/flow/final.v

# the testbench's memory-test run on the final netlist
mbist-gatesim:
	bash scripts/mbist_gatesim.sh build/flow/final.v

# The tables of the integration notes, from the final database, the clock report and the sign-off
# report, each titled with the run that RUN names.
TABLES_OUT ?= build/integration
integration-tables: clock-report
	$(if $(RUN),,$(error name the run, as in make integration-tables RUN=r43))
	@mkdir -p $(TABLES_OUT)
	FLOW_BUILD=build/flow FLOW_THREADS=$(CLOCK_THREADS) TABLES_OUT=$(TABLES_OUT) TMPDIR=/tmp \
		openroad -no_init -exit -threads $(CLOCK_THREADS) -log $(TABLES_OUT)/layout_tables.log \
		scripts/layout_tables.tcl > /dev/null || { tail -n 5 $(TABLES_OUT)/layout_tables.log; exit 1; }
	python3 scripts/integration_tables.py --run $(RUN) --tables $(TABLES_OUT) --clocks $(CLOCK_OUT)/clock_arrival.csv \
		--signoff $(SIGNOFF_OUT)

clean:
	rm -rf build/flow build/signoff build/unit build/slip build/fourstate build/handoff build/clock_report \
		build/integration build/mbist_gatesim
