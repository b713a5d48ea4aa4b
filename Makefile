SHELL := /bin/bash
THREADS ?= 8
CONFIG := signoff/octans_xpf.toml
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

export THREADS

.PHONY: all ci bench unit fourstate model early check-floorplan signoff clean

all: ci

# function checks of the sign-off command
bench:
	signoff run $(CONFIG) --only $(SIGNOFF_CHECKS) --out build/signoff/function -j $(THREADS)

unit:
	bash tests/run_unit.sh

fourstate:
	bash scripts/fourstate.sh

model:
	$(MAKE) -C model/murphi model

-include flow/flow.mk

early: place
	signoff run $(CONFIG) --early build/flow/4_place.odb --out build/signoff/early -j $(THREADS)

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

ci: bench unit fourstate early check-floorplan

clean:
	rm -rf build/flow build/signoff build/unit build/fourstate
