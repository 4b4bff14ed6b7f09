# Nadir-EMT build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route finish eco congestion bench model ci signoff signoff-release early handoff handoff-ir paths power-sources check-power-sources clean FORCE

DESIGN := nadir_emt
THREADS ?= 8
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

SYNTH_DIR := build/synth
PNR_DIR := build/$(DESIGN)
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export NETLIST PNR_DIR THREADS

# Stage settings of a derived level
# The 1 GHz grade runs this Makefile in a folder of its own and names its
# settings file here. Each stage's key holds the settings that the stage
# reads; the release levels set none, and their keys are as before.
STAGE_SETTINGS ?=
ifneq ($(STAGE_SETTINGS),)
include $(STAGE_SETTINGS)
endif

# Each tool run reports its peak memory and time at the end of its log
STAGE_TIME := /usr/bin/time -f "peak memory %M kB, %e s"
export STAGE_TIME
OPENROAD := $(STAGE_TIME) openroad -no_init -no_splash -threads $(THREADS) -exit
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

all: place

# Content keys
# A stage depends on a key file that holds the sha256 of its inputs. The key
# is rewritten only when a sum changes, so a touched file reruns nothing.
# The third argument names the settings of a derived level that the stage
# reads; each one that is set adds a line NAME=value to the key. The new
# sum is written under the shell's process number, since the lanes of make
# signoff may sum one key at the same time.
define write_key
	@mkdir -p $(dir $(1)); \
	new=$(1).new.$$$$; \
	sha256sum $(2) > $$new; \
	$(foreach name,$(3),$(if $($(name)),printf '%s\n' '$(name)=$($(name))' >> $$new;)) \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/synth.key: FORCE
	$(call write_key,$@,design.json $(RTL_FILES) flow/synth.tcl flow/platform.tcl,SYNTH_PERIOD_PS)

$(NETLIST): $(SYNTH_DIR)/synth.key
	@echo "synth: yosys on $(words $(RTL_FILES)) RTL files"
	@start=$$(date +%s); \
	yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl; \
	echo "synth: $$(( $$(date +%s) - start )) s, $$(cat $(SYNTH_DIR)/cell_count.rpt | tr -d '\n') logic cells"

# Floorplan, power grid and placement
include flow/pnr.mk
PLACED_ODB ?= $(PNR_DIR)/3_place.odb
CHECK_FLOORPLAN ?= $(PYTHON) tests/check_floorplan.py $(PLACED_ODB)

# Clock tree, routing, finishing, ECO and hand-off views
include flow/backend.mk

# Testbench and models
bench:
	tests/run_bench.sh

model:
	$(MAKE) -f model/murphi/model.mk model

# Continuous integration
# Release 1.0 and release 2.0 get the bench, coverage, mutants, the flow
# through placement, the early check and the floorplan check. The frozen
# levels between them keep their bench alone: their RTL, testbench and
# patches can no longer change, and coverage and mutants gave the same
# verdict on every landing since each was released. The grade's placement
# is left to make signoff, since release 2.0's runs the same stage scripts
# with the same settings. ECO 3 gets its bench, and its testbench is run
# on release 2.0's RTL, where it must fail.
R2_EARLY_OUT := build/signoff/nadir_emt_r2.early

ci: eco1-src eco2-src r2-src eco3-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/nadir_emt_eco1.ci
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/nadir_emt_eco2.ci
	signoff run $(R2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/nadir_emt_r2.ci
	signoff run $(ECO3_CONFIG) --only lock,design,bench --out build/signoff/nadir_emt_eco3.ci
	$(MAKE) eco3-bench-case
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)
	$(CHECK_FLOORPLAN)
	$(MAKE) r2-place
	signoff run $(R2_CONFIG) --early $(R2_PNR)/3_place.odb --out $(R2_EARLY_OUT)
	$(PYTHON) tests/check_floorplan.py $(R2_PNR)/3_place.odb
	$(MAKE) r2-cell-power-case

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# Bump feed points
# The committed table must match the grid that was built, so sign-off stops
# when the die or the bump plan has moved and the table was not written again.
POWER_SOURCES := signoff/$(DESIGN).power.toml

power-sources: $(PDN_ODB)
	@{ echo "# Generated from build/$(DESIGN)/power_sources.toml (flow/pdn.tcl) by 'make power-sources'"; \
	  echo "[power]"; tail -n +2 $(PNR_DIR)/power_sources.toml; } > $(POWER_SOURCES)
	@echo "power-sources: wrote $(POWER_SOURCES)"

check-power-sources: $(PDN_ODB)
	@{ echo "# Generated from build/$(DESIGN)/power_sources.toml (flow/pdn.tcl) by 'make power-sources'"; \
	  echo "[power]"; tail -n +2 $(PNR_DIR)/power_sources.toml; } | cmp -s - $(POWER_SOURCES) || \
	  { echo "check-power-sources: $(POWER_SOURCES) differs from the grid; run make power-sources" >&2; exit 1; }
	@echo "check-power-sources: $(POWER_SOURCES) matches the grid"

# Own checks of the targets that sign-off does not measure
include tests/checks/checks.mk

# Sign-off
# Every release level that is handed over is built and judged: release 1.0
# (the layout of the flow's stages and its ECO round), release 1.1 (ECO 1
# on that layout), the 1 GHz grade (its own layout of release 1.1's RTL,
# grade1g/grade1g.mk), release 1.3 (ECO 2 on the grade's layout), release
# 2.0 (its own layout, release2/release2.mk), release 2.0.1 (ECO 3 on
# release 2.0's layout, eco/eco3/eco3.mk) and release 2.1 (release 2.0's
# placement with its own clock tree, route and ECO round,
# release21/release21.mk). flow/signoff_lanes.sh runs the layouts and the
# sign-off of each level in three lanes, so that no more than two detailed
# routes share the machine, and writes each step's start and end to
# build/signoff/lanes/steps.tsv. Each tool run ends its log with its peak
# memory and time. The target fails where any step fails.
signoff:
	flow/signoff_lanes.sh

.PHONY: signoff-derived
signoff-derived: signoff-eco1

# Release 1.0
# The command judges the ECO round's layout, which the own checks read too,
# and compares the committed hand-off views with the ones just written.
# The four-state check reads the final netlist and cell models that the scan
# shift check writes.
signoff-release: eco check-power-sources $(HANDOFF_STAMP)
	@status=0; \
	$(STAGE_TIME) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff-ir || status=1; \
	tests/xcheck/run_xcheck.sh sim/sram_fault_pkg.sv sim/ICGx1_ASAP7_75t_L.sv sim/fakeram_256x128.sv \
	  sim/fakeregfile_128x64.sv $(CHECKS_DIR)/scan_shift/cells.v $(CHECKS_DIR)/scan_shift/netlist.v || status=1; \
	exit $$status

# Worst paths of the sign-off run for the run record
RUN ?= signoff
paths:
	$(PYTHON) flow/worst_paths.py --signoff $(SIGNOFF_OUT) --run $(RUN) --out runs/paths.txt

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(HANDOFF_DIR) build/signoff/$(DESIGN) build/signoff/$(DESIGN).early

FORCE:

# ECO 1 on release 1.0
include eco/eco1/eco1.mk

# The 1 GHz grade
include grade1g/grade1g.mk

# ECO 2 on the grade
include eco/eco2/eco2.mk

# Release 2.0, a new layout of release 1.3's function
include release2/release2.mk

# Release 2.1, release 2.0 on a new clock tree, route and ECO round
include release21/release21.mk

# ECO 3 on release 2.0
include eco/eco3/eco3.mk
