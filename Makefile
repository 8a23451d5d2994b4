# ==============================================================================
# Makefile : build of the unmix block
# ==============================================================================

THREADS ?= 8
# The level names the outline: unmix on the specification's outline, or
# unmix_wide, the derivative on the larger one. Both build from the same
# scripts, each into its own folder, with the settings that differ in
# flow/levels/LEVEL.tcl.
LEVEL   ?= unmix
BUILD   ?= build/$(LEVEL)

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
export THREADS BUILD LEVEL

OPENROAD := openroad -no_init -exit
YOSYS    := TMPDIR=/tmp TERM=xterm yosys -c
KLAYOUT  := klayout -zz
STAMPS   := $(BUILD)/stamps
LOGS     := $(BUILD)/logs

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, never for a timestamp
# alone. Its stamp holds a hash of those inputs, and only a new hash rewrites
# it. Each stage hashes only its own sections of the settings.
# The level's file holds the same section headings, and its lines count with
# the sections they stand in; the level unmix has no such file.
SECTIONS := Run|Kit views|Synthesis|Constraints|Floorplan|Power grid|Scan|Placement|Routing|Level
LEVEL_FILE := $(wildcard flow/levels/$(LEVEL).tcl)
settings_section = awk 'FNR == 1 { keep = 0 } /^\# ($(SECTIONS))$$/ { keep = ($$0 ~ /^\# ($(1))$$/) } keep' flow/settings.tcl $(LEVEL_FILE)

define stamp
	@mkdir -p $(STAMPS)
	@{ md5sum $(2); $(call settings_section,$(3)) | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

.PHONY: all views synth synth-modules floorplan pdn scan place clean FORCE
.DELETE_ON_ERROR:
all: place

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------
VIEW_INPUTS := flow/views.tcl

$(STAMPS)/views: FORCE
	$(call stamp,views,$(VIEW_INPUTS),Kit views)

$(BUILD)/views/.done: $(STAMPS)/views
	@mkdir -p $(LOGS)
	tclsh flow/views.tcl | tee $(LOGS)/views.log
	@touch $@

views: $(BUILD)/views/.done

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_INPUTS := flow/synth.tcl design.json $(RTL)

$(STAMPS)/synth: $(BUILD)/views/.done FORCE
	$(call stamp,synth,$(SYNTH_INPUTS) $(STAMPS)/views,Kit views|Synthesis)

$(BUILD)/synth/unmix.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(YOSYS) flow/synth.tcl > $(LOGS)/synth.log 2>&1
	@awk '/ cells$$/ || /Chip area/' $(BUILD)/synth/flat.rpt
	@touch $@

# The count by module comes from a second run that keeps the hierarchy. It
# takes several times longer than the flat run and feeds no later stage.
$(BUILD)/synth/hierarchy.rpt: $(STAMPS)/synth
	@mkdir -p $(LOGS) /tmp/unmix-hierarchy
	SYNTH_HIERARCHY=1 TMPDIR=/tmp/unmix-hierarchy $(YOSYS) flow/synth.tcl > $(LOGS)/synth_hierarchy.log 2>&1
	@sed -n '/=== design hierarchy ===/,/ cells$$/p' $@

synth:         $(BUILD)/synth/unmix.v
synth-modules: $(BUILD)/synth/hierarchy.rpt

# ------------------------------------------------------------------------------
# Floorplan, power grid, scan and placement
# ------------------------------------------------------------------------------
COMMON := flow/common.tcl

$(STAMPS)/floorplan: $(BUILD)/synth/unmix.v FORCE
	$(call stamp,floorplan,flow/floorplan.tcl $(COMMON) constraints/unmix_func.sdc $<,Kit views|Floorplan|Placement)

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log
	@touch $@

$(STAMPS)/pdn: $(BUILD)/floorplan.odb FORCE
	$(call stamp,pdn,flow/pdn.tcl $(COMMON) $<,Kit views|Floorplan|Power grid)

$(BUILD)/pdn.odb: $(STAMPS)/pdn
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log
	@touch $@

$(STAMPS)/scan: $(BUILD)/pdn.odb FORCE
	$(call stamp,scan,flow/scan.tcl $(COMMON) constraints/unmix_func.sdc $<,Kit views|Scan)

$(BUILD)/scan.odb: $(STAMPS)/scan
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log
	@touch $@

$(STAMPS)/place: $(BUILD)/scan.odb FORCE
	$(call stamp,place,flow/place.tcl flow/projection_fence.tcl flow/scan_chains.tcl $(COMMON) flow/layout_image.py constraints/unmix_func.sdc $<,Kit views|Floorplan|Scan|Placement)

$(BUILD)/placed.odb: $(STAMPS)/place
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	@touch $@

floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
scan:      $(BUILD)/scan.odb
place:     $(BUILD)/placed.odb

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------
clean:
	rm -rf $(BUILD)/views $(BUILD)/synth $(BUILD)/reports $(BUILD)/logs $(STAMPS) \
	    $(BUILD)/floorplan.odb $(BUILD)/pdn.odb $(BUILD)/scan.odb $(BUILD)/placed.odb $(BUILD)/placed.def

# ------------------------------------------------------------------------------
# Later stages and continuous integration
# ------------------------------------------------------------------------------
include flow/backend.mk
include flow/ci.mk
include flow/handoff.mk
include flow/signoff.mk
include flow/revb_source.mk
include flow/eco.mk
include flow/mutant_proofs.mk
include flow/gds_checks.mk
