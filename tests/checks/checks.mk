# Own checks on the final database

.PHONY: own-checks vt-mix clock-trees scan-shift ir-map lef-abstract lef-abstract-case liberty-ports

PYTHON ?= python3
CHECKS_DIR ?= build/checks
CHECK_ODB ?= build/nadir_emt/7_eco.odb
SCAN_CHAINS ?= build/nadir_emt/scan_chains.tsv
SIGNOFF_OUT ?= build/signoff/nadir_emt
HANDOFF_DIR ?= build/handoff
CHECK_DEF ?= $(patsubst %.odb,%.def,$(CHECK_ODB))
CHECK_OPENROAD := openroad -no_init -no_splash -threads 2 -exit

# Run every check and report each failure
own-checks:
	@failed=""; \
	for check in vt-mix clock-trees scan-shift ir-map lef-abstract liberty-ports; do \
	  echo "own-checks: $$check on $(CHECK_ODB)"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check CHECK_ODB=$(CHECK_ODB) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

vt-mix:
	@CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) tests/checks/vt_mix.tcl || { echo "vt-mix: FAIL"; exit 1; }

# Time each corner in a session of its own
clock-trees:
	@mkdir -p $(CHECKS_DIR)/clock_trees
	@failed=0; \
	for corner in slow fast; do \
	  log=$(CHECKS_DIR)/clock_trees/$$corner.log; \
	  CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS_DIR)/clock_trees \
	    $(CHECK_OPENROAD) tests/checks/clock_trees.tcl > $$log 2>&1 || failed=1; \
	  grep -e '^clock_trees:' -e 'Error' $$log || true; \
	done; \
	if [ $$failed -ne 0 ]; then echo "clock-trees: FAIL"; exit 1; fi; \
	echo "clock-trees: PASS at both corners"

scan-shift:
	$(PYTHON) tests/checks/scan_shift.py --odb $(CHECK_ODB) --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan_shift

# Needs a sign-off run with power, which writes ir/ and report.json
ir-map:
	$(PYTHON) tests/checks/ir_map.py --signoff $(SIGNOFF_OUT) --out $(CHECKS_DIR)/ir_map

# Abstract against the layout, with the monitor keep-out free
lef-abstract:
	$(PYTHON) tests/checks/lef_abstract.py --lef $(HANDOFF_DIR)/nadir_emt.lef --def $(CHECK_DEF)

# Run the abstract check on a damaged copy, where it must fail
lef-abstract-case:
	@mkdir -p $(CHECKS_DIR)/lef_abstract
	sed -f tests/cases/lef_abstract_damage.sed $(HANDOFF_DIR)/nadir_emt.lef > $(CHECKS_DIR)/lef_abstract/damaged.lef
	@if $(PYTHON) tests/checks/lef_abstract.py --lef $(CHECKS_DIR)/lef_abstract/damaged.lef --def $(CHECK_DEF); then \
	  echo "lef-abstract-case: FAIL, the check passed the damaged abstract"; exit 1; \
	fi; \
	echo "lef-abstract-case: PASS, the check fails on the damaged abstract"

# Timing model against sign-off's port slack
# Needs the hand-off views and a sign-off run with timing on the same layout.
liberty-ports:
	$(PYTHON) tests/checks/liberty_ports.py --handoff $(HANDOFF_DIR) --signoff $(SIGNOFF_OUT) --out $(CHECKS_DIR)/liberty_ports
