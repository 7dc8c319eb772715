# layout stages through detailed placement, one router session each

PNR_DIR ?= build/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(FUNC_SDC)
PNR ?= $(ROUTER)
PNR_SHIFT_SDC ?= $(SHIFT_SDC)
PNR_REVISION_SETTINGS ?=
PNR_ENV = PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SHIFT_SDC=$(PNR_SHIFT_SDC) PNR_OUT=$(PNR_DIR) \
	PNR_ROUTER_OPTIONS=$(ROUTER_OPTIONS) PNR_RULES_DIR=$(RULES_DIR) PNR_REVISION_SETTINGS="$(PNR_REVISION_SETTINGS)"

# extraction rules of each corner: the kit's nominal rules with the capacitance spread that sign-off gives
RULES_DIR ?= build/rules
KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
capacitance_factor = $(if $(findstring slow,$(1)),1.12,$(if $(findstring fast,$(1)),0.88,1.0))
RULES_FILES := $(foreach corner,$(RC_CORNERS),$(RULES_DIR)/$(corner).rules)
$(RULES_DIR)/%.rules: scripts/scale_rules.py $(KIT_RULES)
	@mkdir -p $(@D)
	python3 scripts/scale_rules.py --rules $(KIT_RULES) --factor $(call capacitance_factor,$*) --out $@
.PHONY: rules
rules: $(RULES_FILES)

# every stage reads the settings, those of its revision, the fitted layer values and the rules
STAGE_SETTINGS := flow/settings.tcl $(PNR_REVISION_SETTINGS) flow/layer_rc.tcl $(RULES_FILES)

PLACED_DESIGN := $(PNR_DIR)/7_place_detail.def
PLACED_NETLIST := $(PNR_DIR)/7_place_detail.v
LEGAL_PLACEMENT := 1

# $(call pnr_stage,SCRIPT,ODB)
# The exit status of a failed stage goes into its log, where a crash can be told from an error.
pnr_stage = $(PNR_ENV) $(PNR) $(1) > $(basename $(2)).log 2>&1 \
	|| { status=$$?; echo "stage exit status $$status" >> $(basename $(2)).log; tail -n 30 $(basename $(2)).log; exit 1; }

# A revision made by a change of another's routed database (LAYOUT_FLOW = change) has no stages of its own
# before the routed layout, only the change stage of its description.
ifneq ($(LAYOUT_FLOW),change)
floorplan: $(PNR_DIR)/3_pdn.odb
place: $(PLACED_DESIGN)

