# Release 2.0: release 1.3's function with gated macro and register clocks

# Power breakdown
# Groups and units of every cell of a layout, joined with the power of a
# sign-off run. Release 1.3 is broken down on its own layout and sign-off
# runs at both clocks, release 2.0 on its own.
POWER_DIR := build/power

.PHONY: power-breakdown-1.3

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
