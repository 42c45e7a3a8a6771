# Release 1.1: functional ECO on the routed database of release 1.0
# The RTL and testbench of release 1.0 stay as they are. The patches in eco/
# are applied to copies under $(ECO_DIR), which are synthesized into a folder
# of their own, so that the base build is never touched.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco-sources eco-synth

# patched copies
# A copy is rewritten only when its content changes, so that the synthesis
# and the ECO stage behind it are not redone for a new date alone.
$(ECO_SRC)/stamp: $(ECO_PATCHES) $(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.v)
	rm -rf $(ECO_SRC)/next
	mkdir -p $(ECO_SRC)/next
	cp -r rtl tb $(ECO_SRC)/next/
	for patch in $(ECO_PATCHES); do \
		patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC)/next < $$patch || exit 1; \
	done
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_SRC)/next/rtl/files.f > $(ECO_SRC)/next/rtl/files.f.new
	mv $(ECO_SRC)/next/rtl/files.f.new $(ECO_SRC)/next/rtl/files.f
	cd $(ECO_SRC)/next && find rtl tb -type f | while read file; do \
		mkdir -p ../$$(dirname $$file); \
		cmp -s $$file ../$$file || cp $$file ../$$file; \
	done
	rm -rf $(ECO_SRC)/next
	touch $@

eco-sources: $(ECO_SRC)/stamp

# synthesis of the patched copy, with the script and settings of release 1.0
# (the inner make builds the same file by the synthesis rule)
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/stamp tools/synth.tcl constraints/func.sdc
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_LIST=$(ECO_SRC)/rtl/files.f
endif

eco-synth: $(ECO_SYNTH_NETLIST)
