# Compare slice layout settings

# Design and inputs
export DESIGN_NAME = swc_slice
export PLATFORM = ihp-sg13g2
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export WORK_HOME = $(PROJECT_ROOT)/build/flow/swc_slice
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/swc_slice.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/swc_slice.sdc
export NUM_CORES = 8
# The constraints' functional mode with the scan controls free, so that hold repair sees the shift paths
export SDC_SCAN_FREE = 1
export LEVEL_SDC = $(SDC_FILE)

# Window memories, with their views at both corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Cells kept out of layout
# The pad library is not read at this level, so its cells need no entry.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Floorplan
# The outline is derived in the specification from the routed cell area at 54% utilization.
export SLICE_WIDTH = 1680.0
export SLICE_HEIGHT = 378.00
# The core keeps one row clear of the north and south edges, so the pins there leave the rails' vias room
# and no rail, strap or via of the edge rows reaches past the outline, where the top's rows abut it.
# Five sites at the west and east ends keep the cells' wells, which overhang by 0.24 um, inside the die
# and 1.8 um (NW.b1) from the wells of top cells that abut the slice on VDD.
CORE_MARGIN_X = 2.4
CORE_MARGIN_Y = 3.78
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo '$(SLICE_WIDTH) - $(CORE_MARGIN_X)' | bc) \
	$(shell echo '$(SLICE_HEIGHT) - $(CORE_MARGIN_Y)' | bc)
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/swc_slice/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/swc_slice/macros.tcl
export MEMORY_HALO = 10 10
# The stock macro placer makes soft blockages from its halo, so it gets none; keepouts.tcl sets the memory halos.
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/keepouts.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/cut_rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/swc_slice/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/slice_post_place.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/swc_slice/resize.tcl

# Spare cells after global placement: two groups at the register bus and one group per 1,100 cells in
# each pin column, on the slice's own rail
export SPARE_UNITS = u_regs 2
export SPARE_CELLS_PER_GROUP = 1100
export SPARE_SUPPLY = VDD_SW

# Clock tree
# Clusters of 8 keep the leaves within the library's fanout limit of 8. Skew is bounded at 0.2 ns, so
# that the top keeps 0.4 ns of the 0.6 ns flat limit for its trunk and the slices' gates.
# The tree is most of the slice's power after the registers, so its leaves are sg13g2_buf_2 with clusters
# up to 80 um across, and the pre-tree hook sets CTS_LEAF_SLEW as the clock path's slew limit, which the
# builder takes as its aim up to twice the libraries' own (123 ps at slow). Buffers stand up to 300 um
# apart on the run down from the north pin. At 160 um that run took 16 levels of buffers, and the tree
# drew 2.3 mW of the slice's 7.9 mW in the workload.
# The bound on skew is a setting of this router alone and comes in as CTS_ROUTER_ARGS.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 80 -sink_clustering_buffer sg13g2_buf_2 \
	-distance_between_buffers 300 -repair_clock_nets $(CTS_ROUTER_ARGS)
export CTS_LEAF_SLEW = 0.16
# The spare flops leave the clock while the tree is built and join its leaves after it.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/slice_pre_cts.tcl
# Setup and hold are repaired after the constraints are read again behind the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_repair.tcl
# The window memories' inputs need about 1 ns of hold at the slow corner, and their hold slack fell by up
# to 0.063 ns from estimated to extracted wires in release 1.2, against 0.02 ns at the ports. Their inputs
# are therefore repaired to MEMORY_HOLD_MARGIN and every other end to HOLD_SLACK_MARGIN. The hold cells
# that the wider margin gave the sample inputs drew 0.1 mW in the workload.
export HOLD_SLACK_MARGIN = 0.05
export MEMORY_HOLD_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# Routing
# Antennas are repaired by the project's hooks, which keep diodes off the input nets.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/antenna_groute.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/antenna_droute.tcl
# The make include sets the detailed router to mend antennas with metal bridges alone.

# Finishing
# Plain fill only, since decap cells break the Metal1 spacing rule beside routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The final extraction, whose parasitics the timing views and the flat checks read, takes the
# technology LEF's via resistance, as sign-off does.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/lef_via_resistance.tcl
export PWR_NETS_VOLTAGES = VDD_SW 1.08
export GND_NETS_VOLTAGES = VSS 0.0
