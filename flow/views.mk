# hand-off views of the routed block

VIEWS_DIR ?= build/views
VIEW_SDC := constraints/views/cwe_views.sdc
VIEW_CORNERS := fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C
# the routed layout that the views describe, A0's unless named
VIEW_SOURCE ?= $(PNR_DIR)
VIEW_ENV = VIEW_OUT=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SDC) VIEW_DB=$(VIEW_SOURCE)/final.odb

VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	$(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc $(VIEWS_DIR)/$(TOP)_spares.csv

.PHONY: check-views
views: $(VIEWS_DIR)/checks.passed
check-views: $(VIEWS_DIR)/checks.passed

# layout and netlist
$(eval $(call stamp,$(VIEWS_DIR)/gds.inputs,$(VIEW_SOURCE)/final.gds,))
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/gds.inputs
	cp $(VIEW_SOURCE)/final.gds $@

$(eval $(call stamp,$(VIEWS_DIR)/netlist.inputs,$(VIEW_SOURCE)/final.v,))
$(VIEWS_DIR)/$(TOP).v: $(VIEWS_DIR)/netlist.inputs
	cp $(VIEW_SOURCE)/final.v $@

# spare-cell map
$(eval $(call stamp,$(VIEWS_DIR)/spares.inputs,$(VIEW_SOURCE)/spares.csv,))
$(VIEWS_DIR)/$(TOP)_spares.csv: $(VIEWS_DIR)/spares.inputs
	cp $(VIEW_SOURCE)/spares.csv $@

# abstract
$(eval $(call stamp,$(VIEWS_DIR)/lef.inputs,flow/view_lef.tcl flow/settings.tcl $(VIEW_SOURCE)/final.odb,$(TOOL_VERSIONS)))
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/lef.inputs
	$(VIEW_ENV) $(call pnr_stage,flow/view_lef.tcl,$(VIEWS_DIR)/lef.log)

# parasitics and timing model of each corner
# Every corner is written in a session of its own, because with several corners loaded each model gets the
# slow corner's clock-to-output.
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,$(VIEWS_DIR)/$(corner).inputs,flow/view_timing.tcl flow/settings.tcl \
	$(VIEW_SOURCE)/final.odb $(VIEW_SDC) $(SDC_FILES),$(corner) $(TOOL_VERSIONS))))
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/%.inputs
	VIEW_CORNER=$* $(VIEW_ENV) $(call pnr_stage,flow/view_timing.tcl,$(VIEWS_DIR)/$*.log)

# constraints of each mode in one file
$(eval $(call stamp,$(VIEWS_DIR)/sdc.inputs,scripts/flatten_sdc.tcl $(SDC_FILES),))
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/sdc.inputs
	tclsh scripts/flatten_sdc.tcl constraints/$(TOP)_$*.sdc $@

# pins and directions against the netlist, the abstract read back, clk to out_valid by corner
$(eval $(call stamp,$(VIEWS_DIR)/checks.inputs,scripts/check_view_lef.tcl scripts/check_views.py $(VIEW_FILES),$(CLK_PERIOD)))
$(VIEWS_DIR)/checks.passed: $(VIEWS_DIR)/checks.inputs
	rm -f $@
	CHECK_LEF=$(VIEWS_DIR)/$(TOP).lef CHECK_PINS=$(VIEWS_DIR)/lef_pins.txt \
	  $(call pnr_stage,scripts/check_view_lef.tcl,$(VIEWS_DIR)/check_lef.log)
	grep "^check_view_lef" $(VIEWS_DIR)/check_lef.log
	python3 scripts/check_views.py --top $(TOP) --netlist $(VIEWS_DIR)/$(TOP).v --lef-pins $(VIEWS_DIR)/lef_pins.txt \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(VIEWS_DIR)/$(TOP)_$(corner).lib) --period $(CLK_PERIOD)
	touch $@
