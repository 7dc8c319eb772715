.PHONY: b0-dropin dropin-bad-cases

# b0 against the hand-off of A0
# These read finished views and routed layouts only, so that no check rebuilds a layout.
A0_DROPIN_LEF = $(VIEWS_DIR)/a0/$(TOP).lef
A0_DROPIN_DEF = build/pnr/final.def
B0_DROPIN_LEF = $(VIEWS_DIR)/b0/$(TOP).lef
B0_DROPIN_DEF = $(B0_PNR_DIR)/final.def

b0-dropin:
	@for file in $(A0_DROPIN_LEF) $(A0_DROPIN_DEF) $(B0_DROPIN_LEF) $(B0_DROPIN_DEF); do \
	  test -f $$file || { echo "b0-dropin: $$file does not exist (make views, make b0-views)"; exit 1; }; \
	done
	python3 scripts/check_dropin.py --reference-lef $(A0_DROPIN_LEF) --lef $(B0_DROPIN_LEF) \
	  --reference-def $(A0_DROPIN_DEF) --def $(B0_DROPIN_DEF)

# the drop-in check on its own cases
# Each case is LEF:DEF:exit status, checked against reference.lef and reference.def.
DROPIN_CASES := tests/cases/dropin
DROPIN_CASE_LIST := \
	equal.lef:equal.def:0 \
	pin_moved.lef:reference.def:1 \
	pin_layer.lef:reference.def:1 \
	pin_missing.lef:reference.def:1 \
	outline_size.lef:reference.def:1 \
	reference.lef:strap_moved.def:1 \
	reference.lef:strap_width.def:1 \
	reference.lef:strap_short.def:1 \
	reference.lef:diearea.def:1 \
	reference.lef:truncated.def:2 \
	reference.lef:no_straps.def:2

dropin-bad-cases:
	@failed=0; \
	for case in $(DROPIN_CASE_LIST); do \
	  lef=$${case%%:*}; rest=$${case#*:}; def=$${rest%%:*}; expected=$${rest#*:}; \
	  echo "dropin-bad-cases: $$lef with $$def, expecting exit $$expected"; \
	  python3 scripts/check_dropin.py --reference-lef $(DROPIN_CASES)/reference.lef --lef $(DROPIN_CASES)/$$lef \
	    --reference-def $(DROPIN_CASES)/reference.def --def $(DROPIN_CASES)/$$def; status=$$?; \
	  if [ $$status -ne $$expected ]; then echo "dropin-bad-cases: MISS, exit $$status"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ] && echo "dropin-bad-cases: PASS" || { echo "dropin-bad-cases: FAIL, $$failed cases"; exit 1; }
