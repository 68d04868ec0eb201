# seymour-swc build

include tools/tools.mk

SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8

.PHONY: all ci test bench-top bench-slice bench-rev2 coverage-top mutants-top early-slice early-top check-sync-resets \
	check-reset-paths clean

all: place-slice views-slice place-top

# Function checks on the sources, each level in its own folder
bench-top:
	signoff run signoff/swc_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_top_bench

bench-slice:
	signoff run signoff/swc_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_slice_bench

bench-rev2: eco-src
	signoff run signoff/swc_top_rev2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_rev2_bench

coverage-top:
	signoff run signoff/swc_top.toml -j $(SIGNOFF_CORES) --only coverage --out $(SIGNOFF_OUT)/ci_top_coverage

mutants-top:
	signoff run signoff/swc_top.toml -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_OUT)/ci_top_mutants

# Constraints of each level on its placed or synthesized design
early-slice: $(SLICE_BUILD)/placed.def
	signoff run signoff/swc_slice.toml -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/swc_slice/placed.def --out $(SIGNOFF_OUT)/ci_slice_early

early-top: $(TOP_BUILD)/synth/swc_top.v
	signoff run signoff/swc_top.toml -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/swc_top/synth/swc_top.v --out $(SIGNOFF_OUT)/ci_top_early

# Registers that cross between the clocks, and the request registers feeding them, reset synchronously
check-sync-resets: $(TOP_BUILD)/synth/swc_top.v
	python3 scripts/check_sync_resets.py $< 'u_bridge.*' 'u_axi_lite.request_*'

# No memory control pin, crossing register or register feeding one is reached from a register that a reset
# clears between clock edges, unless a register on a synchronized reset stands between them
RESET_PATHS_NETLIST ?= $(TOP_BUILD)/synth/swc_top.v
RESET_PATHS_BLOCK ?= $(SLICE_BUILD)/synth/swc_slice.v
check-reset-paths: $(RESET_PATHS_NETLIST) $(RESET_PATHS_BLOCK)
	python3 -B scripts/check_reset_paths.py --netlist $(RESET_PATHS_NETLIST) \
		--liberty $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--liberty $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
		--block $(RESET_PATHS_BLOCK) --block-reset swc_slice:rst_n --reset rst_n --reset ctl_rst_n \
		--synchronized 'u_core_reset_sync.sync2*' --synchronized 'u_control_reset_sync.sync2*' \
		--constant test_mode=0 --constant scan_en=0

# Everything that CI runs on a landing
ci: bench-top bench-slice bench-rev2 slice-bench slice-bench-mutants reset-proofs coverage-top mutants-top ci-flow equiv-slice \
	early-slice early-top check-sync-resets check-reset-paths

test: ci

clean:
	rm -rf build/flow build/signoff

# Hand-off
#
# handoff collects the views that chip integration takes into build/handoff, from the routed levels and
# their sign-off runs. Each input must be there: a missing one stops the target with its name and what
# makes it. The checks of the written files all run, each logged in build/handoff_work, and the target
# fails at the end if any of them failed, so the folder and its README show every result.

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_GDS := $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_DEF := $(HANDOFF_TOP_RESULTS)/6_final.def
HANDOFF_DB := $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_SYNTH = $(ECO_SYNTH)/swc_top.v
HANDOFF_SLICE_DEF := $(SLICE_RESULTS)/6_final.def
HANDOFF_MODES := func slices_off scan_shift
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_SIGNOFF_swc_slice := $(SIGNOFF_OUT)/swc_slice
HANDOFF_SIGNOFF_swc_top := $(SIGNOFF_OUT)/swc_top-rev2
STA ?= sta
HANDOFF_ENV := PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) SLICE_LIB=$(SLICE_VIEWS)/swc_slice_slow.lib \
	SLICE_LEF=$(SLICE_VIEWS)/swc_slice.lef TOP_NETLIST=$(HANDOFF_DIR)/swc_top.v

# Run one check into its log and add its result to the list; the shell function is defined in each line
HANDOFF_CHECK = check() { name=$$1; shift; \
	if "$$@" > $(HANDOFF_WORK)/$$name.log 2>&1; then echo "PASS $$name" | tee -a $(HANDOFF_WORK)/checks.txt; \
	else echo "FAIL $$name" | tee -a $(HANDOFF_WORK)/checks.txt; grep -E '^FAIL|rror' $(HANDOFF_WORK)/$$name.log | head -5; fi; }

