include = "signoff/swc_slice.limits.toml"
design = "designs/swc_slice.json"

[files]
synth = "build/flow/swc_slice/final/swc_slice.synth.v"
def = "build/flow/swc_slice/final/swc_slice.def"
gds = "build/flow/swc_slice/final/swc_slice.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the two chains stitched by place after global placement"

# The slice at its own ports, for the inputs that the top never drives
[[extra_bench]]
top = "swc_slice_tb"
files = ["tb/swc_fault_pkg.sv", "tb/swc_slice_tb.sv"]
plusargs = ["+test=ports"]

[[mode]]
name = "func"
sdc = ["constraints/swc_slice.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/swc_slice.sdc"]

# The memory models let the bench stick one read-data bit or alias two addresses, for the memory test's fault run
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/swc_window_memory_model.sv"]

# The top around the slice in its bench
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/swc_hist_memory_model.sv"]

[[timing.port]]
name = "tg_sample*"
input_ns = [0.0, 5.4]

[[timing.port]]
name = "tg_code*"
output_ns = [0.0, 5.6]

[[timing.port]]
name = "vec_*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "fail*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Supply feed from the top
# The top's TopMetal2 stripes of each rail cross the slice's TopMetal1 straps every 36 um. The slice
# stands 11.34 um above the top's origin, so VDD_SW is fed at y = 12.66 + 36k and VSS at 4.66 + 36k
# on every strap, one line a strap.
[power]
sources.VDD_SW = [
  ["TopMetal1", 46.2, 12.66], ["TopMetal1", 46.2, 48.66], ["TopMetal1", 46.2, 84.66], ["TopMetal1", 46.2, 120.66], ["TopMetal1", 46.2, 156.66], ["TopMetal1", 46.2, 192.66], ["TopMetal1", 46.2, 228.66], ["TopMetal1", 46.2, 264.66], ["TopMetal1", 46.2, 300.66], ["TopMetal1", 46.2, 336.66], ["TopMetal1", 46.2, 372.66],
  ["TopMetal1", 121.8, 12.66], ["TopMetal1", 121.8, 48.66], ["TopMetal1", 121.8, 84.66], ["TopMetal1", 121.8, 120.66], ["TopMetal1", 121.8, 156.66], ["TopMetal1", 121.8, 192.66], ["TopMetal1", 121.8, 228.66], ["TopMetal1", 121.8, 264.66], ["TopMetal1", 121.8, 300.66], ["TopMetal1", 121.8, 336.66], ["TopMetal1", 121.8, 372.66],
  ["TopMetal1", 197.4, 12.66], ["TopMetal1", 197.4, 48.66], ["TopMetal1", 197.4, 84.66], ["TopMetal1", 197.4, 120.66], ["TopMetal1", 197.4, 156.66], ["TopMetal1", 197.4, 192.66], ["TopMetal1", 197.4, 228.66], ["TopMetal1", 197.4, 264.66], ["TopMetal1", 197.4, 300.66], ["TopMetal1", 197.4, 336.66], ["TopMetal1", 197.4, 372.66],
  ["TopMetal1", 273, 12.66], ["TopMetal1", 273, 48.66], ["TopMetal1", 273, 84.66], ["TopMetal1", 273, 120.66], ["TopMetal1", 273, 156.66], ["TopMetal1", 273, 192.66], ["TopMetal1", 273, 228.66], ["TopMetal1", 273, 264.66], ["TopMetal1", 273, 300.66], ["TopMetal1", 273, 336.66], ["TopMetal1", 273, 372.66],
  ["TopMetal1", 348.6, 12.66], ["TopMetal1", 348.6, 48.66], ["TopMetal1", 348.6, 84.66], ["TopMetal1", 348.6, 120.66], ["TopMetal1", 348.6, 156.66], ["TopMetal1", 348.6, 192.66], ["TopMetal1", 348.6, 228.66], ["TopMetal1", 348.6, 264.66], ["TopMetal1", 348.6, 300.66], ["TopMetal1", 348.6, 336.66], ["TopMetal1", 348.6, 372.66],
  ["TopMetal1", 424.2, 12.66], ["TopMetal1", 424.2, 48.66], ["TopMetal1", 424.2, 84.66], ["TopMetal1", 424.2, 120.66], ["TopMetal1", 424.2, 156.66], ["TopMetal1", 424.2, 192.66], ["TopMetal1", 424.2, 228.66], ["TopMetal1", 424.2, 264.66], ["TopMetal1", 424.2, 300.66], ["TopMetal1", 424.2, 336.66], ["TopMetal1", 424.2, 372.66],
  ["TopMetal1", 499.8, 12.66], ["TopMetal1", 499.8, 48.66], ["TopMetal1", 499.8, 84.66], ["TopMetal1", 499.8, 120.66], ["TopMetal1", 499.8, 156.66], ["TopMetal1", 499.8, 192.66], ["TopMetal1", 499.8, 228.66], ["TopMetal1", 499.8, 264.66], ["TopMetal1", 499.8, 300.66], ["TopMetal1", 499.8, 336.66], ["TopMetal1", 499.8, 372.66],
  ["TopMetal1", 575.4, 12.66], ["TopMetal1", 575.4, 48.66], ["TopMetal1", 575.4, 84.66], ["TopMetal1", 575.4, 120.66], ["TopMetal1", 575.4, 156.66], ["TopMetal1", 575.4, 192.66], ["TopMetal1", 575.4, 228.66], ["TopMetal1", 575.4, 264.66], ["TopMetal1", 575.4, 300.66], ["TopMetal1", 575.4, 336.66], ["TopMetal1", 575.4, 372.66],
  ["TopMetal1", 651, 12.66], ["TopMetal1", 651, 48.66], ["TopMetal1", 651, 84.66], ["TopMetal1", 651, 120.66], ["TopMetal1", 651, 156.66], ["TopMetal1", 651, 192.66], ["TopMetal1", 651, 228.66], ["TopMetal1", 651, 264.66], ["TopMetal1", 651, 300.66], ["TopMetal1", 651, 336.66], ["TopMetal1", 651, 372.66],
  ["TopMetal1", 726.6, 12.66], ["TopMetal1", 726.6, 48.66], ["TopMetal1", 726.6, 84.66], ["TopMetal1", 726.6, 120.66], ["TopMetal1", 726.6, 156.66], ["TopMetal1", 726.6, 192.66], ["TopMetal1", 726.6, 228.66], ["TopMetal1", 726.6, 264.66], ["TopMetal1", 726.6, 300.66], ["TopMetal1", 726.6, 336.66], ["TopMetal1", 726.6, 372.66],
  ["TopMetal1", 802.2, 12.66], ["TopMetal1", 802.2, 48.66], ["TopMetal1", 802.2, 84.66], ["TopMetal1", 802.2, 120.66], ["TopMetal1", 802.2, 156.66], ["TopMetal1", 802.2, 192.66], ["TopMetal1", 802.2, 228.66], ["TopMetal1", 802.2, 264.66], ["TopMetal1", 802.2, 300.66], ["TopMetal1", 802.2, 336.66], ["TopMetal1", 802.2, 372.66],
  ["TopMetal1", 877.8, 12.66], ["TopMetal1", 877.8, 48.66], ["TopMetal1", 877.8, 84.66], ["TopMetal1", 877.8, 120.66], ["TopMetal1", 877.8, 156.66], ["TopMetal1", 877.8, 192.66], ["TopMetal1", 877.8, 228.66], ["TopMetal1", 877.8, 264.66], ["TopMetal1", 877.8, 300.66], ["TopMetal1", 877.8, 336.66], ["TopMetal1", 877.8, 372.66],
  ["TopMetal1", 953.4, 12.66], ["TopMetal1", 953.4, 48.66], ["TopMetal1", 953.4, 84.66], ["TopMetal1", 953.4, 120.66], ["TopMetal1", 953.4, 156.66], ["TopMetal1", 953.4, 192.66], ["TopMetal1", 953.4, 228.66], ["TopMetal1", 953.4, 264.66], ["TopMetal1", 953.4, 300.66], ["TopMetal1", 953.4, 336.66], ["TopMetal1", 953.4, 372.66],
  ["TopMetal1", 1029, 12.66], ["TopMetal1", 1029, 48.66], ["TopMetal1", 1029, 84.66], ["TopMetal1", 1029, 120.66], ["TopMetal1", 1029, 156.66], ["TopMetal1", 1029, 192.66], ["TopMetal1", 1029, 228.66], ["TopMetal1", 1029, 264.66], ["TopMetal1", 1029, 300.66], ["TopMetal1", 1029, 336.66], ["TopMetal1", 1029, 372.66],
  ["TopMetal1", 1104.6, 12.66], ["TopMetal1", 1104.6, 48.66], ["TopMetal1", 1104.6, 84.66], ["TopMetal1", 1104.6, 120.66], ["TopMetal1", 1104.6, 156.66], ["TopMetal1", 1104.6, 192.66], ["TopMetal1", 1104.6, 228.66], ["TopMetal1", 1104.6, 264.66], ["TopMetal1", 1104.6, 300.66], ["TopMetal1", 1104.6, 336.66], ["TopMetal1", 1104.6, 372.66],
  ["TopMetal1", 1180.2, 12.66], ["TopMetal1", 1180.2, 48.66], ["TopMetal1", 1180.2, 84.66], ["TopMetal1", 1180.2, 120.66], ["TopMetal1", 1180.2, 156.66], ["TopMetal1", 1180.2, 192.66], ["TopMetal1", 1180.2, 228.66], ["TopMetal1", 1180.2, 264.66], ["TopMetal1", 1180.2, 300.66], ["TopMetal1", 1180.2, 336.66], ["TopMetal1", 1180.2, 372.66],
  ["TopMetal1", 1255.8, 12.66], ["TopMetal1", 1255.8, 48.66], ["TopMetal1", 1255.8, 84.66], ["TopMetal1", 1255.8, 120.66], ["TopMetal1", 1255.8, 156.66], ["TopMetal1", 1255.8, 192.66], ["TopMetal1", 1255.8, 228.66], ["TopMetal1", 1255.8, 264.66], ["TopMetal1", 1255.8, 300.66], ["TopMetal1", 1255.8, 336.66], ["TopMetal1", 1255.8, 372.66],
  ["TopMetal1", 1331.4, 12.66], ["TopMetal1", 1331.4, 48.66], ["TopMetal1", 1331.4, 84.66], ["TopMetal1", 1331.4, 120.66], ["TopMetal1", 1331.4, 156.66], ["TopMetal1", 1331.4, 192.66], ["TopMetal1", 1331.4, 228.66], ["TopMetal1", 1331.4, 264.66], ["TopMetal1", 1331.4, 300.66], ["TopMetal1", 1331.4, 336.66], ["TopMetal1", 1331.4, 372.66],
  ["TopMetal1", 1407, 12.66], ["TopMetal1", 1407, 48.66], ["TopMetal1", 1407, 84.66], ["TopMetal1", 1407, 120.66], ["TopMetal1", 1407, 156.66], ["TopMetal1", 1407, 192.66], ["TopMetal1", 1407, 228.66], ["TopMetal1", 1407, 264.66], ["TopMetal1", 1407, 300.66], ["TopMetal1", 1407, 336.66], ["TopMetal1", 1407, 372.66],
  ["TopMetal1", 1482.6, 12.66], ["TopMetal1", 1482.6, 48.66], ["TopMetal1", 1482.6, 84.66], ["TopMetal1", 1482.6, 120.66], ["TopMetal1", 1482.6, 156.66], ["TopMetal1", 1482.6, 192.66], ["TopMetal1", 1482.6, 228.66], ["TopMetal1", 1482.6, 264.66], ["TopMetal1", 1482.6, 300.66], ["TopMetal1", 1482.6, 336.66], ["TopMetal1", 1482.6, 372.66],
  ["TopMetal1", 1558.2, 12.66], ["TopMetal1", 1558.2, 48.66], ["TopMetal1", 1558.2, 84.66], ["TopMetal1", 1558.2, 120.66], ["TopMetal1", 1558.2, 156.66], ["TopMetal1", 1558.2, 192.66], ["TopMetal1", 1558.2, 228.66], ["TopMetal1", 1558.2, 264.66], ["TopMetal1", 1558.2, 300.66], ["TopMetal1", 1558.2, 336.66], ["TopMetal1", 1558.2, 372.66],
  ["TopMetal1", 1633.8, 12.66], ["TopMetal1", 1633.8, 48.66], ["TopMetal1", 1633.8, 84.66], ["TopMetal1", 1633.8, 120.66], ["TopMetal1", 1633.8, 156.66], ["TopMetal1", 1633.8, 192.66], ["TopMetal1", 1633.8, 228.66], ["TopMetal1", 1633.8, 264.66], ["TopMetal1", 1633.8, 300.66], ["TopMetal1", 1633.8, 336.66], ["TopMetal1", 1633.8, 372.66],
]
sources.VSS = [
  ["TopMetal1", 8.4, 4.66], ["TopMetal1", 8.4, 40.66], ["TopMetal1", 8.4, 76.66], ["TopMetal1", 8.4, 112.66], ["TopMetal1", 8.4, 148.66], ["TopMetal1", 8.4, 184.66], ["TopMetal1", 8.4, 220.66], ["TopMetal1", 8.4, 256.66], ["TopMetal1", 8.4, 292.66], ["TopMetal1", 8.4, 328.66], ["TopMetal1", 8.4, 364.66],
  ["TopMetal1", 84, 4.66], ["TopMetal1", 84, 40.66], ["TopMetal1", 84, 76.66], ["TopMetal1", 84, 112.66], ["TopMetal1", 84, 148.66], ["TopMetal1", 84, 184.66], ["TopMetal1", 84, 220.66], ["TopMetal1", 84, 256.66], ["TopMetal1", 84, 292.66], ["TopMetal1", 84, 328.66], ["TopMetal1", 84, 364.66],
  ["TopMetal1", 159.6, 4.66], ["TopMetal1", 159.6, 40.66], ["TopMetal1", 159.6, 76.66], ["TopMetal1", 159.6, 112.66], ["TopMetal1", 159.6, 148.66], ["TopMetal1", 159.6, 184.66], ["TopMetal1", 159.6, 220.66], ["TopMetal1", 159.6, 256.66], ["TopMetal1", 159.6, 292.66], ["TopMetal1", 159.6, 328.66], ["TopMetal1", 159.6, 364.66],
  ["TopMetal1", 235.2, 4.66], ["TopMetal1", 235.2, 40.66], ["TopMetal1", 235.2, 76.66], ["TopMetal1", 235.2, 112.66], ["TopMetal1", 235.2, 148.66], ["TopMetal1", 235.2, 184.66], ["TopMetal1", 235.2, 220.66], ["TopMetal1", 235.2, 256.66], ["TopMetal1", 235.2, 292.66], ["TopMetal1", 235.2, 328.66], ["TopMetal1", 235.2, 364.66],
  ["TopMetal1", 310.8, 4.66], ["TopMetal1", 310.8, 40.66], ["TopMetal1", 310.8, 76.66], ["TopMetal1", 310.8, 112.66], ["TopMetal1", 310.8, 148.66], ["TopMetal1", 310.8, 184.66], ["TopMetal1", 310.8, 220.66], ["TopMetal1", 310.8, 256.66], ["TopMetal1", 310.8, 292.66], ["TopMetal1", 310.8, 328.66], ["TopMetal1", 310.8, 364.66],
  ["TopMetal1", 386.4, 4.66], ["TopMetal1", 386.4, 40.66], ["TopMetal1", 386.4, 76.66], ["TopMetal1", 386.4, 112.66], ["TopMetal1", 386.4, 148.66], ["TopMetal1", 386.4, 184.66], ["TopMetal1", 386.4, 220.66], ["TopMetal1", 386.4, 256.66], ["TopMetal1", 386.4, 292.66], ["TopMetal1", 386.4, 328.66], ["TopMetal1", 386.4, 364.66],
  ["TopMetal1", 462, 4.66], ["TopMetal1", 462, 40.66], ["TopMetal1", 462, 76.66], ["TopMetal1", 462, 112.66], ["TopMetal1", 462, 148.66], ["TopMetal1", 462, 184.66], ["TopMetal1", 462, 220.66], ["TopMetal1", 462, 256.66], ["TopMetal1", 462, 292.66], ["TopMetal1", 462, 328.66], ["TopMetal1", 462, 364.66],
  ["TopMetal1", 537.6, 4.66], ["TopMetal1", 537.6, 40.66], ["TopMetal1", 537.6, 76.66], ["TopMetal1", 537.6, 112.66], ["TopMetal1", 537.6, 148.66], ["TopMetal1", 537.6, 184.66], ["TopMetal1", 537.6, 220.66], ["TopMetal1", 537.6, 256.66], ["TopMetal1", 537.6, 292.66], ["TopMetal1", 537.6, 328.66], ["TopMetal1", 537.6, 364.66],
  ["TopMetal1", 613.2, 4.66], ["TopMetal1", 613.2, 40.66], ["TopMetal1", 613.2, 76.66], ["TopMetal1", 613.2, 112.66], ["TopMetal1", 613.2, 148.66], ["TopMetal1", 613.2, 184.66], ["TopMetal1", 613.2, 220.66], ["TopMetal1", 613.2, 256.66], ["TopMetal1", 613.2, 292.66], ["TopMetal1", 613.2, 328.66], ["TopMetal1", 613.2, 364.66],
  ["TopMetal1", 688.8, 4.66], ["TopMetal1", 688.8, 40.66], ["TopMetal1", 688.8, 76.66], ["TopMetal1", 688.8, 112.66], ["TopMetal1", 688.8, 148.66], ["TopMetal1", 688.8, 184.66], ["TopMetal1", 688.8, 220.66], ["TopMetal1", 688.8, 256.66], ["TopMetal1", 688.8, 292.66], ["TopMetal1", 688.8, 328.66], ["TopMetal1", 688.8, 364.66],
  ["TopMetal1", 764.4, 4.66], ["TopMetal1", 764.4, 40.66], ["TopMetal1", 764.4, 76.66], ["TopMetal1", 764.4, 112.66], ["TopMetal1", 764.4, 148.66], ["TopMetal1", 764.4, 184.66], ["TopMetal1", 764.4, 220.66], ["TopMetal1", 764.4, 256.66], ["TopMetal1", 764.4, 292.66], ["TopMetal1", 764.4, 328.66], ["TopMetal1", 764.4, 364.66],
  ["TopMetal1", 840, 4.66], ["TopMetal1", 840, 40.66], ["TopMetal1", 840, 76.66], ["TopMetal1", 840, 112.66], ["TopMetal1", 840, 148.66], ["TopMetal1", 840, 184.66], ["TopMetal1", 840, 220.66], ["TopMetal1", 840, 256.66], ["TopMetal1", 840, 292.66], ["TopMetal1", 840, 328.66], ["TopMetal1", 840, 364.66],
  ["TopMetal1", 915.6, 4.66], ["TopMetal1", 915.6, 40.66], ["TopMetal1", 915.6, 76.66], ["TopMetal1", 915.6, 112.66], ["TopMetal1", 915.6, 148.66], ["TopMetal1", 915.6, 184.66], ["TopMetal1", 915.6, 220.66], ["TopMetal1", 915.6, 256.66], ["TopMetal1", 915.6, 292.66], ["TopMetal1", 915.6, 328.66], ["TopMetal1", 915.6, 364.66],
  ["TopMetal1", 991.2, 4.66], ["TopMetal1", 991.2, 40.66], ["TopMetal1", 991.2, 76.66], ["TopMetal1", 991.2, 112.66], ["TopMetal1", 991.2, 148.66], ["TopMetal1", 991.2, 184.66], ["TopMetal1", 991.2, 220.66], ["TopMetal1", 991.2, 256.66], ["TopMetal1", 991.2, 292.66], ["TopMetal1", 991.2, 328.66], ["TopMetal1", 991.2, 364.66],
  ["TopMetal1", 1066.8, 4.66], ["TopMetal1", 1066.8, 40.66], ["TopMetal1", 1066.8, 76.66], ["TopMetal1", 1066.8, 112.66], ["TopMetal1", 1066.8, 148.66], ["TopMetal1", 1066.8, 184.66], ["TopMetal1", 1066.8, 220.66], ["TopMetal1", 1066.8, 256.66], ["TopMetal1", 1066.8, 292.66], ["TopMetal1", 1066.8, 328.66], ["TopMetal1", 1066.8, 364.66],
  ["TopMetal1", 1142.4, 4.66], ["TopMetal1", 1142.4, 40.66], ["TopMetal1", 1142.4, 76.66], ["TopMetal1", 1142.4, 112.66], ["TopMetal1", 1142.4, 148.66], ["TopMetal1", 1142.4, 184.66], ["TopMetal1", 1142.4, 220.66], ["TopMetal1", 1142.4, 256.66], ["TopMetal1", 1142.4, 292.66], ["TopMetal1", 1142.4, 328.66], ["TopMetal1", 1142.4, 364.66],
  ["TopMetal1", 1218, 4.66], ["TopMetal1", 1218, 40.66], ["TopMetal1", 1218, 76.66], ["TopMetal1", 1218, 112.66], ["TopMetal1", 1218, 148.66], ["TopMetal1", 1218, 184.66], ["TopMetal1", 1218, 220.66], ["TopMetal1", 1218, 256.66], ["TopMetal1", 1218, 292.66], ["TopMetal1", 1218, 328.66], ["TopMetal1", 1218, 364.66],
  ["TopMetal1", 1293.6, 4.66], ["TopMetal1", 1293.6, 40.66], ["TopMetal1", 1293.6, 76.66], ["TopMetal1", 1293.6, 112.66], ["TopMetal1", 1293.6, 148.66], ["TopMetal1", 1293.6, 184.66], ["TopMetal1", 1293.6, 220.66], ["TopMetal1", 1293.6, 256.66], ["TopMetal1", 1293.6, 292.66], ["TopMetal1", 1293.6, 328.66], ["TopMetal1", 1293.6, 364.66],
  ["TopMetal1", 1369.2, 4.66], ["TopMetal1", 1369.2, 40.66], ["TopMetal1", 1369.2, 76.66], ["TopMetal1", 1369.2, 112.66], ["TopMetal1", 1369.2, 148.66], ["TopMetal1", 1369.2, 184.66], ["TopMetal1", 1369.2, 220.66], ["TopMetal1", 1369.2, 256.66], ["TopMetal1", 1369.2, 292.66], ["TopMetal1", 1369.2, 328.66], ["TopMetal1", 1369.2, 364.66],
  ["TopMetal1", 1444.8, 4.66], ["TopMetal1", 1444.8, 40.66], ["TopMetal1", 1444.8, 76.66], ["TopMetal1", 1444.8, 112.66], ["TopMetal1", 1444.8, 148.66], ["TopMetal1", 1444.8, 184.66], ["TopMetal1", 1444.8, 220.66], ["TopMetal1", 1444.8, 256.66], ["TopMetal1", 1444.8, 292.66], ["TopMetal1", 1444.8, 328.66], ["TopMetal1", 1444.8, 364.66],
  ["TopMetal1", 1520.4, 4.66], ["TopMetal1", 1520.4, 40.66], ["TopMetal1", 1520.4, 76.66], ["TopMetal1", 1520.4, 112.66], ["TopMetal1", 1520.4, 148.66], ["TopMetal1", 1520.4, 184.66], ["TopMetal1", 1520.4, 220.66], ["TopMetal1", 1520.4, 256.66], ["TopMetal1", 1520.4, 292.66], ["TopMetal1", 1520.4, 328.66], ["TopMetal1", 1520.4, 364.66],
  ["TopMetal1", 1596, 4.66], ["TopMetal1", 1596, 40.66], ["TopMetal1", 1596, 76.66], ["TopMetal1", 1596, 112.66], ["TopMetal1", 1596, 148.66], ["TopMetal1", 1596, 184.66], ["TopMetal1", 1596, 220.66], ["TopMetal1", 1596, 256.66], ["TopMetal1", 1596, 292.66], ["TopMetal1", 1596, 328.66], ["TopMetal1", 1596, 364.66],
  ["TopMetal1", 1671.6, 4.66], ["TopMetal1", 1671.6, 40.66], ["TopMetal1", 1671.6, 76.66], ["TopMetal1", 1671.6, 112.66], ["TopMetal1", 1671.6, 148.66], ["TopMetal1", 1671.6, 184.66], ["TopMetal1", 1671.6, 220.66], ["TopMetal1", 1671.6, 256.66], ["TopMetal1", 1671.6, 292.66], ["TopMetal1", 1671.6, 328.66], ["TopMetal1", 1671.6, 364.66],
]
