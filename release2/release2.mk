# Release 2.0: release 1.3's function with gated macro and register clocks

R2_DIR := build/release2
R2_SRC := $(R2_DIR)/src
R2_DESIGN := $(R2_DIR)/design.json
R2_DESIGN_900 := $(R2_DIR)/design_900.json
R2_PATCH := release2/rtl.patch

.PHONY: r2-src r2-root r2-synth r2-place r2-cts r2-route r2 r2-handoff

# Sources of release 2.0
# Release 1.3's patched copy with one more patch on top, so that the
# change against 1.3 reads from that patch alone. The copy has a
# description at each core clock, as release 1.3's has.
r2-src: $(R2_DESIGN) $(R2_DESIGN_900)

$(R2_DIR)/src.key: $(ECO2_DIR)/src.key FORCE
	$(call write_key,$@,$(ECO2_DIR)/src.key $(R2_PATCH) grade1g/derive_design.py)

$(R2_SRC)/copy.done: $(R2_DIR)/src.key $(ECO2_SRC)/copy.done
	@echo "r2-src: patching a copy of release 1.3's sources in $(R2_SRC)"
	@rm -rf $(R2_SRC)
	@mkdir -p $(R2_SRC)
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(R2_SRC)/
	@patch -s -p1 -d $(R2_SRC) < $(R2_PATCH)
	@touch $@

$(R2_DESIGN_900): $(R2_SRC)/copy.done
	@sed -e 's|"rtl/|"$(R2_SRC)/rtl/|g' -e 's|"tb/|"$(R2_SRC)/tb/|g' design.json > $@
	@echo "r2-src: wrote $@"

$(R2_DESIGN): $(R2_DESIGN_900)
	$(PYTHON) grade1g/derive_design.py $< $@

# Folder in which release 2.0 runs the flow
# As the grade's, with release 2.0's description and the grade's 1 GHz
# constraints, and build/release2 reachable for the sources.
R2_ROOT := $(R2_DIR)/root
R2_PNR := $(R2_DIR)/nadir_emt
R2_HANDOFF := $(R2_DIR)/handoff
R2_THREADS := 8
R2_MAKE = $(MAKE) --no-print-directory -C $(R2_ROOT) THREADS=$(R2_THREADS) STAGE_SETTINGS=release2/settings.mk

r2-root: $(R2_ROOT)/root.done

$(R2_ROOT)/root.done: release2/release2.mk FORCE
	$(call link_flow_root,$(R2_ROOT),$(R2_DESIGN),$(G1_CONSTRAINTS),$(R2_DIR),release2/release2.mk)

R2_STAGE_DEPS := r2-src grade1g-src r2-root

r2-synth: $(R2_STAGE_DEPS)
	$(R2_MAKE) synth

r2-place: $(R2_STAGE_DEPS)
	$(R2_MAKE) place

r2-cts: $(R2_STAGE_DEPS)
	$(R2_MAKE) cts

r2-route: $(R2_STAGE_DEPS)
	$(R2_MAKE) route

r2: $(R2_STAGE_DEPS)
	$(R2_MAKE) eco

# Port clock skew ECO on the routed layout
# The ECO round's layout (7_eco) had twelve key pin registers 53 ps ahead
# of the port registers' mean clock arrival at SS, against 50 ps; their leaf
# buffer is sized down in place and its two nets routed again with every
# other net held (release2/skew_eco.tcl). Its layout (8_skew) is the one
# that sign-off judges and the hand-off views are written from.
R2_SKEW_ODB := $(R2_PNR)/8_skew.odb
R2_OPENROAD := $(STAGE_TIME) openroad -no_init -no_splash -threads $(R2_THREADS) -exit

.PHONY: r2-skew
r2-skew: r2
	@$(MAKE) --no-print-directory $(R2_SKEW_ODB)