.PHONY: handoff clamp-list upf-read signoff

# Write the clamp list again from the RTL, checked against the synthesized top
clamp-list: $(HANDOFF_SYNTH)
	tclsh scripts/clamp_list.tcl upf/clamp_list.csv $(HANDOFF_SYNTH)

# Give each command of the power intent to OpenROAD's UPF reader alone, and list what it refuses
upf-read: $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) UPF_FILE=upf/swc_top.upf TOP_DEF=$(HANDOFF_DEF) UPF_WORK=$(HANDOFF_WORK)/upf_read \
		$(OPENROAD) -no_init -no_splash -exit scripts/upf_read.tcl > $(HANDOFF_WORK)/upf_read.log 2>&1; \
		grep '^upf read' $(HANDOFF_WORK)/upf_read.log && grep -q 'commands refused$$' $(HANDOFF_WORK)/upf_read.log

handoff:
	@status=0; \
	test -s $(HANDOFF_DB) || { echo "handoff: no routed top $(HANDOFF_DB) (make eco-top)"; status=1; }; \
	test -s $(HANDOFF_GDS) || { echo "handoff: no merged GDS $(HANDOFF_GDS) (make eco-top)"; status=1; }; \
	test -s $(HANDOFF_DEF) || { echo "handoff: no final DEF $(HANDOFF_DEF) (make eco-top)"; status=1; }; \
	test -s $(HANDOFF_SYNTH) || { echo "handoff: no synthesized top $(HANDOFF_SYNTH) (make eco-top)"; status=1; }; \
	test -s $(HANDOFF_SLICE_DEF) || { echo "handoff: no final slice DEF $(HANDOFF_SLICE_DEF) (make route-slice)"; status=1; }; \
	for view in swc_slice_slow.lib swc_slice.lef; do \
		test -s $(SLICE_VIEWS)/$$view || { echo "handoff: no slice view $(SLICE_VIEWS)/$$view (make views-slice)"; status=1; }; \
	done; \
	test -s constraints/swc_top.sdc || { echo "handoff: no constraints/swc_top.sdc"; status=1; }; \
	test -s upf/swc_top.upf || { echo "handoff: no upf/swc_top.upf"; status=1; }; \
	test -s upf/clamp_list.csv || { echo "handoff: no upf/clamp_list.csv (make clamp-list)"; status=1; }; \
	for run in $(HANDOFF_SIGNOFF_swc_slice) $(HANDOFF_SIGNOFF_swc_top); do \
		for corner in $(HANDOFF_CORNERS); do \
			spef=$$run/parasitics/$${corner#*:}.spef; \
			test -s $$spef || { echo "handoff: no sign-off parasitics $$spef (make signoff)"; status=1; }; \
		done; \
		test -s $$run/report.json || { echo "handoff: no sign-off report $$run/report.json (make signoff)"; status=1; }; \
	done; \
	exit $$status

# The sign-off parasitics must be of the layouts handed off, so each run's DEF checksum is compared
	@status=0; \
	for entry in $(HANDOFF_SIGNOFF_swc_slice):$(HANDOFF_SLICE_DEF):$(FLOW_BUILD)/swc_slice/final/swc_slice.def \
			$(HANDOFF_SIGNOFF_swc_top):$(HANDOFF_DEF):$(FLOW_BUILD)/swc_top/results/ihp-sg13g2/swc_top/rev2/6_final.def; do \
		run=$${entry%%:*}; def=$$(echo $$entry | cut -d: -f2); key=$${entry##*:}; \
		signed=$$(jq -r --arg key $$key '.inputs[$$key] // empty' $$run/report.json); \
		test "$$signed" = "$$(sha256sum $$def | cut -d' ' -f1)" || \
			{ echo "handoff: $$run was run on another layout than $$def (make signoff)"; status=1; }; \
	done; \
	exit $$status

# Check that the committed clamp list still matches the RTL and the synthesized top
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	tclsh scripts/clamp_list.tcl $(HANDOFF_DIR)/clamp_list.csv $(HANDOFF_SYNTH)
	@cmp -s $(HANDOFF_DIR)/clamp_list.csv upf/clamp_list.csv || { \
		echo "handoff: upf/clamp_list.csv differs from the RTL's clamps (make clamp-list)"; exit 1; }

# Write the top's views, and check that the slices and memories are merged into the GDS
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-top
	klayout -b -r scripts/check_gds_cells.py -rd gds=$(HANDOFF_GDS) -rd top=swc_top

# Collect the views, parasitics and power intent
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/swc_top.gds
	cp $(TOP_HANDOFF_VIEWS) $(HANDOFF_DIR)/
	for level in swc_slice swc_top; do \
		for corner in $(HANDOFF_CORNERS); do \
			run=$(HANDOFF_SIGNOFF_swc_slice); test $$level = swc_top && run=$(HANDOFF_SIGNOFF_swc_top); \
			cp $$run/parasitics/$${corner#*:}.spef $(HANDOFF_DIR)/$${level}_$${corner%%:*}.spef; \
		done; \
	done
	cp upf/swc_top.upf $(HANDOFF_DIR)/

# Write each level's netlist from its final DEF, with the antenna diodes that the parasitics name
	for pair in swc_slice:$(HANDOFF_SLICE_DEF) swc_top:$(HANDOFF_DEF); do \
		level=$${pair%%:*}; \
		$(HANDOFF_ENV) LEVEL=$$level LEVEL_DEF=$${pair#*:} LEVEL_NETLIST=$(HANDOFF_DIR)/$$level.v \
		$(OPENROAD) -no_init -no_splash -exit scripts/write_handoff_netlist.tcl > $(HANDOFF_WORK)/netlist_$$level.log 2>&1 || \
		{ tail -20 $(HANDOFF_WORK)/netlist_$$level.log; exit 1; }; \
		grep '^handoff netlist' $(HANDOFF_WORK)/netlist_$$level.log; \
	done

# Write one constraint file per mode from the project's, with the budgets resolved by the timer
	for mode in $(HANDOFF_MODES); do \
		$(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_DIR)/swc_top_$$mode.sdc \
		HANDOFF_TIMER_SDC=$(HANDOFF_WORK)/timer_$$mode.sdc TOP_SPEF=$(HANDOFF_DIR)/swc_top_slow.spef \
		$(STA) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 || \
		{ tail -20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
		grep '^handoff sdc: wrote' $(HANDOFF_WORK)/sdc_$$mode.log; \
	done

# Check each constraint file, parasitics file, the clamps and the power intent against the final netlists
	@$(HANDOFF_CHECK); for mode in $(HANDOFF_MODES); do \
		check sdc_$$mode env $(HANDOFF_ENV) HANDOFF_SDC=$(HANDOFF_DIR)/swc_top_$$mode.sdc \
			HANDOFF_TIMER_SDC=$(HANDOFF_WORK)/timer_$$mode.sdc $(STA) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl; \
	done
	@$(HANDOFF_CHECK); for level in swc_slice swc_top; do \
		netlist=$(HANDOFF_DIR)/$$level.v; \
		for corner in $(HANDOFF_CORNERS); do \
			check spef_$${level}_$${corner%%:*} env $(HANDOFF_ENV) LEVEL=$$level LEVEL_NETLIST=$$netlist \
				LEVEL_SPEF=$(HANDOFF_DIR)/$${level}_$${corner%%:*}.spef \
				$(STA) -no_init -no_splash -exit scripts/check_handoff_spef.tcl; \
		done; \
	done
	@$(HANDOFF_CHECK); check clamps_final env $(HANDOFF_ENV) CLAMP_LIST=$(HANDOFF_DIR)/clamp_list.csv \
		CLAMP_FOUND=$(HANDOFF_DIR)/clamp_cells_final.csv $(STA) -no_init -no_splash -exit scripts/check_clamps.tcl
	@$(HANDOFF_CHECK); check upf_names env $(HANDOFF_ENV) UPF_FILE=$(HANDOFF_DIR)/swc_top.upf TOP_DEF=$(HANDOFF_DEF) \
		CLAMP_LIST=$(HANDOFF_DIR)/clamp_list.csv $(OPENROAD) -no_init -no_splash -exit scripts/check_upf.tcl

# Describe the folder, list it with its checksums, and fail if a check did
	python3 -B scripts/handoff_readme.py $(HANDOFF_DIR) $(HANDOFF_WORK)/checks.txt $(HANDOFF_SIGNOFF_swc_slice) \
		$(HANDOFF_SIGNOFF_swc_top)
	cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF_DIR) | wc -l) files in $(HANDOFF_DIR)"
	@! grep '^FAIL' $(HANDOFF_WORK)/checks.txt || { echo "handoff: a check failed, see $(HANDOFF_WORK)"; exit 1; }

# Both levels rebuilt to GDS and revision 2 made from the routed top, then the sign-off of the slice,
# the top at revision 1 and at revision 2, the project's own checks of both revisions, the cut proofs
# of the top's mutants and the hand-off
# Every step runs, so one run shows all that fails, and the target fails if any step did. The slice
# runs first on the GDS copy that the top merges, since the top's runs need a passing run of the
# slice on that same file. The slice port bench then runs on the netlists that the slice's run read,
# because the sign-off command takes that bench at RTL alone. The runs write their figures to
# runs/signoff.csv, for committing.
signoff: final-slice finish-top
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-top
	@status=0; \
	signoff run signoff/swc_slice.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/swc_slice || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) slice-bench-netlists SLICE_BENCH_FINAL=$(SIGNOFF_OUT)/swc_slice/layout/final.v \
		|| status=1; \
	signoff run signoff/swc_top.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/swc_top || status=1; \
	signoff run signoff/swc_top_rev2.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/swc_top-rev2 || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) checks || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) checks-rev2 || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) cut-proofs || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) handoff || status=1; \
	test $$status -eq 0 || echo "signoff: a step failed, see above"; \
	exit $$status

