# ------------------------------------------------------------------
# Makefile    Burnet-ACQ flow, hand-off views and checks
# ------------------------------------------------------------------

DESIGN    := burnet_acq
THREADS   := 8

# The flow closes the 150 MHz grade (CORE_PERIOD 6.6666 ns in
# flow/config.tcl). Sign-off judges the one layout in BUILD twice, as
# the 140 MHz product and as the grade.
BUILD     := build/$(DESIGN)

OPENROAD  := openroad -no_init -no_splash -threads $(THREADS) -exit
RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC       := $(wildcard constraints/*.sdc)

# a Python with KLayout's module, for the GDS read-back
PYTHON_EXE ?= python3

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
$(BUILD)/5_rsz.sha256:        flow/repair.tcl flow/repair_lib.tcl flow/config.tcl $(SDC) $(BUILD)/5_gpl.odb
$(BUILD)/5_dpl.sha256:        flow/detail_place.tcl flow/pictures.tcl flow/config.tcl $(BUILD)/5_rsz.odb
$(BUILD)/5_dpl_timing.sha256: flow/report_placed.tcl flow/config.tcl $(SDC) $(BUILD)/5_dpl.odb

define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/%.sha256: FORCE
	$(stamp)

$(STEP)/%.sha256: FORCE
	$(stamp)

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

# ------------------------------------------------------------------
# Scan chains, clock tree, routing and layout
# ------------------------------------------------------------------

.PHONY: chains cts route edges eco-func eco-setup eco-skew eco eco-clock eco-final eco-hold final chain-order

chains:      $(BUILD)/6_chains.odb
cts:         $(BUILD)/7_cts.odb
route:       $(BUILD)/9_route.odb
edges:       $(BUILD)/9_edges.odb
eco-func:    $(BUILD)/9_eco_func.odb
eco-setup:   $(BUILD)/9_eco_setup.odb
eco-skew:    $(BUILD)/9_eco_skew.odb
eco:         $(BUILD)/9_eco.odb
eco-clock:   $(BUILD)/9_eco_clock.odb
eco-final:   $(BUILD)/9_eco_final.odb
eco-hold:    $(BUILD)/9_eco_hold.odb
final:       $(BUILD)/final.gds
chain-order: $(BUILD)/scan_chains.tsv

$(BUILD)/6_chains.sha256: flow/scan_chains.tcl flow/config.tcl $(SDC) $(BUILD)/5_dpl.odb
$(BUILD)/7_cts.sha256:    flow/cts.tcl flow/clock_lib.tcl flow/repair_lib.tcl flow/pad_nets.tcl flow/config.tcl $(SDC) $(BUILD)/6_chains.odb
$(BUILD)/9_route.sha256:  flow/route.tcl flow/macro_diodes.tcl flow/repair_lib.tcl flow/pad_nets.tcl flow/config.tcl $(SDC) $(BUILD)/7_cts.odb
$(BUILD)/9_edges.sha256:  flow/macro_edges.tcl flow/config.tcl $(BUILD)/9_route.odb
$(BUILD)/9_eco_func.sha256: flow/eco_func.tcl flow/eco_lib.tcl flow/eco_extract.tcl flow/pad_nets.tcl flow/config.tcl $(SDC) $(BUILD)/9_edges.odb
$(BUILD)/9_eco_setup.sha256: flow/eco_setup.tcl flow/filter_group.tcl flow/eco_lib.tcl flow/eco_extract.tcl flow/pad_nets.tcl flow/config.tcl $(SDC) $(BUILD)/9_eco_func.odb
$(BUILD)/9_eco_skew.sha256: flow/eco_skew.tcl flow/filter_group.tcl flow/eco_lib.tcl flow/eco_extract.tcl flow/pad_nets.tcl flow/config.tcl $(SDC) $(BUILD)/9_eco_setup.odb
$(BUILD)/9_eco.sha256:    flow/eco_shift.tcl flow/eco_lib.tcl flow/eco_extract.tcl flow/pad_nets.tcl flow/config.tcl $(SDC) $(BUILD)/9_eco_skew.odb
$(BUILD)/9_eco_clock.sha256: flow/eco_clock.tcl flow/clock_lib.tcl flow/filter_group.tcl flow/eco_lib.tcl flow/eco_extract.tcl flow/pad_nets.tcl flow/config.tcl $(SDC) $(BUILD)/9_eco.odb
$(BUILD)/9_eco_final.sha256: flow/eco_final.tcl flow/filter_group.tcl flow/eco_lib.tcl flow/eco_extract.tcl flow/pad_nets.tcl flow/config.tcl $(SDC) $(BUILD)/9_eco_clock.odb
$(BUILD)/9_eco_hold.sha256: flow/eco_hold.tcl flow/eco_hold_view.tcl flow/filter_group.tcl flow/eco_lib.tcl flow/eco_extract.tcl flow/pad_nets.tcl flow/config.tcl $(SDC) $(BUILD)/9_eco_final.odb
$(BUILD)/final.sha256:    flow/finish.tcl flow/stream_gds.py flow/fill_gds.py flow/config.tcl $(BUILD)/9_eco_hold.odb

$(BUILD)/6_chains.odb: $(BUILD)/6_chains.sha256
	$(OPENROAD) -log $(BUILD)/6_chains.log flow/scan_chains.tcl

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.sha256
	$(OPENROAD) -log $(BUILD)/7_cts.log flow/cts.tcl

# Global route (8_grt.odb) and detailed route share one session, so the
# router keeps its guides.
$(BUILD)/9_route.odb: $(BUILD)/9_route.sha256
	$(OPENROAD) -log $(BUILD)/9_route.log flow/route.tcl

# Rows, rails and cells cleared from the macros' halos on the routed
# database, with the moved cells' nets routed again.
$(BUILD)/9_edges.odb: $(BUILD)/9_edges.sha256
	$(OPENROAD) -log $(BUILD)/9_edges.log flow/macro_edges.tcl

# Timing ECO on the routed database, timed on its own extraction.
# Functional setup is repaired by sizing, then shift hold by delay cells.
$(BUILD)/9_eco_func.odb: $(BUILD)/9_eco_func.sha256
	$(OPENROAD) -log $(BUILD)/9_eco_func.log flow/eco_func.tcl

$(BUILD)/9_eco_setup.odb: $(BUILD)/9_eco_setup.sha256
	$(OPENROAD) -log $(BUILD)/9_eco_setup.log flow/eco_setup.tcl

# Registers still short of setup at D get a later clock where their Q
# paths, their hold and the tree's spread allow it.
$(BUILD)/9_eco_skew.odb: $(BUILD)/9_eco_skew.sha256
	$(OPENROAD) -log $(BUILD)/9_eco_skew.log flow/eco_skew.tcl

$(BUILD)/9_eco.odb: $(BUILD)/9_eco.sha256
	$(OPENROAD) -log $(BUILD)/9_eco_shift.log flow/eco_shift.tcl

# Clock buffers over the fanout limit get copies that share their loads.
$(BUILD)/9_eco_clock.odb: $(BUILD)/9_eco_clock.sha256
	$(OPENROAD) -log $(BUILD)/9_eco_clock.log flow/eco_clock.tcl

# Functional setup and hold once more on the clock stage's extraction,
# with a margin above the goal, since the clock copies move arrivals.
$(BUILD)/9_eco_final.odb: $(BUILD)/9_eco_final.sha256
	$(OPENROAD) -log $(BUILD)/9_eco_final.log flow/eco_final.tcl

# Hold in every mode, one mode and one corner to a session, after the
# last stage that changes the netlist or the clock tree.
$(BUILD)/9_eco_hold.odb: $(BUILD)/9_eco_hold.sha256
	$(OPENROAD) -log $(BUILD)/9_eco_hold.log flow/eco_hold.tcl

# The chain hand-off is written by the recipe that writes the GDS, from
# the same database, once the GDS exists so that its SHA-256 can be
# recorded. A failed trace therefore fails the GDS as well.
$(BUILD)/final.gds: $(BUILD)/final.sha256
	$(OPENROAD) -log $(BUILD)/10_final.log flow/finish.tcl
	$(OPENROAD) -log $(BUILD)/scan_chains.log flow/chain_order.tcl

# A new chain_order.tcl writes the table again from the final database
# without a new GDS. The GDS is order-only here because its own recipe
# writes the table after it.
$(BUILD)/scan_chains.tsv: flow/chain_order.tcl | $(BUILD)/final.gds
	$(OPENROAD) -log $(BUILD)/scan_chains.log flow/chain_order.tcl

# ------------------------------------------------------------------
# Metal-only stepping
# ------------------------------------------------------------------

# A stepping of this layout rewires spares and VERSION tie partners as
# a change file (ECO_CHANGE) says, routes only the touched nets, and
# keeps every shape outside Metal1 to Metal5 and their vias. The chain
# hand-off and the spare inventory are written from the same database.
.PHONY: stepping picture

STEP       := build/stepping
ECO_CHANGE :=

stepping: $(STEP)/final.gds

$(STEP)/final.sha256: flow/eco_metal.tcl flow/eco_metal_fill.py flow/stream_gds.py flow/config.tcl \
                      $(ECO_CHANGE) $(BUILD)/final.gds

$(STEP)/final.gds: $(STEP)/final.sha256
	test -n "$(ECO_CHANGE)"
	ECO_CHANGE=$(ECO_CHANGE) ECO_DIR=$(STEP) ECO_BASE=$(BUILD)/10_final.odb ECO_BASE_GDS=$(BUILD)/final.gds \
	  $(OPENROAD) -log $(STEP)/eco_metal.log flow/eco_metal.tcl
	BUILD_DIR=$(STEP) $(OPENROAD) -log $(STEP)/scan_chains.log flow/chain_order.tcl

# The routed picture, which runs/routed_*.png copies
picture: $(BUILD)/final.gds
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -gui \
	  -log $(BUILD)/final_picture.log flow/route_picture.tcl

# The fill must refuse a GDS without a seal ring, so this target passes
# only when fill_gds.py fails on one.
.PHONY: fill-faults
FILL_FAULTS := build/fill_faults

fill-faults:
	mkdir -p $(FILL_FAULTS)
	$(PYTHON_EXE) tests/cases/unsealed_gds.py $(FILL_FAULTS)/unsealed.gds
	klayout -zz -rd in_file=$(FILL_FAULTS)/unsealed.gds -rd out_file=$(FILL_FAULTS)/filled.gds \
	  -r flow/fill_gds.py > $(FILL_FAULTS)/fill.log; status=$$?; \
	cat $(FILL_FAULTS)/fill.log; \
	test $$status -ne 0 && grep -q '^ERROR: fill_gds.py: .* has no seal ring' $(FILL_FAULTS)/fill.log

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# GDS and netlist are the final stage's own files. Parasitics, timing
# model and abstract come from the database that wrote them, one corner
# a session, and the constraints one mode a session. The views hold the
# 140 MHz product's constraints, and GRADE=150 writes the grade's set
# to views_150.
.PHONY: views views-check views-faults

GRADE        :=
VIEW_SET     := views$(if $(GRADE),_$(GRADE))
VIEW_PERIOD  := $(if $(GRADE),6.6666,7.1428)
VIEWS        := $(BUILD)/$(VIEW_SET)
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func bist shift
VIEW_ENV     := CORE_PERIOD=$(VIEW_PERIOD) VIEWS_DIR=$(VIEWS)

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

views: $(VIEW_FILES)

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(VIEW_SET)_$(corner).sha256): flow/views.tcl flow/sort_timing_model.tcl flow/config.tcl $(SDC) $(BUILD)/final.gds
$(foreach mode,$(VIEW_MODES),$(BUILD)/$(VIEW_SET)_$(mode).sha256):     flow/views_sdc.tcl flow/config.tcl $(SDC) $(BUILD)/final.gds

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/$(VIEW_SET)_%.sha256
	$(VIEW_ENV) VIEW_CORNER=$* $(OPENROAD) -log $(BUILD)/$(VIEW_SET)_$*.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/$(VIEW_SET)_%.sha256
	$(VIEW_ENV) VIEW_MODE=$* $(OPENROAD) -log $(BUILD)/$(VIEW_SET)_$*.log flow/views_sdc.tcl

# the slow session also writes the abstract
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_slow.lib
	test -s $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.v $@

# Every view is read back in sessions apart from the ones that wrote
# it, and the timing models are held to the chip's own port timing at
# their corner.
VIEWS_CHECK := $(BUILD)/$(VIEW_SET)_check

views-check: views
	mkdir -p $(VIEWS_CHECK)
	status=0; \
	$(VIEW_ENV) $(OPENROAD) -log $(VIEWS_CHECK)/read_views.log scripts/read_views.tcl || status=1; \
	$(PYTHON_EXE) scripts/check_gds.py $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(DESIGN) \
	  > $(VIEWS_CHECK)/check_gds.txt || status=1; \
	cat $(VIEWS_CHECK)/check_gds.txt; \
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) VIEW_CORNER=$$corner ARCS_FILE=$(VIEWS_CHECK)/arcs_$$corner.tsv \
	    $(OPENROAD) -log $(VIEWS_CHECK)/port_arcs_$$corner.log scripts/port_arcs.tcl || status=1; \
	  python3 scripts/compare_arcs.py $(VIEWS)/$(DESIGN)_$$corner.lib $(VIEWS_CHECK)/arcs_$$corner.tsv \
	    $(VIEWS)/$(DESIGN)_func.sdc > $(VIEWS_CHECK)/arcs_$$corner.txt || status=1; \
	  cat $(VIEWS_CHECK)/arcs_$$corner.txt; \
	done; \
	exit $$status

# Each read-back on one spoiled view, which it must reject
views-faults: views-check
	scripts/view_faults.sh $(VIEWS) $(BUILD)/$(VIEW_SET)_faults $(VIEWS_CHECK)/arcs_fast.tsv

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

.PHONY: four-state clock-tree scan-shift scan-shift-swapped bist-faults shift-power

four-state: $(BUILD)/1_synth.v $(BUILD)/final.gds
	scripts/four_state.sh
	scripts/four_state.sh $(BUILD)/1_synth.v
	scripts/four_state.sh $(BUILD)/final.v

# Clock insertion and skew on the parasitics of the last whole sign-off
# run, at the slow, typical and fast corners
clock-tree: $(BUILD)/final.gds
	CLOCK_TREE_DB=$(BUILD)/10_final.odb CLOCK_TREE_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  $(OPENROAD) scripts/clock_tree.tcl

scan-shift: $(BUILD)/scan_chains.tsv
	scripts/scan_shift.sh $(BUILD)/final.v $(BUILD)/scan_chains.tsv

# The shift run must reject a hand-off with two positions of chain 2
# swapped, so this target passes only when scan_shift.sh fails on them.
SWAPPED := $(BUILD)/scan_chains_swapped.tsv

scan-shift-swapped: $(BUILD)/scan_chains.tsv
	python3 tests/cases/swapped_chain_order.py $(BUILD)/scan_chains.tsv 2 516 517 > $(SWAPPED)
	CHECK_DIR=$(BUILD)/checks_swapped scripts/scan_shift.sh $(BUILD)/final.v $(SWAPPED) \
	  > $(BUILD)/scan_shift_swapped.log; status=$$?; \
	cat $(BUILD)/scan_shift_swapped.log; \
	test $$status -ne 0 && grep -q '^FAIL  unload_2 .* first at position 516 ' $(BUILD)/scan_shift_swapped.log

bist-faults: $(BUILD)/final.gds
	scripts/bist_faults.sh
	scripts/bist_faults.sh $(BUILD)/final.v

# Shift power at the typical corner, on the parasitics and against the
# virus power of a whole sign-off run (SIGNOFF_OUT).
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_150 := build/signoff/$(DESIGN)_150

shift-power: $(BUILD)/scan_chains.tsv
	scripts/shift_power.sh $(BUILD)/final.v $(BUILD)/scan_chains.tsv $(BUILD)/10_final.odb \
	  $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef $(SIGNOFF_OUT)/report.json

# Virus power by group, unit and clock level from the files of a whole
# sign-off run. A copy of a run kept elsewhere is named file by file.
.PHONY: power-breakdown power-breakdown-truncated

POWER_RUN      := $(SIGNOFF_OUT)
POWER_TABLE    := $(POWER_RUN)/power/instances.tsv
POWER_ACTIVITY := $(POWER_RUN)/activity/activity.tcl
POWER_SPEF     := $(POWER_RUN)/parasitics/typ_1p20V_25C.spef
POWER_REPORT   := $(POWER_RUN)/report.json
POWER_MACROS   := signoff/macro_access.toml

power-breakdown:
	POWER_MACROS=$(POWER_MACROS) python3 scripts/power_breakdown.py $(POWER_TABLE) $(POWER_ACTIVITY) $(POWER_SPEF) $(POWER_REPORT)

# The breakdown must reject a power table cut off inside row 1001, so
# this target passes only when power_breakdown.py fails on it.
TRUNCATED := $(BUILD)/instances_truncated.tsv

power-breakdown-truncated:
	mkdir -p $(BUILD)
	python3 tests/cases/truncated_power_table.py $(POWER_TABLE) 1000 > $(TRUNCATED)
	python3 scripts/power_breakdown.py $(TRUNCATED) $(POWER_ACTIVITY) $(POWER_SPEF) $(POWER_REPORT) \
	  > $(BUILD)/power_truncated.log; status=$$?; \
	cat $(BUILD)/power_truncated.log; \
	test $$status -ne 0 && grep -q '^ERROR: .* line 1003: [0-9] fields, 6 expected' $(BUILD)/power_truncated.log

# Setup endpoints at the slow corner in func and bist, sorted into path
# classes at the grade's period, on the parasitics of a whole sign-off
# run of the grade
.PHONY: path-classes

PATHS_OUT := $(BUILD)/path_classes

path-classes: $(BUILD)/final.gds
	mkdir -p $(PATHS_OUT)
	for mode in func bist; do \
	  CORE_PERIOD=6.6666 PATHS_DB=$(BUILD)/10_final.odb PATHS_SPEF=$(SIGNOFF_150)/parasitics/slow_1p08V_125C.spef \
	    PATHS_MODE=$$mode PATHS_OUT=$(PATHS_OUT) $(OPENROAD) -log $(PATHS_OUT)/$$mode.log scripts/path_classes.tcl \
	    || exit 1; \
	  cat $(PATHS_OUT)/$${mode}_classes.txt; \
	done

# Virus power estimate on a flow database (POWER_STAGE), with the
# activity of a whole sign-off run and placement or global-route
# parasitics, to judge a change before routing
.PHONY: power-estimate

POWER_STAGE      := 7_cts
POWER_PARASITICS := placement

power-estimate:
	POWER_DB=$(BUILD)/$(POWER_STAGE).odb POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_PARASITICS=$(POWER_PARASITICS) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/power_estimate.tcl

# ------------------------------------------------------------------
# Macro access power
# ------------------------------------------------------------------

# The power check weights each SRAM access energy with the product of
# its enables' duties, and the enables of one port share a net. The
# workload is run again with probes on every macro clock pin, and the
# power that the check misses is written as power.macro_mw settings,
# which must equal the committed signoff/macro_access.toml. Before the
# first whole sign-off run, MACRO_ACCESS_TABLE=--no-table leaves out
# the comparison with its power table.
.PHONY: macro-access macro-access-150 macro-access-faults

MACRO_ACCESS       := $(BUILD)/macro_access
MACRO_ACCESS_TABLE := --table $(POWER_TABLE)

macro-access:
	python3 scripts/macro_access.py $(MACRO_ACCESS_TABLE) --out $(MACRO_ACCESS) \
	  --settings $(MACRO_ACCESS)/macro_access.toml
	cmp signoff/macro_access.toml $(MACRO_ACCESS)/macro_access.toml

# The grade's workload runs at 6.6666 ns and gives its own settings.
MACRO_ACCESS_150       := $(BUILD)/macro_access_150
MACRO_ACCESS_150_TABLE := --table $(SIGNOFF_150)/power/instances.tsv

macro-access-150:
	python3 scripts/macro_access.py --config signoff/burnet_acq_150.toml $(MACRO_ACCESS_150_TABLE) \
	  --out $(MACRO_ACCESS_150) --settings $(MACRO_ACCESS_150)/macro_access_150.toml
	cmp signoff/macro_access_150.toml $(MACRO_ACCESS_150)/macro_access_150.toml

# Every bad input must be refused with its own message, so this target
# passes only when each of these runs fails and writes no settings.
MACRO_ACCESS_FAULTS := $(BUILD)/macro_access_faults
MACRO_ACCESS_LOG    := $(MACRO_ACCESS)/run.log
SRAM_2P_LIB         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

macro-access-faults:
	rm -rf $(MACRO_ACCESS_FAULTS)
	mkdir -p $(MACRO_ACCESS_FAULTS)
	python3 tests/cases/macro_access_truncated_liberty.py $(SRAM_2P_LIB) 'when : "B_MEN  & B_WEN  & !B_REN"' \
	  > $(MACRO_ACCESS_FAULTS)/truncated.lib
	status=0; \
	for case in \
	  "output .* is missing|--log tests/cases/macro_access_missing.log --no-table" \
	  "is truncated|--log tests/cases/macro_access_truncated.log --no-table" \
	  "holds no macro clock edge|--log tests/cases/macro_access_short_window.log --no-table" \
	  "Liberty .* is missing|--log $(MACRO_ACCESS_LOG) --no-table --liberty RM_IHPSG13_2P_256x32_c2_bm_bist=$(MACRO_ACCESS_FAULTS)/missing.lib" \
	  "is truncated|--log $(MACRO_ACCESS_LOG) --no-table --liberty RM_IHPSG13_2P_256x32_c2_bm_bist=$(MACRO_ACCESS_FAULTS)/truncated.lib" \
	  "table .* is missing|--log $(MACRO_ACCESS_LOG) --table $(MACRO_ACCESS_FAULTS)/missing.tsv" \
	  "has no row of the macros|--log $(MACRO_ACCESS_LOG) --table tests/cases/macro_access_no_macros.tsv" \
	  "cut short|--log $(MACRO_ACCESS_LOG) --table tests/cases/macro_access_truncated_instances.tsv"; do \
	  python3 scripts/macro_access.py $${case#*|} --out $(MACRO_ACCESS_FAULTS) \
	    --settings $(MACRO_ACCESS_FAULTS)/macro_access.toml > $(MACRO_ACCESS_FAULTS)/case.log; \
	  result=$$?; \
	  grep '^ERROR' $(MACRO_ACCESS_FAULTS)/case.log; \
	  if [ $$result -eq 0 ] || ! grep -q "^ERROR: .*$${case%%|*}" $(MACRO_ACCESS_FAULTS)/case.log; then \
	    echo "FAIL  not refused: $${case#*|}"; status=1; \
	  fi; \
	done; \
	test ! -e $(MACRO_ACCESS_FAULTS)/macro_access.toml || status=1; \
	exit $$status

# Drop maps of each rail from a sign-off run that held the ir check,
# for example IR_RUN=build/so_ir after an --only power,ir run
.PHONY: ir-map

IR_RUN      := build/signoff/$(DESIGN)
IR_PICTURES := runs

ir-map:
	mkdir -p $(IR_PICTURES)
	python3 scripts/ir_map.py $(IR_RUN) $(BUILD)/final.def $(IR_PICTURES)

# ------------------------------------------------------------------
# Kit rules that sign-off does not judge
# ------------------------------------------------------------------

# Antenna ratios of the whole GDS, the memories' own metal and gates
# included, with a diode counted for a layer only where the metal up to
# that layer joins it (scripts/antenna_strict.sh); and the kit's
# recommended TopMetal2 space beside wide lines, TM2.bR
# (scripts/tm2_wide_space.drc). Each also runs on small layouts that it
# must refuse or pass.
.PHONY: antenna-strict antenna-strict-faults tm2-space tm2-space-faults

ANTENNA_OUT     := $(BUILD)/antenna_strict
ANTENNA_THREADS := 4
TM2_OUT         := $(BUILD)/tm2_space
RULE_FAULTS     := build/rule_faults

antenna-strict: $(BUILD)/final.gds
	ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/antenna_strict.sh $(BUILD)/final.gds $(DESIGN) $(ANTENNA_OUT)

tm2-space: $(BUILD)/final.gds
	rm -rf $(TM2_OUT)
	mkdir -p $(TM2_OUT)
	klayout -b -r scripts/tm2_wide_space.drc -rd input=$(abspath $(BUILD)/final.gds) -rd topcell=$(DESIGN) \
	  -rd report=$(abspath $(TM2_OUT))/tm2_space.lyrdb > $(TM2_OUT)/klayout.log 2>&1
	python3 scripts/lyrdb_check.py $(TM2_OUT)/tm2_space.lyrdb --top $(DESIGN) --require TM2.bR

# A gate with no diode and one whose diode joins its Metal2 only through
# Metal3 must fail on Metal2, and one whose diode Metal1 joins must pass.
antenna-strict-faults:
	rm -rf $(RULE_FAULTS)/antenna
	mkdir -p $(RULE_FAULTS)/antenna
	$(PYTHON_EXE) tests/cases/antenna_gds.py $(RULE_FAULTS)/antenna
	status=0; \
	for case in bare high; do \
	  scripts/antenna_strict.sh $(RULE_FAULTS)/antenna/antenna_$$case.gds $(DESIGN) $(RULE_FAULTS)/antenna/$$case \
	    > $(RULE_FAULTS)/antenna/$$case.log; result=$$?; \
	  cat $(RULE_FAULTS)/antenna/$$case.log; \
	  if [ $$result -eq 0 ] || ! grep -q '^FAIL  Ant.b_Metal2: 1 markers' $(RULE_FAULTS)/antenna/$$case.log; then \
	    echo "FAIL  not refused: antenna_$$case.gds"; status=1; \
	  fi; \
	done; \
	scripts/antenna_strict.sh $(RULE_FAULTS)/antenna/antenna_joined.gds $(DESIGN) $(RULE_FAULTS)/antenna/joined || status=1; \
	exit $$status

# Two lines 12 um wide must fail 4 um apart and pass 5 um apart.
tm2-space-faults:
	rm -rf $(RULE_FAULTS)/tm2
	mkdir -p $(RULE_FAULTS)/tm2
	$(PYTHON_EXE) tests/cases/tm2_wide_gds.py $(RULE_FAULTS)/tm2
	status=0; \
	for case in 4um 5um; do \
	  klayout -b -r scripts/tm2_wide_space.drc -rd input=$(abspath $(RULE_FAULTS))/tm2/tm2_$$case.gds \
	    -rd topcell=$(DESIGN) -rd report=$(abspath $(RULE_FAULTS))/tm2/$$case.lyrdb > $(RULE_FAULTS)/tm2/$$case.klayout.log 2>&1 \
	    || status=1; \
	  python3 scripts/lyrdb_check.py $(RULE_FAULTS)/tm2/$$case.lyrdb --top $(DESIGN) --require TM2.bR \
	    > $(RULE_FAULTS)/tm2/$$case.log; result=$$?; \
	  cat $(RULE_FAULTS)/tm2/$$case.log; \
	  if [ $$case = 4um ]; then \
	    if [ $$result -eq 0 ] || ! grep -q '^FAIL  TM2.bR: 2 markers' $(RULE_FAULTS)/tm2/$$case.log; then \
	      echo "FAIL  not refused: tm2_4um.gds"; status=1; \
	    fi; \
	  elif [ $$result -ne 0 ]; then \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The command judges the layout as the 140 MHz product and as the
# 150 MHz grade, in two runs side by side into SIGNOFF_OUT and
# SIGNOFF_150. The own checks that read no sign-off output run while
# they go, the others after them. Checks of a figure that moves with
# the clock run for both. The target fails if any of them failed.
.PHONY: signoff

SIGNOFF_FLAGS :=

signoff: $(BUILD)/final.gds $(BUILD)/scan_chains.tsv $(BUILD)/1_synth.v
	status=0; \
	signoff run signoff/burnet_acq.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > build/signoff_$(DESIGN).log 2>&1 & product=$$!; \
	signoff run signoff/burnet_acq_150.toml --out $(SIGNOFF_150) $(SIGNOFF_FLAGS) > build/signoff_$(DESIGN)_150.log 2>&1 & grade=$$!; \
	$(MAKE) four-state || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) bist-faults || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) views-check GRADE=150 || status=1; \
	$(MAKE) tm2-space || status=1; \
	$(MAKE) antenna-strict ANTENNA_THREADS=2 || status=1; \
	wait $$product || status=1; \
	wait $$grade || status=1; \
	tail -n 3 build/signoff_$(DESIGN).log build/signoff_$(DESIGN)_150.log; \
	python3 scripts/ir_statement.py $(SIGNOFF_OUT)/report.json || status=1; \
	python3 scripts/ir_statement.py $(SIGNOFF_150)/report.json || status=1; \
	$(MAKE) macro-access || status=1; \
	$(MAKE) macro-access-150 || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) shift-power || status=1; \
	$(MAKE) power-breakdown || status=1; \
	$(MAKE) power-breakdown POWER_RUN=$(SIGNOFF_150) POWER_MACROS=signoff/macro_access_150.toml || status=1; \
	exit $$status
