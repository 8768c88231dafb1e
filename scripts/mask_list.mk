# Mask list of a metal change

MASK_LIST_PYTHON ?= $(or $(PYTHON_EXE),python3)
BASE_GDS_pipe ?= $(BUILD)/pipe/final.gds
CHANGED_GDS_pipe ?= $(BUILD)/pipe/metal/final.gds
BASE_GDS_top ?= $(BUILD)/top/final.gds
CHANGED_GDS_top ?= $(BUILD)/top/metal/final.gds

# Name the layers that the kit's layer properties leave unnamed. The GDS
# merge writes the DEF's placement blockages on the first free layer number,
# which is 31/0 in the partition and 32/0 for the top's own blockages, since
# the partition's GDS already holds 31/0.
MASK_LIST_NAMES = 235/0=DIEAREA 31/0=PLACEMENT_BLK 32/0=PLACEMENT_BLK

# mask_list BASE,CHANGED,CELL,OPTIONS
mask_list = $(MASK_LIST_PYTHON) scripts/mask_list $(1) $(2) --top $(3) --layers $(KIT)/KLayout/asap7.lyp \
  $(foreach name,$(MASK_LIST_NAMES),--name $(name)) $(4)

.PHONY: mask-list mask-list-fails

# Compare both levels, and write each table only where its level passes
mask-list: $(BASE_GDS_pipe) $(CHANGED_GDS_pipe) $(BASE_GDS_top) $(CHANGED_GDS_top)
	@status=0; \
	$(call mask_list,$(BASE_GDS_pipe),$(CHANGED_GDS_pipe),$(pipe_TOP),--expect-change --rst doc/mask_list_pipe.inc) || status=1; \
	$(call mask_list,$(BASE_GDS_top),$(CHANGED_GDS_top),$(top_TOP),--expect-change --rst doc/mask_list_top.inc) || status=1; \
	exit $$status

# Bad copies of the partition's base must each fail: a shape added on Active,
# one on V0, one on a layer without a name, a flip-flop moved, the top cell
# renamed, a file cut short, and the base itself where a change is expected. A copy with one
# added M3 shape must pass and list M3 alone.
MASK_LIST_FAILS = $(BUILD)/mask_list_fails
MASK_LIST_CASES = active v0 m3 unnamed moved renamed unreadable

# mask_list_fails_check CASE,WHAT,FAILURE,CHANGED: the list of the case's copy,
# or of CHANGED where given, against the base must fail and print FAILURE
define mask_list_fails_check
	@echo "mask list of $(pipe_TOP) with $(2)"
	@if $(call mask_list,$(BASE_GDS_pipe),$(or $(4),$(MASK_LIST_FAILS)/$(1).gds),$(pipe_TOP),--expect-change) \
	    > $(MASK_LIST_FAILS)/$(1).log; then \
	  cat $(MASK_LIST_FAILS)/$(1).log; echo "the mask list passed $(2)"; exit 1; \
	fi
	@grep -m 1 "^FAIL $(3)" $(MASK_LIST_FAILS)/$(1).log || { \
	  grep "^FAIL" $(MASK_LIST_FAILS)/$(1).log; echo "the mask list failed $(2) but not with FAIL $(3)"; exit 1; }
endef

mask-list-fails: $(BASE_GDS_pipe)
	@mkdir -p $(MASK_LIST_FAILS)
	@rm -f $(MASK_LIST_FAILS)/*.gds $(MASK_LIST_FAILS)/*.log
	@for case in $(MASK_LIST_CASES); do \
	  $(MASK_LIST_PYTHON) tests/cases/mask_list_bad_gds.py $$case $(BASE_GDS_pipe) $(MASK_LIST_FAILS)/$$case.gds \
	    --top $(pipe_TOP) || exit 1; \
	done
	$(call mask_list_fails_check,active,an added Active shape,11/0 Active drawing differs below M1)
	$(call mask_list_fails_check,v0,an added V0 shape,18/0 V0 drawing differs below M1)
	$(call mask_list_fails_check,unnamed,a shape on an unnamed layer,no name for layer 150/0)
	$(call mask_list_fails_check,moved,a flip-flop moved by 1.08 um,[0-9]*/[0-9]* .* differs below M1)
	$(call mask_list_fails_check,renamed,its top cell renamed,changed .* has no cell $(pipe_TOP))
	$(call mask_list_fails_check,unreadable,a file cut short,changed .* can't be read)
	$(call mask_list_fails_check,same,the base itself,the changed file equals the base in every layer although a change is expected,$(BASE_GDS_pipe))
	@echo "mask list of $(pipe_TOP) with an added M3 shape"
	@$(call mask_list,$(BASE_GDS_pipe),$(MASK_LIST_FAILS)/m3.gds,$(pipe_TOP),--expect-change) > $(MASK_LIST_FAILS)/m3.log \
	  || { cat $(MASK_LIST_FAILS)/m3.log; echo "the mask list failed an added M3 shape"; exit 1; }
	@grep -E "^(M3 drawing |masks that differ)" $(MASK_LIST_FAILS)/m3.log
	@grep -qx "masks that differ: M3" $(MASK_LIST_FAILS)/m3.log
	@echo "the mask list failed on each bad copy and listed M3 alone for the added M3 shape, as it should"
