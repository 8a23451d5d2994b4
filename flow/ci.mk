# ==============================================================================
# ci.mk : checks run on every landing
# ==============================================================================
# Included by the Makefile, whose OPENROAD, BUILD, STAMPS, LOGS and THREADS it
# uses.

SIGNOFF_CONFIG := signoff/unmix.toml

# CI places the derivative, which is the level that routes, and judges the
# frozen level on its synthesized netlist.
CI_PLACED  := unmix_wide
CI_NETLIST := unmix
CI_MAKE     = $(MAKE) --no-print-directory

.PHONY: ci ci-function ci-index ci-global ci-early ci-floorplan ci-levels ci-early-netlist

# The levels' flow runs beside the function checks, which need none of its
# files, so that CI takes about as long as the longer of the two.
ci:
	@mkdir -p build/logs
	@$(CI_MAKE) ci-levels > build/logs/ci_levels.log 2>&1 & \
	levels=$$!; \
	status=0; \
	$(CI_MAKE) -k ci-function ci-index ci-revb ci-gds-checks || status=1; \
	wait $$levels || status=1; \
	cat build/logs/ci_levels.log; \
	exit $$status

# The two levels run side by side, each in its own build folder.
ci-levels:
	@mkdir -p build/logs
	$(CI_MAKE) LEVEL=$(CI_NETLIST) BUILD=build/$(CI_NETLIST) ci-early-netlist > build/logs/ci_$(CI_NETLIST).log 2>&1 & \
	netlist=$$!; \
	$(CI_MAKE) LEVEL=$(CI_PLACED) BUILD=build/$(CI_PLACED) ci-early ci-floorplan; \
	placed=$$?; \
	wait $$netlist; \
	netlist=$$?; \
	tail -n 25 build/logs/ci_$(CI_NETLIST).log; \
	[ $$placed -eq 0 ] && [ $$netlist -eq 0 ]

# ------------------------------------------------------------------------------
# Bench, coverage and mutants on the RTL
# ------------------------------------------------------------------------------
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_function

# ------------------------------------------------------------------------------
# Bench runs with the sequencer's index assertions
# ------------------------------------------------------------------------------
ci-index:
	python3 scripts/index_checks.py $(BUILD)/index_checks $(THREADS)

# ------------------------------------------------------------------------------
# Flow through global placement
# ------------------------------------------------------------------------------
$(STAMPS)/global: $(BUILD)/scan.odb FORCE
	$(call stamp,global,flow/global_place.tcl flow/projection_fence.tcl flow/scan_chains.tcl $(COMMON) constraints/unmix_func.sdc $<,Kit views|Floorplan|Scan|Placement)

$(BUILD)/global.odb: $(STAMPS)/global
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/global.log
	@touch $@

ci-global: $(BUILD)/global.odb

ci-early: $(BUILD)/global.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/global.odb -j $(THREADS) --out build/signoff/ci_early_$(LEVEL)

ci-early-netlist: $(BUILD)/synth/unmix.v
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/synth/unmix.v -j $(THREADS) --out build/signoff/ci_early_$(LEVEL)

ci-floorplan: $(BUILD)/global.odb
	ODB=$(BUILD)/global.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
