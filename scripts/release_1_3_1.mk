# Release 1.3.1 sources

RELEASE_1_3_1 = $(BUILD)/release_1.3.1
RELEASE_1_3_1_PATCHES = $(sort $(wildcard eco/release_1.3.1/*.patch))
RELEASE_1_3_1_COPIED = rtl tb model sim
RELEASE_1_3_1_INPUTS = $(RELEASE_1_3_1_PATCHES) $(sort $(wildcard $(addsuffix /*,$(RELEASE_1_3_1_COPIED))))

.PHONY: release-1.3.1-sources
release-1.3.1-sources: $(RELEASE_1_3_1)/src/.patched

$(RELEASE_1_3_1)/src.sha: FORCE
	$(call stamp,$(RELEASE_1_3_1_INPUTS),$(RELEASE_1_3_1_PATCHES))

# Copy release 1.3's sources and apply the patches in name order
# The copy is written beside the old one and swapped in only once every patch
# applied without fuzz, so a reject never leaves a half-patched tree behind.
$(RELEASE_1_3_1)/src/.patched: $(RELEASE_1_3_1)/src.sha
	@echo "release 1.3.1 sources: $(notdir $(RELEASE_1_3_1_PATCHES))"
	@rm -rf $(RELEASE_1_3_1)/src.new
	@mkdir -p $(RELEASE_1_3_1)/src.new
	@cp -r $(RELEASE_1_3_1_COPIED) $(RELEASE_1_3_1)/src.new/
	@for patch in $(RELEASE_1_3_1_PATCHES); do \
	  patch -d $(RELEASE_1_3_1)/src.new -p1 --no-backup-if-mismatch --fuzz=0 --forward --batch < $$patch || exit 1; \
	done
	@rm -rf $(RELEASE_1_3_1)/src
	@mv $(RELEASE_1_3_1)/src.new $(RELEASE_1_3_1)/src
	@touch $@
