# ECO 3: cmd_ready low from edge 3 of a core reset, in metal on release 2.0

ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := eco/eco3/rtl.patch eco/eco3/tb.patch
ECO3_DESIGN := $(ECO3_DIR)/design.json
ECO3_DESIGN_900 := $(ECO3_DIR)/design_900.json

.PHONY: eco3-src

# Patched copy of the RTL and testbench
# Release 2.0's sources with ECO 3's patches on top, so that the change
# against release 2.0 reads from those patches alone. As release 2.0's, the
# copy has a description at each core clock.
eco3-src: $(ECO3_DESIGN) $(ECO3_DESIGN_900)

$(ECO3_DIR)/src.key: $(R2_DIR)/src.key FORCE
	$(call write_key,$@,$(R2_DIR)/src.key $(ECO3_PATCHES) grade1g/derive_design.py)

$(ECO3_SRC)/copy.done: $(ECO3_DIR)/src.key $(R2_SRC)/copy.done
	@echo "eco3-src: patching a copy of release 2.0's sources in $(ECO3_SRC)"
	@rm -rf $(ECO3_SRC)
	@mkdir -p $(ECO3_SRC)
	@cp -r $(R2_SRC)/rtl $(R2_SRC)/tb $(ECO3_SRC)/
	@for patch_file in $(ECO3_PATCHES); do \
	  patch -s -p1 -d $(ECO3_SRC) < $$patch_file || exit 1; \
	done
	@touch $@

$(ECO3_DESIGN_900): $(ECO3_SRC)/copy.done
	@sed -e 's|"rtl/|"$(ECO3_SRC)/rtl/|g' -e 's|"tb/|"$(ECO3_SRC)/tb/|g' design.json > $@
	@echo "eco3-src: wrote $@"

$(ECO3_DESIGN): $(ECO3_DESIGN_900)
	$(PYTHON) grade1g/derive_design.py $< $@

# Synthesis of the patched RTL
# The reference that the ECO layout is proved equal to, written as ECO 2's
# is, from a folder in which build/synth is ECO 3's folder, at release
# 2.0's synthesis period.
ECO3_SYNTH_PERIOD_PS := 1000
ECO3_SYNTH := $(ECO3_DIR)/synth
ECO3_NETLIST := $(ECO3_SYNTH)/nadir_emt.v
ECO3_SYNTH_ROOT := $(ECO3_DIR)/synth_root
ECO3_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO3_DESIGN)"))["files"]))')

.PHONY: eco3-synth
eco3-synth: $(ECO3_NETLIST)

$(ECO3_SYNTH)/synth.key: $(ECO3_DESIGN) FORCE
	$(call write_key,$@,$(ECO3_DESIGN) $(ECO3_RTL_FILES) flow/synth.tcl flow/platform.tcl,ECO3_SYNTH_PERIOD_PS)

$(ECO3_NETLIST): $(ECO3_SYNTH)/synth.key
	@rm -rf $(ECO3_SYNTH_ROOT)
	@mkdir -p $(ECO3_SYNTH_ROOT)/build
	@ln -s $(CURDIR)/flow $(ECO3_SYNTH_ROOT)/flow
	@ln -s $(CURDIR)/$(ECO3_SYNTH) $(ECO3_SYNTH_ROOT)/build/synth
	@echo "eco3-synth: yosys on the patched RTL"
	@start=$$(date +%s); \
	cd $(ECO3_SYNTH_ROOT) && \
	SYNTH_PERIOD_PS=$(ECO3_SYNTH_PERIOD_PS) RTL_FILES="$(addprefix $(CURDIR)/,$(ECO3_RTL_FILES))" yosys -q -l $(CURDIR)/$(ECO3_SYNTH)/synth.log -c flow/synth.tcl; \
	echo "eco3-synth: $$(( $$(date +%s) - start )) s, $$(cat $(CURDIR)/$(ECO3_SYNTH)/cell_count.rpt | tr -d '\n') logic cells"

