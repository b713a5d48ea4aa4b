FLOW_DESIGN ?= design.json
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
# width and height of the core in um, fixed at RTL freeze; empty sizes it from the netlist
FLOW_CORE_SIZE ?= 2045.28 1277.64
FLOW_RTL = $(if $(wildcard $(FLOW_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN)))
FLOW_SDC = $(wildcard constraints/*.sdc)
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_CORE_SIZE="$(FLOW_CORE_SIZE)" TMPDIR=/tmp \
	QT_QPA_PLATFORM=offscreen
FLOW_OPENROAD = $(FLOW_ENV) openroad -no_init -exit

.PHONY: synth floorplan pdn place flow-report flow-clean FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb
flow-report: $(FLOW_BUILD)/reports/place_summary.txt

# content stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a stage
# runs again for new content and never for a new date alone.
define flow_stamp
	@mkdir -p $(@D) $(FLOW_BUILD)/logs
	@md5sum $(filter-out FORCE,$^) > $@.new
	@echo "core size $(FLOW_CORE_SIZE)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/1_synth.md5: $(FLOW_DESIGN) $(FLOW_RTL) flow/synth.tcl FORCE
	$(flow_stamp)

$(FLOW_BUILD)/2_floorplan.md5: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl \
		flow/setup.tcl flow/layer_rc.tcl $(FLOW_SDC) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/3_pdn.md5: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl flow/setup.tcl flow/layer_rc.tcl FORCE
	$(flow_stamp)

$(FLOW_BUILD)/4_place.md5: $(FLOW_BUILD)/3_pdn.odb flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl flow/setup.tcl flow/layer_rc.tcl \
		$(FLOW_SDC) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/5_report.md5: $(FLOW_BUILD)/4_place.odb flow/report.tcl flow/setup.tcl flow/layer_rc.tcl $(FLOW_SDC) FORCE
	$(flow_stamp)

# stages
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.md5
	$(FLOW_ENV) FLOW_RTL="$(FLOW_RTL)" yosys -q -l $(FLOW_BUILD)/logs/1_synth.log -c flow/synth.tcl

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.md5
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/2_floorplan.log flow/floorplan.tcl > /dev/null

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.md5
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_pdn.log flow/pdn.tcl > /dev/null

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_place.md5
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/4_place.log flow/place.tcl > /dev/null

$(FLOW_BUILD)/reports/place_summary.txt: $(FLOW_BUILD)/5_report.md5
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_report.log flow/report.tcl > /dev/null

flow-clean:
	rm -rf $(FLOW_BUILD)/*.md5 $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
