# ==============================================================================
# handoff.mk : hand-off views of the finished block
# ==============================================================================
# Included by the Makefile, whose stamp, OPENROAD, BUILD, STAMPS and LOGS it
# uses, after backend.mk.

.PHONY: handoff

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
