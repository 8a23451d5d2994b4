# ==============================================================================
# signoff.mk : sign-off command and own checks on the final layout
# ==============================================================================
# Included by the Makefile, whose OPENROAD, BUILD, LOGS and THREADS it uses,
# after flow/backend.mk, which gives the finish stage and three of the checks.

.PHONY: signoff signoff-level signoff-run xstate utilization

SIGNOFF_OUT    := build/signoff/$(LEVEL)
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS  ?=
OWN_CHECKS     := scan-shift check-spares check-floorplan clock-report xstate utilization
REVB_CHECKS    := revb-signoff eco-count xor-revb
# The GDS checks (flow/gds_checks.mk) read what the command's antenna check
# and its DRC of the kit's macros do not see; they run after revision B's
# chain, each on the sign-off run's share of the threads.
GDS_OWN_CHECKS := gds-antenna gds-drc

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
signoff-run: $(BUILD)/final/unmix.odb
	signoff run signoff/$(LEVEL).toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log

xstate: $(BUILD)/final/unmix.odb
	tclsh scripts/xstate_sim.tcl 2>&1 | tee $(LOGS)/xstate.log

utilization: $(BUILD)/final/unmix.odb
	$(OPENROAD) scripts/utilization.tcl 2>&1 | tee $(LOGS)/utilization.log

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every check runs even when one before it fails, so that a single run gives
# every figure. The target fails at the end if any of them failed.
# The own checks go beside the sign-off runs, which run one at a time:
# revision A's, then revision B's chain with its two runs one after the
# other. Two runs at once on the derivative ran the machine's 47 GB out of
# memory (run r52), and three on the frozen outline (run r37). Each run
# takes half of the threads and each own check one.
# The final database is taken as built, so that no two makes rewrite the
# same content stamp.
SIGNOFF_SHARE = $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
SIGNOFF_MAKE  = $(MAKE) --no-print-directory -o $(BUILD)/final/unmix.odb

# Every level is built to GDS with both changes, the levels side by side on
# a share of the threads each. Their sign-off then runs one level at a time,
# because a sign-off run holds 10 to 16 GB and two at once ran the machine
# out of memory (run r52).
LEVELS      ?= unmix unmix_wide
LEVEL_SHARE  = $(shell echo $$(( $(THREADS) / $(words $(LEVELS)) > 0 ? $(THREADS) / $(words $(LEVELS)) : 1 )))

signoff:
	@mkdir -p build/logs
	@pids=""; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level BUILD=build/$$level THREADS=$(LEVEL_SHARE) \
	        build/$$level/final/unmix.odb build/$$level/revb/eco/revb/unmix.odb \
	        > build/logs/build_$$level.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	built=0; \
	for pid in $$pids; do wait $$pid || built=1; done; \
	failed=""; \
	for level in $(LEVELS); do \
	    if [ ! -f build/$$level/final/unmix.odb ]; then \
	        failed="$$failed $$level:build"; \
	        continue; \
	    fi; \
	    $(MAKE) --no-print-directory LEVEL=$$level BUILD=build/$$level signoff-level || failed="$$failed $$level"; \
	done; \
	if [ $$built -ne 0 ] || [ -n "$$failed" ]; then \
	    echo "signoff: FAIL in$$failed (builds: see build/logs/build_*.log)"; \
	    exit 1; \
	fi; \
	echo "signoff: every level passed"

signoff-level: $(BUILD)/final/unmix.odb
	@mkdir -p $(LOGS)
	@echo " own-checks" > $(LOGS)/own_checks.failed
	@( failed=""; \
	  for check in $(OWN_CHECKS); do \
	      $(SIGNOFF_MAKE) THREADS=1 $$check || failed="$$failed $$check"; \
	  done; \
	  echo "$$failed" > $(LOGS)/own_checks.failed ) > $(LOGS)/own_checks.make.log 2>&1 & \
	own=$$!; \
	failed=""; \
	$(SIGNOFF_MAKE) THREADS=$(SIGNOFF_SHARE) signoff-run > $(LOGS)/signoff_run.make.log 2>&1 || failed=" signoff-run"; \
	for check in $(REVB_CHECKS); do \
	    $(SIGNOFF_MAKE) REVB_SIGNOFF_THREADS=$(SIGNOFF_SHARE) $$check || failed="$$failed $$check"; \
	done; \
	for check in $(GDS_OWN_CHECKS); do \
	    $(SIGNOFF_MAKE) THREADS=$(SIGNOFF_SHARE) $$check || failed="$$failed $$check"; \
	done; \
	wait $$own; \
	failed="$$failed$$(cat $(LOGS)/own_checks.failed)"; \
	tail -n 1 $(LOGS)/signoff.log; \
	if [ -n "$$failed" ]; then \
	    echo "signoff: FAIL in$$failed"; \
	    exit 1; \
	fi; \
	echo "signoff: every check passed"
