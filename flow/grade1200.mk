.PHONY: grade1200-src study-1200 views-1200 layout-1200 scan-sim-1200 targets-1200 xcheck-1200

# Release 1.2: the 1.2 GHz speed grade of the 1.1 block, both levels implemented from RTL in their
# own folders (build/flx_quadrant_1200, build/flx_top_1200) by the released flow, with the grade's
# constraints and settings beside the released ones. Its RTL is release 1.1's (rtl/ with the 1.1
# patch, as make eco1-src writes it) with the grade's own patches in grade/, applied to a copy.
G12 := build/grade1200
GRADE_PATCHES := $(sort $(wildcard grade/*.rtl.patch))

$(G12)/rtl.sha256: $(ECO1)/rtl.sha256 FORCE
	$(call content_stamp,$@,$(ECO1)/rtl.sha256 $(GRADE_PATCHES),$(GRADE_PATCHES))
$(G12)/src/rtl.done: $(G12)/rtl.sha256 $(ECO1)/src/rtl.done
	rm -rf $(G12)/src/rtl
	mkdir -p $(G12)/src
	cp -r $(ECO1)/src/rtl $(G12)/src/
	for patch in $(GRADE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(G12)/src < $$patch || exit 1; done
	touch $@

PERIOD_flx_quadrant_1200 := 833
PERIOD_flx_top_1200 := 833
SRC_STAMP_flx_quadrant_1200 := $(G12)/src/rtl.done
SRC_STAMP_flx_top_1200 := $(G12)/src/rtl.done
SETTINGS_flx_quadrant_1200 := flow/settings_flx_quadrant_1200.tcl
SETTINGS_flx_top_1200 := flow/settings_flx_top_1200.tcl
SDC_COMMON_flx_quadrant_1200 := constraints/flx_quadrant.common.sdc constraints/flx_quadrant.shift.sdc
SDC_COMMON_flx_top_1200 := constraints/flx_top.common.sdc constraints/flx_top.shift.sdc
PARTITION_flx_top_1200 := build/flx_quadrant_1200
# the routed partition's slew misses that repair_design leaves are split by flow/eco_split.tcl
ECO_SPLIT_flx_quadrant_1200 := 1

BLACKBOXES_flx_top_1200 := flx_quadrant
VIEWS_flx_top_1200 := build/flx_quadrant_1200/views/flx_quadrant.lef
VIEW_STAMPS_flx_top_1200 := build/flx_quadrant_1200/views/flx_quadrant.lef
LIB_VIEWS_flx_top_1200 := $(foreach corner,ss tt ff,build/flx_quadrant_1200/views/flx_quadrant_$(corner).lib)
GDS_MACROS_flx_top_1200 := build/flx_quadrant_1200/views/flx_quadrant.lef build/flx_quadrant_1200/final.gds
PICTURE_LEFS_flx_top_1200 := build/flx_quadrant_1200/views/flx_quadrant.lef

$(eval $(call level_rules,flx_quadrant_1200,flx_quadrant,$(G12)/src/rtl))
$(eval $(call level_rules,flx_top_1200,flx_top,$(G12)/src/rtl))
$(eval $(call view_rules,flx_quadrant_1200))

grade1200-src: $(G12)/src/rtl.done $(ECO1)/src/tb.done

views-1200: $(LIB_VIEWS_flx_top_1200)

# the timing study: both levels through placement, the top on views of the placed partition
study-1200:
	$(MAKE) place LEVEL=flx_quadrant_1200
	$(MAKE) views-1200 VIEW_SOURCE=place
	$(MAKE) place LEVEL=flx_top_1200 VIEW_SOURCE=place

# both levels of the grade to GDS
layout-1200:
	$(MAKE) gds LEVEL=flx_quadrant_1200
	$(MAKE) views-1200
	$(MAKE) gds LEVEL=flx_top_1200

# the project's own checks on the grade's final layouts
scan-sim-1200: build/flx_quadrant_1200/final.odb build/flx_top_1200/final.odb
	$(PYTHON) tests/scan/scan_flush.py flx_quadrant build/flx_quadrant_1200/final.odb \
	  --build-dir build/scan/flx_quadrant_1200
	$(PYTHON) tests/scan/scan_flush.py flx_top build/flx_top_1200/final.odb build/flx_quadrant_1200/final.odb \
	  --build-dir build/scan/flx_top_1200

# clock reports and layout targets, the SLVT share among them, then the combined drop with the SRAMs at
# the grade's power, 1.13 times what sign-off takes (3.39 and 5.65 mW against 3 and 5 mW)
targets-1200:
	status=0; \
	$(MAKE) --no-print-directory -k clock-report layout-targets LEVEL=flx_quadrant_1200 \
	  TARGETS_BUILD=build/flx_quadrant_1200 || status=1; \
	$(MAKE) --no-print-directory -k clock-report layout-targets LEVEL=flx_top_1200 TARGETS_BUILD=build/flx_top_1200 \
	  PARTITION_CLOCK_REPORT=build/flx_quadrant_1200/reports/clock_report.rpt || status=1; \
	$(PYTHON) tests/targets/ir_combined.py build/signoff/flx_quadrant_1200/ir build/signoff/flx_top_1200/ir \
	  build/flx_top_1200/reports/ir_combined.rpt --scale 1.13 || status=1; \
	exit $$status

xcheck-1200: $(G12)/src/rtl.done
	RTL_DIR=$(G12)/src/rtl BUILD_DIR=build/xcheck_1200 bash tests/xcheck.sh
