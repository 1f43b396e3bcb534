# SOURCES OF THE SIX-BANK DERIVATIVE (release 1.5)
# Release 1.4's patched RTL, bench, reference model and issue-stage model
# (make core0-sources, which applies release 1.1's patches first) are copied
# to B6_SOURCES, and the patches of this folder applied there in name order:
# banks.patch sets BANKS = 6 in the package, and any timing patch after it
# names the report that asks for it. No earlier release's sources change.
B6_SOURCES := build/b6
B6_PATCHES := $(sort $(wildcard b6/*.patch))

$(B6_SOURCES)/patched.sha: FORCE | $(CORE0_SOURCES)/patched
	$(call stamp,$(B6_PATCHES) $(CORE0_SOURCES)/rtl/*.sv $(CORE0_SOURCES)/tb/*.sv $(CORE0_SOURCES)/model/issue_stage.m,)

$(B6_SOURCES)/patched: $(B6_SOURCES)/patched.sha
	rm -rf $(B6_SOURCES)/rtl $(B6_SOURCES)/tb $(B6_SOURCES)/model
	mkdir -p $(B6_SOURCES)
	cp -r $(CORE0_SOURCES)/rtl $(CORE0_SOURCES)/tb $(CORE0_SOURCES)/model $(B6_SOURCES)/
	for patch in $(B6_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(B6_SOURCES) < $$patch || exit 1; \
	done
	touch $@

b6-sources: core0-sources
	$(MAKE) --no-print-directory $(B6_SOURCES)/patched

.PHONY: b6-sources
