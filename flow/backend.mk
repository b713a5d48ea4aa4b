FLOW_BUILD ?= build/flow
# Detailed routing and the stages after it run on 12 threads, the tree and global routing on 8; like
# the front end, results repeat only at the same counts.
BACKEND_THREADS ?= 12
TREE_THREADS ?= 8
FLOW_HANDOFF ?= build/handoff
BACKEND_SDC = $(wildcard constraints/*.sdc)
BACKEND_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(BACKEND_THREADS) FLOW_HANDOFF=$(FLOW_HANDOFF) TMPDIR=/tmp
BACKEND_OPENROAD = $(BACKEND_ENV) openroad -no_init -exit -threads $(BACKEND_THREADS)
TREE_OPENROAD = $(BACKEND_ENV) FLOW_THREADS=$(TREE_THREADS) openroad -no_init -exit -threads $(TREE_THREADS)

.PHONY: cts grt route finish views eco ties FORCE
.DELETE_ON_ERROR:

cts: $(FLOW_BUILD)/5_cts.odb
grt: $(FLOW_BUILD)/6_grt.odb
route: $(FLOW_BUILD)/6_route.odb
finish: $(FLOW_BUILD)/7_final.odb
views: $(FLOW_HANDOFF)/manifest.txt
eco: $(FLOW_BUILD)/6_eco.odb
ties: $(FLOW_BUILD)/6_ties.odb

# content stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a stage
# runs again for new content and never for a new date alone.
define backend_stamp
	@mkdir -p $(@D) $(FLOW_BUILD)/logs
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/5_cts.md5: $(FLOW_BUILD)/4_place.odb flow/cts.tcl flow/backend_setup.tcl flow/layer_rc.tcl $(BACKEND_SDC) FORCE
	$(backend_stamp)

$(FLOW_BUILD)/6_grt.md5: $(FLOW_BUILD)/5_cts.odb flow/grt.tcl flow/wire_density.json scripts/wire_density.py flow/routing.tcl flow/backend_setup.tcl flow/layer_rc.tcl $(BACKEND_SDC) FORCE
	$(backend_stamp)

$(FLOW_BUILD)/6_route.md5: $(FLOW_BUILD)/6_grt.odb flow/route.tcl flow/routing.tcl flow/backend_setup.tcl flow/layer_rc.tcl $(BACKEND_SDC) FORCE
	$(backend_stamp)

# The final layout comes from the tie stage after the ECO stage. Each keeps the database that it
# started from when its change is not clean or makes a figure worse.
FINAL_SOURCE = 6_ties.odb

$(FLOW_BUILD)/7_final.md5: $(FLOW_BUILD)/$(FINAL_SOURCE) flow/finish.tcl flow/stream.py flow/picture.py \
		flow/backend_setup.tcl flow/layer_rc.tcl $(BACKEND_SDC) FORCE
	$(backend_stamp)

# The views take sign-off's parasitics when its report names the same database, so a new sign-off
# run builds them again.
VIEWS_SIGNOFF_OUT ?= build/signoff/octans_xpf
$(FLOW_BUILD)/8_views.md5: $(FLOW_BUILD)/7_final.odb flow/views.tcl flow/annotation.tcl flow/check_views.py flow/extracted.tcl \
		flow/backend_setup.tcl flow/layer_rc.tcl $(BACKEND_SDC) $(wildcard $(VIEWS_SIGNOFF_OUT)/report.json) FORCE
	$(backend_stamp)

$(FLOW_BUILD)/6_ties.md5: $(FLOW_BUILD)/6_eco.odb flow/ties.tcl flow/ties_accept.tcl flow/eco_measure.tcl flow/extracted.tcl \
		flow/routing.tcl flow/backend_setup.tcl flow/layer_rc.tcl $(BACKEND_SDC) FORCE
	$(backend_stamp)

$(FLOW_BUILD)/6_eco.md5: $(FLOW_BUILD)/6_route.odb flow/clock_fanout.tcl flow/eco.tcl flow/eco_measure.tcl flow/eco_accept.tcl flow/extracted.tcl flow/routing.tcl flow/backend_setup.tcl flow/layer_rc.tcl $(BACKEND_SDC) FORCE
	$(backend_stamp)

# stages
$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/5_cts.md5
	$(TREE_OPENROAD) -log $(FLOW_BUILD)/logs/5_cts.log flow/cts.tcl > /dev/null

$(FLOW_BUILD)/6_grt.odb: $(FLOW_BUILD)/6_grt.md5
	$(TREE_OPENROAD) -log $(FLOW_BUILD)/logs/6_grt.log flow/grt.tcl > /dev/null

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/6_route.md5
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/6_route.log flow/route.tcl > /dev/null

$(FLOW_BUILD)/7_final.odb: $(FLOW_BUILD)/7_final.md5
	FLOW_FINAL_SOURCE=$(FINAL_SOURCE) $(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/7_final.log flow/finish.tcl \
		> /dev/null

# hand-off views, one mode or one corner a session
# The func session writes the constraints that the timing models read, so it comes first.
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = $(BACKEND_ENV) FLOW_THREADS=$(VIEWS_THREADS) FLOW_SIGNOFF_OUT=$(VIEWS_SIGNOFF_OUT) \
	openroad -no_init -exit -threads $(VIEWS_THREADS)
$(FLOW_HANDOFF)/manifest.txt: $(FLOW_BUILD)/8_views.md5
	rm -f $(FLOW_HANDOFF)/octans_xpf* $(FLOW_HANDOFF)/manifest.txt*
	mkdir -p $(FLOW_HANDOFF) $(FLOW_BUILD)/logs
	cp $(FLOW_BUILD)/final.gds $(FLOW_HANDOFF)/octans_xpf.gds
	for mode in func bist shift; do \
		FLOW_MODE=$$mode $(VIEWS_OPENROAD) -log $(FLOW_BUILD)/logs/8_views_$$mode.log flow/views.tcl > /dev/null \
			|| { tail -n 5 $(FLOW_BUILD)/logs/8_views_$$mode.log; exit 1; }; \
	done
	for corner in slow fast; do \
		FLOW_CORNER=$$corner $(VIEWS_OPENROAD) -log $(FLOW_BUILD)/logs/8_views_$$corner.log flow/views.tcl \
			> /dev/null || { tail -n 5 $(FLOW_BUILD)/logs/8_views_$$corner.log; exit 1; }; \
	done
	python3 flow/check_views.py $(FLOW_HANDOFF) $(FLOW_BUILD) signoff/octans_xpf.toml

# the last timing repair, on the routed database timed on its own extraction
# Each corner is measured in a session of its own before and after the change (two at a time, 6
# threads each), the change is made in a session of both corners, and eco_accept.tcl keeps it or the
# routed database.
ECO_MEASURE = $(BACKEND_ENV) FLOW_THREADS=6 openroad -no_init -exit -threads 6
define eco_measure
	FLOW_ECO_CORNER=slow FLOW_ECO_DB=$(1) FLOW_ECO_SPEF=$(2) FLOW_ECO_TAG=$(3) $(ECO_MEASURE) \
		-log $(FLOW_BUILD)/logs/6_eco_$(3)_slow.log flow/eco_measure.tcl > /dev/null & slow=$$!; \
	FLOW_ECO_CORNER=fast FLOW_ECO_DB=$(1) FLOW_ECO_SPEF=$(2) FLOW_ECO_TAG=$(3) $(ECO_MEASURE) \
		-log $(FLOW_BUILD)/logs/6_eco_$(3)_fast.log flow/eco_measure.tcl > /dev/null & fast=$$!; \
	wait $$slow; slow=$$?; wait $$fast; fast=$$?; [ $$slow -eq 0 ] && [ $$fast -eq 0 ]
endef
$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/6_eco.md5
	rm -f $(FLOW_BUILD)/reports/eco_*.txt $(FLOW_BUILD)/6_eco_trial.odb
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/6_clock_fanout.log flow/clock_fanout.tcl > /dev/null
	$(call eco_measure,6_route_fanout.odb,route_fanout,before)
	FLOW_ECO_INPUT=6_route_fanout.odb FLOW_ECO_INPUT_SPEF=route_fanout $(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/6_eco.log flow/eco.tcl > /dev/null
	if [ -f $(FLOW_BUILD)/6_eco_trial.odb ]; then $(call eco_measure,6_eco_trial.odb,eco_after,after); fi
	FLOW_BUILD=$(FLOW_BUILD) FLOW_ECO_INPUT=6_route_fanout.odb tclsh flow/eco_accept.tcl
	@# A second round starts from an accepted first round that still misses a figure. The first round's
	@# table and figures are kept as *_round1, and its measured figures after the change are the second
	@# round's figures before it.
	R=$(FLOW_BUILD)/reports; \
	if grep -q '^change accepted' $$R/eco_table.txt && awk -F'\t' '($$1 ~ /WNS/ && $$2 < 0) || ($$1 ~ /over|missed/ && $$2 > 0) {m = 1} END {exit !m}' \
			$$R/eco_after_slow.txt $$R/eco_after_fast.txt; then \
		for f in table before_slow before_fast before_fast_hold before_slow_hold after_slow after_fast after_fast_hold after_slow_hold; do \
			cp $$R/eco_$$f.txt $$R/eco_$${f}_round1.txt || exit 1; done; \
		for f in slow fast fast_hold slow_hold; do cp $$R/eco_after_$$f.txt $$R/eco_before_$$f.txt || exit 1; done; \
		rm -f $$R/eco_after_*.txt $(FLOW_BUILD)/6_eco_trial.odb; \
		for c in slow fast nominal; do cp $(FLOW_BUILD)/eco_after_$$c.spef $(FLOW_BUILD)/eco_round1_$$c.spef || exit 1; done; \
		FLOW_ECO_INPUT=6_eco.odb FLOW_ECO_INPUT_SPEF=eco_round1 $(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/6_eco_round2.log flow/eco.tcl > /dev/null || exit 1; \
		if [ -f $(FLOW_BUILD)/6_eco_trial.odb ]; then $(call eco_measure,6_eco_trial.odb,eco_after,after) || exit 1; fi; \
		FLOW_BUILD=$(FLOW_BUILD) FLOW_ECO_INPUT=6_eco.odb tclsh flow/eco_accept.tcl || exit 1; \
	else \
		echo "eco: no second round"; \
	fi
	@# A rejected change copies 6_route.odb, whose date the copy keeps, so the output is dated here: without
	@# it the stage ran again on the next make (seen on r48).
	touch $@

# shared tie cells on the ECO stage's database, measured per corner afterwards like the ECO stage
$(FLOW_BUILD)/6_ties.odb: $(FLOW_BUILD)/6_ties.md5
	rm -f $(FLOW_BUILD)/reports/ties_*.txt $(FLOW_BUILD)/reports/eco_ties_after_*.txt $(FLOW_BUILD)/6_ties_trial.odb
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/6_ties.log flow/ties.tcl > /dev/null
	if [ -f $(FLOW_BUILD)/6_ties_trial.odb ]; then $(call eco_measure,6_ties_trial.odb,ties_after,ties_after); fi
	FLOW_BUILD=$(FLOW_BUILD) tclsh flow/ties_accept.tcl
	@# the accepted trial or the ECO stage's database is a copy that keeps its date
	touch $@
