# REVISION 3 AS A METAL-ONLY ECO
# Revision 3 is a patch on revision 2: eco/rev3/ holds its RTL and bench patches, applied to
# copies of revision 2's sources under build/rev3/.
REV3_DIR     := $(BUILD)/rev3
REV3_RTL_DIR := $(REV3_DIR)/rtl
REV3_TB_DIR  := $(REV3_DIR)/tb
REV3_SOURCES := $(REV3_DIR)/sources.stamp

.PHONY: rev3-sources
rev3-sources: $(REV3_SOURCES)

# mk/top_eco.mk is read after this file, so its ECO_SOURCES is still empty here.
$(REV3_SOURCES): $(BUILD)/eco/sources.stamp eco/rev3/rtl.patch $(wildcard eco/rev3/tb.patch)
	rm -rf $(REV3_RTL_DIR) $(REV3_TB_DIR)
	mkdir -p $(REV3_DIR)
	cp -r $(ECO_RTL_DIR) $(REV3_RTL_DIR)
	cp -r $(ECO_TB_DIR) $(REV3_TB_DIR)
	patch -d $(REV3_DIR) -p1 --no-backup-if-mismatch -s < eco/rev3/rtl.patch
	if [ -f eco/rev3/tb.patch ]; then patch -d $(REV3_DIR) -p1 --no-backup-if-mismatch -s < eco/rev3/tb.patch; fi
	touch $@