# ECO layout
# The edit starts from release 2.0's signed-off layout (8_skew). Every step
# runs in release 2.0's folder, whose constraints/ holds the 1 GHz SDC, and
# keeps the release's stage names from the reroute on, so that the
# extraction, hand-off and own checks serve ECO 3 unchanged. The router's
# result depends on the thread count, which is pinned here.
ECO3_PNR := $(ECO3_DIR)/nadir_emt
ECO3_START := $(R2_SKEW_ODB)
ECO3_ODB := $(ECO3_PNR)/7_eco.odb
ECO3_THREADS := 8
ECO3_OPENROAD := $(STAGE_TIME) openroad -no_init -no_splash -threads $(ECO3_THREADS) -exit

.PHONY: eco3 eco3-handoff
eco3: $(ECO3_ODB)

define run_eco3
	@echo "$(2): openroad $(1) on $(ECO3_PNR)"
	@start=$$(date +%s); \
	cd $(R2_ROOT) && PNR_DIR=$(CURDIR)/$(ECO3_PNR) ECO3_START=$(CURDIR)/$(ECO3_START) ECO3_OUT=$(CURDIR)/$(ECO3_PNR) \
	  ECO_STAGE=$(3) $(ECO3_OPENROAD) $(CURDIR)/$(1) 2>&1 | tee $(CURDIR)/$(ECO3_PNR)/$(2).log; \
	echo "$(2): $$(( $$(date +%s) - start )) s, log in $(ECO3_PNR)/$(2).log"
endef

# Release 2.0's layout is made by its own rule (r2-skew), which the key
# runs first
$(ECO3_PNR)/eco3.key: r2-skew FORCE
	$(call write_key,$@,$(ECO3_START) $(R2_PNR)/8_skew.spef $(R2_PNR)/stream.json $(R2_PNR)/scan_chains.tsv \
	  eco/eco3/netlist.tcl eco/eco3/route.tcl eco/eco3/timing.tcl eco/route_held.tcl flow/eco_extract.tcl flow/eco_modes.tcl \
	  flow/clock_report.tcl flow/stream_gds.py flow/platform.tcl $(G1_CONSTRAINTS)/func.sdc)

$(ECO3_ODB): $(ECO3_PNR)/eco3.key | r2-root
	@cp $(R2_PNR)/stream.json $(R2_PNR)/scan_chains.tsv $(ECO3_PNR)/
	$(call run_eco3,eco/eco3/netlist.tcl,8_0_eco3_netlist)
	$(call run_eco3,eco/eco3/route.tcl,8_1_eco3_route)
	$(call run_eco3,flow/eco_extract.tcl,7_2_eco_extract,7_eco)
	@cd $(R2_ROOT) && for layout in $(CURDIR)/$(ECO3_START) $(CURDIR)/$(ECO3_ODB); do \
	  label=$$(basename $$(dirname $$(dirname $$layout))); \
	  ECO3_TIMING_DB=$$layout ECO3_TIMING_REPORT=$(CURDIR)/$(ECO3_PNR)/endpoints_$$label.tsv \
	    $(ECO3_OPENROAD) $(CURDIR)/eco/eco3/timing.tcl > $(CURDIR)/$(ECO3_PNR)/timing_$$label.log 2>&1 || \
	    { tail -20 $(CURDIR)/$(ECO3_PNR)/timing_$$label.log; exit 1; }; \
	  grep '^eco3_timing' $(CURDIR)/$(ECO3_PNR)/timing_$$label.log; \
	done
	@echo "eco3: streaming $(ECO3_PNR)/7_eco.gds"
	$(PYTHON_EXE) flow/stream_gds.py $(ECO3_PNR)/stream.json $(ECO3_PNR)/7_eco.def $(ECO3_PNR)/7_eco.gds \
	  2>&1 | tee $(ECO3_PNR)/7_eco_gds.log

# Hand-off views of the ECO layout
# Written by the release's rule in release 2.0's folder, with the 1 GHz
# constraints, and the 900 MHz constraints of every mode from here.
ECO3_HANDOFF := $(ECO3_DIR)/handoff

eco3-handoff: $(ECO3_HANDOFF)/views.done $(ECO3_HANDOFF)/900mhz/sdc.done
handoff: eco3-handoff

