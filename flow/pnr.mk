# Floorplan, power grid and placement

FLOORPLAN_ODB := $(PNR_DIR)/1_floorplan.odb
PDN_ODB := $(PNR_DIR)/2_pdn.odb
PLACED_ODB := $(PNR_DIR)/3_place.odb

# save_image draws through Qt, which needs a display unless told otherwise
export QT_QPA_PLATFORM := offscreen

define run_openroad
	@echo "$(1): openroad flow/$(1).tcl"
	@start=$$(date +%s); \
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(PNR_DIR)/$(2).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s, log in $(PNR_DIR)/$(2).log"
endef

floorplan: $(FLOORPLAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACED_ODB)

$(PNR_DIR)/floorplan.key: $(NETLIST) FORCE
	$(call write_key,$@,$(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl flow/platform.tcl,CORE_SIZE_UM)

$(FLOORPLAN_ODB): $(PNR_DIR)/floorplan.key
	$(call run_openroad,floorplan,1_floorplan)

$(PNR_DIR)/pdn.key: $(FLOORPLAN_ODB) FORCE
	$(call write_key,$@,$(FLOORPLAN_ODB) flow/pdn.tcl flow/platform.tcl)

$(PDN_ODB): $(PNR_DIR)/pdn.key
	$(call run_openroad,pdn,2_pdn)

$(PNR_DIR)/place.key: $(PDN_ODB) FORCE
	$(call write_key,$@,$(PDN_ODB) flow/place.tcl flow/scan_stitch.tcl flow/platform.tcl constraints/func.sdc $(PLACE_HOOK),PLACE_HOOK)

$(PLACED_ODB): $(PNR_DIR)/place.key
	$(call run_openroad,place,3_place)
