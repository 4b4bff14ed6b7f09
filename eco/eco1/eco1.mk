# ECO 1: parity of every way that a lookup reads

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_DESIGN := $(ECO1_SRC)/design.json

.PHONY: eco1-src

# Patched copy of the RTL and testbench
# The release sources stay as they are. The copy keeps their paths below
# $(ECO1_SRC), and its design.json names the copied files.
eco1-src: $(ECO1_DESIGN)

$(ECO1_DIR)/src.key: FORCE
	$(call write_key,$@,design.json $(RTL_FILES) $(wildcard tb/*.sv) $(ECO1_PATCHES))

$(ECO1_DESIGN): $(ECO1_DIR)/src.key
	@echo "eco1-src: patching a copy of rtl/ and tb/ in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch_file in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SRC) < $$patch_file || exit 1; \
	done
	@sed -e 's|"rtl/|"$(ECO1_SRC)/rtl/|g' -e 's|"tb/|"$(ECO1_SRC)/tb/|g' design.json > $@.new
	@mv $@.new $@
	@echo "eco1-src: wrote $@"

# Synthesis of the patched RTL
# The release's synthesis script writes to build/synth, so it runs here
# from a folder of its own in which build/synth is the ECO's folder. The
# netlist is the reference that the ECO layout is proved equal to.
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/nadir_emt.v
ECO1_SYNTH_ROOT := $(ECO1_DIR)/synth_root
ECO1_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

$(ECO1_SYNTH)/synth.key: $(ECO1_DESIGN) FORCE
	$(call write_key,$@,$(ECO1_DESIGN) $(ECO1_RTL_FILES) flow/synth.tcl flow/platform.tcl)

$(ECO1_NETLIST): $(ECO1_SYNTH)/synth.key
	@rm -rf $(ECO1_SYNTH_ROOT)
	@mkdir -p $(ECO1_SYNTH_ROOT)/build
	@ln -s $(CURDIR)/flow $(ECO1_SYNTH_ROOT)/flow
	@ln -s $(CURDIR)/$(ECO1_SYNTH) $(ECO1_SYNTH_ROOT)/build/synth
	@echo "eco1-synth: yosys on the patched RTL"
	@start=$$(date +%s); \
	cd $(ECO1_SYNTH_ROOT) && \
	RTL_FILES="$(addprefix $(CURDIR)/,$(ECO1_RTL_FILES))" yosys -q -l $(CURDIR)/$(ECO1_SYNTH)/synth.log -c flow/synth.tcl; \
	echo "eco1-synth: $$(( $$(date +%s) - start )) s, $$(cat $(CURDIR)/$(ECO1_SYNTH)/cell_count.rpt | tr -d '\n') logic cells"

# ECO layout
# The edit starts from the released layout and keeps the release's stage
# names from the reroute on, so that the release's extraction, Vt swap,
# hand-off and own checks serve it unchanged: 7_1_eco_route is the edited
# and rerouted layout, 7_eco the layout after the Vt swap. The router's
# result depends on the thread count, which is pinned here.
ECO1_PNR := $(ECO1_DIR)/nadir_emt
ECO1_NETLIST_ODB := $(ECO1_PNR)/8_0_eco1_netlist.odb
ECO1_ODB := $(ECO1_PNR)/7_eco.odb
ECO1_THREADS := 8
ECO1_OPENROAD := $(STAGE_TIME) openroad -no_init -no_splash -threads $(ECO1_THREADS) -exit

.PHONY: eco1 eco1-handoff
eco1: $(ECO1_ODB)

define run_eco1
	@echo "$(2): openroad $(1) on $(ECO1_PNR)"
	@start=$$(date +%s); \
	PNR_DIR=$(ECO1_PNR) ECO1_START=$(ECO_ODB) ECO1_OUT=$(ECO1_PNR) ECO_STAGE=$(3) ECO_MODE=$(4) \
	  $(ECO1_OPENROAD) $(1) 2>&1 | tee $(ECO1_PNR)/$(2).log; \
	echo "$(2): $$(( $$(date +%s) - start )) s, log in $(ECO1_PNR)/$(2).log"
endef

$(ECO1_PNR)/eco1.key: $(ECO_ODB) FORCE
	$(call write_key,$@,$(ECO_ODB) $(PNR_DIR)/stream.json $(PNR_DIR)/scan_chains.tsv eco/eco1/netlist.tcl eco/eco1/route.tcl eco/route_held.tcl \
	  flow/eco_extract.tcl flow/eco_timing.tcl flow/eco_modes.tcl flow/eco.tcl flow/clock_report.tcl flow/stream_gds.py \
	  flow/platform.tcl constraints/func.sdc constraints/shift.sdc)

$(ECO1_ODB): $(ECO1_PNR)/eco1.key
	@cp $(PNR_DIR)/stream.json $(PNR_DIR)/scan_chains.tsv $(ECO1_PNR)/
	$(call run_eco1,eco/eco1/netlist.tcl,8_0_eco1_netlist)
	$(call run_eco1,eco/eco1/route.tcl,8_1_eco1_route)
	$(call run_eco1,flow/eco_extract.tcl,7_2_eco_extract,7_1_eco_route)
	$(call run_eco1,flow/eco.tcl,7_eco)
	cp $(ECO1_PNR)/7_1_eco_route.spef $(ECO1_PNR)/7_eco.spef
	$(call run_eco1,flow/eco_timing.tcl,7_3_eco_shift,7_eco,shift)
	@echo "eco1: streaming $(ECO1_PNR)/7_eco.gds"
	$(PYTHON_EXE) flow/stream_gds.py $(ECO1_PNR)/stream.json $(ECO1_PNR)/7_eco.def $(ECO1_PNR)/7_eco.gds \
	  2>&1 | tee $(ECO1_PNR)/7_eco_gds.log

# Hand-off views of the ECO layout
ECO1_HANDOFF := $(ECO1_DIR)/handoff
ECO1_HANDOFF_INPUTS := $(ECO1_ODB) $(ECO1_PNR)/7_eco.gds $(ECO1_PNR)/scan_chains.tsv \
  $(filter-out $(ECO_ODB) $(PNR_DIR)/%,$(HANDOFF_INPUTS))

eco1-handoff: $(ECO1_HANDOFF)/views.done

# The own checks run in a make of their own with HANDOFF_DIR set to this
# folder, where the release's rules already name these files.
ifneq ($(HANDOFF_DIR),$(ECO1_HANDOFF))
$(ECO1_HANDOFF)/handoff.key: $(ECO1_ODB) FORCE
	$(call write_key,$@,$(ECO1_HANDOFF_INPUTS))

$(ECO1_HANDOFF)/views.done: $(ECO1_HANDOFF)/handoff.key
	$(call write_handoff_views,$(ECO1_PNR),$(ECO1_HANDOFF))
endif

# Sign-off of the ECO layout
# The same command, own checks, IR hand-off and four-state check as the
# release's, each on the ECO's layout and folders.
ECO1_CONFIG := signoff/nadir_emt_eco1.toml
ECO1_SIGNOFF_OUT := build/signoff/nadir_emt_eco1
ECO1_CHECKS := $(ECO1_DIR)/checks
ECO1_CHECK_VARS := CHECK_ODB=$(ECO1_ODB) SCAN_CHAINS=$(ECO1_PNR)/scan_chains.tsv CHECKS_DIR=$(ECO1_CHECKS) \
  SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) HANDOFF_DIR=$(ECO1_HANDOFF)

.PHONY: signoff-eco1
signoff-eco1: eco1 eco1-synth eco1-handoff check-power-sources
	@status=0; \
	$(STAGE_TIME) signoff run $(ECO1_CONFIG) -j $(THREADS) --out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO1_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory handoff-ir $(ECO1_CHECK_VARS) || status=1; \
	XCHECK_BUILD=$(CURDIR)/$(ECO1_DIR)/xcheck tests/xcheck/run_xcheck.sh sim/sram_fault_pkg.sv sim/ICGx1_ASAP7_75t_L.sv \
	  sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv $(ECO1_CHECKS)/scan_shift/cells.v \
	  $(ECO1_CHECKS)/scan_shift/netlist.v || status=1; \
	exit $$status