# floorplan, macros and pins
$(eval $(call stamp,$(PNR_DIR)/1_floorplan.inputs,flow/floorplan.tcl $(STAGE_SETTINGS) $(PNR_NETLIST) $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.inputs
	$(call pnr_stage,flow/floorplan.tcl,$@)

# scan flip-flops
$(eval $(call stamp,$(PNR_DIR)/2_scan_swap.inputs,flow/scan_swap.tcl $(STAGE_SETTINGS) $(PNR_DIR)/1_floorplan.odb,$(TOOL_VERSIONS)))
$(PNR_DIR)/2_scan_swap.odb: $(PNR_DIR)/2_scan_swap.inputs
	$(call pnr_stage,flow/scan_swap.tcl,$@)

# power grid
$(eval $(call stamp,$(PNR_DIR)/3_pdn.inputs,flow/pdn.tcl $(STAGE_SETTINGS) $(PNR_DIR)/2_scan_swap.odb,$(TOOL_VERSIONS)))
$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/3_pdn.inputs
	$(call pnr_stage,flow/pdn.tcl,$@)

# global placement
$(eval $(call stamp,$(PNR_DIR)/4_place_global.inputs,flow/place_global.tcl flow/timing.tcl $(STAGE_SETTINGS) $(PNR_DIR)/3_pdn.odb $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/4_place_global.odb: $(PNR_DIR)/4_place_global.inputs
	$(call pnr_stage,flow/place_global.tcl,$@)

# spare cells
$(eval $(call stamp,$(PNR_DIR)/5_spares.inputs,flow/spares.tcl flow/spare_map.tcl $(STAGE_SETTINGS) $(PNR_DIR)/4_place_global.odb,$(TOOL_VERSIONS)))
$(PNR_DIR)/5_spares.odb: $(PNR_DIR)/5_spares.inputs
	$(call pnr_stage,flow/spares.tcl,$@)

# scan chains
$(eval $(call stamp,$(PNR_DIR)/6_scan_stitch.inputs,flow/scan_stitch.tcl $(STAGE_SETTINGS) $(PNR_DIR)/5_spares.odb,$(TOOL_VERSIONS)))
$(PNR_DIR)/6_scan_stitch.odb: $(PNR_DIR)/6_scan_stitch.inputs
	$(call pnr_stage,flow/scan_stitch.tcl,$@)

# detailed placement
$(eval $(call stamp,$(PNR_DIR)/7_place_detail.inputs,flow/place_detail.tcl flow/timing.tcl flow/spare_map.tcl $(STAGE_SETTINGS) $(PNR_DIR)/6_scan_stitch.odb $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/7_place_detail.odb: $(PNR_DIR)/7_place_detail.inputs
	$(call pnr_stage,flow/place_detail.tcl,$@)
$(PLACED_DESIGN) $(PLACED_NETLIST): $(PNR_DIR)/7_place_detail.odb
	@test -f $@

# electrical and setup repair of the placed design, clocks ideal
repair: $(PNR_DIR)/8_repair_place.odb
$(eval $(call stamp,$(PNR_DIR)/8_repair_place.inputs,flow/repair_place.tcl flow/timing.tcl flow/spare_map.tcl $(STAGE_SETTINGS) $(PNR_DIR)/7_place_detail.odb $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/8_repair_place.odb: $(PNR_DIR)/8_repair_place.inputs
	$(call pnr_stage,flow/repair_place.tcl,$@)

# clock trees, then setup and hold repair at both corners and in both modes
cts: $(PNR_DIR)/9_cts.odb
$(eval $(call stamp,$(PNR_DIR)/9_cts.inputs,flow/cts.tcl flow/timing.tcl $(STAGE_SETTINGS) $(ROUTER_OPTIONS) $(PNR_DIR)/8_repair_place.odb $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/9_cts.odb: $(PNR_DIR)/9_cts.inputs
	$(call pnr_stage,flow/cts.tcl,$@)

# global route, repair on its wires, antennas
$(eval $(call stamp,$(PNR_DIR)/10_global_route.inputs,flow/global_route.tcl flow/timing.tcl $(STAGE_SETTINGS) $(PNR_DIR)/9_cts.odb $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/10_global_route.odb: $(PNR_DIR)/10_global_route.inputs
	$(call pnr_stage,flow/global_route.tcl,$@)

# fill and detailed route
route: $(PNR_DIR)/final.def
$(eval $(call stamp,$(PNR_DIR)/11_route.inputs,flow/route.tcl flow/timing.tcl $(STAGE_SETTINGS) $(ROUTER_OPTIONS) $(PNR_DIR)/10_global_route.odb $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/11_route.odb: $(PNR_DIR)/11_route.inputs
	$(call pnr_stage,flow/route.tcl,$@)

# repair on the extracted layout, changed nets routed again, fill
$(eval $(call stamp,$(PNR_DIR)/12_eco.inputs,flow/eco.tcl flow/timing.tcl flow/spare_map.tcl $(STAGE_SETTINGS) $(ROUTER_OPTIONS) $(PNR_DIR)/11_route.odb $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/12_eco.odb: $(PNR_DIR)/12_eco.inputs
	$(call pnr_stage,flow/eco.tcl,$@)
ifeq ($(POWER_RECOVERY),)
$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final_slack.csv: $(PNR_DIR)/12_eco.odb
	@test -f $@
else
# A revision whose description sets POWER_RECOVERY downsizes cells with setup slack beyond its margin after
# the repair of the routed layout, and its final layout is that of this stage.
$(eval $(call stamp,$(PNR_DIR)/13_recover.inputs,flow/recover_power.tcl flow/timing.tcl flow/spare_map.tcl $(STAGE_SETTINGS) $(ROUTER_OPTIONS) $(PNR_DIR)/12_eco.odb $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/13_recover.odb: $(PNR_DIR)/13_recover.inputs
	$(call pnr_stage,flow/recover_power.tcl,$@)
$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final_slack.csv: $(PNR_DIR)/13_recover.odb
	@test -f $@
endif
endif

# GDS of the routed block with the kit's cell and SRAM layouts
KLAYOUT_VERSION := $(shell klayout -v 2>&1 | head -n 1)
$(eval $(call stamp,$(PNR_DIR)/final_gds.inputs,flow/gds.py $(PNR_DIR)/final.def,$(KLAYOUT_VERSION)))
$(PNR_DIR)/final.gds: $(PNR_DIR)/final_gds.inputs
	klayout -b -r flow/gds.py -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$@ > $(PNR_DIR)/final_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/final_gds.log; exit 1; }

.PHONY: cts route layout check-sram-clocks
layout: $(PNR_DIR)/final.gds $(PNR_DIR)/layout_routed.png

# layout pictures, placed and routed
.PHONY: picture
picture: $(PNR_DIR)/layout.png
$(PNR_DIR)/layout.png: $(PLACED_DESIGN) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }
$(PNR_DIR)/layout_routed.png: $(PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture_routed.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture_routed.log; exit 1; }

$(PNR_DIR)/layout_clocks.png: $(PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 PICTURE_CLOCKS=1 \
	  openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture_clocks.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture_clocks.log; exit 1; }

# floorplan and scan targets of the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(PLACED_DESIGN) --settings flow/settings.tcl \
	$(addprefix --settings ,$(PNR_REVISION_SETTINGS)) \
	--chains $(PNR_DIR)/scan_chains.csv --spares $(PNR_DIR)/spares.csv
check-floorplan: $(PLACED_DESIGN)
	$(CHECK_FLOORPLAN)

.PHONY: floorplan-bad-band floorplan-bad-outline spare-share spare-share-bad

# the floorplan check on a utilization band that the placement misses
floorplan-bad-band:
	@for file in $(PLACED_DESIGN) $(PNR_DIR)/scan_chains.csv $(PNR_DIR)/spares.csv; do \
	  test -f $$file || { echo "floorplan-bad-band: $$file does not exist"; exit 1; }; \
	done
	@$(CHECK_FLOORPLAN) --settings tests/cases/floorplan/band_missed.tcl; \
	status=$$?; [ $$status -eq 1 ] && echo "floorplan-bad-band: PASS, the band is missed" \
	  || { echo "floorplan-bad-band: FAIL, exit $$status, not 1"; exit 1; }

# the floorplan check on copies of the placed design with a pin off the south edge, two pins out of order and
# a die that is not 2:1, each of which must fail with its own miss
BAD_OUTLINE_DIR = $(PNR_DIR)/bad_outline
BAD_OUTLINE_CASES := pin_east:"is not on the south edge" pin_order:"is not east of" outline_wide:"die is"
floorplan-bad-outline: $(PLACED_DESIGN)
	@mkdir -p $(BAD_OUTLINE_DIR)
	python3 tests/cases/floorplan/bad_outline.py --def $(PLACED_DESIGN) --out $(BAD_OUTLINE_DIR)
	@failed=0; \
	for case in $(BAD_OUTLINE_CASES); do \
	  name=$${case%%:*}; miss=$${case#*:}; \
	  $(subst --def $(PLACED_DESIGN),--def $(BAD_OUTLINE_DIR)/$$name.def,$(CHECK_FLOORPLAN)) > $(BAD_OUTLINE_DIR)/$$name.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "MISS .*$$miss" $(BAD_OUTLINE_DIR)/$$name.log; then echo "floorplan-bad-outline: $$name fails as it must"; \
	  else echo "floorplan-bad-outline: MISS, $$name gave exit $$status without the miss '$$miss'"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "floorplan-bad-outline: PASS" || { echo "floorplan-bad-outline: FAIL"; exit 1; }

# Share of the spare gates and flip-flops in the routed cell area, without those that a change record
# (SPARE_SHARE_USED) lists as used, and the same check on a copy in which the
# spare groups numbered 0, 5, 10 and so on, a fifth of them, are renamed out of the spares and must fail.
# Neither rebuilds the layout.
SPARE_SHARE_DEF ?= $(PNR_DIR)/final.def
SPARE_SHARE_USED ?=
SPARE_SHARE = python3 scripts/spare_share.py --settings flow/settings.tcl $(addprefix --settings ,$(PNR_REVISION_SETTINGS)) \
	$(addprefix --used ,$(SPARE_SHARE_USED))
spare-share:
	@test -f $(SPARE_SHARE_DEF) || { echo "spare-share: $(SPARE_SHARE_DEF) does not exist (make route)"; exit 1; }
	$(SPARE_SHARE) --def $(SPARE_SHARE_DEF)
# A revision whose share holds 2% without a fifth of its groups takes out more, by the last digits of the
# group numbers (SPARE_SHARE_TAKEN) and with the part that it names (SPARE_SHARE_TAKEN_PART).
SPARE_SHARE_TAKEN ?= 05
SPARE_SHARE_TAKEN_PART ?= a fifth
spare-share-bad:
	@test -f $(SPARE_SHARE_DEF) || { echo "spare-share-bad: $(SPARE_SHARE_DEF) does not exist (make route)"; exit 1; }
	@copy=$$(mktemp --suffix=.def) || exit 1; \
	sed -E 's/\bspare_([0-9]*[$(SPARE_SHARE_TAKEN)])_/taken_\1_/g' $(SPARE_SHARE_DEF) > $$copy || { rm -f $$copy; exit 1; }; \
	$(SPARE_SHARE) --def $$copy; status=$$?; rm -f $$copy; \
	[ $$status -eq 1 ] && echo "spare-share-bad: PASS, $(SPARE_SHARE_TAKEN_PART) of the groups fewer is under the share" \
	  || { echo "spare-share-bad: FAIL, exit $$status, not 1"; exit 1; }

# sram clocks against their read flip-flops, on the parasitics of the last sign-off timing run
SIGNOFF_PARASITICS ?= build/signoff-timing/parasitics
SRAM_CHECK_DIR ?= $(PNR_DIR)
check-sram-clocks: $(SRAM_CHECK_DIR)/final.odb
	CHECK_DB=$(SRAM_CHECK_DIR)/final.odb CHECK_SPEF_DIR=$(SIGNOFF_PARASITICS) $(PNR_ENV) $(PNR) scripts/check_sram_clocks.tcl \
	  > $(SRAM_CHECK_DIR)/check_sram_clocks.log 2>&1; status=$$?; grep "^check_sram_clocks\|LATE" $(SRAM_CHECK_DIR)/check_sram_clocks.log; [ $$status -eq 0 ]

# small copies of the pictures for the run records in runs/img
.PHONY: small-pictures
small-pictures: $(PNR_DIR)/layout.png $(PNR_DIR)/layout_routed.png $(PNR_DIR)/layout_clocks.png
	convert $(PNR_DIR)/layout.png -resize 560x -colors 8 -strip $(PNR_DIR)/layout_small.png
	convert $(PNR_DIR)/layout_routed.png -resize 560x -colors 8 -strip $(PNR_DIR)/layout_routed_small.png
	convert $(PNR_DIR)/layout_clocks.png -resize 560x -colors 8 -strip $(PNR_DIR)/layout_clocks_small.png

# the sign-off feed points of the outline against the straps of the routed DEF
.PHONY: power-sources
POWER_DIR ?= $(PNR_DIR)
POWER_TOML ?= signoff/cwe_a0_outline.toml
power-sources: $(POWER_DIR)/final.def
	python3 scripts/power_sources.py --def $< > $(POWER_DIR)/power_sources.toml
	sed -n '/^# generated by scripts\/power_sources.py/,$$p' $(POWER_TOML) | diff - $(POWER_DIR)/power_sources.toml \
	  || { echo "power-sources: $(POWER_TOML) does not hold the feed points of $<; copy $(POWER_DIR)/power_sources.toml in"; exit 1; }

# worst slack of the routed layout before its last repair, from the placement and global-route estimates
# of the earlier stages and from each corner's extraction, for the margins of the repair stages
.PHONY: estimate-errors
estimate-errors: $(PNR_DIR)/11_route.odb
	ESTIMATE_DB=$(PNR_DIR)/11_route.odb ESTIMATE_OUT=$(PNR_DIR)/estimate_errors $(PNR_ENV) $(PNR) flow/estimate_errors.tcl \
	  > $(PNR_DIR)/estimate_errors.log 2>&1; status=$$?; grep "^estimate_errors" $(PNR_DIR)/estimate_errors.log; [ $$status -eq 0 ]

# layer values of the estimated stages, fitted to sign-off's slow-corner extraction of a routed layout;
# the result is committed as flow/layer_rc.tcl, and FIT_RUN names the run whose layout it comes from
.PHONY: layer-rc
FIT_RUN ?= r08
layer-rc:
	python3 scripts/fit_layer_rc.py --def $(PNR_DIR)/final.def --spef build/signoff/cwe/parasitics/slow_1p08V_125C.spef \
	  --run $(FIT_RUN) --fast-factor $$(python3 -c 'print(0.88 / 1.12)') --out flow/layer_rc.tcl

# worst setup slack of each path class at the slow corner, on the parasitics of the last sign-off run, or
# on the flow's estimate where CLASS_SPEF is empty
.PHONY: path-classes
CLASS_DB ?= $(PNR_DIR)/final.odb
CLASS_SPEF ?= $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
path-classes: $(CLASS_DB)
	CLASS_DB=$(CLASS_DB) CLASS_SPEF=$(CLASS_SPEF) $(PNR_ENV) $(PNR) scripts/path_classes.tcl \
	  > $(basename $(CLASS_DB))_classes.log 2>&1; status=$$?; grep "^path_classes" $(basename $(CLASS_DB))_classes.log; [ $$status -eq 0 ]

# power of sign-off's instance table by cell class and register bank, with the clock cells taken from the
# clock nets of the routed DEF, and the same on a copy with one line that does not read, which must fail
.PHONY: power-table power-table-bad clock-tree-power clock-tree-power-bad
POWER_TABLE_TSV ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_TABLE_DEF ?= $(PNR_DIR)/final.def
POWER_TABLE = python3 scripts/power_table.py --def $(POWER_TABLE_DEF)
power-table:
	$(POWER_TABLE) $(POWER_TABLE_TSV) $(POWER_TABLE_ARGS)
power-table-bad:
	@test -f $(POWER_TABLE_TSV) || { echo "power-table-bad: $(POWER_TABLE_TSV) does not exist"; exit 1; }
	@copy=$$(mktemp --suffix=.tsv) || exit 1; \
	sed '2a this line is not a row of the table' $(POWER_TABLE_TSV) > $$copy || { rm -f $$copy; exit 1; }; \
	$(POWER_TABLE) $$copy > $$copy.log; status=$$?; message=$$(cat $$copy.log); rm -f $$copy $$copy.log; \
	if [ $$status -eq 1 ] && echo "$$message" | grep -q ":3: "; then echo "power-table-bad: PASS, line 3 does not read"; \
	else echo "power-table-bad: FAIL, exit $$status, not 1 at line 3: $$message"; exit 1; fi

# power of the clock trees by level, from the same table, and the same on a copy of the table without the
# root buffer of the clk trunk, which must fail
TREE_POWER_DIR ?= $(PNR_DIR)
TREE_POWER_ENV = TREE_DB=$(TREE_POWER_DIR)/final.odb TREE_CLOCKS="clk hclk"
clock-tree-power:
	TREE_TABLE=$(POWER_TABLE_TSV) $(TREE_POWER_ENV) $(PNR) scripts/clock_tree_power.tcl \
	  > $(TREE_POWER_DIR)/clock_tree_power.log 2>&1; status=$$?; grep "^clock_tree_power" $(TREE_POWER_DIR)/clock_tree_power.log; [ $$status -eq 0 ]
clock-tree-power-bad:
	@test -f $(POWER_TABLE_TSV) || { echo "clock-tree-power-bad: $(POWER_TABLE_TSV) does not exist"; exit 1; }
	@copy=$$(mktemp --suffix=.tsv) || exit 1; \
	awk -F'\t' '$$1 != "clk_trunk_root"' $(POWER_TABLE_TSV) > $$copy || { rm -f $$copy; exit 1; }; \
	TREE_TABLE=$$copy $(TREE_POWER_ENV) $(PNR) scripts/clock_tree_power.tcl > $$copy.log 2>&1; status=$$?; \
	message=$$(grep "^clock_tree_power: FAIL" $$copy.log); rm -f $$copy $$copy.log; \
	if [ $$status -eq 1 ] && echo "$$message" | grep -q "clk_trunk_root"; then echo "clock-tree-power-bad: PASS, $$message"; \
	else echo "clock-tree-power-bad: FAIL, exit $$status without a missing clk_trunk_root"; exit 1; fi

# share of clock edges that each clock gate passes in the power run of sign-off, by bank of gates, and the
# same on a copy of the activity with one line that does not read, which must fail
.PHONY: gate-shares gate-shares-bad
GATE_SHARES_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
GATE_SHARES = python3 scripts/gate_shares.py --netlist $(PNR_DIR)/final.v
gate-shares:
	$(GATE_SHARES) --activity $(GATE_SHARES_ACTIVITY) $(GATE_SHARES_ARGS)
gate-shares-bad:
	@test -f $(GATE_SHARES_ACTIVITY) || { echo "gate-shares-bad: $(GATE_SHARES_ACTIVITY) does not exist"; exit 1; }
	@copy=$$(mktemp --suffix=.tcl) || exit 1; \
	sed '2a set "::so::activity(clk)" {fast 0.5}' $(GATE_SHARES_ACTIVITY) > $$copy || { rm -f $$copy; exit 1; }; \
	$(GATE_SHARES) --activity $$copy > $$copy.log; status=$$?; message=$$(cat $$copy.log); rm -f $$copy $$copy.log; \
	if [ $$status -eq 1 ] && echo "$$message" | grep -q ":3: unread"; then echo "gate-shares-bad: PASS, line 3 does not read"; \
	else echo "gate-shares-bad: FAIL, exit $$status, not 1 at line 3: $$message"; exit 1; fi

# each clock gate against its flip-flops, and the worst paths into the gate enables, the covariance bank
# inputs and the write data, at the slow corner for setup and the fast corner for hold, on the parasitics
# of a sign-off run, each corner in a session of its own
.PHONY: gate-report
GATE_REPORT_DB ?= $(PNR_DIR)/final.odb
gate-report:
	@test -f $(GATE_REPORT_DB) || { echo "gate-report: $(GATE_REPORT_DB) does not exist"; exit 1; }
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  log=$(PNR_DIR)/gate_report_$${corner%%_*}.log; \
	  GATE_DB=$(GATE_REPORT_DB) GATE_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef GATE_CORNER=$${corner%%_*} $(PNR_ENV) \
	    $(PNR) scripts/gate_report.tcl > $$log 2>&1; status=$$?; \
	  grep "^gate_report: \(slow\|fast\|[0-9]* gates\|cannot\|no \)" $$log; [ $$status -eq 0 ] || exit 1; \
	done