# The project checks of revision 2, on its final netlist and its sign-off parasitics
.PHONY: checks-rev2
checks-rev2:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) checks CHECK_DIR=build/checks/rev2 CHECK_TOP_RESULTS=$(TOP_REV2_RESULTS) \
		CHECK_SIGNOFF_TOP=$(SIGNOFF_OUT)/swc_top-rev2

# ----------------------------------------------------------------------------------------------------------
# Project checks
#
# Checks of the final netlists that the sign-off command does not make. CHECK_STAGE=placed runs them on the
# placed netlists instead. A netlist can be given by hand with CHECK_TOP_NETLIST and CHECK_SLICE_NETLIST.
# Timing and skew of the final netlists read the parasitics of the sign-off runs of both levels, so those
# runs must come first (make signoff runs them in that order).

CHECK_STAGE ?= final
CHECK_DIR ?= build/checks/$(CHECK_STAGE)
CHECK_TOP_NETLIST ?= $(CHECK_DIR)/netlist/swc_top.v
CHECK_SLICE_NETLIST ?= $(CHECK_DIR)/netlist/swc_slice.v
CHECK_ENV := PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR)

include tools/checks/checks.mk

.PHONY: checks check-scan check-reset-x check-isolation-x check-flat-timing check-skew check-reset-paths-final

