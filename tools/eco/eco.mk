# Functional ECO of revision 2 on the routed top
#
# Included by the top-level Makefile after its revision 2 sources section, whose folders it uses.
# The patched RTL (make eco-src) is synthesized again as the reference for revision 2's proofs. The
# patch's own logic (eco/rev2/patch.v) is mapped onto the spares' cell types, wired into the routed top
# with every cell where it stands, and finished by the stock final report and GDS merge as the flow's
# variant rev2. Each step is redone when its inputs' content changes.
ECO_SYNTH := $(abspath $(ECO_DIR)/synth)
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_BASE_ODB ?= $(TOP_RESULTS)/6_final.odb
ECO_BASE_DEF ?= $(TOP_RESULTS)/6_final.def
TOP_REV2_OBJECTS := $(TOP_BUILD)/objects/ihp-sg13g2/swc_top/rev2
ECO_SPARE_CELLS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_2
ECO_LIB := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The patch's gates are taken within 400 um of the register that it adds, and a signal whose nearest
# pin lies over 200 um from the gates that read it is fetched through spare buffers, one beside that
# pin and one for every further 600 um.
ECO_RADIUS_UM := 400
ECO_BUFFER_UM := 200
ECO_REPEAT_UM := 600
ECO_FLOW = $(call stock_flow,swc_top,$(TOP_BUILD),$(TOP_RESULTS)) FLOW_VARIANT=rev2

# Synthesize the patched RTL from its copy, with the level's own script
$(ECO_SYNTH)/inputs.sha256: $(ECO_DIR)/design.json FORCE
	$(call content_stamp,,$(ECO_DIR)/src.sha256 tools/synth.tcl $(SLICE_VIEWS)/swc_slice_slow.lib $(SLICE_VIEWS)/swc_slice.lef)
$(ECO_SYNTH)/swc_top.v: $(ECO_SYNTH)/inputs.sha256
	mkdir -p $(@D)
	cd $(ECO_SRC) && $(SYNTH_ENV) SLICE_VIEW_DIR=$(SLICE_VIEWS) gatesyn --run-record $(@D)/swc_top.run.json \
		$(CURDIR)/tools/synth.tcl swc_top $(@D) > $(@D)/swc_top.log 2>&1 || { rm -f $@; tail -40 $(@D)/swc_top.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(@D)/swc_top.log
eco-synth-top: $(ECO_SYNTH)/swc_top.v

# Map the patch onto the spares' cell types alone, and list its cells
$(ECO_PATCH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_SPARE_CELLS),eco/rev2/patch.v scripts/eco_patch_cells.py $(ECO_LIB))
$(ECO_PATCH_DIR)/cells.tsv: $(ECO_PATCH_DIR)/inputs.sha256
	dont_use=$$(sed -n 's/^ *cell *( *"\{0,1\}\(sg13g2_[a-z0-9_]*\).*/\1/p' $(ECO_LIB) | sort -u | \
		grep -v -x -F "$$(printf '%s\n' $(ECO_SPARE_CELLS))" | sed 's/^/--dont-use /'); \
	gatesyn --top swc_rev2_patch --lib $(ECO_LIB) $$dont_use --same-polarity \
		-o $(@D)/patch.v eco/rev2/patch.v > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	python3 -B scripts/eco_patch_cells.py $(@D)/patch.v --output $@ --allowed "$(ECO_SPARE_CELLS)"

# Wire the spares into the routed base, then the stock final report and the comparison with the base
$(ECO_DIR)/eco_inputs.sha256: FORCE
	$(call content_stamp,$(ECO_RADIUS_UM) $(ECO_BUFFER_UM) $(ECO_REPEAT_UM),$(ECO_BASE_ODB) $(ECO_PATCH_DIR)/cells.tsv eco/rev2/connections.tsv tools/eco/func_eco.tcl \
		scripts/eco_compare.py flow/scripts/read_corner.tcl flow/scripts/lef_via_resistance.tcl flow/scripts/top_fastroute.tcl)
$(ECO_DIR)/eco.stamp: $(ECO_PATCH_DIR)/cells.tsv $(ECO_DIR)/eco_inputs.sha256
	mkdir -p $(TOP_REV2_RESULTS)
	rm -f $(TOP_REV2_RESULTS)/6_*
	PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) SLICE_VIEW_DIR=$(SLICE_VIEWS) MIN_ROUTING_LAYER=Metal2 \
		MAX_ROUTING_LAYER=TopMetal1 ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_PATCH_CELLS=$(ECO_PATCH_DIR)/cells.tsv \
		ECO_CONNECTIONS=eco/rev2/connections.tsv ECO_OUT_ODB=$(TOP_REV2_RESULTS)/6_1_fill.odb \
		ECO_REPORT=$(ECO_DIR)/eco_report.tsv ECO_RADIUS_UM=$(ECO_RADIUS_UM) ECO_BUFFER_UM=$(ECO_BUFFER_UM) \
		ECO_REPEAT_UM=$(ECO_REPEAT_UM) $(ROUTER) -threads 8 -exit tools/eco/func_eco.tcl > $(ECO_DIR)/eco.log 2>&1 || \
		{ grep -E '^func_eco|Error' $(ECO_DIR)/eco.log; exit 1; }
	grep -E '^func_eco' $(ECO_DIR)/eco.log
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc $(TOP_REV2_RESULTS)/
	$(ECO_FLOW) do-6_report
	python3 -B scripts/eco_compare.py $(ECO_BASE_DEF) $(TOP_REV2_RESULTS)/6_final.def --metal-only $(ECO_DIR)/eco_report.tsv \
		> $(ECO_DIR)/compare.txt; status=$$?; tail -3 $(ECO_DIR)/compare.txt; exit $$status
	touch $@

# Merge revision 2's GDS
$(TOP_BUILD)/merge_rev2_inputs.sha256: FORCE
	$(call folder_stamp,$(TOP_REV2_RESULTS) $(TOP_REV2_OBJECTS),$(MERGE_LEFS) \
		$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SLICE_VIEWS)/swc_slice.lef $(SLICE_BUILD)/final/swc_slice.gds)
$(TOP_REV2_RESULTS)/6_final.gds: $(ECO_DIR)/eco.stamp $(TOP_BUILD)/merge_rev2_inputs.sha256
	rm -f $(TOP_REV2_OBJECTS)/klayout.lyt
	$(ECO_FLOW) do-gds
	python3 scripts/gds_dates.py $@

.PHONY: eco-top eco-synth-top
eco-top: $(TOP_REV2_RESULTS)/6_final.gds $(ECO_SYNTH)/swc_top.v
