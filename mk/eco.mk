# REVISION 2 AS AN ECO
# rtl/ and tb/ stay at release 1.1. The revision's RTL and bench are patches in eco/, applied to
# copies under build/eco/, and the ECO script takes the change into release 1.1's routed top.
ECO_DIR      := $(BUILD)/eco
ECO_RTL_DIR  := $(ECO_DIR)/rtl
ECO_TB_DIR   := $(ECO_DIR)/tb
ECO_SOURCES  := $(ECO_DIR)/sources.stamp

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

$(ECO_SOURCES): eco/rtl.patch $(wildcard eco/tb.patch) $(shell find rtl tb -type f)
	rm -rf $(ECO_RTL_DIR) $(ECO_TB_DIR)
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL_DIR)
	cp -r tb $(ECO_TB_DIR)
	patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch -s < eco/rtl.patch
	if [ -f eco/tb.patch ]; then patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch -s < eco/tb.patch; fi
	touch $@