# Shift a pattern through every chain, with pwr_req, the slice resets and the clamps held
check-scan: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	$(CHECK_ENV) bash scripts/check_scan.sh $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_DIR)/scan

# Control outputs known after both resets, in four states from an unknown start
check-reset-x: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	$(NETLIST_SIM) check-reset-x reset_x_tb $(CHECK_DIR)/reset_x "RESET X PASS" tests/cases/reset_x_tb.sv \
		$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)

# Slice outputs unknown while the rail is off: nothing unknown past the clamps, histograms intact
check-isolation-x: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	mkdir -p $(CHECK_DIR)/isolation_x
	python3 -B scripts/slice_forces.py --top $(CHECK_TOP_NETLIST) --block $(CHECK_SLICE_NETLIST) \
		--output $(CHECK_DIR)/isolation_x/slice_forces.svh
	$(NETLIST_SIM) check-isolation-x isolation_x_tb $(CHECK_DIR)/isolation_x "ISOLATION X PASS" \
		+incdir+$(CHECK_DIR)/isolation_x tests/cases/isolation_x_tb.sv $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)

# Flat timing of the top with the four slices, every mode at the slow and the fast corner
ifeq ($(CHECK_STAGE),placed)
FLAT_PARASITICS := parasitics estimated from the placement, ideal clocks
else ifneq ($(CHECK_TOP_SPEF)$(CHECK_SLICE_SPEF),)
FLAT_PARASITICS := parasitics given by hand, one SPEF for both corners, propagated clocks
else
FLAT_PARASITICS := sign-off parasitics of each corner, propagated clocks
endif
check-flat-timing: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_SPEF)
	$(FLAT_TIMING) $(CHECK_DIR)/flat_timing
	python3 -B scripts/timing_summary.py $(CHECK_DIR)/flat_timing --parasitics "$(FLAT_PARASITICS)"

