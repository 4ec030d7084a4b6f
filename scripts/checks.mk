# PROJECT CHECKS
# These read what the flow has built and never build it: run them after the stage they need.
# check-physical and scan-shift take the database from CHECK_DB and SCAN_DB when given.
CHECK_THREADS ?= 4

.PHONY: four-state scan-shift check-physical integration-figures

four-state:
	scripts/four_state.sh

scan-shift:
	NUM_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh

check-physical:
	openroad -no_init -exit -threads $(CHECK_THREADS) scripts/check_physical.tcl

# INTEGRATION FIGURES
# The slack and clock figures of the integration notes, printed for each corner and judged by nothing here.
# FIGURES_DB and FIGURES_SPEF name another database and its parasitics.
integration-figures:
	for corner in slow fast; do \
	  CORNER=$$corner openroad -no_init -exit -threads $(CHECK_THREADS) scripts/integration_figures.tcl || exit 1; \
	done