define run_r2_skew
	@echo "r2-skew: $(2)"
	@start=$$(date +%s); \
	cd $(R2_ROOT) && PNR_DIR=$(CURDIR)/$(R2_PNR) $(3) $(R2_OPENROAD) $(1) 2>&1 | tee $(CURDIR)/$(R2_PNR)/$(2).log; \
	echo "r2-skew: $(2) $$(( $$(date +%s) - start )) s, log in $(R2_PNR)/$(2).log"
endef

$(R2_PNR)/skew.key: FORCE
	$(call write_key,$@,$(R2_PNR)/7_eco.odb release2/skew_eco.tcl eco/route_held.tcl flow/eco_extract.tcl \
	  flow/platform.tcl flow/stream_gds.py)

$(R2_SKEW_ODB): $(R2_PNR)/skew.key
	$(call run_r2_skew,$(CURDIR)/release2/skew_eco.tcl,8_0_skew_edit,SKEW_STEP=edit)
	$(call run_r2_skew,$(CURDIR)/release2/skew_eco.tcl,8_1_skew_route,SKEW_STEP=route)
	$(call run_r2_skew,flow/eco_extract.tcl,8_2_skew_extract,ECO_STAGE=8_skew)
	@echo "r2-skew: streaming $(R2_PNR)/8_skew.gds"
	$(PYTHON_EXE) flow/stream_gds.py $(R2_PNR)/stream.json $(R2_PNR)/8_skew.def $(R2_PNR)/8_skew.gds \
	  2>&1 | tee $(R2_PNR)/8_skew_gds.log

# Picture of the signed-off layout for the run records
.PHONY: r2-picture
r2-picture: r2-skew
	cd $(R2_ROOT) && QT_QPA_PLATFORM=offscreen PNR_DIR=$(CURDIR)/$(R2_PNR) PICTURE=$(CURDIR)/runs/layout_r2.png \
	  openroad -no_init -no_splash -exit $(CURDIR)/release2/picture.tcl

# Hand-off views
# The views and the 1 GHz constraints are written in release 2.0's folder
# by the release's rule; the 900 MHz constraints of every mode are written
# here, where constraints/ holds release 1.x's.
handoff: r2-handoff

r2-handoff: r2-skew
	$(R2_MAKE) HANDOFF_STAGE=8_skew build/handoff/views.done
	$(MAKE) --no-print-directory $(R2_HANDOFF)/900mhz/sdc.done

$(R2_HANDOFF)/900mhz/sdc.key: FORCE
	$(call write_key,$@,$(call handoff_sdc_inputs,$(R2_PNR),constraints))

$(R2_HANDOFF)/900mhz/sdc.done: $(R2_HANDOFF)/900mhz/sdc.key
	$(call write_handoff_sdc,$(R2_PNR),$(R2_HANDOFF),constraints,900mhz)

# Sign-off at 1 GHz and at 900 MHz
# As release 1.3's: at 1 GHz the own checks run in release 2.0's folder,
# where constraints/ holds the 1 GHz SDC, and at 900 MHz here with release
# 1.x's. The standard cells' power is held 10% below release 1.3's at each
# clock (10.211 and 9.191 mW in signoff_r9), a target that sign-off gives
# as three figures and no sum.
R2_CONFIG := signoff/nadir_emt_r2.toml
R2_CONFIG_900 := signoff/nadir_emt_r2_900.toml
R2_SIGNOFF_OUT := build/signoff/nadir_emt_r2
R2_SIGNOFF_OUT_900 := build/signoff/nadir_emt_r2_900
R2_CELL_POWER_MAX := 9.190
R2_CELL_POWER_MAX_900 := 8.272
R2_CHECK_VARS = CHECK_ODB=$(CURDIR)/$(R2_PNR)/8_skew.odb SCAN_CHAINS=$(CURDIR)/$(R2_PNR)/scan_chains.tsv \
  HANDOFF_DIR=$(CURDIR)/$(R2_HANDOFF)

