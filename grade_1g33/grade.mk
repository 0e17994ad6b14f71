# the 1.33 GHz speed grade's RTL: the revision's RTL (build/eco/rtl, from rtl/
# and eco/) with the grade's own patches, grade_1g33/*.patch, applied in order
# to a copy in build/grade_1g33/rtl. rtl/ and eco/ stay as the released parts
# build them.

GRADE33 := build/grade_1g33
GRADE33_PATCHES = $(sort $(wildcard grade_1g33/*.patch))

.PHONY: grade-rtl
grade-rtl: $(GRADE33)/rtl/applied

$(GRADE33)/rtl.key: $(ECO)/rtl/applied FORCE
	$(call content_key,,$(ECO_RTL_FILES) $(GRADE33_PATCHES))

$(GRADE33)/rtl/applied: $(GRADE33)/rtl.key
	rm -rf $(GRADE33)/rtl && mkdir -p $(GRADE33)/rtl
	cp $(ECO_RTL_FILES) $(GRADE33)/rtl/
	for patch in $(GRADE33_PATCHES); do patch -d $(GRADE33) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@
