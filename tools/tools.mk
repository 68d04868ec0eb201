# Synthesis and layout targets
#
# Include from the top-level Makefile; every path counts from the repository root.

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_BUILD ?= build/flow
SYNTH_THREADS ?= 8
RTL_FILES := $(wildcard rtl/*.v)
SYNTH_ENV := PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) SYNTH_THREADS=$(SYNTH_THREADS)
SLICE_BUILD := $(abspath $(FLOW_BUILD)/swc_slice)
TOP_BUILD := $(abspath $(FLOW_BUILD)/swc_top)
SLICE_RESULTS := $(SLICE_BUILD)/results/ihp-sg13g2/swc_slice/base
TOP_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/swc_top/base
TOP_REV2_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/swc_top/rev2
SLICE_VIEWS := $(SLICE_BUILD)/views
ROUTER := /usr/local/bin/laypnr

# Run the stock flow on one level, with the synthesized netlist taken as it stands
# The -o words keep make from redoing synthesis, whose inputs the stock rules can't see.
define stock_flow
$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(2) \
	OPENROAD_EXE=$(ROUTER) $(ROUTER_VARS_$(1)) -o $(3)/1_2_yosys.v -o $(3)/1_2_yosys.sdc
endef

# Settings that only this router takes
# The slice's detailed routing mends antennas with metal bridges alone, since the router's own cure
# would put diodes on input nets. The top's routed timing repair is a hook of this folder. The tree
# builder's bounds on skew, on both levels and the top's SRAM tree, are its own options.
HOOKS := $(abspath tools/hooks)
ROUTER_VARS_swc_slice := DETAILED_ROUTE_ARGS='-bridge_antennas -verbose 1 -drc_report_iter_step 5' \
	CTS_ROUTER_ARGS='-max_skew 0.2'
ROUTER_VARS_swc_top := POST_DETAIL_ROUTE_TCL=$(HOOKS)/top_post_route.tcl CTS_ROUTER_ARGS='-max_skew 0.25' \
	SRAM_CTS_ROUTER_ARGS='-max_skew 0.03'

# Write a checksum list of some files, replaced only when their content changes
# Stages then start again after a real change, and not after a checkout or a touched file. Paths are
# written from the checkout's root, so a clone elsewhere keeps the stages that it built.
define content_stamp
	mkdir -p $(@D)
	{ sha256sum $(2); echo '$(1)'; } | sed 's|$(CURDIR)/||g' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The GDS merge reads its LEFs by paths relative to its own folders, so their full paths are kept
define folder_stamp
	mkdir -p $(@D)
	{ sha256sum $(2); echo '$(1)'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
FORCE:
.PHONY: FORCE

.PHONY: synth-slice synth-top place-slice place-top route-slice views-slice check-slice check-top \
	floorplan-check-slice floorplan-check-top ci-flow counts-slice counts-top timing-slice timing-top \
	timing-routed-slice scan-check-slice scan-check-routed-slice diode-check-slice outline-check-slice final-slice \
	placed-def-slice placed-def-top

# Slice synthesis
$(SLICE_BUILD)/synth/inputs.sha256: FORCE
	$(call content_stamp,,$(RTL_FILES) constraints/swc_slice.sdc tools/synth.tcl)
$(SLICE_BUILD)/synth/swc_slice.v: $(SLICE_BUILD)/synth/inputs.sha256
	mkdir -p $(@D)
	$(SYNTH_ENV) gatesyn --run-record $(@D)/swc_slice.run.json tools/synth.tcl swc_slice $(@D) \
		> $(@D)/swc_slice.log 2>&1 || { rm -f $@; tail -40 $(@D)/swc_slice.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(@D)/swc_slice.log
synth-slice: $(SLICE_BUILD)/synth/swc_slice.v

# Top synthesis, with the slices as hardened blocks from their slow view
$(TOP_BUILD)/synth/inputs.sha256: $(SLICE_VIEWS)/swc_slice_slow.lib $(SLICE_VIEWS)/swc_slice.lef FORCE
	$(call content_stamp,,$(RTL_FILES) constraints/swc_top.sdc tools/synth.tcl $(SLICE_VIEWS)/swc_slice_slow.lib \
		$(SLICE_VIEWS)/swc_slice.lef)
$(TOP_BUILD)/synth/swc_top.v: $(TOP_BUILD)/synth/inputs.sha256
	mkdir -p $(@D)
	$(SYNTH_ENV) SLICE_VIEW_DIR=$(SLICE_VIEWS) gatesyn --run-record $(@D)/swc_top.run.json \
		tools/synth.tcl swc_top $(@D) > $(@D)/swc_top.log 2>&1 || { rm -f $@; tail -40 $(@D)/swc_top.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(@D)/swc_top.log
synth-top: $(TOP_BUILD)/synth/swc_top.v

# Cell counts by unit, from a synthesis that keeps each module apart, buffers and ties left out
counts-slice:
	mkdir -p $(SLICE_BUILD)/units
	$(SYNTH_ENV) gatesyn tools/synth.tcl swc_slice $(SLICE_BUILD)/units units > $(SLICE_BUILD)/units/swc_slice.log 2>&1
	python3 tools/unit_counts.py $(SLICE_BUILD)/units/swc_slice.units.txt
counts-top: $(SLICE_VIEWS)/swc_slice_slow.lib
	mkdir -p $(TOP_BUILD)/units
	$(SYNTH_ENV) SLICE_VIEW_DIR=$(SLICE_VIEWS) gatesyn tools/synth.tcl swc_top $(TOP_BUILD)/units units \
		> $(TOP_BUILD)/units/swc_top.log 2>&1
	python3 tools/unit_counts.py $(TOP_BUILD)/units/swc_top.units.txt

# Hand the netlist and constraints to the stock flow as its synthesis results
# A new netlist or a changed layout script drops every saved stage, because -o hides the netlist's age
# from the stock rules. To restart from one stage by hand, run its do- target of the stock flow.
SLICE_LAYOUT_INPUTS := $(wildcard flow/swc_slice/*) $(filter-out flow/scripts/top_%,$(wildcard flow/scripts/*))
TOP_LAYOUT_INPUTS := $(wildcard flow/swc_top/* flow/scripts/* tools/hooks/top_*)
# The top's repairs and its timing ECO read from revision 2's connection list only which registers it
# rewires, by role: data for a register whose data input it changes, read for one whose output it loads.
# Those lists, not the whole file, are their inputs.
REV2_ROLES := $(shell awk -F'\t' '$$2 == "old_d" || $$2 == "new_d" || $$2 == "move_flop" {print "data:" $$3} \
	$$2 == "q" {print "read:" $$3}' eco/rev2/connections.tsv | sort -u)
$(SLICE_BUILD)/layout_inputs.sha256: $(SLICE_BUILD)/synth/swc_slice.v FORCE
	$(call content_stamp,$(ROUTER_VARS_swc_slice),$< constraints/swc_slice.sdc $(SLICE_LAYOUT_INPUTS))
$(TOP_BUILD)/layout_inputs.sha256: $(TOP_BUILD)/synth/swc_top.v FORCE
	$(call content_stamp,$(ROUTER_VARS_swc_top) $(REV2_ROLES),$< constraints/swc_top.sdc $(TOP_LAYOUT_INPUTS) \
		$(SLICE_VIEWS)/swc_slice.lef $(SLICE_VIEWS)/swc_slice_slow.lib $(SLICE_VIEWS)/swc_slice_fast.lib)
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_BUILD)/layout_inputs.sha256
	mkdir -p $(@D)
	rm -f $(@D)/1_synth.* $(@D)/2_* $(@D)/3_* $(@D)/4_* $(@D)/5_* $(@D)/6_*
	cp $(SLICE_BUILD)/synth/swc_slice.v $@
	cp constraints/swc_slice.sdc $(@D)/1_2_yosys.sdc
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/layout_inputs.sha256
	mkdir -p $(@D)
	rm -f $(@D)/1_synth.* $(@D)/2_* $(@D)/3_* $(@D)/4_* $(@D)/5_* $(@D)/6_*
	cp $(TOP_BUILD)/synth/swc_top.v $@
	cp constraints/swc_top.sdc $(@D)/1_2_yosys.sdc

# Floorplan to global placement and the resizer, a database saved after each step
place-slice: $(SLICE_RESULTS)/1_2_yosys.v
	$(call stock_flow,swc_slice,$(SLICE_BUILD),$(SLICE_RESULTS)) 3_4_place_resized
place-top: $(TOP_RESULTS)/1_2_yosys.v
	$(call stock_flow,swc_top,$(TOP_BUILD),$(TOP_RESULTS)) 3_4_place_resized

# Slice clock tree, routing, fill, final report and merged GDS
# The merge stamps the time into the GDS, so its dates are fixed at once, and the same layout gives the
# same bytes.
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/1_2_yosys.v | $(SLICE_BUILD)/merge_inputs.sha256
	$(call stock_flow,swc_slice,$(SLICE_BUILD),$(SLICE_RESULTS)) finish
	python3 scripts/gds_dates.py $(SLICE_RESULTS)/6_final.gds
route-slice: $(SLICE_RESULTS)/6_final.odb

# GDS merge of each level, redone when the LEF files that it reads or their paths change
# The stock rule remakes klayout.lyt by date alone, while the file gives each LEF's path relative to
# the results folder. A build tree used from another folder then reads LEFs that are not there, and
# the merge drops their vias with a warning only. The merge's own list is therefore stamped here.
SLICE_OBJECTS := $(SLICE_BUILD)/objects/ihp-sg13g2/swc_slice/base
TOP_OBJECTS := $(TOP_BUILD)/objects/ihp-sg13g2/swc_top/base
MERGE_LEFS := $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef
$(SLICE_BUILD)/merge_inputs.sha256: FORCE
	$(call folder_stamp,$(SLICE_RESULTS) $(SLICE_OBJECTS),$(MERGE_LEFS) $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef)
$(TOP_BUILD)/merge_inputs.sha256: FORCE
	$(call folder_stamp,$(TOP_RESULTS) $(TOP_OBJECTS),$(MERGE_LEFS) $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
		$(SLICE_VIEWS)/swc_slice.lef $(SLICE_BUILD)/final/swc_slice.gds)
$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb $(SLICE_BUILD)/merge_inputs.sha256
	rm -f $(SLICE_OBJECTS)/klayout.lyt
	$(call stock_flow,swc_slice,$(SLICE_BUILD),$(SLICE_RESULTS)) do-gds
	python3 scripts/gds_dates.py $@

# Spare cells of a routed level, each as placed after global placement, with its inputs tied, its
# outputs open, its clock on the tree and the level's own supply
SPARE_CHECK := python3 -B scripts/check_spares.py --lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef
.PHONY: spare-check-slice spare-check-top
spare-check-slice:
	$(SPARE_CHECK) --def $(SLICE_RESULTS)/6_final.def --list $(SLICE_RESULTS)/3_3_spares.tsv --supply VDD_SW
spare-check-top:
	$(SPARE_CHECK) --def $(TOP_RESULTS)/6_final.def --list $(TOP_RESULTS)/3_3_spares.tsv --supply VDD

# Copies of the routed slice for the sign-off command, which a later rebuild leaves alone
# The spares are checked first, so a slice that lost one is not handed on.
final-slice: $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) spare-check-slice
	mkdir -p $(SLICE_BUILD)/final
	cp $(SLICE_BUILD)/synth/swc_slice.v $(SLICE_BUILD)/final/swc_slice.synth.v
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_BUILD)/final/swc_slice.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_BUILD)/final/swc_slice.gds

# Slice timing views at three corners and the abstract for the top, one corner a session
$(SLICE_VIEWS)/swc_slice_slow.lib $(SLICE_VIEWS)/swc_slice_fast.lib $(SLICE_VIEWS)/swc_slice_typ.lib \
		$(SLICE_VIEWS)/swc_slice.lef: \
		$(SLICE_RESULTS)/6_final.odb flow/scripts/write_views.tcl flow/scripts/read_corner.tcl constraints/swc_slice.sdc
	mkdir -p $(SLICE_VIEWS)
	for corner in slow fast typ; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS) LEVEL_RESULTS=$(SLICE_RESULTS) \
		PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) \
		$(ROUTER) -exit flow/scripts/write_views.tcl || exit 1; \
	done
views-slice: $(SLICE_VIEWS)/swc_slice_slow.lib

# Routed slice timing at each corner in one mode (SIGNOFF_MODE), one session a corner
timing-routed-slice: $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(SLICE_BUILD)/reports
	for corner in slow fast; do \
		SIGNOFF_MODE=$(SIGNOFF_MODE) VIEW_CORNER=$$corner LEVEL_RESULTS=$(SLICE_RESULTS) PLATFORM_DIR=$(IHP_PLATFORM) \
		SRAM_DIR=$(SRAM_DIR) $(ROUTER) -exit flow/scripts/report_routed.tcl \
		> $(SLICE_BUILD)/reports/routed_$(SIGNOFF_MODE)_$$corner.txt 2>&1 || exit 1; \
		grep -E '^(mode|tns|wns|worst slack)' $(SLICE_BUILD)/reports/routed_$(SIGNOFF_MODE)_$$corner.txt; \
	done

# Scan chains of the placed and the routed slice, traced from scan_in to scan_out
scan-check-slice:
	SCAN_DB=$(SLICE_RESULTS)/3_4_place_resized.odb $(ROUTER) -exit scripts/check_scan_chains.tcl
scan-check-routed-slice: $(SLICE_RESULTS)/6_final.odb
	SCAN_DB=$(SLICE_RESULTS)/6_final.odb $(ROUTER) -exit scripts/check_scan_chains.tcl

# No antenna diode on an input net of the routed slice
diode-check-slice: $(SLICE_RESULTS)/6_final.odb
	python3 scripts/check_input_diodes.py $(SLICE_RESULTS)/6_final.def $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef

# Every shape of the routed slice's DEF, GDS and abstract inside its die, and each pin open from outside
outline-check-slice: $(SLICE_RESULTS)/6_final.odb $(SLICE_VIEWS)/swc_slice.lef
	python3 scripts/check_outline.py --def $(SLICE_RESULTS)/6_final.def --gds $(SLICE_RESULTS)/6_final.gds \
		--abstract $(SLICE_VIEWS)/swc_slice.lef --south-pins 'tg_*' --lef $(IHP_PLATFORM)/lef/sg13g2_tech.lef \
		--lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Flow checks on the placed level, one session a mode: constraints, macros and supplies
check-slice:
	for mode in func scan_shift; do \
		SIGNOFF_MODE=$$mode LEVEL=swc_slice LEVEL_RESULTS=$(SLICE_RESULTS) PLATFORM_DIR=$(IHP_PLATFORM) \
		SRAM_DIR=$(SRAM_DIR) $(ROUTER) -exit flow/scripts/check_placed.tcl || exit 1; \
	done
check-top:
	for mode in func slices_off scan_shift; do \
		SIGNOFF_MODE=$$mode LEVEL=swc_top LEVEL_RESULTS=$(TOP_RESULTS) SLICE_VIEW_DIR=$(SLICE_VIEWS) \
		PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) $(ROUTER) -exit flow/scripts/check_placed.tcl || exit 1; \
	done

# Slow-corner timing of the placed level in one mode (SIGNOFF_MODE, func unless given)
SIGNOFF_MODE ?= func
timing-slice:
	mkdir -p $(SLICE_BUILD)/reports
	SIGNOFF_MODE=$(SIGNOFF_MODE) LEVEL=swc_slice LEVEL_RESULTS=$(SLICE_RESULTS) PLATFORM_DIR=$(IHP_PLATFORM) \
		SRAM_DIR=$(SRAM_DIR) $(ROUTER) -exit flow/scripts/report_placed.tcl \
		> $(SLICE_BUILD)/reports/placed_$(SIGNOFF_MODE).txt 2>&1
	grep -E '^(tns|wns|worst slack)' $(SLICE_BUILD)/reports/placed_$(SIGNOFF_MODE).txt
timing-top:
	mkdir -p $(TOP_BUILD)/reports
	SIGNOFF_MODE=$(SIGNOFF_MODE) LEVEL=swc_top LEVEL_RESULTS=$(TOP_RESULTS) SLICE_VIEW_DIR=$(SLICE_VIEWS) \
		PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) $(ROUTER) -exit flow/scripts/report_placed.tcl \
		> $(TOP_BUILD)/reports/placed_$(SIGNOFF_MODE).txt 2>&1
	grep -E '^(tns|wns|worst slack)' $(TOP_BUILD)/reports/placed_$(SIGNOFF_MODE).txt

# Floorplan and scan targets on the placed level
floorplan-check-slice:
	LEVEL=swc_slice LEVEL_RESULTS=$(SLICE_RESULTS) $(ROUTER) -exit scripts/check_targets.tcl
floorplan-check-top:
	LEVEL=swc_top LEVEL_RESULTS=$(TOP_RESULTS) $(ROUTER) -exit scripts/check_targets.tcl

# Placed DEF of each level, for the sign-off command's early run
$(SLICE_BUILD)/placed.def: $(SLICE_RESULTS)/3_4_place_resized.odb
	LEVEL_RESULTS=$(SLICE_RESULTS) LEVEL_DEF=$@ $(ROUTER) -exit flow/scripts/write_placed_def.tcl > /dev/null
$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_4_place_resized.odb
	LEVEL_RESULTS=$(TOP_RESULTS) LEVEL_DEF=$@ $(ROUTER) -exit flow/scripts/write_placed_def.tcl > /dev/null
placed-def-slice: $(SLICE_BUILD)/placed.def
placed-def-top: $(TOP_BUILD)/placed.def

# CI: slice from synthesis to global placement, failing on the flow checks, then its placed DEF
ci-flow: place-slice
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-slice floorplan-check-slice scan-check-slice placed-def-slice

# Equivalence of the placed netlists
#
# Each level's last placed netlist is proved equal to its RTL by eqcheck. The inputs lie one folder below
# the real path of the level's eqcheck folder, because eqcheck refuses symbolic links and inputs beside
# its job. EQCHECK_CANDIDATE names another netlist to compare in place of the placed one.

.PHONY: eqcheck-slice eqcheck-top

EQCHECK_BUDGET_S ?= 600
EQCHECK_CANDIDATE ?=
SLICE_RTL_FILES = $(shell jq -r '.files[]' designs/swc_slice.json)
TOP_RTL_FILES = $(shell jq -r '.files[]' design.json)
SLICE_EQCHECK_LIBS := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
TOP_EQCHECK_LIBS := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Prove one level: netlist, reference, job, then the proof, which passes on exit 0 alone
# Arguments: level, its build folder, its flow results, its RTL files, libraries, clocks, reference words.
define eqcheck_level
	mkdir -p $(2)
	rm -rf $(2)/eqcheck
	mkdir -p $(2)/eqcheck/in
	LEVEL_RESULTS=$(3) LEVEL_NETLIST=$(2)/eqcheck/in/$(1).placed.v LEVEL_COMPARED_NETLIST=$(2)/eqcheck/in/$(1).v \
		NETLIST_DROP_PORTS=scan_out $(ROUTER) -exit tools/eqcheck/write_netlist.tcl
	$(if $(EQCHECK_CANDIDATE),cp $(EQCHECK_CANDIDATE) $(2)/eqcheck/in/$(1).v)
	gatesyn ref --top $(1) $(addprefix --lib ,$(5)) $(7) --remove-port scan_out \
		--findings $(2)/eqcheck/in/reference.findings -o $(2)/eqcheck/in/reference.v $(4)
	cp -r $(2)/synth/stages $(2)/eqcheck/in/stages
	tclsh tools/eqcheck/job.tcl $(1) "$(6)" "scan_en 0" $(EQCHECK_BUDGET_S) $(5) > $(2)/eqcheck/job.yaml
	cd $$(realpath $(2)/eqcheck) && start=$$(date +%s) && { eqcheck --config job.yaml > result.txt 2>&1; status=$$?; } ; \
		grep -E 'Verdict|Found difference|suspect' result.txt; \
		echo "eqcheck: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; \
		test $$status -eq 0
endef

eqcheck-slice:
	$(call eqcheck_level,swc_slice,$(SLICE_BUILD),$(SLICE_RESULTS),$(SLICE_RTL_FILES),$(SLICE_EQCHECK_LIBS),clk,)

# Pictures of the placed levels
#
# The router draws nothing, so openroad renders each placed DEF without a display, in its viewer so that
# the spare cells can be marked. The pictures are committed, so each target draws again whenever it is
# called, whatever the age of the file.

.PHONY: image-slice image-slice-routed image-top

OPENROAD ?= openroad
IMAGE_ENV := QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR)

image-slice: $(SLICE_BUILD)/placed.def
	mkdir -p doc/images
	$(IMAGE_ENV) LEVEL_DEF=$< IMAGE_FILE=doc/images/swc_slice_placed.png IMAGE_WIDTH=1200 \
		$(OPENROAD) -gui -no_init -no_splash flow/scripts/save_image.tcl
image-slice-routed: $(SLICE_RESULTS)/6_final.odb
	mkdir -p doc/images
	$(IMAGE_ENV) LEVEL_DEF=$(SLICE_RESULTS)/6_final.def IMAGE_FILE=doc/images/swc_slice_routed.png IMAGE_WIDTH=1200 \
		$(OPENROAD) -gui -no_init -no_splash flow/scripts/save_image.tcl

# The top die is about twelve times wider than high, so its picture is wide
# The slice abstract is only read, so a newer slice placement does not rewrite its views here.
image-top: $(TOP_BUILD)/placed.def | $(SLICE_VIEWS)/swc_slice.lef
	mkdir -p doc/images
	$(IMAGE_ENV) SLICE_VIEW_DIR=$(SLICE_VIEWS) LEVEL_DEF=$< IMAGE_FILE=doc/images/swc_top_placed.png IMAGE_WIDTH=2400 \
		$(OPENROAD) -gui -no_init -no_splash flow/scripts/save_image.tcl

# The top's proof, with the slices as black boxes compared at their pins
eqcheck-top:
	$(call eqcheck_level,swc_top,$(TOP_BUILD),$(TOP_RESULTS),$(TOP_RTL_FILES),$(TOP_EQCHECK_LIBS),clk ctl_clk,--blackbox swc_slice)

# Names used by the top-level Makefile
.PHONY: equiv-slice equiv-top
equiv-slice: eqcheck-slice
equiv-top: eqcheck-top

# Reset proofs of the slice mutants that take a register's reset away, with Yosys and sby
# The second call must find the two CODE_BASE changes, so a set-up that finds nothing fails it.
.PHONY: reset-proofs
reset-proofs:
	python3 tools/eqcheck/reset_proof.py valid-m3-slice2 update-s3-slice2-pin4 update-s2-slice0-pin1 read-issued-unreset
	python3 tools/eqcheck/reset_proof.py --expect differ base-unreset base-reset-value

# Equivalence proofs of top mutants 106 and 9 on cuts of the top, with Yosys and sby, in about ten minutes
# The bounded runs must find a deliberate change on each cut, and mutant 106 under a looser rule (test_mode
# switched, resets of one edge), so a set-up that finds nothing fails them.
CUT_PROOF := python3 tests/cases/cut_proof.py --mutate tools/eqcheck/mutate.py
.PHONY: cut-proofs
cut-proofs:
	$(CUT_PROOF) control target-select-inverted --depth 24 --test-mode 0
	$(CUT_PROOF) control target-select-inverted --depth 24 --test-mode 1
	$(CUT_PROOF) answer answer-gate-slice0 --depth 8 --test-mode 0
	$(CUT_PROOF) answer answer-gate-slice0 --depth 8 --test-mode 1
	$(CUT_PROOF) control target-select-shifted --engine bmc --depth 48 --expect differ
	$(CUT_PROOF) control target-select-inverted --engine bmc --depth 40 --test-mode free --min-edges 1 --expect differ
	$(CUT_PROOF) answer answer-window-lane-slice0 --engine bmc --depth 56 --expect differ

# Slice port bench in the simulator, on the design and on each mutant that it must catch
SLICE_BENCH_MUTANTS := answer-gate-slice0 setting-group-any pending-on-write window-read-on-write \
	answer-gate-reset-inverted bist-start-any-state
.PHONY: slice-bench slice-bench-mutants
slice-bench:
	bash tools/checks/slice_bench.sh
slice-bench-mutants:
	status=0; for name in $(SLICE_BENCH_MUTANTS); do bash tools/checks/slice_bench.sh --caught $$name || status=1; done; \
	exit $$status

# Slice port bench on the netlists that the slice's sign-off reads: its synthesized netlist, and the final
# netlist that the sign-off run writes from the routed layout
SLICE_BENCH_SYNTH ?= $(FLOW_BUILD)/swc_slice/final/swc_slice.synth.v
SLICE_BENCH_LAYOUT ?= $(FLOW_BUILD)/swc_slice/final/swc_slice.def
SLICE_BENCH_FINAL ?= build/signoff/swc_slice/layout/final.v
.PHONY: slice-bench-netlists
slice-bench-netlists:
	bash tools/checks/slice_bench_netlists.sh $(SLICE_BENCH_SYNTH) $(SLICE_BENCH_FINAL) $(SLICE_BENCH_LAYOUT)

# Top from placement to GDS
#
# The top continues from its placed database through the clock tree, routing, fill and the GDS merge with
# the slice and memory layouts. The slice's final views must stand in SLICE_VIEWS first, since the top's
# floorplan, timing and abstract come from them.

.PHONY: cts-top grt-top route-top finish-top gds-top scan-check-top clock-report-top taps-top image-top-routed

cts-top: $(TOP_RESULTS)/1_2_yosys.v
	$(call stock_flow,swc_top,$(TOP_BUILD),$(TOP_RESULTS)) cts
grt-top: $(TOP_RESULTS)/1_2_yosys.v
	$(call stock_flow,swc_top,$(TOP_BUILD),$(TOP_RESULTS)) $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/1_2_yosys.v
	$(call stock_flow,swc_top,$(TOP_BUILD),$(TOP_RESULTS)) route
finish-top: $(TOP_RESULTS)/1_2_yosys.v
	$(call stock_flow,swc_top,$(TOP_BUILD),$(TOP_RESULTS)) cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-skew CHECK_STAGE=cts
	$(call stock_flow,swc_top,$(TOP_BUILD),$(TOP_RESULTS)) route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/6_final.gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) spare-check-top

# Timing ECO on the routed top
#
# The flat design's endpoints below the margins, timed on the sign-off command's own extraction of the
# routed start (a slack run of each level), decide the edits. The ECO sizes cells in place toward the
# setup margin, and stops where no size gains more, but never under the floor. It routes their nets
# again and writes the fill stage's database, from which the stock flow's final report and the GDS
# merge follow. The stage is redone when its inputs' content changes.
TOP_ECO := $(TOP_BUILD)/eco
ECO_SETUP_MARGIN := 0.05
ECO_SETUP_FLOOR := 0.0
ECO_HOLD_MARGIN := 0.02
# Paths that revision 2 rewires (its connection list) are sized toward wider margins, since its spare
# gates cost them time. On the layout of release 1.5 its gate in read-data bit 0 cost that data pin
# 0.53 ns of sign-off slack (+0.397 ns in the base, -0.134 ns after the ECO), and its load on
# u_regfile.owner[0] cost a path from that register 0.26 ns (+0.232 to -0.031 ns). The margins add
# room for the spares' places, which follow each new base.
ECO_REWIRED := eco/rev2/connections.tsv
ECO_REWIRED_MARGIN := 0.7
ECO_READ_MARGIN := 0.4
ECO_MODES := func slices_off scan_shift
ECO_SIGNOFF_CORES ?= 4
ECO_SCRIPTS := tools/eco/eco_endpoints.tcl tools/eco/top_eco.tcl tools/checks/flat_load.tcl tools/checks/write_netlist.tcl \
	scripts/eco_compare.py flow/scripts/read_corner.tcl flow/scripts/lef_via_resistance.tcl flow/scripts/top_fastroute.tcl \
	flow/scripts/top_rev2_registers.tcl
ECO_ENV := PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) SLICE_VIEW_DIR=$(SLICE_VIEWS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
SIGNOFF_SLOW_SPEF := parasitics/slow_1p08V_125C.spef
SIGNOFF_FAST_SPEF := parasitics/fast_1p32V_m40C.spef

# One flat endpoint session, in the shell's $mode and $corner with that corner's $spef
# The caller gives the margins, ECO_ENDPOINTS, CHECK_TOP_NETLIST and CHECK_TOP_SPEF ahead of it.
ECO_SESSION = PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_CLOCKS=propagated \
	CHECK_SLICE_NETLIST=$(TOP_ECO)/slice.v CHECK_SLICE_SPEF=$(TOP_ECO)/signoff_slice/$$spef \
	$(ROUTER) -threads 4 -exit tools/eco/eco_endpoints.tcl

$(TOP_ECO)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_SETUP_MARGIN) $(ECO_SETUP_FLOOR) $(ECO_HOLD_MARGIN) $(ECO_REWIRED_MARGIN) $(ECO_READ_MARGIN) $(ECO_MODES) $(REV2_ROLES),$(TOP_RESULTS)/5_route.odb \
		$(SLICE_BUILD)/final/swc_slice.def $(SLICE_VIEWS)/swc_slice.lef $(SLICE_VIEWS)/swc_slice_slow.lib \
		$(SLICE_VIEWS)/swc_slice_fast.lib constraints/swc_top.sdc constraints/swc_slice.sdc $(ECO_SCRIPTS))

# Write the start as DEF and as a netlist, then time both levels with the sign-off command
$(TOP_ECO)/start.stamp: $(TOP_ECO)/inputs.sha256
	IN_DB=$(TOP_RESULTS)/5_route.odb OUT_DEF=$(TOP_ECO)/start.def $(ROUTER) -exit scripts/write_def.tcl > $(TOP_ECO)/start_def.log 2>&1
	CHECK_ODB=$(TOP_RESULTS)/5_route.odb CHECK_NETLIST=$(TOP_ECO)/start.v $(ROUTER) -exit tools/checks/write_netlist.tcl \
		> $(TOP_ECO)/start_netlist.log 2>&1
	CHECK_ODB=$(SLICE_RESULTS)/6_final.odb CHECK_NETLIST=$(TOP_ECO)/slice.v $(ROUTER) -exit tools/checks/write_netlist.tcl \
		> $(TOP_ECO)/slice_netlist.log 2>&1
	signoff run signoff/swc_top.toml --only slack -D layout=$(TOP_ECO)/start.def -j $(ECO_SIGNOFF_CORES) \
		--out $(TOP_ECO)/signoff_top > $(TOP_ECO)/signoff_top.log 2>&1 & top=$$!; \
	signoff run signoff/swc_slice.toml --only slack -j $(ECO_SIGNOFF_CORES) --out $(TOP_ECO)/signoff_slice \
		> $(TOP_ECO)/signoff_slice.log 2>&1; wait $$top; \
	tail -1 $(TOP_ECO)/signoff_top.log; tail -1 $(TOP_ECO)/signoff_slice.log
	@for spef in $(addprefix $(TOP_ECO)/signoff_top/,$(SIGNOFF_SLOW_SPEF) $(SIGNOFF_FAST_SPEF)) \
			$(addprefix $(TOP_ECO)/signoff_slice/,$(SIGNOFF_SLOW_SPEF) $(SIGNOFF_FAST_SPEF)); do \
		test -s $$spef -a $$spef -nt $(TOP_ECO)/inputs.sha256 || { echo "eco: no sign-off parasitics $$spef"; exit 1; }; \
	done
	touch $@

# Flat endpoints below the margins, every mode at the slow corner, then the fast corner with the hold
# slack of every endpoint that the slow paths' cells reach
$(TOP_ECO)/endpoints.stamp: $(TOP_ECO)/start.stamp
	rm -f $(TOP_ECO)/endpoints_*.tsv $(TOP_ECO)/watch.txt
	for corner in slow fast; do \
		if [ $$corner = slow ]; then spef=$(SIGNOFF_SLOW_SPEF); else spef=$(SIGNOFF_FAST_SPEF); fi; \
		for mode in $(ECO_MODES); do \
			ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
			ECO_REWIRED=$(ECO_REWIRED) ECO_REWIRED_MARGIN=$(ECO_REWIRED_MARGIN) ECO_READ_MARGIN=$(ECO_READ_MARGIN) \
			ECO_ENDPOINTS=$(TOP_ECO)/endpoints_$${mode}_$$corner.tsv ECO_WATCH=$(TOP_ECO)/watch.txt \
			CHECK_TOP_NETLIST=$(TOP_ECO)/start.v CHECK_TOP_SPEF=$(TOP_ECO)/signoff_top/$$spef \
			$(ECO_SESSION) > $(TOP_ECO)/endpoints_$${mode}_$$corner.log 2>&1 || \
			{ tail -5 $(TOP_ECO)/endpoints_$${mode}_$$corner.log; exit 1; }; \
			grep '^ECO_ENDPOINTS' $(TOP_ECO)/endpoints_$${mode}_$$corner.log; \
		done; \
		if [ $$corner = slow ]; then \
			awk -F'\t' '$$1 == "setup" || $$1 == "fanout" {print $$4}' $(TOP_ECO)/endpoints_*_slow.tsv | sort -u \
				> $(TOP_ECO)/watch.txt; \
		fi; \
	done
	touch $@

# Size the cells, route their nets, and write the fill stage's database
$(TOP_ECO)/final.stamp: $(TOP_ECO)/endpoints.stamp
	$(ECO_ENV) ECO_ENDPOINT_FILES="$$(ls $(TOP_ECO)/endpoints_*.tsv)" ECO_START_ODB=$(TOP_RESULTS)/5_route.odb \
		ECO_SPEF_SLOW=$(TOP_ECO)/signoff_top/$(SIGNOFF_SLOW_SPEF) ECO_OUT_ODB=$(TOP_RESULTS)/6_1_fill.odb \
		ECO_CHANGES=$(TOP_ECO)/changes.tsv MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
		FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" $(ROUTER) -threads 8 -exit tools/eco/top_eco.tcl > $(TOP_ECO)/eco.log 2>&1 || \
		{ grep -E '^top_eco|Error' $(TOP_ECO)/eco.log; exit 1; }
	grep -E '^top_eco' $(TOP_ECO)/eco.log

# Final report of the changed database, then every change listed against the start
	$(call stock_flow,swc_top,$(TOP_BUILD),$(TOP_RESULTS)) do-6_1_fill.sdc do-6_final.sdc do-6_report
	python3 -B scripts/eco_compare.py $(TOP_ECO)/start.def $(TOP_RESULTS)/6_final.def --changes $(TOP_ECO)/changes.tsv \
		> $(TOP_ECO)/compare.txt; status=$$?; cat $(TOP_ECO)/compare.txt; exit $$status
	touch $@

# Merge the top's GDS from its final database
$(TOP_RESULTS)/6_final.gds: $(TOP_ECO)/final.stamp $(TOP_BUILD)/merge_inputs.sha256
	rm -f $(TOP_OBJECTS)/klayout.lyt
	$(call stock_flow,swc_top,$(TOP_BUILD),$(TOP_RESULTS)) do-gds
	python3 scripts/gds_dates.py $@
gds-top: $(TOP_RESULTS)/6_final.gds

# Trace the top's scan chains on its latest database (TRACE_DB names another)
TRACE_DB ?= $(lastword $(sort $(wildcard $(TOP_RESULTS)/[3-6]_*.odb)))
scan-check-top:
	TRACE_DB=$(TRACE_DB) $(ROUTER) -exit flow/scripts/top_scan_trace.tcl

# Slow-corner clock latency and skew of the top after its tree, the slices' insertion delay included
CLOCK_DB ?= $(TOP_RESULTS)/4_cts.odb
clock-report-top:
	CLOCK_DB=$(CLOCK_DB) PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) SLICE_VIEW_DIR=$(SLICE_VIEWS) \
		$(ROUTER) -exit flow/scripts/top_clock_report.tcl

# Supply taps of the routed top, as the sign-off command's power sources
taps-top:
	TAPS_DB=$(TOP_RESULTS)/6_final.odb $(ROUTER) -exit flow/scripts/top_power_taps.tcl

# Picture of the routed top
image-top-routed: | $(SLICE_VIEWS)/swc_slice.lef
	mkdir -p doc/images
	$(IMAGE_ENV) SLICE_VIEW_DIR=$(SLICE_VIEWS) LEVEL_DEF=$(TOP_RESULTS)/6_final.def IMAGE_FILE=doc/images/swc_top_routed.png \
		IMAGE_WIDTH=2400 $(OPENROAD) -gui -no_init -no_splash flow/scripts/save_image.tcl

# Hand-off
#
# The top's timing views at three corners and its abstract come from its routed database, one corner a
# session, like the slice's. The flow's own extraction of the routed top is kept beside them as one
# nominal set, while the hand-off takes each corner's parasitics from the sign-off runs.

# The hand-off is of revision 2, the routed top after its functional ECO.
HANDOFF_TOP_RESULTS ?= $(TOP_REV2_RESULTS)
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_CORNERS := slow typ fast
TOP_HANDOFF_VIEWS := $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/swc_top_$(corner).lib) $(TOP_VIEWS)/swc_top.lef
TOP_VIEW_FILES := $(TOP_HANDOFF_VIEWS) $(TOP_VIEWS)/swc_top.spef

.PHONY: views-top

$(TOP_VIEWS)/swc_top_slow.lib: $(HANDOFF_TOP_RESULTS)/6_final.odb flow/scripts/write_views.tcl flow/scripts/read_corner.tcl \
		constraints/swc_top.sdc
	mkdir -p $(TOP_VIEWS)
	for corner in $(TOP_VIEW_CORNERS); do \
		LEVEL=swc_top VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) LEVEL_RESULTS=$(HANDOFF_TOP_RESULTS) \
		SLICE_VIEW_DIR=$(SLICE_VIEWS) PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) \
		$(ROUTER) -exit flow/scripts/write_views.tcl > $(TOP_VIEWS)/swc_top_$$corner.log 2>&1 || \
		{ tail -20 $(TOP_VIEWS)/swc_top_$$corner.log; rm -f $@; exit 1; }; \
	done
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/swc_top.spef
	@for view in $(TOP_VIEW_FILES); do \
		test -s $$view || { echo "views-top: $$view was not written"; rm -f $@; exit 1; }; \
	done
views-top: $(TOP_VIEWS)/swc_top_slow.lib

# East-west traffic and congestion of the top's global route
# The nets that cross vertical lines every 50 um, and those that leave an area such as the band under
# one memory (CUT_AREA, in um), each named by the registers nearest its ends; then a picture of the
# router's overflow over the macros. A failed global route leaves its database as 5_1_grt-failed.odb.
CUT_DB ?= $(firstword $(wildcard $(TOP_RESULTS)/5_1_grt-failed.odb) $(TOP_RESULTS)/5_1_grt.odb)
CUT_AREA ?=
CUT_LINES ?=
.PHONY: congestion-top
congestion-top:
	mkdir -p $(TOP_BUILD)/congestion
	CUT_DB=$(CUT_DB) CUT_STEP=50 CUT_REPORT=$(TOP_BUILD)/congestion/cut_crossings.csv CUT_AREA="$(CUT_AREA)" \
		CUT_LINES="$(CUT_LINES)" $(ROUTER) -exit scripts/cut_crossings.tcl > $(TOP_BUILD)/congestion/cut_crossings.txt
	IN_DB=$(CUT_DB) OUT_DEF=$(TOP_BUILD)/congestion/grt.def $(ROUTER) -exit scripts/write_def.tcl > /dev/null
	python3 scripts/congestion_map.py --report $(TOP_BUILD)/reports/ihp-sg13g2/swc_top/base/congestion.rpt \
		--def $(TOP_BUILD)/congestion/grt.def --lef $(SLICE_VIEWS)/swc_slice.lef \
		--lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --output $(TOP_BUILD)/congestion/congestion.png
	grep -E '^cut_crossings' $(TOP_BUILD)/congestion/cut_crossings.txt