.PHONY: signoff-r2 signoff-r2-900 r2-cell-power-case
signoff-r2: r2-skew r2-handoff
	@status=0; \
	$(R2_MAKE) check-power-sources || status=1; \
	$(STAGE_TIME) signoff run $(R2_CONFIG) -j $(THREADS) --out $(R2_SIGNOFF_OUT) || status=1; \
	$(R2_MAKE) own-checks $(R2_CHECK_VARS) CHECKS_DIR=$(CURDIR)/$(R2_DIR)/checks \
	  SIGNOFF_OUT=$(CURDIR)/$(R2_SIGNOFF_OUT) || status=1; \
	$(R2_MAKE) handoff-ir $(R2_CHECK_VARS) CHECKS_DIR=$(CURDIR)/$(R2_DIR)/checks \
	  SIGNOFF_OUT=$(CURDIR)/$(R2_SIGNOFF_OUT) || status=1; \
	$(PYTHON) tests/checks/cell_power.py --signoff $(R2_SIGNOFF_OUT) --max-mw $(R2_CELL_POWER_MAX) || status=1; \
	$(MAKE) --no-print-directory r2-cosim || status=1; \
	XCHECK_BUILD=$(CURDIR)/$(R2_DIR)/xcheck tests/xcheck/run_xcheck.sh sim/sram_fault_pkg.sv sim/ICGx1_ASAP7_75t_L.sv \
	  sim/ICGx8DC_ASAP7_75t_L.sv \
	  sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv $(R2_DIR)/checks/scan_shift/cells.v \
	  $(R2_DIR)/checks/scan_shift/netlist.v || status=1; \
	exit $$status

signoff-r2-900: r2-skew
	@status=0; \
	$(R2_MAKE) check-power-sources || status=1; \
	$(STAGE_TIME) signoff run $(R2_CONFIG_900) -j $(THREADS) --out $(R2_SIGNOFF_OUT_900) || status=1; \
	for check in vt-mix clock-trees scan-shift ir-map; do \
	  $(MAKE) --no-print-directory $$check $(R2_CHECK_VARS) CHECKS_DIR=$(R2_DIR)/checks_900 \
	    SIGNOFF_OUT=$(R2_SIGNOFF_OUT_900) || { echo "own-checks: $$check FAIL"; status=1; }; \
	done; \
	$(PYTHON) tests/checks/cell_power.py --signoff $(R2_SIGNOFF_OUT_900) --max-mw $(R2_CELL_POWER_MAX_900) || status=1; \
	exit $$status

signoff-derived: signoff-r2 signoff-r2-900

# Run the standard-cell power check on release 1.3's figures, where it must fail
# tests/cases/cell_power_1_3 holds the power figures of release 1.3's
# sign-off run in signoff_r9.
r2-cell-power-case:
	@output=$$($(PYTHON) tests/checks/cell_power.py --signoff tests/cases/cell_power_1_3 \
	  --max-mw $(R2_CELL_POWER_MAX) 2>&1) && status=0 || status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q "over the limit"; then \
	  echo "r2-cell-power-case: PASS, the check fails on release 1.3's power"; \
	else \
	  echo "r2-cell-power-case: FAIL, the check did not find release 1.3's power over the limit"; exit 1; \
	fi

# Power breakdown
# Groups and units of every cell of a layout, joined with the power of a
# sign-off run. Release 1.3 is broken down on its own layout and sign-off
# runs at both clocks, release 2.0 on its own.
POWER_DIR := build/power

.PHONY: power-breakdown power-breakdown-1.3 power-breakdown-2.0

