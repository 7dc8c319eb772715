# layout stages through detailed placement, one router session each

PNR_DIR ?= build/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(FUNC_SDC)
PNR ?= $(ROUTER)
PNR_ENV = PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_OUT=$(PNR_DIR)

PLACED_DESIGN := $(PNR_DIR)/7_place_detail.def
PLACED_NETLIST := $(PNR_DIR)/7_place_detail.v
LEGAL_PLACEMENT := 1

# $(call pnr_stage,SCRIPT,ODB)
pnr_stage = $(PNR_ENV) $(PNR) $(1) > $(basename $(2)).log 2>&1 || { tail -n 30 $(basename $(2)).log; exit 1; }

floorplan: $(PNR_DIR)/3_pdn.odb
place: $(PLACED_DESIGN)

# floorplan, macros and pins
$(eval $(call stamp,$(PNR_DIR)/1_floorplan.inputs,flow/floorplan.tcl flow/settings.tcl $(PNR_NETLIST) $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.inputs
	$(call pnr_stage,flow/floorplan.tcl,$@)

# scan flip-flops
$(eval $(call stamp,$(PNR_DIR)/2_scan_swap.inputs,flow/scan_swap.tcl flow/settings.tcl $(PNR_DIR)/1_floorplan.odb,$(TOOL_VERSIONS)))
$(PNR_DIR)/2_scan_swap.odb: $(PNR_DIR)/2_scan_swap.inputs
	$(call pnr_stage,flow/scan_swap.tcl,$@)

# power grid
$(eval $(call stamp,$(PNR_DIR)/3_pdn.inputs,flow/pdn.tcl flow/settings.tcl $(PNR_DIR)/2_scan_swap.odb,$(TOOL_VERSIONS)))
$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/3_pdn.inputs
	$(call pnr_stage,flow/pdn.tcl,$@)

# global placement
$(eval $(call stamp,$(PNR_DIR)/4_place_global.inputs,flow/place_global.tcl flow/settings.tcl $(PNR_DIR)/3_pdn.odb $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/4_place_global.odb: $(PNR_DIR)/4_place_global.inputs
	$(call pnr_stage,flow/place_global.tcl,$@)

# spare cells
$(eval $(call stamp,$(PNR_DIR)/5_spares.inputs,flow/spares.tcl flow/spare_map.tcl flow/settings.tcl $(PNR_DIR)/4_place_global.odb,$(TOOL_VERSIONS)))
$(PNR_DIR)/5_spares.odb: $(PNR_DIR)/5_spares.inputs
	$(call pnr_stage,flow/spares.tcl,$@)

# scan chains
$(eval $(call stamp,$(PNR_DIR)/6_scan_stitch.inputs,flow/scan_stitch.tcl flow/settings.tcl $(PNR_DIR)/5_spares.odb,$(TOOL_VERSIONS)))
$(PNR_DIR)/6_scan_stitch.odb: $(PNR_DIR)/6_scan_stitch.inputs
	$(call pnr_stage,flow/scan_stitch.tcl,$@)

# detailed placement
$(eval $(call stamp,$(PNR_DIR)/7_place_detail.inputs,flow/place_detail.tcl flow/spare_map.tcl flow/settings.tcl $(PNR_DIR)/6_scan_stitch.odb $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/7_place_detail.odb: $(PNR_DIR)/7_place_detail.inputs
	$(call pnr_stage,flow/place_detail.tcl,$@)
$(PLACED_DESIGN) $(PLACED_NETLIST): $(PNR_DIR)/7_place_detail.odb
	@test -f $@

# electrical and setup repair of the placed design, clocks ideal
repair: $(PNR_DIR)/8_repair_place.odb
$(eval $(call stamp,$(PNR_DIR)/8_repair_place.inputs,flow/repair_place.tcl flow/spare_map.tcl flow/settings.tcl $(PNR_DIR)/7_place_detail.odb $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/8_repair_place.odb: $(PNR_DIR)/8_repair_place.inputs
	$(call pnr_stage,flow/repair_place.tcl,$@)

# layout picture
.PHONY: picture
picture: $(PNR_DIR)/layout.png
$(PNR_DIR)/layout.png: $(PLACED_DESIGN) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

# floorplan and scan targets of the placed design
check-floorplan: $(PLACED_DESIGN)
	python3 scripts/check_floorplan.py --def $(PLACED_DESIGN) --settings flow/settings.tcl \
	  --chains $(PNR_DIR)/scan_chains.csv --spares $(PNR_DIR)/spares.csv
