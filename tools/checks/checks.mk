# Tool commands of the project checks
#
# Included by the project checks section of the top-level Makefile.

# Database of each level at the checked stage
# The clock tree stage of the top times its built tree against the routed slice.
ifeq ($(CHECK_STAGE),placed)
CHECK_ODB_NAME := 3_4_place_resized.odb
else ifeq ($(CHECK_STAGE),cts)
CHECK_ODB_NAME := 4_cts.odb
else
CHECK_ODB_NAME := 6_final.odb
endif
ifeq ($(CHECK_STAGE),cts)
CHECK_SLICE_ODB := $(SLICE_RESULTS)/6_final.odb
else
CHECK_SLICE_ODB := $(SLICE_RESULTS)/$(CHECK_ODB_NAME)
endif
CHECK_TOP_RESULTS ?= $(TOP_RESULTS)
CHECK_TOP_ODB := $(CHECK_TOP_RESULTS)/$(CHECK_ODB_NAME)

# Write each level's netlist from its database, without fill, decap and tap cells
$(CHECK_DIR)/netlist/swc_slice.v: $(CHECK_SLICE_ODB) tools/checks/write_netlist.tcl
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_NETLIST=$@ $(ROUTER) -exit tools/checks/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }
$(CHECK_DIR)/netlist/swc_top.v: $(CHECK_TOP_ODB) tools/checks/write_netlist.tcl
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_NETLIST=$@ $(ROUTER) -exit tools/checks/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

# Four-state netlist simulation of a bench: check name, bench module, folder, pass line, sources
NETLIST_SIM := PDK_ROOT=$(PDK_ROOT) bash tools/checks/netlist_sim.sh

# Parasitics of each level, one SPEF a corner
# The final stage takes the sign-off command's own extraction from its runs of both levels, as written
# for each corner, with the capacitance already scaled for that corner. A SPEF given by hand as
# CHECK_TOP_SPEF or CHECK_SLICE_SPEF (the flow's 6_final.spef, say) serves both corners unscaled.
ifeq ($(CHECK_STAGE),placed)
CHECK_TOP_SPEF ?= $(CHECK_DIR)/spef/swc_top.spef
CHECK_SLICE_SPEF ?= $(CHECK_DIR)/spef/swc_slice.spef
CHECK_CLOCKS ?= ideal
else ifeq ($(CHECK_STAGE),cts)
CHECK_TOP_SPEF ?= $(CHECK_DIR)/spef/swc_top.spef
CHECK_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
CHECK_CLOCKS ?= propagated
else
CHECK_CLOCKS ?= propagated
endif
CHECK_SIGNOFF_TOP ?= $(SIGNOFF_OUT)/swc_top
CHECK_SIGNOFF_SLICE ?= $(SIGNOFF_OUT)/swc_slice
SIGNOFF_SLOW_CORNER := slow_1p08V_125C
SIGNOFF_FAST_CORNER := fast_1p32V_m40C
ifdef CHECK_TOP_SPEF
CHECK_TOP_SPEF_SLOW ?= $(CHECK_TOP_SPEF)
CHECK_TOP_SPEF_FAST ?= $(CHECK_TOP_SPEF)
else
CHECK_TOP_SPEF_SLOW ?= $(CHECK_SIGNOFF_TOP)/parasitics/$(SIGNOFF_SLOW_CORNER).spef
CHECK_TOP_SPEF_FAST ?= $(CHECK_SIGNOFF_TOP)/parasitics/$(SIGNOFF_FAST_CORNER).spef
endif
ifdef CHECK_SLICE_SPEF
CHECK_SLICE_SPEF_SLOW ?= $(CHECK_SLICE_SPEF)
CHECK_SLICE_SPEF_FAST ?= $(CHECK_SLICE_SPEF)
else
CHECK_SLICE_SPEF_SLOW ?= $(CHECK_SIGNOFF_SLICE)/parasitics/$(SIGNOFF_SLOW_CORNER).spef
CHECK_SLICE_SPEF_FAST ?= $(CHECK_SIGNOFF_SLICE)/parasitics/$(SIGNOFF_FAST_CORNER).spef
endif
CHECK_SPEF := $(CHECK_TOP_SPEF_SLOW) $(CHECK_TOP_SPEF_FAST) $(CHECK_SLICE_SPEF_SLOW) $(CHECK_SLICE_SPEF_FAST)

# Stop on sign-off parasitics that are missing or older than the layout they must describe
# Without this, a check could time a rebuilt layout on the parasitics of the one before it.
$(CHECK_SIGNOFF_TOP)/parasitics/%.spef: $(CHECK_TOP_ODB)
	@if [ -e $@ ]; then echo "checks: $@ is older than $<"; else echo "checks: no sign-off parasitics $@"; fi; \
	echo "checks: run the top's sign-off first (make signoff, or signoff run signoff/swc_top.toml --out $(CHECK_SIGNOFF_TOP))"; \
	exit 1