define power_breakdown
	@mkdir -p $(POWER_DIR)
	$(PYTHON) flow/power_breakdown.py units $(2) $(POWER_DIR)/units_$(1).tsv
	POWER_NET_UNITS=$(POWER_DIR)/units_$(1).tsv POWER_LAYOUT=$(3)/layout/final.odb \
	  POWER_GROUPS_OUT=$(POWER_DIR)/groups_$(1).tsv $(OPENROAD) flow/power_groups.tcl > $(POWER_DIR)/groups_$(1).log
	$(PYTHON) flow/power_breakdown.py table --signoff $(3) --groups $(POWER_DIR)/groups_$(1).tsv \
	  --period-ps 1000 --out $(POWER_DIR)/$(1)_1ghz.txt
	$(PYTHON) flow/power_breakdown.py table --signoff $(4) --groups $(POWER_DIR)/groups_$(1).tsv \
	  --period-ps 1111 --out $(POWER_DIR)/$(1)_900mhz.txt
endef

power-breakdown-1.3:
	$(call power_breakdown,1.3,$(ECO2_DESIGN),$(ECO2_SIGNOFF_OUT),$(ECO2_SIGNOFF_OUT_900))

power-breakdown-2.0:
	$(call power_breakdown,2.0,$(R2_DESIGN),$(R2_SIGNOFF_OUT),$(R2_SIGNOFF_OUT_900))

power-breakdown: power-breakdown-1.3 power-breakdown-2.0
	$(PYTHON) flow/power_breakdown.py compare $(POWER_DIR)/1.3_1ghz.json $(POWER_DIR)/2.0_1ghz.json \
	  --out $(POWER_DIR)/compare_1ghz.txt
	$(PYTHON) flow/power_breakdown.py compare $(POWER_DIR)/1.3_900mhz.json $(POWER_DIR)/2.0_900mhz.json \
	  --out $(POWER_DIR)/compare_900mhz.txt

# Co-simulation of release 1.3 and release 2.0
# Both releases run side by side in Icarus on one random stimulus, and
# every output is compared at every core and ring edge. Two runs of mixed
# traffic with resets, shifts, MBIST and planted faults, and two that fill
# the table, take about two and a half minutes on four threads.
R2_COSIM_DIR := $(R2_DIR)/cosim
R2_COSIM_RUNS := 11:mixed:130000 12:mixed:130000 44:fill:130000 55:fill:130000
R2_COSIM_THREADS := 4
R2_COSIM = COSIM_JOBS=$(R2_COSIM_THREADS) PYTHON=$(PYTHON) tests/cosim/run_cosim.sh $(ECO2_SRC)/rtl

.PHONY: r2-cosim r2-cosim-case
r2-cosim: eco2-src r2-src
	$(R2_COSIM) $(R2_SRC)/rtl $(R2_COSIM_DIR)/release $(R2_COSIM_RUNS)

# Run the co-simulation on a mutant of release 2.0, where it must fail
# tests/cases/cosim_mutant.patch stops the other-bucket registers of
# table 1 from loading, so searches from table 1 use stale buckets. Each
# fill run stops at its tenth mismatch.
R2_COSIM_MUTANT := $(R2_COSIM_DIR)/mutant

r2-cosim-case: eco2-src r2-src
	@echo "r2-cosim-case: patching a copy of release 2.0's RTL in $(R2_COSIM_MUTANT)"
	@rm -rf $(R2_COSIM_MUTANT)
	@mkdir -p $(R2_COSIM_MUTANT)/src
	@cp -r $(R2_SRC)/rtl $(R2_COSIM_MUTANT)/src/
	@patch -s -p1 -d $(R2_COSIM_MUTANT)/src < tests/cases/cosim_mutant.patch || \
	  { echo "r2-cosim-case: FAIL, the mutant patch does not apply"; exit 1; }
	@$(R2_COSIM) $(R2_COSIM_MUTANT)/src/rtl $(R2_COSIM_MUTANT)/run 44:fill:60000 55:fill:60000 \
	  | tee $(R2_COSIM_MUTANT)/case.log && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "MISMATCH" $(R2_COSIM_MUTANT)/case.log; then \
	  echo "r2-cosim-case: PASS, the co-simulation finds the mutant"; \
	else \
	  echo "r2-cosim-case: FAIL, the co-simulation did not report a mismatch on the mutant"; exit 1; \
	fi
