# Metal change of a release on the finished layouts

METAL_RELEASE ?= release_1.3.1
pipe_METAL_LIST = eco/$(METAL_RELEASE)/voq_pipe.metal
top_METAL_LIST = eco/$(METAL_RELEASE)/voq_engine.metal
METAL_SOURCES = flow/metal_change.tcl flow/spare_mix.tcl $(SHARED_FLOW) $(LAYOUT_HOOKS) tools/tools.mk

# metal_env LEVEL: the stage's session on the level's finished layout
metal_env = LEVEL=$(1) TOP=$($(1)_TOP) SDC=$($(1)_LAYOUT_SDC) DONT_USE="$(DONT_USE)" KIT=$(KIT) TREE_BUILT=1

# Partition: the list is in the stamp, so that a new list or script runs
# this stage alone
$(BUILD)/pipe/metal/metal.sha: $(BUILD)/pipe/12_eco.sha FORCE
	$(call stamp,$(METAL_SOURCES) $(filter-out $(GENERATED),$(wildcard flow/pipe/*)) $(pipe_METAL_LIST) $(BUILD)/pipe/12_eco.sha,$(pipe_LIBS) $(pipe_FAST_LIBS) $(DONT_USE))

$(BUILD)/pipe/metal/metal.odb: $(BUILD)/pipe/metal/metal.sha | $(BUILD)/pipe/12_eco.odb
	@echo "metal change of voq_pipe from $(pipe_METAL_LIST)"
	@mkdir -p $(@D)/reports
	@$(call metal_env,pipe) BUILD_DIR=$(@D) IN=$(BUILD)/pipe/12_eco.odb OUT=$@ METAL_CHANGES=$(pipe_METAL_LIST) \
	  LIBS="$(pipe_LIBS)" FAST_LIBS="$(pipe_FAST_LIBS)" LEFS="$(pipe_LEFS)" \
	  $(call run_layout,flow/metal_change.tcl,$(@D)/metal.log)
	@cat $(@D)/reports/metal_change.txt

# Views of the changed partition, one corner a session. The top takes them
# only where they differ from the finished layout's, which views.txt tells.
PIPE_METAL_VIEWS = $(BUILD)/pipe/metal/views/voq_pipe.lef $(foreach corner,SS TT FF,$(BUILD)/pipe/metal/views/voq_pipe_$(corner).lib)

$(BUILD)/pipe/metal/views/voq_pipe_%.lib: $(BUILD)/pipe/metal/metal.odb flow/views.tcl flow/pin_wires.tcl flow/pipe/voq_pipe_views.sdc $(LAYOUT_HOOKS)
	@mkdir -p $(@D)
	@echo "timing view of the changed voq_pipe at $*"
	@LEVEL=pipe TOP=voq_pipe SDC=flow/pipe/voq_pipe_views.sdc BUILD_DIR=$(BUILD)/pipe/metal CORNER=$* TREE_BUILT=1 \
	  IN=$< OUT=$@ $(if $(filter SS,$*),LEF=$(BUILD)/pipe/metal/views/voq_pipe.lef) \
	  LIBS="$(LIBS_$*)" LEFS="$(LEFS)" DONT_USE="$(DONT_USE)" KIT=$(KIT) \
	  $(call run_layout,flow/views.tcl,$(BUILD)/pipe/metal/views/voq_pipe_$*.log)

$(BUILD)/pipe/metal/views/voq_pipe.lef: $(BUILD)/pipe/metal/views/voq_pipe_SS.lib

$(BUILD)/pipe/metal/views.txt: $(PIPE_METAL_VIEWS) $(PIPE_VIEWS)
	@changed=""; \
	for view in $(notdir $(PIPE_METAL_VIEWS)); do \
	  cmp -s $(BUILD)/pipe/metal/views/$$view $(BUILD)/pipe/views/$$view || changed="$$changed $$view"; \
	done; \
	if [ -n "$$changed" ]; then echo "changed$$changed" > $@; else echo "same" > $@; fi
	@echo "views of the changed voq_pipe against the finished layout's: $$(cat $@)"

# metal_views_of KIND: the partition views that the top's change takes, by views.txt
metal_views_of = $$(if grep -q '^same' $(BUILD)/pipe/metal/views.txt; then echo $(1); else echo $(2); fi)

# Top, timed with the partition views that stand for the changed partition
$(BUILD)/top/metal/metal.sha: $(BUILD)/top/12_eco.sha $(BUILD)/pipe/metal/views.txt FORCE
	$(call stamp,$(METAL_SOURCES) $(filter-out $(GENERATED),$(wildcard flow/top/*)) $(top_METAL_LIST) $(BUILD)/top/12_eco.sha \
	  $(BUILD)/pipe/metal/views.txt $(if $(shell grep -s '^changed' $(BUILD)/pipe/metal/views.txt),$(PIPE_METAL_VIEWS)),$(top_LIBS) $(top_FAST_LIBS) $(DONT_USE))

$(BUILD)/top/metal/metal.odb: $(BUILD)/top/metal/metal.sha | $(BUILD)/top/12_eco.odb
	@echo "metal change of voq_engine from $(top_METAL_LIST)"
	@mkdir -p $(@D)/reports
	@$(call metal_env,top) BUILD_DIR=$(@D) IN=$(BUILD)/top/12_eco.odb OUT=$@ METAL_CHANGES=$(top_METAL_LIST) \
	  LIBS="$(call metal_views_of,$(top_LIBS),$(LIBS_SS) $(BUILD)/pipe/metal/views/voq_pipe_SS.lib)" \
	  FAST_LIBS="$(call metal_views_of,$(top_FAST_LIBS),$(LIBS_FF) $(BUILD)/pipe/metal/views/voq_pipe_FF.lib)" \
	  LEFS="$(call metal_views_of,$(top_LEFS),$(LEFS) $(BUILD)/pipe/metal/views/voq_pipe.lef)" \
	  $(call run_layout,flow/metal_change.tcl,$(@D)/metal.log)
	@cat $(@D)/reports/metal_change.txt

# DEF and GDS of each level; the top's GDS takes the changed partition's
.PRECIOUS: $(BUILD)/%/metal/final.def
$(BUILD)/%/metal/final.def: $(BUILD)/%/metal/metal.odb
	@cp $(BUILD)/$*/metal/metal.def $@

pipe_METAL_GDS = $(CELL_GDS)
top_METAL_GDS = $(CELL_GDS) $(BUILD)/pipe/metal/final.gds

$(BUILD)/%/metal/final.gds: $(BUILD)/%/metal/final.def flow/gds_merge.py
	@echo "GDS of the changed $*"
	@$(KLAYOUT) -zz -r flow/gds_merge.py -rd tech=$(KIT)/KLayout/asap7.lyt -rd def_file=$< -rd out=$@ \
	  -rd lefs="$(abspath $(filter %.lef,$($*_LEFS)))" -rd gds="$($*_METAL_GDS)" -rd allow_empty='$(EMPTY_CELLS)' \
	  > $(BUILD)/$*/metal/gds.log 2>&1 || { tail -5 $(BUILD)/$*/metal/gds.log; exit 1; }
	@tail -1 $(BUILD)/$*/metal/gds.log

$(BUILD)/top/metal/final.gds: $(BUILD)/pipe/metal/final.gds

.PHONY: pipe-metal top-metal
pipe-metal: $(BUILD)/pipe/metal/final.gds $(BUILD)/pipe/metal/views.txt
top-metal: pipe-metal $(BUILD)/top/metal/final.gds

# The stage on a list that sizes a spare to its LVT twin, on one that moves
# a cell, on one that names a missing register bit and on one that puts two
# spares in the worst setup path: each must stop it, and leave no database.
METAL_FAILS_DIR ?= $(BUILD)/pipe/metal_fails
metal_fails_run = $(call metal_env,pipe) BUILD_DIR=$(METAL_FAILS_DIR) IN=$(BUILD)/pipe/12_eco.odb \
  OUT=$(METAL_FAILS_DIR)/metal.odb METAL_CHANGES=$(1) LIBS="$(pipe_LIBS)" FAST_LIBS="$(pipe_FAST_LIBS)" LEFS="$(pipe_LEFS)" \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(layout_session) -log $(METAL_FAILS_DIR)/$(2).log flow/metal_change.tcl > /dev/null 2>&1

.PHONY: metal-change-fails
metal-change-fails: $(BUILD)/pipe/12_eco.odb
	@mkdir -p $(METAL_FAILS_DIR)/reports
	@for case in metal_resized metal_moved metal_missing_net metal_late_path; do \
	  echo "metal change stage on tests/cases/$$case.metal"; \
	  rm -f $(METAL_FAILS_DIR)/metal.*; \
	  if $(call metal_fails_run,tests/cases/$$case.metal,$$case); then \
	    echo "the stage passed tests/cases/$$case.metal"; exit 1; fi; \
	  grep -E "^Error" $(METAL_FAILS_DIR)/$$case.log || { echo "no error in $(METAL_FAILS_DIR)/$$case.log"; exit 1; }; \
	  if ls $(METAL_FAILS_DIR)/metal.* > /dev/null 2>&1; then echo "the stage left $$(ls $(METAL_FAILS_DIR)/metal.*)"; exit 1; fi; \
	done
	@grep -q "spare_00_nand2x1_0 resized from NAND2x1_ASAP7_75t_R to NAND2x1_ASAP7_75t_L" $(METAL_FAILS_DIR)/metal_resized.log
	@grep -q "spare_00_nor2x1_0 moved by" $(METAL_FAILS_DIR)/metal_moved.log
	@grep -q "no net on u_state.depth_before_e5\[24\]/D: no cell u_state.depth_before_e5\[24\]" $(METAL_FAILS_DIR)/metal_missing_net.log
	@grep -q "setup slack through late is" $(METAL_FAILS_DIR)/metal_late_path.log
	@echo "the stage stopped on all four and left no database, as it should"

# Layouts of the change, in the folders that the sign-off and the own checks
# read. Each level's folder holds a copy of the base's stages, with the
# changed layout as the finished stage and the changed partition's views, so
# that every check reads the change where it reads the base. The checks run
# there with every stage and view kept as it stands (make -o), so that no
# stage of the base is rebuilt from them.
CHANGE_BUILD = $(BUILD)/$(METAL_RELEASE)
CHANGE_STAGES = 1_synth $(foreach stage,$(STAGES),$($(stage)_NUMBER)_$(stage)) 12_eco
CHANGE_KEPT = $(foreach level,pipe top,$(foreach stage,$(CHANGE_STAGES),$(CHANGE_BUILD)/$(level)/$(stage).sha \
  $(CHANGE_BUILD)/$(level)/$(stage).odb) $(CHANGE_BUILD)/$(level)/1_synth.v $(CHANGE_BUILD)/$(level)/final.def \
  $(CHANGE_BUILD)/$(level)/final.gds) $(foreach view,$(notdir $(PIPE_VIEWS)),$(CHANGE_BUILD)/pipe/views/$(view))

# change_level LEVEL: copy the base's stages and put the change in as the finished stage
define change_level
	@rm -rf $(CHANGE_BUILD)/$(1)
	@mkdir -p $(CHANGE_BUILD)/$(1)
	@cp -a $(BUILD)/$(1)/[0-9]*_*.* $(BUILD)/$(1)/reports $(CHANGE_BUILD)/$(1)/
	@rm -f $(CHANGE_BUILD)/$(1)/12_eco.odb $(CHANGE_BUILD)/$(1)/12_eco.def $(CHANGE_BUILD)/$(1)/12_eco.v \
	  $(CHANGE_BUILD)/$(1)/12_eco_logic.v $(CHANGE_BUILD)/$(1)/12_eco.spef
	@for part in .odb .def .v _logic.v .spef; do cp -a $(BUILD)/$(1)/metal/metal$$part $(CHANGE_BUILD)/$(1)/12_eco$$part; done
	@cp -a $(BUILD)/$(1)/metal/final.def $(BUILD)/$(1)/metal/final.gds $(CHANGE_BUILD)/$(1)/
endef

.PHONY: metal-layouts
metal-layouts: top-metal
	$(call change_level,pipe)
	@mkdir -p $(CHANGE_BUILD)/pipe/views
	@cp -a $(PIPE_METAL_VIEWS) $(CHANGE_BUILD)/pipe/views/
	$(call change_level,top)
	@echo "layouts of $(METAL_RELEASE) in $(CHANGE_BUILD)/pipe and $(CHANGE_BUILD)/top"

# change_make TARGETS: make targets on the change's layouts
change_make = $(MAKE) --no-print-directory BUILD=$(CHANGE_BUILD) SIGNOFF_RESULTS=$(CHANGE_SIGNOFF) \
  RESET_REPLACEMENTS="$(CHANGE_RTL_PATCHED)" SPARE_BOUND=report $(addprefix -o ,$(CHANGE_KEPT)) $(1)

# The RTL files that the change's patch touches, in the patched copy
CHANGE_RTL_PATCHED = $(patsubst b/%,$(CHANGE_BUILD)/src/%,$(shell sed -n 's/^+++ \(b\/rtl\/[^[:space:]]*\).*/\1/p' eco/$(METAL_RELEASE)/rtl.patch))

# Synthesis of the change's RTL, the reference of the equivalence check. The
# top's takes the changed partition's views.
CHANGE_SYNTH = $(CHANGE_BUILD)/synth
CHANGE_RTL = $(addprefix $(CHANGE_BUILD)/src/,$(RTL_FILES))

.PHONY: metal-synth
metal-synth: release-1.3.1-sources pipe-metal
	@$(MAKE) --no-print-directory BUILD=$(CHANGE_SYNTH) pipe_RTL="$(CHANGE_RTL)" top_RTL="$(CHANGE_RTL)" \
	  top_VIEWS="$(PIPE_METAL_VIEWS)" top_LIBS="$(LIBS_SS) $(BUILD)/pipe/metal/views/voq_pipe_SS.lib" \
	  top_LEFS="$(LEFS) $(BUILD)/pipe/metal/views/voq_pipe.lef" \
	  $(CHANGE_SYNTH)/pipe/1_synth.v $(CHANGE_SYNTH)/top/1_synth.v

# Whole sign-off of the change: both levels' layouts of the change, the
# sign-off command on each in its own configuration, the project's own checks
# on the changed layouts and the mask list
CHANGE_SIGNOFF = $(CHANGE_BUILD)/signoff
pipe_CHANGE_CONFIG = signoff/voq_pipe_1_3_1.toml
top_CHANGE_CONFIG = signoff/voq_engine_1_3_1.toml

.PHONY: metal-signoff metal-checks metal-handoff
metal-signoff: pipe-gds top-gds top-bumps metal-layouts metal-synth
	@failed=""; \
	$(SIGNOFF) run $(pipe_CHANGE_CONFIG) --out $(CHANGE_SIGNOFF)/$(pipe_TOP) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed $(pipe_TOP)"; \
	$(SIGNOFF) run $(top_CHANGE_CONFIG) --out $(CHANGE_SIGNOFF)/$(top_TOP) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed $(top_TOP)"; \
	$(MAKE) --no-print-directory metal-checks || failed="$$failed own checks"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every level of the change and every own check ran without a failure"

# The project's own checks on the changed layouts, and the mask list
METAL_CHECKS ?= $(OWN_CHECKS)
metal-checks: metal-layouts
	@failed=""; \
	for check in $(METAL_CHECKS); do \
	  echo "== $$check"; \
	  $(call change_make,$$check) || failed="$$failed $$check"; \
	done; \
	echo "== mask-list"; \
	$(MAKE) --no-print-directory mask-list || failed="$$failed mask-list"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Hand-off views of the change, from its layouts and its sign-off runs
metal-handoff: metal-layouts
	@$(call change_make,handoff HANDOFF_STAGE="metal change of $(METAL_RELEASE) (flow/metal_change.tcl)")