$(ECO3_HANDOFF)/handoff.key: $(ECO3_ODB) FORCE
	$(call write_key,$@,$(ECO3_ODB) $(ECO3_PNR)/7_eco.gds $(ECO3_PNR)/scan_chains.tsv flow/handoff.tcl flow/handoff_timing.tcl \
	  flow/handoff_sdc.tcl flow/handoff_liberty.tcl flow/platform.tcl $(G1_SDC))

$(ECO3_HANDOFF)/views.done: $(ECO3_HANDOFF)/handoff.key
	$(R2_MAKE) eco3-views ECO3_TOP=$(CURDIR)

.PHONY: eco3-views
eco3-views:
	$(call write_handoff_views,$(ECO3_TOP)/$(ECO3_PNR),$(ECO3_TOP)/$(ECO3_HANDOFF))

$(ECO3_HANDOFF)/900mhz/sdc.key: $(ECO3_HANDOFF)/views.done FORCE
	$(call write_key,$@,$(call handoff_sdc_inputs,$(ECO3_PNR),constraints))

$(ECO3_HANDOFF)/900mhz/sdc.done: $(ECO3_HANDOFF)/900mhz/sdc.key
	$(call write_handoff_sdc,$(ECO3_PNR),$(ECO3_HANDOFF),constraints,900mhz)

# Sign-off of the ECO layout, at 1 GHz and at 900 MHz
# As release 2.0's, with the same standard-cell power bars. The
# co-simulation with release 1.3 is left out, since ECO 3 changes
# cmd_ready at edge 3 of a core reset; the bench's reset_core run judges
# that change.
ECO3_CONFIG := signoff/nadir_emt_eco3.toml
ECO3_CONFIG_900 := signoff/nadir_emt_eco3_900.toml
ECO3_SIGNOFF_OUT := build/signoff/nadir_emt_eco3
ECO3_SIGNOFF_OUT_900 := build/signoff/nadir_emt_eco3_900
ECO3_CHECK_VARS = CHECK_ODB=$(CURDIR)/$(ECO3_ODB) SCAN_CHAINS=$(CURDIR)/$(ECO3_PNR)/scan_chains.tsv \
  HANDOFF_DIR=$(CURDIR)/$(ECO3_HANDOFF)

.PHONY: signoff-eco3 signoff-eco3-900
signoff-eco3: eco3 eco3-src eco3-synth eco3-handoff
	@status=0; \
	$(R2_MAKE) check-power-sources || status=1; \
	$(STAGE_TIME) signoff run $(ECO3_CONFIG) -j $(THREADS) --out $(ECO3_SIGNOFF_OUT) || status=1; \
	$(R2_MAKE) own-checks $(ECO3_CHECK_VARS) CHECKS_DIR=$(CURDIR)/$(ECO3_DIR)/checks \
	  SIGNOFF_OUT=$(CURDIR)/$(ECO3_SIGNOFF_OUT) || status=1; \
	$(R2_MAKE) handoff-ir $(ECO3_CHECK_VARS) CHECKS_DIR=$(CURDIR)/$(ECO3_DIR)/checks \
	  SIGNOFF_OUT=$(CURDIR)/$(ECO3_SIGNOFF_OUT) || status=1; \
	$(PYTHON) tests/checks/cell_power.py --signoff $(ECO3_SIGNOFF_OUT) --max-mw $(R2_CELL_POWER_MAX) || status=1; \
	XCHECK_BUILD=$(CURDIR)/$(ECO3_DIR)/xcheck tests/xcheck/run_xcheck.sh sim/sram_fault_pkg.sv sim/ICGx1_ASAP7_75t_L.sv \
	  sim/ICGx8DC_ASAP7_75t_L.sv \
	  sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv $(ECO3_DIR)/checks/scan_shift/cells.v \
	  $(ECO3_DIR)/checks/scan_shift/netlist.v || status=1; \
	exit $$status

