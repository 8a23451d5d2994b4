# ==============================================================================
# handoff.mk : hand-off views of the finished block
# ==============================================================================
# Included by the Makefile, whose stamp, OPENROAD, BUILD, STAMPS and LOGS it
# uses, after backend.mk.

.PHONY: handoff handoff-revb

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_INPUTS  := flow/handoff.tcl $(BACKEND_COMMON) $(BACKEND_SDC)
FINAL_VIEWS     := $(BUILD)/final/unmix.gds $(BUILD)/final/unmix.v

$(STAMPS)/handoff: $(BUILD)/final/unmix.odb FORCE
	$(call stamp,handoff,$(HANDOFF_INPUTS) $< $(FINAL_VIEWS),Kit views|Constraints)

# One OpenROAD session for each corner, because the timing model of a corner
# is only right with that corner alone loaded.
$(HANDOFF)/.done: $(STAMPS)/handoff
	@mkdir -p $(LOGS) $(HANDOFF)
	for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner ODB=$(BUILD)/final/unmix.odb OUT=$(HANDOFF) \
	        $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff_$$corner.log || exit 1; \
	done
	cp $(FINAL_VIEWS) $(HANDOFF)
	@touch $@

handoff: $(HANDOFF)/.done

# ------------------------------------------------------------------------------
# Revision B
# ------------------------------------------------------------------------------
# The same views of revision B's database, with the ECO scripts and patches
# that make it from revision A.
HANDOFF_REVB := $(BUILD)/revb/handoff
REVB_VIEWS   := $(BUILD)/revb/eco/revb/unmix.gds $(BUILD)/revb/eco/revb/unmix.v
ECO_SOURCES  := flow/eco.tcl flow/eco_change1.tcl flow/eco_change2.tcl

$(STAMPS)/handoff_revb: $(BUILD)/revb/eco/revb/unmix.odb FORCE
	$(call stamp,handoff_revb,$(HANDOFF_INPUTS) $(ECO_SOURCES) $(wildcard eco/*/*.patch) $< $(REVB_VIEWS),Kit views|Constraints)

$(HANDOFF_REVB)/.done: $(STAMPS)/handoff_revb
	@mkdir -p $(LOGS) $(HANDOFF_REVB)/eco
	for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner ODB=$(BUILD)/revb/eco/revb/unmix.odb OUT=$(HANDOFF_REVB) \
	        $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff_revb_$$corner.log || exit 1; \
	done
	cp $(REVB_VIEWS) $(HANDOFF_REVB)
	cp $(ECO_SOURCES) $(HANDOFF_REVB)/eco
	cp -r eco/. $(HANDOFF_REVB)/eco
	@touch $@

handoff-revb: $(HANDOFF_REVB)/.done
