include = "signoff/swc_top.limits.toml"
name = "swc_top-rev2"
design = "build/eco/rev2/design.json"
related_clocks = [["clk", "ctl_clk"]]

# Revision 2: the patched RTL, synthesized again as the reference, and the routed revision 1 changed
# in its wiring alone (make eco-top)
[vars]
layout = "build/flow/swc_top/results/ihp-sg13g2/swc_top/rev2/6_final.def"

[files]
synth = "build/eco/rev2/synth/swc_top.v"
def = "$layout"
gds = "build/flow/swc_top/results/ihp-sg13g2/swc_top/rev2/6_final.gds"

# Supply taps: five on TopMetal2 for each rail, spread along the die (make taps-top prints them from
# the routed database)
[power]
sources.VDD = [["TopMetal2", 683.09, 402.88], ["TopMetal2", 2049.26, 402.88], ["TopMetal2", 3415.44, 402.88], ["TopMetal2", 4781.62, 402.88], ["TopMetal2", 6147.79, 402.88]]
sources.VDD_SW = [["TopMetal2", 683.09, 218.36], ["TopMetal2", 2049.26, 218.36], ["TopMetal2", 3415.44, 218.36], ["TopMetal2", 4781.62, 218.36], ["TopMetal2", 6147.79, 218.36]]
sources.VSS = [["TopMetal2", 683.09, 389.88], ["TopMetal2", 2049.26, 389.88], ["TopMetal2", 3415.44, 389.88], ["TopMetal2", 4781.62, 389.88], ["TopMetal2", 6147.79, 389.88]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_out[8]", "scan_out[9]", "scan_out[10]"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan, and the top's three chains are stitched by place after global placement; the RTL ties their outputs low"

[[mode]]
name = "func"
sdc = ["constraints/swc_top.sdc"]

[[mode]]
name = "slices_off"
sdc = ["constraints/swc_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/swc_top.sdc"]

# The memory models let the bench stick one read-data bit or alias two addresses, for the memory test's fault run
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/eco/rev2/src/tb/swc_window_memory_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "build/eco/rev2/src/tb/swc_hist_memory_model.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "power-good from the tester card is asynchronous and passes a two-stage synchronizer"

[[macro]]
name = "swc_slice"
gds = "build/flow/swc_slice/final/swc_slice.gds"
lef = "build/flow/swc_slice/views/swc_slice.lef"
lib = { slow = "build/flow/swc_slice/views/swc_slice_slow.lib", fast = "build/flow/swc_slice/views/swc_slice_fast.lib", typical = "build/flow/swc_slice/views/swc_slice_typ.lib" }

[[timing.port]]
name = "tg_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "ps_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "axi_*"
modes = ["scan_shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "pwr_req"
modes = ["func", "slices_off"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "slices_off"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "the control port ignores the AXI protection type, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register and memory word is 32 bits wide, so the two byte address bits select nothing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync1", "u_core_reset_sync.release1", "u_core_reset_sync.release2"]
modes = ["func", "slices_off"]
reason = "the core reset asserts asynchronously and enters only its synchronizer, which releases it on clk"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_control_reset_sync.sync1", "u_control_reset_sync.release1", "u_control_reset_sync.release2"]
modes = ["func", "slices_off"]
reason = "the control reset asserts asynchronously and enters only its synchronizer, which releases it on ctl_clk"

# The functional ECO changes wiring and vias only: every cell, fill included, stays as revision 1 placed it
[frozen]
start = "build/flow/swc_top/results/ihp-sg13g2/swc_top/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "revision 2 is a metal-only change of the routed revision 1, made with its spare cells"

# Revision 2's own targets: its cells are revision 1's, so only wiring may change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
