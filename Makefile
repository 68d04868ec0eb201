# seymour-swc build

include tools/tools.mk

SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8

.PHONY: all ci test bench-top bench-slice coverage-top mutants-top early-slice early-top check-sync-resets clean

all: place-slice views-slice place-top

# Function checks on the sources, each level in its own folder
bench-top:
	signoff run signoff/swc_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_top_bench

bench-slice:
	signoff run signoff/swc_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_slice_bench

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

# Everything that CI runs on a landing
ci: bench-top bench-slice coverage-top mutants-top ci-flow equiv-slice early-slice early-top check-sync-resets

test: ci

clean:
	rm -rf build/flow build/signoff

# Hand-off
#
# handoff collects the views that chip integration takes into build/handoff, from the routed top. Each
# input must be there: a missing one stops the target with its name and what makes it.

HANDOFF_DIR := build/handoff
HANDOFF_GDS := $(TOP_RESULTS)/6_final.gds
HANDOFF_NETLIST := $(TOP_RESULTS)/6_final.v
HANDOFF_DB := $(TOP_RESULTS)/6_final.odb
HANDOFF_SYNTH := $(TOP_BUILD)/synth/swc_top.v

.PHONY: handoff clamp-list signoff

# Write the clamp list again from the RTL, checked against the synthesized top
clamp-list: $(HANDOFF_SYNTH)
	tclsh scripts/clamp_list.tcl upf/clamp_list.csv $(HANDOFF_SYNTH)

handoff:
	@status=0; \
	test -s $(HANDOFF_DB) || { echo "handoff: no routed top $(HANDOFF_DB) (make finish-top)"; status=1; }; \
	test -s $(HANDOFF_GDS) || { echo "handoff: no merged GDS $(HANDOFF_GDS) (make finish-top)"; status=1; }; \
	test -s $(HANDOFF_NETLIST) || { echo "handoff: no final netlist $(HANDOFF_NETLIST) (make finish-top)"; status=1; }; \
	test -s $(HANDOFF_SYNTH) || { echo "handoff: no synthesized top $(HANDOFF_SYNTH) (make synth-top)"; status=1; }; \
	test -s constraints/swc_top.sdc || { echo "handoff: no constraints/swc_top.sdc"; status=1; }; \
	test -s upf/swc_top.upf || { echo "handoff: no upf/swc_top.upf"; status=1; }; \
	test -s upf/clamp_list.csv || { echo "handoff: no upf/clamp_list.csv (make clamp-list)"; status=1; }; \
	exit $$status

# Check that the committed clamp list still matches the RTL and the synthesized top
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	tclsh scripts/clamp_list.tcl $(HANDOFF_DIR)/clamp_list.csv $(HANDOFF_SYNTH)
	@cmp -s $(HANDOFF_DIR)/clamp_list.csv upf/clamp_list.csv || { \
		echo "handoff: upf/clamp_list.csv differs from the RTL's clamps (make clamp-list)"; exit 1; }

# Write the top's views, and check that the slices and memories are merged into the GDS
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-top
	klayout -b -r scripts/check_gds_cells.py -rd gds=$(HANDOFF_GDS) -rd top=swc_top

# Collect the views and list them with their checksums
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/swc_top.gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/swc_top.v
	cp $(TOP_VIEW_FILES) $(HANDOFF_DIR)/
	cp constraints/swc_top.sdc upf/swc_top.upf $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF_DIR) | wc -l) files in $(HANDOFF_DIR)"

# Both levels rebuilt to GDS, then the sign-off of the slice, the top and the project's own checks
# Every step runs, so one run shows all that fails, and the target fails if any step did. The slice
# runs first on the GDS copy that the top merges, since the top's run needs a passing run of the
# slice on that same file. Both runs write their figures to runs/signoff.csv, for committing.
signoff: final-slice finish-top
	@status=0; \
	signoff run signoff/swc_slice.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/swc_slice || status=1; \
	signoff run signoff/swc_top.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/swc_top || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) checks || status=1; \
	test $$status -eq 0 || echo "signoff: a step failed, see above"; \
	exit $$status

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

.PHONY: checks check-scan check-reset-x check-isolation-x check-flat-timing check-skew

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

# Clock skew over the top's and the slices' registers together, at the slow corner, per clock
SKEW_LIMIT_NS := 0.6
check-skew: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_SPEF_SLOW) $(CHECK_SLICE_SPEF_SLOW)
	mkdir -p $(CHECK_DIR)/skew
	$(CLOCK_SKEW) > $(CHECK_DIR)/skew/clock_skew.log 2>&1 || tail -5 $(CHECK_DIR)/skew/clock_skew.log
	python3 -B scripts/skew_summary.py $(CHECK_DIR)/skew/clock_skew.log --limit $(SKEW_LIMIT_NS) --clocks "$(CHECK_CLOCKS) clocks"

# Every project check; each runs, and the target fails if any failed
PROJECT_CHECKS := check-scan check-reset-x check-isolation-x check-flat-timing check-skew
checks:
	@status=0; \
	for check in $(PROJECT_CHECKS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "checks: $$check FAIL"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "checks: PASS" || echo "checks: FAIL"; \
	exit $$status