# Clock skew over the top's and the slices' registers together, at the slow corner, per clock, with every
# histogram SRAM clock pin's offset at both corners
SKEW_LIMIT_NS := 0.6
SRAM_CLOCK_PINS := 32
SRAM_CLOCK_OFFSET_NS := $(shell sed -n 's/^export SRAM_CLOCK_OFFSET = //p' flow/swc_top/config.mk)
check-skew: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_SPEF_SLOW) $(CHECK_SLICE_SPEF_SLOW) \
		$(CHECK_TOP_SPEF_FAST) $(CHECK_SLICE_SPEF_FAST)
	mkdir -p $(CHECK_DIR)/skew
	$(CLOCK_SKEW_SLOW) > $(CHECK_DIR)/skew/clock_skew.log 2>&1 || tail -5 $(CHECK_DIR)/skew/clock_skew.log
	$(CLOCK_SKEW_FAST) > $(CHECK_DIR)/skew/clock_skew_fast.log 2>&1 || tail -5 $(CHECK_DIR)/skew/clock_skew_fast.log
	python3 -B scripts/skew_summary.py $(CHECK_DIR)/skew/clock_skew.log --limit $(SKEW_LIMIT_NS) --clocks "$(CHECK_CLOCKS) clocks" \
		--fast-log $(CHECK_DIR)/skew/clock_skew_fast.log --sram-pins $(SRAM_CLOCK_PINS) --sram-offset $(SRAM_CLOCK_OFFSET_NS)

