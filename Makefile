# ------------------------------------------------------------------
# Makefile    Burnet-ACQ synthesis, floorplan and placement
# ------------------------------------------------------------------

DESIGN    := burnet_acq
BUILD     := build/$(DESIGN)
THREADS   := 4

OPENROAD  := openroad -no_init -no_splash -threads $(THREADS) -exit
RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC       := $(wildcard constraints/*.sdc)

# save_image renders without a display
export QT_QPA_PLATFORM := offscreen

.DELETE_ON_ERROR:
.PHONY: synth floorplan scan pdn place repair dpl report-placed cases check-floorplan FORCE

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan:      $(BUILD)/3_scan.odb
pdn:       $(BUILD)/4_pdn.odb
place:     $(BUILD)/5_gpl.odb
repair:    $(BUILD)/5_rsz.odb
dpl:       $(BUILD)/5_dpl.odb $(BUILD)/5_dpl_timing.txt

report-placed: $(BUILD)/5_dpl_timing.txt

# ------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------

# A stamp holds the SHA-256 of a stage's inputs and is rewritten only
# when one of them changes, so a stage reruns on new content and never
# on a new date alone.
$(BUILD)/1_synth.sha256:      flow/synth.tcl design.json $(RTL)
$(BUILD)/2_floorplan.sha256:  flow/floorplan.tcl flow/config.tcl $(BUILD)/1_synth.v
$(BUILD)/3_scan.sha256:       flow/scan.tcl flow/config.tcl $(BUILD)/2_floorplan.odb
$(BUILD)/4_pdn.sha256:        flow/pdn.tcl flow/config.tcl $(BUILD)/3_scan.odb
$(BUILD)/5_gpl.sha256:        flow/place.tcl flow/config.tcl $(SDC) $(BUILD)/4_pdn.odb
$(BUILD)/5_rsz.sha256:        flow/repair.tcl flow/config.tcl $(SDC) $(BUILD)/5_gpl.odb
$(BUILD)/5_dpl.sha256:        flow/detail_place.tcl flow/pictures.tcl flow/config.tcl $(BUILD)/5_rsz.odb
$(BUILD)/5_dpl_timing.sha256: flow/report_placed.tcl flow/config.tcl $(SDC) $(BUILD)/5_dpl.odb

$(BUILD)/%.sha256: FORCE
	@mkdir -p $(BUILD)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sha256
	yosys -q -l $(BUILD)/1_synth.log -c flow/synth.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha256
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.sha256
	$(OPENROAD) -log $(BUILD)/3_scan.log flow/scan.tcl

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.sha256
	$(OPENROAD) -log $(BUILD)/4_pdn.log flow/pdn.tcl

$(BUILD)/5_gpl.odb: $(BUILD)/5_gpl.sha256
	$(OPENROAD) -log $(BUILD)/5_gpl.log flow/place.tcl

$(BUILD)/5_rsz.odb: $(BUILD)/5_rsz.sha256
	$(OPENROAD) -log $(BUILD)/5_rsz.log flow/repair.tcl

# The pictures need the GUI's renderer, whose session stays open after
# an error, so it runs on its own under a time limit.
$(BUILD)/5_dpl.odb: $(BUILD)/5_dpl.sha256
	$(OPENROAD) -log $(BUILD)/5_dpl.log flow/detail_place.tcl
	timeout 600 openroad -no_init -no_splash -threads $(THREADS) -gui -log $(BUILD)/5_dpl_pictures.log flow/pictures.tcl

$(BUILD)/5_dpl_timing.txt: $(BUILD)/5_dpl_timing.sha256
	$(OPENROAD) -log $(BUILD)/5_dpl_timing.log flow/report_placed.tcl

# ------------------------------------------------------------------
# Checks and cases
# ------------------------------------------------------------------

check-floorplan: $(BUILD)/5_dpl.odb
	$(OPENROAD) scripts/check_floorplan.tcl

cases:
	python3 model/make_cases.py