$(CHECK_SIGNOFF_SLICE)/parasitics/%.spef: $(CHECK_SLICE_ODB)
	@if [ -e $@ ]; then echo "checks: $@ is older than $<"; else echo "checks: no sign-off parasitics $@"; fi; \
	echo "checks: run the slice's sign-off first (make signoff, or signoff run signoff/swc_slice.toml --out $(CHECK_SIGNOFF_SLICE))"; \
	exit 1

$(CHECK_DIR)/spef/swc_slice.spef: $(CHECK_SLICE_ODB) tools/checks/estimate_spef.tcl
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_SPEF=$@ PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) \
		$(ROUTER) -exit tools/checks/estimate_spef.tcl > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }
$(CHECK_DIR)/spef/swc_top.spef: $(CHECK_TOP_ODB) tools/checks/estimate_spef.tcl
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_SPEF=$@ PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) SLICE_VIEW_DIR=$(SLICE_VIEWS) \
		$(ROUTER) -exit tools/checks/estimate_spef.tcl > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

# Flat timing sessions of every mode and corner
FLAT_TIMING := ROUTER=$(ROUTER) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	CHECK_TOP_SPEF_SLOW=$(CHECK_TOP_SPEF_SLOW) CHECK_TOP_SPEF_FAST=$(CHECK_TOP_SPEF_FAST) \
	CHECK_SLICE_SPEF_SLOW=$(CHECK_SLICE_SPEF_SLOW) CHECK_SLICE_SPEF_FAST=$(CHECK_SLICE_SPEF_FAST) \
	CHECK_CLOCKS=$(CHECK_CLOCKS) PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) bash tools/checks/flat_timing.sh

# Clock skew sessions in func mode, at the slow corner and at the fast one for the memories' offset
CLOCK_SKEW_SLOW := CHECK_MODE=func CHECK_CORNER=slow CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_SLOW) CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF_SLOW) \
	CHECK_CLOCKS=$(CHECK_CLOCKS) PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) \
	$(ROUTER) -threads 4 -exit tools/checks/clock_skew.tcl
CLOCK_SKEW_FAST := CHECK_MODE=func CHECK_CORNER=fast CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_FAST) CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF_FAST) \
	CHECK_CLOCKS=$(CHECK_CLOCKS) PLATFORM_DIR=$(IHP_PLATFORM) SRAM_DIR=$(SRAM_DIR) \
	$(ROUTER) -threads 4 -exit tools/checks/clock_skew.tcl

# Flat slack near the margins before and after the ECO, and the sign-off slack of both
# ECO_AFTER_SIGNOFF names the sign-off run of the final layout, whose parasitics it reads.
ECO_AFTER_SIGNOFF ?= $(SIGNOFF_OUT)/swc_top
ECO_CHANGE := $(TOP_ECO)/slack_change
.PHONY: eco-slack-change
eco-slack-change: $(CHECK_DIR)/netlist/swc_top.v
	mkdir -p $(ECO_CHANGE)/before $(ECO_CHANGE)/after
	for stage in before after; do \
		if [ $$stage = before ]; then netlist=$(TOP_ECO)/start.v; top=$(TOP_ECO)/signoff_top; \
		else netlist=$(CHECK_DIR)/netlist/swc_top.v; top=$(ECO_AFTER_SIGNOFF); fi; \
		for corner in slow fast; do \
			if [ $$corner = slow ]; then spef=$(SIGNOFF_SLOW_SPEF); else spef=$(SIGNOFF_FAST_SPEF); fi; \
			for mode in $(ECO_MODES); do \
				ECO_SETUP_MARGIN=0.6 ECO_HOLD_MARGIN=0.3 ECO_ENDPOINTS=$(ECO_CHANGE)/$$stage/endpoints_$${mode}_$$corner.tsv \
				CHECK_TOP_NETLIST=$$netlist CHECK_TOP_SPEF=$$top/$$spef \
				$(ECO_SESSION) > $(ECO_CHANGE)/$$stage/$${mode}_$$corner.log 2>&1 || \
				{ tail -5 $(ECO_CHANGE)/$$stage/$${mode}_$$corner.log; exit 1; }; \
			done; \
		done; \
	done
	python3 -B scripts/slack_change.py $(ECO_CHANGE)/before $(ECO_CHANGE)/after \
		--reports $(TOP_ECO)/signoff_top/report.json $(ECO_AFTER_SIGNOFF)/report.json
