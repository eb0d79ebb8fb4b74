# STEPPING B0 OF THE UHD PART: PATCHED COPIES
# The stepping's RTL, testbench and model are the UHD level's copies (scripts/uhd_rtl.mk) with the
# stepping's own patches applied after the UHD level's power patch: eco/occ_uhd_b0_rtl.patch, and the
# bench and model patches eco/occ_uhd_b0_bench.patch and eco/occ_uhd_b0_model.patch. The copy is written
# again when a source or a patch changes, and a patch that does not apply cleanly stops the build.
B0_COPY_DIR = build/rtl_uhd_b0
B0_OWN_PATCHES = eco/occ_uhd_b0_rtl.patch $(wildcard eco/occ_uhd_b0_bench.patch eco/occ_uhd_b0_model.patch)
B0_PATCHES = $(UHD_PATCHES) $(B0_OWN_PATCHES)
B0_DESIGN = designs/occ_uhd_b0.json

$(B0_COPY_DIR)/sources.md5: FORCE
	$(call STAMP,$(sort $(wildcard rtl/*.sv tb/*.sv tb/formal/* model/*.py)) $(B0_PATCHES))

$(B0_COPY_DIR)/patched: $(B0_COPY_DIR)/sources.md5
	@rm -rf $(B0_COPY_DIR)/rtl $(B0_COPY_DIR)/tb $(B0_COPY_DIR)/model $@
	@cp -r rtl tb model $(B0_COPY_DIR)/
	@for patch in $(B0_PATCHES); do \
	  patch -p1 -E -d $(B0_COPY_DIR) --no-backup-if-mismatch --reject-file=- --forward < $$patch > /dev/null || exit 1; \
	done
	@touch $@

.PHONY: b0-rtl
b0-rtl: $(B0_COPY_DIR)/patched
