# Project checks beside the sign-off command

# Inputs, by default the results of the variant signed off
CHECK_BUILD   ?= $(CURDIR)/build/checks
CHECK_ODB     ?= $(SIGNOFF_RESULTS)/6_final.odb
CHECK_CTS_ODB ?= $(CHECK_ODB)
CHECK_SPEF    ?= $(SIGNOFF_RESULTS)/6_final.spef
CHECK_CHAINS  ?= $(FLOW_REPORTS)/scan_chains.rpt
CHECK_THREADS ?= 2
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: check-own check-4state check-scan check-clocks check-slvt check-rf-slack rf-report

# Run every check, and fail at the end if any failed
check-own:
	@failed=""; \
	for check in check-4state check-scan check-clocks check-slvt check-rf-slack; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# four-state reset simulation of the RTL (--early shows it failing)
check-4state:
	CHECK_BUILD=$(CHECK_BUILD)/fourstate sh scripts/check_fourstate.sh $(CHECK_4STATE_ARGS)

# scan shift through every chain of the final netlist (CHECK_SCAN_ARGS=--length-offset=1 fails)
check-scan:
	$(PYTHON) scripts/check_scan.py --odb $(CHECK_ODB) --chains $(CHECK_CHAINS) \
	  --build $(CHECK_BUILD)/scan --flow-home $(FLOW_HOME) $(CHECK_SCAN_ARGS)

# core_clk insertion and skew at SS and FF, and utilization (QRD_SKEW_PS=0 fails)
check-clocks:
	QRD_ODB=$(CHECK_CTS_ODB) QRD_SPEF=$(if $(filter $(CHECK_CTS_ODB),$(CHECK_ODB)),$(wildcard $(CHECK_SPEF))) \
	QRD_THREADS=$(CHECK_THREADS) QRD_BUILD=$(CHECK_BUILD)/clocks FLOW_HOME=$(FLOW_HOME) \
	$(CHECK_OPENROAD) scripts/check_clocks.tcl

# SLVT share of the standard cells (QRD_SLVT_LIMIT_PCT=0 fails on any SLVT cell)
check-slvt:
	QRD_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_slvt.tcl

# register file port slack at SS and FF from the signed-off parasitics (QRD_MIN_SLACK_PS=1000 fails)
check-rf-slack:
	mkdir -p $(CHECK_BUILD)
	QRD_ODB=$(CHECK_ODB) QRD_SPEF=$(CHECK_SPEF) QRD_REPORT=$(CHECK_BUILD)/rf_slack.rpt \
	QRD_THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(CHECK_OPENROAD) scripts/check_rf_slack.tcl

# Register file table for the hand-off, from the views' run
# The check's verdict is left to check-rf-slack, so a miss still gives a table. A port
# without a figure at a corner fails the target.
RF_REPORT ?= views/rf_slack.txt

rf-report:
	$(if $(VIEWS_RUN),,$(error set VIEWS_RUN to the number of the run that built $(VIEWS_RESULTS), for example VIEWS_RUN=008))
	mkdir -p $(CHECK_BUILD)
	rm -f $(CHECK_BUILD)/rf_slack.rpt
	QRD_ODB=$(VIEWS_RESULTS)/6_final.odb QRD_SPEF=$(VIEWS_RESULTS)/6_final.spef \
	QRD_REPORT=$(CHECK_BUILD)/rf_slack.rpt QRD_THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(CHECK_OPENROAD) scripts/check_rf_slack.tcl || true
	$(PYTHON) scripts/rf_table.py $(CHECK_BUILD)/rf_slack.rpt $(RF_REPORT) --run $(VIEWS_RUN) \
	  --command "make rf-report VIEWS_RUN=$(VIEWS_RUN)"
