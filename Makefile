SHELL := /bin/bash
THREADS ?= 8
CONFIG := signoff/octans_xpf.toml
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

export THREADS

.PHONY: all ci bench unit slip fourstate model early check-floorplan signoff clean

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
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

clean:
	rm -rf build/flow build/signoff build/unit build/slip build/fourstate
