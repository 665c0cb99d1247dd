# ECO 1 (counter clear at the snapshot): the release 1.0 RTL and testbench stay as they are in rtl/ and tb/,
# and the change goes in as patches under eco/eco1/ that apply to copies in build/eco1/. A copy is
# replaced only when its content changes, so that what reads it is redone only then.
ECO1_DIR     := build/eco1
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch

.PHONY: eco1-sources
eco1-sources:
	rm -rf $(ECO1_DIR)/sources.new
	mkdir -p $(ECO1_DIR)/sources.new
	cp -r rtl tb $(ECO1_DIR)/sources.new/
	for patch in $(ECO1_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO1_DIR)/sources.new < $$patch || exit 1; \
	done
	cd $(ECO1_DIR)/sources.new && find rtl tb -type f | while read file; do \
	  mkdir -p ../$$(dirname $$file); \
	  cmp -s $$file ../$$file || cp $$file ../$$file || exit 1; \
	done
	rm -rf $(ECO1_DIR)/sources.new