# Earliest, mean and latest clock arrival at the registers and memories, flat and in the top alone, func mode
# The typical corner takes the sign-off runs' typical parasitics, or the SPEF given by hand for every corner.
CLOCK_ARRIVAL_CORNERS ?= slow typ fast
ifdef CHECK_TOP_SPEF
CHECK_TOP_SPEF_TYP ?= $(CHECK_TOP_SPEF)
else
CHECK_TOP_SPEF_TYP ?= $(CHECK_SIGNOFF_TOP)/parasitics/typ_1p20V_25C.spef
endif
ifdef CHECK_SLICE_SPEF
CHECK_SLICE_SPEF_TYP ?= $(CHECK_SLICE_SPEF)
else
CHECK_SLICE_SPEF_TYP ?= $(CHECK_SIGNOFF_SLICE)/parasitics/typ_1p20V_25C.spef
endif
CLOCK_ARRIVAL_SPEF_slow := $(CHECK_TOP_SPEF_SLOW) $(CHECK_SLICE_SPEF_SLOW)
CLOCK_ARRIVAL_SPEF_typ := $(CHECK_TOP_SPEF_TYP) $(CHECK_SLICE_SPEF_TYP)
CLOCK_ARRIVAL_SPEF_fast := $(CHECK_TOP_SPEF_FAST) $(CHECK_SLICE_SPEF_FAST)
CLOCK_ARRIVAL_DIR := $(CHECK_DIR)/clock_arrivals
.PHONY: clock-arrivals
clock-arrivals: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(foreach corner,$(CLOCK_ARRIVAL_CORNERS),$(CLOCK_ARRIVAL_SPEF_$(corner)))
	mkdir -p $(CLOCK_ARRIVAL_DIR)
	rm -f $(CLOCK_ARRIVAL_DIR)/*.log $(CLOCK_ARRIVAL_DIR)/summary.txt
	@for corner in $(CLOCK_ARRIVAL_CORNERS); do \
		case $$corner in \
			slow) spef="$(CLOCK_ARRIVAL_SPEF_slow)" ;; \
			typ) spef="$(CLOCK_ARRIVAL_SPEF_typ)" ;; \
			fast) spef="$(CLOCK_ARRIVAL_SPEF_fast)" ;; \
			*) echo "clock-arrivals: no corner $$corner"; continue ;; \
		esac; \
		set -- $$spef; \
		echo "clock-arrivals: $$corner corner, top $$1, slice $$2"; \
		CHECK_MODE=func CHECK_CORNER=$$corner CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
			CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) CHECK_TOP_SPEF=$$1 CHECK_SLICE_SPEF=$$2 \
			CHECK_CLOCKS=$(CHECK_CLOCKS) $(CHECK_ENV) $(ROUTER) -threads 4 -exit scripts/clock_arrivals.tcl \
			> $(CLOCK_ARRIVAL_DIR)/$$corner.log 2>&1 || tail -5 $(CLOCK_ARRIVAL_DIR)/$$corner.log; \
	done
	@python3 -B scripts/clock_arrival_summary.py $(CLOCK_ARRIVAL_DIR) --corners "$(CLOCK_ARRIVAL_CORNERS)" \
		--clocks "$(CHECK_CLOCKS)" > $(CLOCK_ARRIVAL_DIR)/summary.txt; status=$$?; cat $(CLOCK_ARRIVAL_DIR)/summary.txt; exit $$status

# Every project check; each runs, and the target fails if any failed
# The reset path check again on the final netlists, with scan, buffers and clock trees in them
check-reset-paths-final: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-reset-paths RESET_PATHS_NETLIST=$(CHECK_TOP_NETLIST) \
		RESET_PATHS_BLOCK=$(CHECK_SLICE_NETLIST)

PROJECT_CHECKS := check-scan check-reset-x check-isolation-x check-flat-timing check-skew check-reset-paths-final
checks:
	@status=0; \
	for check in $(PROJECT_CHECKS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "checks: $$check FAIL"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "checks: PASS" || echo "checks: FAIL"; \
	exit $$status

# ----------------------------------------------------------------------------------------------------------
# Revision 2 sources
#
# Revision 2 is a change to the routed revision 1, so the RTL and bench stay as they are and the change
# stands as patches in eco/rev2. eco-src copies the sources into ECO_SRC, applies the patches there in
# order, and writes a design description whose paths lead to the copy. ECO_PATCHES=eco/rev2/bench.patch
# alone gives the new bench on the revision 1 RTL, which its new tests must fail.
ECO_DIR := build/eco/rev2
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/rev2/*.patch))
ECO_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv model/*.sv tests/cases/* constraints/*.sdc) design.json designs/swc_slice.json
.PHONY: eco-src
$(ECO_DIR)/src.sha256: FORCE
	$(call content_stamp,$(ECO_PATCHES),$(ECO_SOURCES) $(ECO_PATCHES))
$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "eco-src: applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for design in design.json designs/swc_slice.json; do \
		jq --arg root $(ECO_SRC)/ '(.files, .bench.files) |= map($$root + .) | .model = $$root + .model' \
			$(ECO_SRC)/$$design > $(ECO_DIR)/$$(basename $$design); \
	done
eco-src: $(ECO_DIR)/design.json

# Top outline with narrower, taller slices, estimated from the routed top and slice
BAND_ESTIMATE_WIDTHS ?= 1440,1445,1450,1455,1460,1465
BAND_ESTIMATE_ROWS ?= 20,21
.PHONY: band-estimate
band-estimate:
	python3 scripts/band_outline_estimate.py --top-def $(TOP_RESULTS)/6_final.def \
		--slice-def $(SLICE_RESULTS)/6_final.def --lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
		--lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		--lef $(SLICE_VIEWS)/swc_slice.lef --top-config flow/swc_top/config.mk --limits signoff/swc_top.limits.toml \
		--widths $(BAND_ESTIMATE_WIDTHS) --band-rows $(BAND_ESTIMATE_ROWS)

# Workload power of both levels by group, from the power check of their sign-off runs (--only power will do)
# The slice's run gives the power of each slice in the top's table, as a whole sign-off run of the top counts it.
POWER_SLICE_RUN ?= $(SIGNOFF_OUT)/swc_slice
POWER_TOP_RUN ?= $(SIGNOFF_OUT)/swc_top
POWER_DIR ?= build/power_breakdown
POWER_LEFS := --lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	--lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $(SLICE_VIEWS)/swc_slice.lef
.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/swc_slice.txt $(POWER_DIR)/swc_top.txt
	python3 -B scripts/power_breakdown.py $(POWER_SLICE_RUN) $(POWER_LEFS) --output $(POWER_DIR)/swc_slice.txt
	python3 -B scripts/power_breakdown.py $(POWER_TOP_RUN) $(POWER_LEFS) --block swc_slice=$(POWER_SLICE_RUN) \
		--def $(TOP_RESULTS)/6_final.def --output $(POWER_DIR)/swc_top.txt

include tools/eco/eco.mk
