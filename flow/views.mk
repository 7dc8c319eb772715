# hand-off views of each revision's routed layout, in a folder of its own

VIEWS_DIR ?= build/views
VIEW_SDC ?= constraints/views/cwe_views.sdc
VIEW_CORNERS := fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C
VIEW_MODES := func shift
# the routed layout of A0; A1's is named in eco/a1.mk
A0_VIEW_SOURCE ?= $(PNR_DIR)

# The open timer reads the hand-off netlist, parasitics and constraints alone, and its worst setup and hold
# must lie within this many ns of the flow's final figures of the same mode and corner. On the layouts of run
# r11 they agreed within 2 ps. The flow picks one reference register for all its scenes where the views pick
# one for each corner, which moved port paths by up to 6 ps in trials, and a budget that misses its clock
# arrival moves a port path by 0.3 ns or more.
HANDOFF_SLACK_TOLERANCE := 0.020

# the cell and SRAM Liberty of a corner, as the layout reads them
# The SRAM's fast view is characterized at -55 C, against -40 C for the cells.
view_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$(subst m40C,m55C,$(1)).lib

# mode, corner and the flow's scene of a name such as func_slow_1p08V_125C; typical has no scene
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))
view_scene = $(if $(findstring _slow_,$(1)),$(call view_mode,$(1))_slow,$(if $(findstring _fast_,$(1)),$(call view_mode,$(1))_fast))

# $(call view_files,DIR)
view_files = $(addprefix $(1)/$(TOP),.gds .lef .v _spares.csv) \
	$(foreach corner,$(VIEW_CORNERS),$(1)/$(TOP)_$(corner).lib $(1)/$(TOP)_$(corner).spef \
	$(foreach mode,$(VIEW_MODES),$(1)/$(TOP)_$(mode)_$(corner).sdc))

# $(call check_handoff,DIR,MODE_CORNER,LAYOUT_DIR): the hand-off constraints of one mode and corner on the views
define check_handoff
CHECK_TOP=$(TOP) CHECK_NETLIST=$(1)/$(TOP).v CHECK_SPEF=$(1)/$(TOP)_$(call view_corner,$(2)).spef \
	  CHECK_SDC=$(1)/$(TOP)_$(2).sdc CHECK_LIBS="$(call view_libs,$(call view_corner,$(2)))" CHECK_ASYNC_INPUTS=rst_n \
	  CHECK_SCENE=$(call view_scene,$(2)) CHECK_FIGURES=$(3)/final_slack.csv \
	  CHECK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) sta -no_splash -threads $(THREADS) -exit scripts/check_handoff_sdc.tcl \
	  > $(1)/check_$(2).log 2>&1; status=$$?; grep "^check_handoff_sdc" $(1)/check_$(2).log; [ $$status -eq 0 ]

endef

# $(call revision_views,DIR,LAYOUT_DIR)
define revision_views
VIEW_FILES += $(call view_files,$(1))

# layout and netlist
$(eval $(call stamp,$(1)/gds.inputs,$(2)/final.gds,))
$(1)/$(TOP).gds: $(1)/gds.inputs
	cp $(2)/final.gds $$@

$(eval $(call stamp,$(1)/netlist.inputs,$(2)/final.v,))
$(1)/$(TOP).v: $(1)/netlist.inputs
	cp $(2)/final.v $$@

# spare-cell map
$(eval $(call stamp,$(1)/spares.inputs,$(2)/spares.csv,))
$(1)/$(TOP)_spares.csv: $(1)/spares.inputs
	cp $(2)/spares.csv $$@

# abstract
$(eval $(call stamp,$(1)/lef.inputs,flow/view_lef.tcl $(STAGE_SETTINGS) $(2)/final.odb,$(TOOL_VERSIONS)))
$(1)/$(TOP).lef: $(1)/lef.inputs
	VIEW_OUT=$(1) VIEW_DB=$(2)/final.odb $$(call pnr_stage,flow/view_lef.tcl,$(1)/lef.log)

# parasitics and timing model of each corner
# Every corner is written in a session of its own, because with several corners loaded each model gets the
# slow corner's clock-to-output.
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,$(1)/$(corner).inputs,flow/view_timing.tcl $(STAGE_SETTINGS) \
	$(RULES_DIR)/$(corner).rules $(2)/final.odb $(VIEW_SDC) $(SDC_FILES),$(corner) $(call view_libs,$(corner)) $(TOOL_VERSIONS))))
$(1)/$(TOP)_%.lib $(1)/$(TOP)_%.spef: $(1)/%.inputs
	VIEW_CORNER=$$* VIEW_LIBS="$$(call view_libs,$$*)" VIEW_OUT=$(1) VIEW_SDC=$(VIEW_SDC) VIEW_DB=$(2)/final.odb \
	  $$(call pnr_stage,flow/view_timing.tcl,$(1)/$$*.log)

# constraints of each mode and corner, with the port budgets as numbers of that corner's parasitics
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,$(1)/$(mode)_$(corner).inputs,\
	flow/view_sdc.tcl $(STAGE_SETTINGS) $(2)/final.odb $(1)/$(TOP)_$(corner).spef $(SDC_FILES),\
	$(mode) $(corner) $(call view_libs,$(corner)) $(TOOL_VERSIONS)))))
$(1)/$(TOP)_%.sdc: $(1)/%.inputs
	VIEW_MODE=$$(call view_mode,$$*) VIEW_CORNER=$$(call view_corner,$$*) VIEW_LIBS="$$(call view_libs,$$(call view_corner,$$*))" \
	  VIEW_OUT=$(1) VIEW_DB=$(2)/final.odb $$(call pnr_stage,flow/view_sdc.tcl,$(1)/$$*.sdc.log)

# pins and directions against the netlist, the abstract read back, clk to out_valid by corner, and each
# mode's constraints timed on the netlist and parasitics against the flow's final slack
$(eval $(call stamp,$(1)/checks.inputs,scripts/check_view_lef.tcl scripts/check_views.py scripts/check_handoff_sdc.tcl \
	$(call view_files,$(1)) $(2)/final_slack.csv,$(CLK_PERIOD) $(HANDOFF_SLACK_TOLERANCE)))
$(1)/checks.passed: $(1)/checks.inputs
	rm -f $$@
	CHECK_LEF=$(1)/$(TOP).lef CHECK_PINS=$(1)/lef_pins.txt \
	  $$(call pnr_stage,scripts/check_view_lef.tcl,$(1)/check_lef.log)
	grep "^check_view_lef" $(1)/check_lef.log
	python3 scripts/check_views.py --top $(TOP) --netlist $(1)/$(TOP).v --lef-pins $(1)/lef_pins.txt \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(1)/$(TOP)_$(corner).lib) --period $(CLK_PERIOD)
	$$(foreach mode,$(VIEW_MODES),$$(foreach corner,$(VIEW_CORNERS),$$(call check_handoff,$(1),$$(mode)_$$(corner),$(2))))
	touch $$@
endef

$(eval $(call revision_views,$(VIEWS_DIR)/a0,$(A0_VIEW_SOURCE)))

.PHONY: check-views
views check-views: $(VIEWS_DIR)/a0/checks.passed a1-views b0-views c0-views c1-views

# pin table of the integration notes, from A0's abstract (A1 has the same pins)
.PHONY: pin-table
pin-table: $(VIEWS_DIR)/a0/$(TOP).lef
	python3 scripts/pin_table.py $< -o doc/pins.rst
