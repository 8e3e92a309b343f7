.PHONY: eco1 eco1-src eco1-synth eco1-patch eco1-bench eco1-xcheck eco1-counter eco1-frozen

# Release 1.1 changes the released top by a functional ECO. The patches apply to copies of rtl/
# and tb/, the copy is synthesized with the released script, and the changed cones go into 1.0's
# final database of the top; the partition is not touched.
ECO1 := build/flx_top_eco1
ECO1_ENV := LEVEL=flx_top BUILD_DIR=$(ECO1) SDC_FILE=$(flx_top_SDC)

$(ECO1)/rtl.sha256: FORCE
	$(call content_stamp,$@,$(sort $(wildcard rtl/*.sv)) eco/flx_top_eco1.rtl.patch,)
$(ECO1)/src/rtl.done: $(ECO1)/rtl.sha256
	rm -rf $(ECO1)/src/rtl
	mkdir -p $(ECO1)/src
	cp -r rtl $(ECO1)/src/
	patch -p1 --no-backup-if-mismatch -d $(ECO1)/src < eco/flx_top_eco1.rtl.patch
	touch $@

$(ECO1)/tb.sha256: FORCE
	$(call content_stamp,$@,$(sort $(wildcard tb/*.sv tb/models/*.sv)) eco/flx_top_eco1.tb.patch,)
$(ECO1)/src/tb.done: $(ECO1)/tb.sha256
	rm -rf $(ECO1)/src/tb
	mkdir -p $(ECO1)/src
	cp -r tb $(ECO1)/src/
	patch -p1 --no-backup-if-mismatch -d $(ECO1)/src < eco/flx_top_eco1.tb.patch
	touch $@

$(ECO1)/synth.sha256: $(ECO1)/rtl.sha256 $(KIT_DIR)/kit.sha256 FORCE
	$(call content_stamp,$@,$(ECO1)/rtl.sha256 $(KIT_DIR)/kit.sha256 flow/synth.tcl flow/abc_delay.script \
	  flow/rtl_files.py,$(CLOCK_PERIOD) $(BLACKBOXES_flx_top))
$(ECO1)/1_synth.v: $(ECO1)/synth.sha256 | $(ECO1)/src/rtl.done kit
	mkdir -p $(ECO1)/logs
	$(ECO1_ENV) RTL_FILES="$$($(PYTHON) flow/rtl_files.py flx_top $(ECO1)/src/rtl)" \
	  BLACKBOXES="$(BLACKBOXES_flx_top)" ABC_SCRIPT=flow/abc_delay.script \
	  $(YOSYS) -c flow/synth.tcl > $(ECO1)/logs/1_synth.log 2>&1 || { tail -20 $(ECO1)/logs/1_synth.log; exit 1; }

# the netlist edits, from the released and the patched synthesis against the routed top
$(ECO1)/patch.sha256: $(ECO1)/synth.sha256 build/flx_top/final.sha256 FORCE
	$(call content_stamp,$@,$(ECO1)/synth.sha256 build/flx_top/final.sha256 flow/eco_cones.py \
	  tests/scan/liberty.py,)
$(ECO1)/patch.tcl: $(ECO1)/patch.sha256 | $(ECO1)/1_synth.v build/flx_top/final.odb
	$(PYTHON) flow/eco_cones.py build/flx_top/1_synth.v $(ECO1)/1_synth.v build/flx_top/final.v \
	  $(ECO1)/patch.tcl.tmp $(ECO1)/patch.json $(PLATFORM_DIR)
	mv $(ECO1)/patch.tcl.tmp $@

$(ECO1)/eco.sha256: $(ECO1)/patch.sha256 FORCE
	$(call content_stamp,$@,$(ECO1)/patch.sha256 flow/eco1_flx_top.tcl flow/common.tcl flow/corners.tcl \
	  flow/settings_flx_top.tcl flow/layout_flx_top.tcl $(LIB_VIEWS_flx_top) $(VIEWS_flx_top),$(THREADS))
$(ECO1)/9_eco.odb: $(ECO1)/eco.sha256 | $(ECO1)/patch.tcl
	$(ECO1_ENV) START_DB=build/flx_top/final.odb PATCH_TCL=$(ECO1)/patch.tcl \
	  $(OR_RUN) flow/eco1_flx_top.tcl > $(ECO1)/logs/9_eco.log 2>&1 || { tail -20 $(ECO1)/logs/9_eco.log; exit 1; }

# fill, netlist, extraction and GDS by the released final stage and GDS script
$(ECO1)/final.sha256: $(ECO1)/eco.sha256 FORCE
	$(call content_stamp,$@,$(ECO1)/eco.sha256 flow/final.tcl,$(THREADS))
$(ECO1)/final.odb: $(ECO1)/final.sha256 | $(ECO1)/9_eco.odb
	$(ECO1_ENV) $(OR_RUN) flow/final.tcl > $(ECO1)/logs/10_final.log 2>&1 || { tail -20 $(ECO1)/logs/10_final.log; exit 1; }

$(ECO1)/gds.sha256: $(ECO1)/final.sha256 FORCE | $(GDS_MACROS_flx_top)
	$(call content_stamp,$@,$(ECO1)/final.sha256 flow/gds.py $(GDS_MACROS_flx_top),)
$(ECO1)/final.gds: $(ECO1)/gds.sha256 | $(ECO1)/final.odb
	$(PYTHON_EXE) flow/gds.py $(ECO1)/final.def $(ECO1)/final.tmp.gds flx_top $(GDS_MACROS_flx_top) \
	  > $(ECO1)/logs/11_gds.log 2>&1 || { tail -20 $(ECO1)/logs/11_gds.log; exit 1; }
	mv $(ECO1)/final.tmp.gds $@

$(ECO1)/routed.png: $(ECO1)/final.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(ECO1)/final.def $@ $(PICTURE_LEFS_flx_top)

eco1-src: $(ECO1)/src/rtl.done $(ECO1)/src/tb.done
eco1-synth: $(ECO1)/1_synth.v
eco1-patch: $(ECO1)/patch.tcl
eco1: $(ECO1)/final.gds $(ECO1)/routed.png $(ECO1)/src/tb.done

# the patched bench and four-state check, on the patched copy
eco1-bench: eco1-src
	RTL_DIR=$(ECO1)/src/rtl TB_DIR=$(ECO1)/src/tb BENCH_BUILD=build/bench_eco1 bash tests/bench.sh

eco1-xcheck: $(ECO1)/src/rtl.done
	RTL_DIR=$(ECO1)/src/rtl BUILD_DIR=build/xcheck_eco1 bash tests/xcheck.sh

# the counter's unit testbench: a clear against a release in one cycle, the wrap, the release pulse
eco1-counter: $(ECO1)/src/rtl.done
	RTL_DIR=$(ECO1)/src/rtl BUILD_DIR=build/eco1_counter bash tests/eco1/run.sh

# the frozen comparison's exceptions, from the cells that the ECO sweeps
eco1-frozen: $(ECO1)/9_eco.odb
	$(PYTHON) flow/eco1_frozen.py $(ECO1)/reports/eco1_swept.txt signoff/flx_top_eco1.frozen.toml
