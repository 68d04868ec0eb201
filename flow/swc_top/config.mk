# Compare core layout settings

# Design and inputs
export DESIGN_NAME = swc_top
export PLATFORM = ihp-sg13g2
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export WORK_HOME = $(PROJECT_ROOT)/build/flow/swc_top
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/swc_top.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/swc_top.sdc
export NUM_CORES = 8

# Histogram memories and the slice's views at both corners, with the slice's layout for the merge
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SLICE_VIEWS = $(PROJECT_ROOT)/build/flow/swc_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/swc_slice.lef
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(SLICE_LEF)
SLICE_GDS = $(PROJECT_ROOT)/build/flow/swc_slice/final/swc_slice.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(SLICE_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(SLICE_VIEWS)/swc_slice_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(SLICE_VIEWS)/swc_slice_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Cells kept out of layout
# The pad library is not read at this level, so its cells need no entry.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Floorplan, south to north: pin strip, slice row, band, histogram row
# The band holds 20 rows. Ten rows, sized for 52% of the top's own area, left global routing with a
# fifth of the die over capacity along the band, which carries the east-west traffic (see the run records).
# The slice outline is read from its abstract, so the row follows the slice as it is built.
SLICE_SIZE := $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(SLICE_LEF) | head -1)
export SLICE_WIDTH = $(word 1,$(SLICE_SIZE))
export SLICE_HEIGHT = $(word 2,$(SLICE_SIZE))
export SLICE_CHANNEL = 30.24
# A narrow column at each end gives the outer slices' side pins (reset, scan, memory test) room to be
# reached; with the slices flush with the die edge those pins lay on the die boundary.
export END_COLUMN = 10.08
export STRIP_HEIGHT = 11.34
export BAND_HEIGHT = 75.6
export HIST_HEIGHT = 136.97
TOP_WIDTH = $(shell echo '4 * $(SLICE_WIDTH) + 3 * $(SLICE_CHANNEL) + 2 * $(END_COLUMN)' | bc)
TOP_HEIGHT = $(shell echo '$(STRIP_HEIGHT) + $(SLICE_HEIGHT) + $(BAND_HEIGHT) + $(HIST_HEIGHT) + 3.78' | bc)
# The core stops one row short of the north edge, so the north pins leave the top rails' vias room.
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0 0 $(TOP_WIDTH) $(shell echo '$(TOP_HEIGHT) - 3.78' | bc)
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/swc_top/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/swc_top/macros.tcl
export MEMORY_HALO = 4 4
# The stock macro placer makes soft blockages from its own halo, over the slice channels too, so it gets
# none; keepouts.tcl sets the memory halos.
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/keepouts.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/top_cut_rows.tcl
export PRE_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_trim_rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/swc_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_post_pdn.tcl

# Placement
# Global placement keeps to the band and the histogram row; the port cells are moved into the pin
# strip afterwards.
export TOP_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_pre_place.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/scripts/top_place_repair.tcl

# Port cells into the strip, spare cells, and scan chains stitched by location once the cells have their
# first places
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_post_place.tcl

# Spare cells: three groups along the register file and a stack of four at its densest registers, where
# a later change is planned, one at the memory test, one at the power sequencer, and one per 2,000 cells
# in the band above each slice
export SPARE_UNITS = u_regfile 3 u_mbist 1 u_power_seq 1
export SPARE_STACKS = u_regfile 4
export SPARE_CELLS_PER_GROUP = 2000
export SPARE_SUPPLY = VDD

# Clock trees
# The core clock's trunk is placed by script; the builder makes the rest, with clusters of 8 at
# most for the library's fanout limit and a bound on skew. The slices' insertion delay comes from
# their timing views. Timing is repaired after the constraints are read again on the built tree. The
# spare flops leave the clock while the tree is built and join its leaves after it.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_clock_trunk.tcl
# The bound on skew is a setting of this router alone and comes in as CTS_ROUTER_ARGS.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 $(CTS_ROUTER_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_post_cts.tcl
export TOP_CONSTRAINTS = $(PROJECT_ROOT)/constraints/swc_top.sdc
# The histogram memories' clock pins take their own tree, tapped from the trunk where they arrive
# SRAM_CLOCK_OFFSET ahead of the registers that launch into them at the fast corner. The offset is the
# hold demand measured at their inputs on the routed top, the unshared branches' derate included, and
# the hold repair's margin (specification, Clocking and port budgets).
export SRAM_CLOCK_OFFSET = 0.42
export SRAM_CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 $(SRAM_CTS_ROUTER_ARGS)
# The strip's subtree takes the latest trunk tap that keeps the estimated flat skew within this
# budget, which leaves the 0.6 ns limit room for the band's tree to grow in routing.
export STRIP_SKEW_BUDGET = 0.45
export HOLD_SLACK_MARGIN = 0.1
# Revision 2's paths keep time in hand through both timing repairs (top_repair_modes.tcl): its gate in
# read-data bit 0 cost that data pin 0.53 ns of sign-off slack on release 1.5's layout, where the
# repair after routing keeps 0.3 ns everywhere, and its wire to u_regfile.owner[0] added 0.034 pF to
# that register's output (0.007 to 0.041 pF), which cost a path from it 0.26 ns.
export REV2_CONNECTIONS = $(PROJECT_ROOT)/eco/rev2/connections.tsv
export REV2_DATA_MARGIN = 0.4
export REV2_READ_LOAD = 0.035

# Routing
# Diodes at the slice edges go in before global routing; the router repairs the remaining antennas.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_antenna_diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Timing is repaired once more on extracted parasitics after detailed routing.
# The routed timing repair is a hook that the make include names.

# Finishing: plain fill cells, since decap cells break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# The final extraction, whose parasitics the timing views and the flat checks read, takes the
# technology LEF's via resistance, as sign-off does.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/lef_via_resistance.tcl
