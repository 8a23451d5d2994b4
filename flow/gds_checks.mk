# ==============================================================================
# gds_checks.mk : own checks of the streamed layout
# ==============================================================================
# Included by the Makefile, whose BUILD, LOGS and THREADS it uses.
#
# The sign-off command judges antennas on the database and its DRC leaves the
# kit's macros as black boxes. These checks read the GDS as streamed, the
# macros' own layouts included, with pin and fill shapes counted as metal:
# gds-antenna measures each metal's side-area ratio with a driver or diode
# counted only from the metal that joins it (scripts/gds_antenna.py) and
# names the database's nets under each marker (scripts/antenna_nets.py);
# gds-drc runs the kit's sky130A_mr.drc (scripts/gds_kit_drc.py).
# ci-gds-checks shows each check failing on a bad layout and passing on a
# good one (scripts/gds_check_inputs.py).

.PHONY: gds-antenna gds-drc ci-gds-checks

GDS_CHECKS     := $(BUILD)/gds_checks
GDS_PYTHON     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
GDS_TECH_LEF   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
GDS_CELL_LEF   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
GDS_LYT        := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
# Rule groups of the kit's deck, as the sign-off command runs them.
GDS_DRC_GROUPS ?= feol,beol,offgrid

gds-antenna: $(BUILD)/final/unmix.odb
	@mkdir -p $(GDS_CHECKS) $(LOGS)
	@status=0; \
	$(GDS_PYTHON) scripts/gds_antenna.py $(GDS_TECH_LEF) $(BUILD)/final/unmix.gds unmix \
	    $(GDS_CHECKS)/antenna.rpt $(THREADS) $(GDS_CHECKS)/antenna_markers.gds > $(LOGS)/gds_antenna.log 2>&1 || status=$$?; \
	cat $(LOGS)/gds_antenna.log; \
	if [ $$status -eq 1 ]; then \
	    $(GDS_PYTHON) scripts/antenna_nets.py $(GDS_LYT) $(BUILD)/final/unmix.def \
	        $(GDS_TECH_LEF),$(GDS_CELL_LEF),$$(ls $(BUILD)/views/*.lef | paste -sd,) \
	        $(GDS_CHECKS)/antenna.rpt $(GDS_CHECKS)/antenna_markers.gds $(GDS_CHECKS)/antenna_nets.rpt \
	        2>&1 | tee -a $(LOGS)/gds_antenna.log || status=2; \
	fi; \
	exit $$status

gds-drc: $(BUILD)/final/unmix.odb
	@mkdir -p $(LOGS)
	$(GDS_PYTHON) scripts/gds_kit_drc.py $(BUILD)/final/unmix.gds unmix $(GDS_CHECKS)/drc $(THREADS) $(GDS_DRC_GROUPS) \
	    2>&1 | tee $(LOGS)/gds_drc.log

# Each check on the small layouts: the bad ones must fail (exit 1), the good
# ones pass (exit 0); any other exit is a check that could not run.
ci-gds-checks:
	@mkdir -p build/gds_check_inputs
	@$(GDS_PYTHON) scripts/gds_check_inputs.py build/gds_check_inputs
	@failed=""; \
	for case in antenna_bad:1 antenna_late:1 antenna_good:0; do \
	    name=$${case%%:*}; want=$${case##*:}; \
	    $(GDS_PYTHON) scripts/gds_antenna.py $(GDS_TECH_LEF) build/gds_check_inputs/$$name.gds top \
	        build/gds_check_inputs/$$name.rpt 2 > build/gds_check_inputs/$$name.log 2>&1; got=$$?; \
	    echo "ci-gds-checks: gds_antenna.py on $$name: exit $$got, expected $$want"; \
	    [ $$got -eq $$want ] || failed="$$failed $$name"; \
	done; \
	for case in via_bad:1 via_good:0; do \
	    name=$${case%%:*}; want=$${case##*:}; \
	    $(GDS_PYTHON) scripts/gds_kit_drc.py build/gds_check_inputs/$$name.gds top \
	        build/gds_check_inputs/$$name 2 beol,offgrid > build/gds_check_inputs/$$name.log 2>&1; got=$$?; \
	    echo "ci-gds-checks: gds_kit_drc.py on $$name: exit $$got, expected $$want"; \
	    [ $$got -eq $$want ] || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-gds-checks: FAIL on$$failed"; exit 1; fi; \
	echo "ci-gds-checks: PASS, each check fails its bad layouts and passes its good ones"