signoff-eco3-900: eco3 eco3-src eco3-synth
	@status=0; \
	$(R2_MAKE) check-power-sources || status=1; \
	$(STAGE_TIME) signoff run $(ECO3_CONFIG_900) -j $(THREADS) --out $(ECO3_SIGNOFF_OUT_900) || status=1; \
	for check in vt-mix clock-trees scan-shift ir-map; do \
	  $(MAKE) --no-print-directory $$check $(ECO3_CHECK_VARS) CHECKS_DIR=$(ECO3_DIR)/checks_900 \
	    SIGNOFF_OUT=$(ECO3_SIGNOFF_OUT_900) || { echo "own-checks: $$check FAIL"; status=1; }; \
	done; \
	$(PYTHON) tests/checks/cell_power.py --signoff $(ECO3_SIGNOFF_OUT_900) --max-mw $(R2_CELL_POWER_MAX_900) || status=1; \
	exit $$status

signoff-derived: signoff-eco3 signoff-eco3-900

# Run ECO 3's testbench on release 2.0's RTL, where it must fail
# The copy takes the testbench patch alone, and a configuration written
# from ECO 3's points at it. Every run that fails must fail on a cmd_ready
# check, and reset_core among them.
ECO3_CASE := $(ECO3_DIR)/case
ECO3_CASE_CONFIG := $(ECO3_CASE)/nadir_emt_eco3_case.toml

.PHONY: eco3-bench-case
eco3-bench-case: r2-src
	@echo "eco3-bench-case: ECO 3's testbench on a copy of release 2.0's RTL in $(ECO3_CASE)"
	@rm -rf $(ECO3_CASE)
	@mkdir -p $(ECO3_CASE)/src
	@cp -r $(R2_SRC)/rtl $(R2_SRC)/tb $(ECO3_CASE)/src/
	@patch -s -p1 -d $(ECO3_CASE)/src < eco/eco3/tb.patch
	@sed -e 's|"rtl/|"$(ECO3_CASE)/src/rtl/|g' -e 's|"tb/|"$(ECO3_CASE)/src/tb/|g' design.json > $(ECO3_CASE)/design_900.json
	$(PYTHON) grade1g/derive_design.py $(ECO3_CASE)/design_900.json $(ECO3_CASE)/design.json
	@sed -e 's|^design = .*|design = "$(ECO3_CASE)/design.json"|' $(ECO3_CONFIG) > $(ECO3_CASE_CONFIG)
	@signoff run $(ECO3_CASE_CONFIG) --only design,bench -j 4 --out $(ECO3_CASE)/signoff > $(ECO3_CASE)/signoff.log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $(ECO3_CASE)/signoff.log; \
	logs=$(ECO3_CASE)/signoff/bench; \
	errors=$$(cat $$logs/run.*.log | grep -c ' ERROR ' || true); \
	other=$$(cat $$logs/run.*.log | grep ' ERROR ' | grep -vc 'cmd_ready' || true); \
	edge3=$$(grep -c 'ERROR reset_core: cmd_ready at edges 1 to 4 after core_rst_n fell is 1 0 1 0' $$logs/run.test=reset_core.log || true); \
	echo "eco3-bench-case: $$errors errors, $$other of them not on cmd_ready, $$edge3 on the edge-3 case of reset_core"; \
	if [ $$status -ne 0 ] && [ $$errors -gt 0 ] && [ $$other -eq 0 ] && [ $$edge3 -eq 1 ]; then \
	  echo "eco3-bench-case: PASS, the testbench finds cmd_ready high at edge 3 on release 2.0's RTL, and nothing else"; \
	else \
	  echo "eco3-bench-case: FAIL, the testbench did not fail on release 2.0's RTL for cmd_ready alone"; exit 1; \
	fi

# Picture of the changed nets for the run record
# ECO 2's drawing script serves, given this ECO's DEF and net list.
.PHONY: eco3-picture
eco3-picture: eco3
	$(PYTHON) eco/eco2/net_map.py $(ECO3_PNR)/7_eco.def $(ECO3_PNR)/8_0_eco3_netlist_nets.txt runs/layout_eco3.png \
	  --stream $(ECO3_PNR)/stream.json
