run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record,note
s1,swc_slice,3_4_place_resized,0.66,0.00,-0.54,,not routed,210127,53.6,slice_outline.rst,first full RTL; height 359.10 um from the synthesized area
s2,swc_slice,3_4_place_resized,-0.95,-4.61,-0.58,,not routed,,53.6,slice_place_repair.rst,RTL update; register read mux on weak drivers
s3,swc_slice,3_4_place_resized,0.98,0.00,-0.58,0.0992,not routed,210385,53.6,slice_place_repair.rst,setup repair at placement
t1,swc_top,3_4_place_resized,,,,,not routed,246272,59.3,top_band.rst,band 26.46 um; timing not read
t2,swc_top,3_4_place_resized,-7.04,-343.96,-0.56,0.0991,not routed,249511,53.5,top_rows.rst,band 34.02 um; stock soft blockages and row cut left no strip rows
t3,swc_top,3_4_place_resized,-2.12,-399.13,-0.55,0.0999,not routed,247996,53.1,top_rows.rst,no stock blockages; setup repair at placement; strip rows still cut
t4,swc_top,3_4_place_resized,-0.33,-6.12,-0.53,0.0998,not routed,253896,54.4,top_rows.rst,rows cut at macro outlines
t5,swc_top,3_4_place_resized,0.60,0.00,-0.54,0.0994,not routed,245104,49.8,top_band.rst,band 37.8 um; RTL with registered request decode
s4,swc_slice,3_4_place_resized,1.03,0.00,-0.60,0.0996,not routed,219909,56.1,integrator_width.rst,integrator width 20 at commit fbe7dab; outline still sized for width 16
t6,swc_top,3_4_place_resized,0.92,0.00,-0.50,0.0983,not routed,242979,49.3,,slice views of s4 at commit fbe7dab; slices_off 0.92 and scan_shift 4.55
s5,swc_slice,6_final,,,,0,0,230813,58.8,slice_route.rst,outline 359.10 um; chains stitched; own clock tree and repair; router put 4 diodes on input nets; timing not read
s6,swc_slice,6_final,0.84,0.00,0.05,0,0,232619,54.1,slice_route.rst,outline 381.78 um; port buffers at their pins; func slow setup and fast hold on flow parasitics; scan_shift +28.82; no diode on inputs
s6s,swc_slice,signoff,0.76,0.00,0.03,0,0,232619,54.1,slice_signoff.rst,sign-off extraction; SIGNOFF PASS with --record; scan_shift +28.83 setup; skew 0.106 ns; IR drop 0.11%
s7,swc_slice,6_final,0.89,0.00,0.09,0,0,230797,53.9,slice_margins.rst,die 1680 x 385.56 um with the core one row above the south edge and 2.4 um in from the sides; every shape inside the die; south pins open; func slow setup and fast hold on flow parasitics; scan_shift +28.93
s7s,swc_slice,signoff,0.88,0.00,0.07,0,0,230797,53.9,slice_margins.rst,sign-off extraction; SIGNOFF PASS with --record; scan_shift +28.95 setup; skew 0.193 ns; IR drop 0.085%
f0,flat,3_4_place_resized,0.70,0.00,-0.63,,not routed,,,project_checks.rst,top and slice placed at commit 323d30d; parasitics estimated from the placement; ideal clocks; worst over every mode and both corners; hold not yet repaired
f1,flat,6_final,0.01,0.00,-0.02,,,,,project_checks.rst,routed top at commit 98504cd over four s7 slices; flow SPEF of both levels; worst over every mode and both corners; hold miss scan_in[9] in scan_shift fast; clock skew 0.374 ns
f2,flat,6_final,-0.40,-1.39,-0.14,,,,,project_checks.rst,top routed again at 08:42 from uncommitted layout settings over four s7 slices; flow SPEF; setup miss bridge to slice register bus on clk; hold misses on north inputs and scan_in[9]; clock skew 0.483 ns
f3,flat,6_final,-0.59,-4.17,-0.09,,,,,project_checks.rst,top routed again at 08:58 from uncommitted layout settings over four s7 slices; flow SPEF; setup miss u_regfile.access_slice to response_rdata; hold misses ps_mask and scan_in[9]; clock skew 0.350 ns
t7,swc_top,5_1_grt,0.28,0.00,0.10,no pin access,not routed,,,top_route.rst,earlier slice abstract: obstructions below its outline shut in all 768 south pins; timing after the tree and its repair
t8,swc_top,5_1_grt,0.18,0.00,0.10,655 nets across the slice row,not routed,,,top_route.rst,band 10 rows; global placement spread band logic into the strip and channels
t9,swc_top,5_1_grt,-0.45,,0.10,22% of die over (Metal3 106.8%),not routed,,,top_route.rst,strip and channels closed to global placement; port cells moved into the strip
t10,swc_top,5_1_grt,-0.51,,0.10,13.3% of die over (Metal3 89.2%),not routed,,,top_route.rst,band 16 rows and placement density 0.55
t11,swc_top,5_1_grt,0.24,0.00,0.10,9.3% of die over (Metal3 53.5%),not routed,,,top_route.rst,band 18 rows; smaller routing reserve; centred reset root; final slice views and a new top synthesis
t12,swc_top,5_2_route,0.55,0.00,0.10,0 (over reserve only),615,,,top_route.rst,band 20 rows and end columns of 10.08 um; Metal1 rails against the slice obstructions
t13,swc_top,5_1_grt,0.24,0.00,0.10,0 (over reserve only),stopped,,,top_route.rst,slices raised 0.42 um; two code clamps without pin access
t14,swc_top,5_2_route,0.40,0.00,0.10,0 (over reserve only),4,,,top_route.rst,slices raised and the strip's top row kept empty; 0.20 um rail spacing left
t15,swc_top,5_1_grt,-2.30,-340.30,,42.6% of die over,not routed,,,top_route.rst,row cut with a vertical halo removed the strip rows under the slices
t16,swc_top,6_final,-0.59,-4.17,0.10,0 (over reserve only),0,280815,36.7,top_route.rst,rows trimmed along the slice edges; routed clean; setup from the flow's extraction at the slow corner
t17,swc_top,6_final,-1.29,-24.97,-0.36,0 (over reserve only),0,281531,36.8,top_route.rst,t16 with timing repair on extracted parasitics; figures from the full sign-off run (setup func slow; hold at the AXI outputs at fast); flow extraction read 0.00 ns
f4,flat,6_final,0.047,0.000,-0.087,,,,,project_checks.rst,make checks at commit 84ddf5c on the layouts of s7 and t17; flow SPEF; scan and both four-state runs pass; skew 0.351 ns clk and 0.073 ns ctl_clk; hold misses only from scan_in[9] in scan_shift (-0.024 slow and -0.087 fast)
s7r,swc_slice,signoff,0.88,0.00,0.07,0,0,230797,53.9,top_closure.rst,s7 rebuilt from the committed files on a new machine; final DEF identical; SIGNOFF PASS with the same figures
t18,swc_top,6_final,-0.61,,-0.36,,0,,,top_closure.rst,chains run out and back; scan_shift repaired as a second mode; sign-off slack and electrical: setup -0.61 bridge to register file; AXI output hold -0.36 fast; scan_in[8] and [9] lost their buffers; VSS 3.26%
t19,swc_top,6_final,-0.69,-2.70,0.002,,0,,,top_closure.rst,scan buffers kept; AXI outputs ask 0.5 ns more hold; strip gates pulled in; data slews 0.6 ns; VSS stripe across the slice row's north edge; sign-off slack: setup -0.69 on the memory test compare path (flow +0.08); VSS 0.99% in the pin strip
t20,swc_top,6_final,-0.035,-0.035,0.026,,,,,top_closure.rst,routed repair on the LEF's via and wire resistance; pin strip VSS stripe; sign-off slack: one endpoint -0.035 (flow +0.159); worst drop 0.46% (VDD)
t21,swc_top,6_final,0.108,0.000,-0.002,,0,,,top_closure.rst,routed repair to 0.3 ns of setup; sign-off slack: setup met; hold -0.0016 at axi_wdata[11] (fast); electrical met; worst drop within the limit
t21b,swc_top,5_1_grt,,,,23% of die over (up to 333% near 4867 446),not routed,,,top_closure.rst,t21 with a band of 12 rows (45.36 um) for the 52% utilization target; 691 nets to cross 452 tracks beside u_slice2 and u_hist2_1
f5,flat,6_final,0.190,0.000,0.062,,,,,project_checks.rst,make checks on the layouts of s7 and t22; flow parasitics with the LEF's via resistance; scan shift and both four-state runs pass; skew 0.484 ns clk and 0.079 ns ctl_clk; flat timing met in every mode and corner
t22,swc_top,6_final,0.269,0.000,0.100,,0,303952,39.8,top_closure.rst,AXI inputs ask 0.5 ns more hold; slice s7 again with views from the LEF's via resistance; figures from the routed repair's own extraction; rebuilt from a clean clone with the same DEF checksum
t22s,swc_top,signoff,0.138,0.000,0.074,,8192 off-grid pins in the kit's SRAM inside the slices,303952,39.8,top_closure.rst,SIGNOFF FAIL on drc lvs levels and record; every other check passed (slack electrical ir clocks routing antenna gatesim mutants and the rest); the slice GDS copy had no passing run of its own and the run lacked --record
t22s2,swc_top,signoff,0.138,0.000,0.074,,0,303952,39.8,top_closure.rst,t22 again with --record after s7r on the current slice GDS; SIGNOFF PASS; figures written to runs/signoff.csv
f6,flat,signoff parasitics,0.138,0.000,0.066,,,,,flat_timing_signoff.rst,flat timing of t22 and s7 on the sign-off runs' slow and fast SPEF (capacitance x1.12 and x0.88); every mode passes; skew 0.493 ns clk and 0.071 ns ctl_clk
t23,swc_top,5_1_grt failed,,,,23220,not routed,,,top_band_attempts.rst,band of 12 rows on t22's settings; 739 nets must leave the band under u_hist2_1 across 452 tracks
t24,swc_top,5_1_grt failed,,,,262663,not routed,,,top_band_attempts.rst,t23 with each memory's data registers in a region under it; other cells kept out of the regions spilled into the slice channels
t24b,swc_top,5_1_grt failed,,,,83733,not routed,,,top_band_attempts.rst,t24 with the slice row closed to global placement by a hard blockage
t24c,swc_top,5_1_grt failed,,,,93980,not routed,,,top_band_attempts.rst,t23 with regions of nine rows under each memory; six rows left detailed placement 3119 sites short
t25,swc_top,5_1_grt failed,,,,18349,not routed,,,top_band_attempts.rst,t23 with the memories' Metal5 supply stripes at 24 um in place of 12 um
t26,swc_top,5_1_grt failed,,,,21241,not routed,,,top_band_attempts.rst,t23 with the RTL change for fewer east-west wires (runs/attempts/rtl_fewer_band_wires.patch)
t27,swc_top,5_1_grt failed,,,,16084,not routed,,,top_band_attempts.rst,t23 with the RTL change and the 24 um Metal5 stripes
t28,swc_top,5_1_grt failed,,,,10429,not routed,,,top_band_attempts.rst,t27 with a band of 14 rows; 706 nets across 511 tracks
t29,swc_top,5_1_grt failed,,,,6557,not routed,,,top_band_attempts.rst,t27 with a band of 16 rows; 689 nets across 571 tracks
t30,swc_top,5_1_grt failed,,,,6810,not routed,,,top_band_attempts.rst,t29 with each memory's data registers held under their data pins during global placement
t31,swc_top,6_final,,,,,,,,top_band_attempts.rst,band of 20 rows with the 24 um Metal5 stripes and the clamp inputs kept from repair; sign-off slack +0.126 ns setup and +0.076 ns hold (--only slack)
t31a,swc_top,6_final,,,,,,,,top_band_attempts.rst,t31 with the RTL change for fewer east-west wires; sign-off slack +0.060 ns setup and +0.058 ns hold (--only slack); not kept
mu1,swc_top,mutants,,,,,,,,mutant_survivors.rst,default draw; 26 of 30 caught and 19 of 20 in control; survivors 9 13 19 27 106
mu2,swc_slice,mutants,,,,,,,,mutant_survivors.rst,default draw; 28 of 30 caught and 16 of 20 in control; survivors 20 24 90 96 100 103
t32,swc_top,6_final,,,,,,,,release_rebuild.rst,t31 with the clamp enable nets kept from repair and 0.5 ns more asked at the core clock's outputs in repair; sign-off setup -0.112 ns (sync reset copy into the bridge); not kept
t33,swc_top,6_final,,,,,,,,release_rebuild.rst,t32 with the synchronized reset copy moved to its registers; sign-off setup -0.015 ns (hist_access_wdata to u_hist_update3) and one memory output 0.66 fF over its load limit; not kept
r1,swc_slice,signoff,0.880,0.000,0.066,,0,230797,53.9,release_rebuild.rst,make signoff on a fresh clone of a6f579f; SIGNOFF PASS with --record; the same layout with --release also PASS
r1,swc_top,signoff,0.126,0.000,0.076,,0,310090,40.6,release_rebuild.rst,make signoff on a fresh clone of a6f579f; SIGNOFF OPEN (goals: die area in pending); --release FAIL on goals and on record against the figures committed before it; IR 0.41% VDD 0.32% VSS 0.16% VDD_SW; 49.6 mW
r1,flat,signoff parasitics,-0.016,-0.016,0.043,,,,,release_rebuild.rst,make checks in make signoff; scan shift and both four-state runs pass; skew 0.498 ns clk and 0.125 ns ctl_clk; flat setup misses at scan_out[4] in func
r1,handoff,handoff,,,,,,,,release_rebuild.rst,21 files; at a6f579f sdc_slices_off and clamps_final failed; with the clamp check of d20ad02 and the slices_off constraints mended all 11 checks pass on the same layouts
r1b,swc_top,6_final,,,,,,,,release_rebuild.rst,the top rebuilt from synthesis with the slices_off constraints changed; final DEF netlist and GDS byte for byte as r1
t34,swc_top,6_final,,,,,,,,release_rebuild.rst,r1 with 0.5 ns more asked in repair at the slices' eight scan outputs alone; placement identical; sign-off setup -0.172 ns (hist_access_wdata to u_hist_update3) and recovery -0.162 ns (isolate_south[2]); not kept
r1c,swc_top,signoff,0.126,0.000,0.076,,0,310090,40.6,release_rebuild.rst,whole sign-off with --record of the r1 layout under the mended slices_off constraints (commit c78a91b); SIGNOFF OPEN on the die area alone; --release before it failed on the die area and on the recorded exception count (15 to 14)
ca1,flat,clock arrivals,,,,,,,,clock_arrivals.rst,make clock-arrivals on the r1 netlists with the sign-off parasitics; clk mean 2.869 ns flat and 3.041 ns over the top alone at the slow corner; ctl_clk mean 2.926 ns
u1,swc_top,handoff upf_names,,,,,,,,upf_check.rst,UPF check with the isolation signals traced through the test_mode gate on the r1 DEF; passes on the UPF and fails on swapped signals (also with the clamp list swapped alike) on a misspelt name and on a wrong sense
e1,swc_top,eco,,,,,,,,top_eco.rst,timing ECO stage of finish-top on the top rebuilt at fafed27 (routed start as r1); flat scan_out[4] -0.016 ns below the 0.05 ns margin; one cell sized (rebuffer11815 inv_2 to inv_4); one net rerouted; nothing else changed
e1p,swc_top,signoff,0.126,0.000,0.076,,,310090,,top_eco.rst,--only slack electrical frozen placement routing antenna parasitics clocks on e1's final layout; all 8 pass; only output_setup func slow changed (+0.382 to +0.538 ns)
e1f,flat,signoff parasitics,0.126,0.000,0.043,,,,,top_eco.rst,make check-flat-timing on e1 with e1p's and r1's slice parasitics: PASS; scan_out[4] +0.139 ns; no endpoint within 0.6 ns setup or 0.3 ns hold lost over 3 ps
g1,swc_slice,gds merge,,,,,,,,top_eco.rst,slice build tree used from a clone one folder deeper: the stock merge with the kept klayout.lyt gave a different GDS with 54 warnings; with the merge inputs stamped make final-slice merged again and gave r1's GDS byte for byte
bf1,swc_top,bench,,,,,,,,memory_fault_test.rst,kit memory models alone (both model entries removed); test=bist_faults FAIL with 288 checks failed as it must; the nine other runs pass
bf2,swc_top,bench,,,,,,,,memory_fault_test.rst,PASS with test=bist_faults (stuck read-data bits and address faults in all 16 memories); that run 25.0 s of 35.7 s for all ten
bf3,swc_slice,bench,,,,,,,,memory_fault_test.rst,PASS with test=bist_faults; that run 20.5 s of 30.2 s for all ten
bf4,swc_top,gatesim,,,,,,,,memory_fault_test.rst,r1 netlists; PASS 20 of 20 in 146 s on 4 cores; test=bist_faults 22 to 27 s synthesized and 42 to 51 s final
bf5,swc_slice,gatesim,,,,,,,,memory_fault_test.rst,r1 netlists; PASS 20 of 20 in 257 s on 4 cores; test=bist_faults 34 to 36 s synthesized and 80 to 90 s final
bf6,swc_top,mutants,,,,,,,,memory_fault_test.rst,with the fault run; coverage 98.8% of lines and 97.6% of branches in 47 s; mutants 26 of 30 and 19 of 20 in 374 s; survivors as mu1
bf7,swc_top,bench,,,,,,,,memory_fault_test.rst,copy of the RTL whose engines never compare read-data bit 8; only test=bist_faults fails in its five runs with bit 8 stuck
bf8,swc_top,mutants,,,,,,,,memory_fault_test.rst,at 9baa561 before the fault run; coverage 48 s and mutants 336 s with the result of bf6; bench 21 s on each level
bf9,swc_top,power,,,,,,,,memory_fault_test.rst,r1 layout with the memory fault models; 49.648 mW as in r1c
bf10,both,macros,,,,,,,,memory_fault_test.rst,r1 layouts; PASS: each memory fault model has the pins of its macro's LEF
e2,both,gds,,,,,,,,top_eco.rst,fresh clone of 50580ce with an empty home: make final-slice finish-top in 15.6 minutes; the same ECO (rebuffer11815 inv_2 to inv_4); top DEF and GDS and slice GDS byte for byte as the working tree's
r2,swc_slice,signoff,0.880,0.000,0.066,,0,,53.9,release_1_1.rst,make signoff at 8c61022 (98.7 minutes in all): SIGNOFF PASS with --record
r2,swc_top,signoff,0.126,0.000,0.076,,0,310094,40.6,release_1_1.rst,make signoff at 8c61022: SIGNOFF OPEN on the die area alone (30 passed); extra DRC rules 4897 s of the run
r2,flat,signoff parasitics,0.126,0.000,0.043,,,,,release_1_1.rst,make checks in make signoff: all five pass (scan shift; reset and isolation four-state runs; flat timing; skew)
r2,handoff,handoff,,,,,,,,release_1_1.rst,make handoff in make signoff: 21 files; all 11 checks pass
mu5,swc_top,mutants,,,,,,,,mutant_survivors.rst,with the window memory check in the memory model; 26 of 30 caught and 19 of 20 in control in 372 s; survivors 9 13 19 27 106 as mu1
mu6,swc_slice,mutants,,,,,,,,mutant_survivors.rst,with the slice port bench and the window memory check; 30 of 30 caught and 19 of 20 in control in 271 s; survivor 100; 28 of 30 and 17 of 20 by the design's own bench alone
rp1,swc_slice,reset proof,,,,,,,,mutant_survivors.rst,Yosys and sby; mutants 13 19 27 and 100 equal at the end of every reset of 4 to 20 edges in 21 to 26 s each; CODE_BASE without reset and reset to 0x81 differ as they must
sb1,swc_slice,bench,,,,,,,,mutant_survivors.rst,slice port bench in the simulator; PASS on the design and fails on each of six mutated copies
wc1,swc_top,gatesim,,,,,,,,release_1_1.rst,top gatesim with the window memory check armed after 64 edges of the rail on (f80b3a4): 20 of 20 pass; the check armed at the end of the core reset had failed every run at gate level
r3,swc_top,signoff,,,,,,,,release_1_1.rst,--only bench coverage mutants gatesim --record at f80b3a4: 4 pass; mutants 26 of 30 and 19 of 20 (survivors 9 13 19 27 106); figures unchanged
r3,swc_slice,signoff,0.880,0.000,0.066,,0,,53.9,release_1_1.rst,whole with --record at f80b3a4: SIGNOFF PASS (29 passed); survivor 100 only; figures unchanged
rr1,swc_slice,signoff,0.880,0.000,0.066,,0,,53.9,release_1_1.rst,--release at f80b3a4: SIGNOFF PASS (30 passed; record 20 of 20) in 358 s
rr2,swc_top,signoff,0.126,0.000,0.076,,0,310094,40.6,release_1_1.rst,--release at 7ce4a3c: SIGNOFF FAIL on the die area goal alone (31 passed; record 21 of 21) in 752 s; extra DRC rules not run in a release of over 10000 cells
ca2,flat,clock arrivals,,,,,,,,clock_arrivals.rst,make clock-arrivals on r2's final netlists with the sign-off parasitics of r2 (top) and r3 (slice): every figure equal to ca1's
e1c,flat,signoff parasitics,0.126,0.000,0.043,,,,,top_eco.rst,make eco-slack-change on r2 with every endpoint listed (the first list stopped at 1000 paths a group): 270 setup and 13993 hold endpoints in func within the margins; none lost over 3 ps
e3,swc_top,eco,,,,,,,,top_eco.rst,finish-top again after the ECO scripts' mends (full endpoint lists; no stale watch list; routing violations judged; one session command): same sized cell; top DEF and GDS byte for byte as r2's; eco-slack-change unchanged
e3c,swc_top,eco compare,,,,,,,,top_eco.rst,scripts/eco_compare.py on a copy of the final DEF with rebuffer12186 moved one site: FAIL on the unplanned change; exit 1
be1,swc_top,outline estimate,,,,,,,,top_band_attempts.rst,make band-estimate on the routed top and slice of r2: slices 1440 to 1465 um wide meet the die area goal with a 20-row band (with 21 rows at 1440 and 1450.08 um only); band logic at 59.6 to 65.6% density against 44.9%
sp1,swc_slice,signoff --only,0.878,0.000,0.051,,0,236150,,spare_cells.rst,spare cells with their flops on clk before the tree: slack electrical routing antenna placement structure clocks pass; tree latency 1.56 to 1.81 ns against 1.02 to 1.26 in r2
sp1,swc_top,eco,-0.335,,-0.072,,,,,spare_cells.rst,make finish-top stopped in the ECO on flat hold at u_vector_pipe.input_set[8] (fast); flat setup -0.335 ns at scan_out[4]; the top's own setup -0.0009 ns
sp1x,swc_slice,cts,,,,,,,,spare_cells.rst,tree builder alone on sp1's placement: latency 1.23 to 1.40 ns with no spare flop among the sinks and 0.92 to 1.94 ns with some of them
sp2,swc_slice,signoff --only,0.950,0.000,0.034,,0,235349,,spare_cells.rst,spare flops on tree leaves after the builder: seven checks pass; clock skew 0.471 ns from two spare flops on a leaf of clock gates
sp2,swc_top,eco,0.100,,0.035,,,,,spare_cells.rst,flat slack before the ECO (no endpoint below its margins); the ECO made no change
spc,swc_slice,spare check,,,,,,,,spare_cells.rst,scripts/check_spares.py on a copy of sp1's final DEF with a spare taken out and another resized and one input opened: SPARES FAIL and exit 1
sp3,swc_slice,signoff --only,0.860,0.000,0.058,,0,234598,53.8,spare_cells.rst,spare flops on leaves of scan flops only: the seven checks pass; 54.7% with the spares; clock skew 0.144 ns
sp3,swc_top,signoff --only,0.072,0.000,0.077,,0,315372,40.7,spare_cells.rst,the seven checks pass; 41.3% with the spares; the ECO made no change
sp3,flat,signoff --only parasitics,0.066,0.000,0.037,,,,,spare_cells.rst,make checks one at a time on the --only runs' parasitics: scan shift and both four-state runs and flat timing pass; check-skew FAIL at 0.670 ns on clk
bf11,swc_top,bench,,,,,,,,memory_fault_test.rst,scratch copy without the fault loops: test=bist_faults FAIL on its check count alone (381486 made; at least 23147520 needed)
bf12,swc_top,bench,,,,,,,,memory_fault_test.rst,scratch copy without the last address fault: test=bist_faults FAIL on the count of faulty memory tests (271 of 272)
bf13,swc_top,bench,,,,,,,,memory_fault_test.rst,PASS 14 of 14 in 35 s with the derived check count; test=bist_faults 26597763 checks in 734529 cycles
vv1,swc_top,bench,,,,,,,,mutant_survivors.rst,scratch copy forcing slice 2's vec_valid during its power-on reset with SWC_SLICE_RESET_CHECK: test=axi FAIL on the slice reset check as it must
vv2,swc_top,bench,,,,,,,,mutant_survivors.rst,scratch copy with a two-edge rst_n reset in test mode: test=sequencer FAIL on the four-edge check as it must
vv3,both,bench,,,,,,,,mutant_survivors.rst,with the slice reset check armed in the slice configuration: PASS 14 of 14 (top) and 13 of 13 (slice 45 s)
vv4,swc_slice,gatesim,,,,,,,,mutant_survivors.rst,main build's slice netlists with the slice reset check: PASS 20 of 20 in 207 s on 6 cores
vv5,swc_slice,gatesim,,,,,,,,mutant_survivors.rst,vv1's forced vec_valid on the slice's final netlist: FAIL on the slice reset check as it must
vv6,swc_top,mutants,,,,,,,,mutant_survivors.rst,with the slice reset check armed at the top: ERROR; the bench does not build on the flattened mutant design (no swc_slice scope)
vv7,swc_top,mutants,,,,,,,,mutant_survivors.rst,--only lock design bench mutants -j 2 with the check armed in the slice configuration alone: PASS; mutants 682 s with survivors 9 13 19 27 106
vv8,swc_slice,mutants,,,,,,,,mutant_survivors.rst,--only mutants coverage -j 6 with the check: PASS; mutants 197 s (survivor 100) and coverage 40 s; make slice-bench PASS and slice-bench-mutants catch all six
pc1,swc_slice,coverage,,,,,,,,mutant_survivors.rst,--only coverage: PASS; 100% of 307 lines and 115 branches with the slice port bench; 99.3% and 98.3% by the design's own bench alone
pg1,swc_slice,gatesim,,,,,,,,mutant_survivors.rst,slice port bench +test=ports by hand in Verilator on the main build's synthesized and final netlists from four starts each: PASS in all eight
rv1,swc_top-rev2,bench,,,,,,,,rev2_bench.rst,revision 2 bench on the revision 2 RTL (make eco-src): PASS 15 of 15 in 38 s; 11 runs with test=bist_fail; race at offset 4
rv2,swc_top-rev2,bench,,,,,,,,rev2_bench.rst,revision 2 bench on the revision 1 RTL (ECO_PATCHES=eco/rev2/bench.patch): FAIL as it must; 0 of 11 runs pass; 22 checks failed in test=bist_fail
rv3,swc_top-rev2,bench,,,,,,,,rev2_bench.rst,scratch revision 2 RTL whose clear wins over BIST_FAIL's event: test=bist_fail FAIL on the race alone
rv4,swc_top-rev2,bench,,,,,,,,rev2_bench.rst,scratch bench with a four-edge first-read limit and three race offsets: test=bist_fail FAIL on both as it must
rv5,swc_top-rev2,bench,,,,,,,,rev2_bench.rst,the 11 runs in the simulator in four states with seed 1: PASS each
k1,swc_slice,signoff,0.982,0.000,0.037,,0,234470,,spare_cells.rst,release 1.2 slice (three NAND and three NOR gates a group): whole sign-off with --record SIGNOFF PASS; the same DEF and GDS bytes in k2 and k3
rr3,swc_slice,signoff --release,0.982,0.000,0.037,,0,234470,,spare_cells.rst,slice of k1 with --release: SIGNOFF PASS (30 checks)
k1,swc_top,eco,,,,,,,,spare_cells.rst,strip on the third trunk buffer; the timing ECO's sized inverter was put a row lower by the router and the comparison stopped the stage; flat skew 0.505 ns on the start's parasitics
k2,swc_top,eco,,,-0.013,,,,,spare_cells.rst,stack of four spare groups at the register file; the timing ECO stopped on flat hold at ps_set[1] (fast)
k2b,swc_top,eco,-0.028,,,,,,,spare_cells.rst,vector inputs ask 0.05 ns more hold: 164 code and scan outputs under the flat margin; tg_code[46] stopped at +0.023 ns and tg_code[74] at -0.015 ns after the sizes
k3,swc_top,eco,0.050,,0.020,0,,,,spare_cells.rst,code and clamped scan outputs ask 0.25 ns more setup in repair: no flat endpoint under the margins (0.05 ns setup and 0.02 ns hold); the ECO changed nothing
x1,swc_top,functional eco,,,,,,,,functional_eco.rst,release 1.1 top with 104 scratch spares: 36 cells wired with no routing violation; equiv rtl and structure PASS; equiv on revision 1's layout FAIL as it must
x2,swc_top,functional eco,-9.0,,,,,,,functional_eco.rst,on sp3: ODB-0369 on a dont_touch spare; then gates spread from 1990 to 5384 um (router's estimate)
x3,swc_top,functional eco,-2.41,,,,,,,functional_eco.rst,on k1: old read data driving 400 um to a spare (final report)
x4,swc_top,functional eco,-0.37,,,,,,,functional_eco.rst,on k1: nearest copies and buffers; a new load on execute_write
x5,swc_top,functional eco,-0.83,,,,,,,functional_eco.rst,on k1: two gates in series on the old read data
x6,swc_top,functional eco,-2.01,,,,,,,functional_eco.rst,on k1: multiplexers far from their registers
x7,swc_top,functional eco,-4.58,,,,,,,functional_eco.rst,on k1: patch spread over five groups 450 um apart
x8,swc_top,functional eco,-3.83,,,,,,,functional_eco.rst,on k1: slews up to 3.0 ns on the patch's own nets; the base got a stack of spare groups
x9,swc_top,signoff --only,-0.182,,,,,,,functional_eco.rst,on k3: bit 0's multiplexer 0.45 ns; fanout 9 on the new flop's reset
x10,swc_top,signoff --only,-0.118,,,,,,,functional_eco.rst,on k3: AND-OR-invert on the last NAND gate's inputs with the old gate still loading the late net
x11,swc_top,signoff --only,-0.130,,,,,,,functional_eco.rst,on k3: old gate tied off; gate and 70 um of wire back still 0.39 ns
x12,swc_top,signoff --only,,,,,,,,functional_eco.rst,on k3: register moved to the spare flop beside its gate; slack electrical equiv PASS; the whole run then failed rtl on the old flop's name until the names were swapped
x13,swc_top,signoff,,,,,,,,functional_eco.rst,on k3: the flops swap names; the whole run passed rtl and frozen; make checks-rev2 failed skew on the old flop's clock tied low
x14,swc_top,functional eco,,,,,,,,functional_eco.rst,on k3: the old flop stays on its clock leaf; the release's revision 2 (r4v)
r4s,swc_slice,signoff,0.982,0.000,0.037,,0,234471,,release_1_2.rst,whole sign-off with --record of the slice of k1: SIGNOFF PASS (29 checks); IR 0.092%; 7.90 mW
r4,swc_top,signoff,0.168,0.000,0.076,,0,319418,41.4,release_1_2.rst,whole sign-off with --record of k3 (revision 1): SIGNOFF OPEN on the die area alone (30 passed); 41.4% without the spares and 41.8% with them
rr4,swc_top,signoff --release,0.168,0.000,0.076,,0,319418,41.4,release_1_2.rst,k3 with --release: SIGNOFF FAIL on the die area alone (31 passed; record 21 of 21)
r4v,swc_top,signoff,0.120,0.000,0.076,,0,319418,41.4,release_1_2.rst,revision 2 whole with --record: SIGNOFF FAIL on its goal cells_moved (2 by name) and the die area (open); frozen equiv rtl bench gatesim slack electrical drc lvs pass
c4,flat,checks,0.096,0.000,0.037,,,,,release_1_2.rst,make checks on k3: PASS; flat skew 0.561 ns on clk and 0.080 ns on ctl_clk
c4v,flat,checks,0.095,0.000,0.037,,,,,release_1_2.rst,make checks-rev2: PASS; flat skew 0.561 ns on clk
h4,swc_top,handoff,,,,,,,,release_1_2.rst,make handoff of revision 2: 21 files; all 11 checks pass
q1,both,clone build,,,,,,,,release_1_2.rst,clone of 21c735d from an empty build folder to GDS of both levels and revision 2 in 1270 s; brought to 246396f; DEF and GDS equal the working tree's
pb1,swc_slice,power breakdown,,,,,,,,power_breakdown.rst,signoff --only power on the r4s layout at 716ebec: 7.904 mW; make power-breakdown: registers 4.688 mW (861 ungated 4.276); clock network 2.346; logic 0.677; delay and hold 0.107; SRAMs 0.085; 70 delay and hold cells on SRAM inputs (29 and 41)
pb2,swc_top,power breakdown,,,,,,,,power_breakdown.rst,signoff --only power on the r4 layout at 716ebec: 19.781 mW with the slices left at 0; make power-breakdown: 51.396 mW with each slice at pb1's 7.904; slices 31.615; registers 11.076 (all ungated); clock network 5.229; logic 2.730; SRAMs 0.452; delay and hold 0.293; 323 delay and hold cells on SRAM inputs
x15,swc_top,functional eco,,,,,,,,functional_eco.rst,make eco-top at e9b1b28 on k3: every cell keeps its name; 47 spares; 101 nets connected; 257 rerouted (156 by the router alone); eco_compare PASS
x16,swc_top,signoff --only,,,,,,319418,,functional_eco.rst,frozen goals rtl equiv placement: cells_added removed resized moved all 0; frozen rtl equiv placement PASS; goals error on the bench figures (bench not run) and die area open
x17,swc_top,signoff --only,,,,,,,,functional_eco.rst,gatesim of revision 2 with the names kept: 22 of 22 pass
x18,swc_top,signoff --only,,,,,,,,functional_eco.rst,rtl equiv without [[retimed]]: rtl FAIL on u_regfile.response_rdata[0] and u_bridge.held_rdata[0]; equiv PASS
x19,flat,checks,,,,,,,,functional_eco.rst,check-scan check-reset-x check-isolation-x on revision 2 with the names kept: all pass
x20,swc_top,signoff --only,,,,,,319418,,functional_eco.rst,bench frozen placement goals after the cells_moved row left the pending list: goals OPEN 7 of 8 with only the die area open; cells_moved 0
t35,swc_top,5_1_grt failed,,,,8348,not routed,,,top_band_attempts.rst,band of 16 rows on the memories' own clock tree (dadf513); 698 nets must leave the band under u_hist2_1 across 571 tracks; 85 with no register within four cells and none through a delay cell
pw1,swc_slice,signoff --only,0.982,0.000,0.037,,,234471,,slice_power.rst,power and slack of the release 1.2 slice again: 7.904 mW; clock network 2.346 mW; 276 hold cells 0.107 mW of which 70 feed memory inputs at 0.001 mW
pw2,swc_slice,signoff --only,0.960,0.000,0.049,,,233595,,slice_power.rst,clock leaves sg13g2_buf_2 at a 0.1 ns slew; clusters up to 80 um; buffers up to 300 um apart: 7.213 mW; clock network 1.679 mW; slow view spread 0.243 ns
pw3,swc_slice,signoff --only,0.971,0.000,0.043,,,232557,,slice_power.rst,hold repaired to 0.05 ns and to 0.1 ns at the memory inputs: 7.154 mW; hold cells 0.045 mW
pw4,swc_slice,signoff --only,0.955,0.000,0.046,,0,230906,,slice_power.rst,leaf slew 0.16 ns: 6.999 mW; clock network 1.560 mW; views 0.836 to 0.996 ns at slow; clock slew 98 ps at typical; IR 0.073%; drc lvs antenna routing equiv and 13 more checks pass
pw5,swc_slice,cts,0.82,,0.05,,not routed,,,slice_power.rst,memories on a clock root of their own at the clock port: 0.32 to 0.39 ns ahead at fast against 0.55 planned; hold cells at memory inputs 107 to 16; root about 45 uW; not taken
pw6,swc_slice,cts,0.63,,0.05,,not routed,,,slice_power.rst,repair_timing -recover_power 100 after hold repair: 126 cells resized; power estimate unchanged; not taken
pw7,swc_slice,cts,0.83,,0.05,,not routed,,,slice_power.rst,no sg13g2_buf_16 in the tree: clock network estimate 1.51 against 1.63 mW; latency 1.28 to 1.43 ns; left alone
pw8,swc_slice,signoff --only,0.975,0.000,0.047,,0,230750,,slice_power.rst,leaf slew aim of 0.16 ns given as the clock path's slew limit: 6.999 mW; clock network 1.542 mW; views 0.832 to 0.984 ns at slow; clock slew 92 ps at typical; IR 0.085%; 23 sign-off checks pass with the spare and scan chain checks
pt1,swc_top,signoff --only,0.083,0.000,0.051,,,,,release_1_3.rst,the histogram SRAMs on their own clock tree with release 1.2's slice (dadf513): the top's own cells 19.660 mW against 19.781; slack before the timing ECO
cg1,swc_slice,signoff --only,0.851,0.000,0.084,,,,,release_1_3.rst,synthesized clock gating in the slice (37 gates for 148 bits; test enable on scan_en): 7.485 mW; equivalence proof passed
cg2,swc_slice,signoff --only,0.879,0.000,0.045,,,,,release_1_3.rst,cg1's gating with pw3's clock tree: 7.203 mW against 7.154 without gating; clock network 1.864 mW; gating taken out
ct1,swc_top,4_1_cts,,,,,not routed,,,release_1_3.rst,top tree alone with clusters up to 60 um: 560 buffers; clock group 4.34 mW by the router's power report
ct2,swc_top,4_1_cts,,,,,not routed,,,release_1_3.rst,clusters up to 100 um: 368 buffers; clock group 4.29 mW; not taken
ct3,swc_top,4_1_cts,,,,,not routed,,,release_1_3.rst,clusters up to 150 um: 395 buffers; clock group 4.39 mW; not taken
ct4,swc_top,4_1_cts,,,,,not routed,,,release_1_3.rst,buf_2 leaves at a 0.1 ns slew and buffers up to 300 um apart with 60 um clusters: 625 buffers; 4.35 mW; not taken
ct5,swc_top,4_1_cts,,,,,not routed,,,release_1_3.rst,as ct4 with 80 um clusters: 629 buffers; 4.34 mW; not taken
rp1,swc_top,4_cts,,,,,not routed,,,release_1_3.rst,repair_timing -recover_power 100 -setup_margin 0.3: 3451 cells resized; combinational group unchanged at 6.07 mW
r5s,swc_slice,signoff,0.971,0.000,0.043,,0,232557,,release_1_3.rst,whole sign-off with --record of the slice at pw3's settings: SIGNOFF PASS (29 checks); 7.154 mW; IR 0.071%
rr5s,swc_slice,signoff --release,0.971,0.000,0.043,,0,232557,,release_1_3.rst,the same slice with --release: SIGNOFF PASS (30 checks)
c5a,flat,checks,0.147,0.000,0.047,,,,,release_1_3.rst,make checks on the first routed top (c734175): FAIL on flat skew alone (0.601 ns from a strip register to the band)
r5,swc_top,signoff,,,,,,,,release_1_3.rst,top with the strip's budget rule (ee3de47); whole run stopped after 22 checks passed; own cells 20.234 mW; 48.85 mW with the slices at 7.154 over the 48.8 mW goal
c5,flat,checks,0.063,0.000,0.065,,,,,release_1_3.rst,make checks on r5's top: PASS; flat skew 0.519 ns
r5v,swc_top,signoff,-5.151,,,,,,,release_1_3.rst,revision 2 on r5's top; whole run stopped after 24 checks: slack FAIL at response_rdata[4] and slew and capacitance FAIL on spare NAND gates; base not taken
c5v,flat,checks,-5.153,,0.047,,,,,release_1_3.rst,make checks-rev2 on r5v: FAIL on flat timing (-5.153 ns at response_rdata[4])
e1,swc_top,functional ECO,,,,,,,,release_1_3.rst,the ECO with gates on data pins beside their registers and long patch nets repeated (693df68) on r5's top: 1 of 4 repeaters found; router's estimate -0.40 ns
r6s,swc_slice,signoff,0.975,0.000,0.047,,0,230750,,release_1_3.rst,whole sign-off with --record of the slice at pw8's settings: SIGNOFF PASS (29 checks); 6.999 mW; IR 0.085%
rr6s,swc_slice,signoff --release,0.975,0.000,0.047,,0,230750,,release_1_3.rst,the same slice with --release: SIGNOFF PASS (30 checks)
c6,flat,checks,0.058,0.000,0.065,,,,,release_1_3.rst,make checks on r6's top: PASS; flat skew 0.473 ns on clk and 0.065 ns on ctl_clk; hold at the SRAM inputs +0.351 (histogram) and +0.093 ns (window) at fast
c6v,flat,checks,0.055,0.000,0.065,,,,,release_1_3.rst,make checks-rev2 on r6v: PASS; flat skew 0.477 ns
ca2,flat,clock arrivals,,,,,,,,release_1_3.rst,make clock-arrivals on r6s and r6: all 48 memory clock pins counted; histogram SRAM pins 1.003 to 1.073 ns at slow
q2,both,clone build,,,,,,,,release_1_3.rst,clone of 693df68 from an empty build folder to GDS of both levels and revision 2 in 2003 s beside other runs; all six DEF and GDS equal the working tree's
r6,swc_top,signoff,0.059,0.000,0.094,,0,309878,40.1,release_1_3.rst,whole sign-off with --record of the release top (693df68): SIGNOFF OPEN on the die area alone (30 passed); power goal met at 47.917 mW; IR 0.64%
r6v,swc_top,signoff,0.056,0.000,0.094,,0,309878,40.1,release_1_3.rst,revision 2 on r6's top whole with --record: SIGNOFF OPEN on the die area alone (30 passed); cells added removed resized moved 0; 110 nets rerouted; 47.892 mW
h6,swc_top,handoff,,,,,,,,release_1_3.rst,make handoff of revision 2 on r6: 21 files; all 11 checks pass
pb3,swc_slice,power breakdown,,,,,,,,power_breakdown.rst,make power-breakdown on r6s: 6.999 mW; clock network 1.542 mW; 87 delay and hold cells on window SRAM inputs
pb4,swc_top,power breakdown,,,,,,,,power_breakdown.rst,make power-breakdown on r6: 47.917 mW with the slices; the top's own cells 19.921 mW; 11 delay and hold cells on histogram SRAM inputs against 323
rr6,swc_top,signoff --release,0.059,0.000,0.094,,0,309878,40.1,release_1_3.rst,the release top with --release: SIGNOFF FAIL on the die area alone (31 passed; record 21 of 21)
bw1-bw17,swc_top,bench,,,,,,,,bench_weaknesses.rst,the bench's weaknesses closed: BIST_FAIL race at the end of completed tests; slice reset check in the top's bench and netlists of both revisions with the reset held across test-mode entry; slice port bench on the slice's netlists; each new check seen failing on a planted fault
cp1,swc_top,cut proofs,,,,,,,,mutant_survivors.rst,make cut-proofs: top mutants 106 and 9 proved equal by induction with test_mode held at 0 and at 1 and resets of at least four edges; three deliberately wrong cases differ
mu7,swc_top,mutants,,,,,,,,mutant_survivors.rst,signoff --only mutants after the bench change: 26 of 30 and 19 of 20 as in release 1.3
ha1,swc_top,analysis,,,,,,,,slice_input_hold.rst,flat and top-alone timing of r6 at the fast corner; hold cells on slice inputs all on tg_sample (451 of 512 bits); SRAM hold demand per memory 0.198 to 0.315 ns; strip fed through one VDD strap
sk1,swc_slice,6_final,,,,,,,,slice_input_hold.rst,slice tree with a skew bound of 0.1 ns: mean tg_sample hold arc 0.522 ns against 0.526; not taken
sk2,swc_slice,6_final,,,,,,,,slice_input_hold.rst,slice tree with a skew bound of 0.14 ns: mean tg_sample hold arc 0.417 ns with the slice's insertion delay 0.03 ns lower; not taken
l1,swc_top,6_final,0.173,0.000,0.028,0.0,,,,sram_clock_offset.rst,SRAM clock offset 0.42 ns and channel straps; flat setup 0.029 ns before the timing ECO; 7 delay cells on SRAM inputs (placement); 440 hold cells on sample inputs by ha1's trace
ir1,swc_top,ir,,,,,,,,strip_ir_drop.rst,signoff --only ir on l1: VDD 0.242% VDD_SW 0.154% VSS 0.290% (r6 0.640 0.154 0.309)
l2,swc_top,5_route,,,-0.002,,,,,slice_input_hold.rst,l1 with the sample inputs' hold left to the routed repair: 771 hold buffers at the routed stage; flat hold -0.002 ns at u_slice0 sample registers; the timing ECO stopped; rejected
l3,swc_top,6_final,0.129,0.000,0.061,0.0,,,,sram_clock_offset.rst,l1 with the planned SRAM lead at placement: 4 delay cells on SRAM inputs (3 from placement 1 from the routed repair)
l4,swc_top,6_final,0.069,0.000,0.021,0.0,,,,sram_clock_offset.rst,l3 with the SRAM inputs' hold left to the repair behind the tree: no delay cell on an SRAM input; flat setup 0.022 ns before the timing ECO at u_mbist.fail_q; the release's layout
ir2,swc_top,ir,,,,,,,,strip_ir_drop.rst,signoff --only ir on l4: VDD 0.253% VDD_SW 0.154% VSS 0.305%
tp1,swc_top,power,,,,,,,,slice_input_hold.rst,signoff --only power on l4 with the release 1.3 bench: 48.004 mW; power breakdown: 588 delay and hold cells on slice inputs 0.403 mW; none on SRAM inputs
ts1,swc_top,5_route,0.058,0.000,0.014,,,,,release_1_4.rst,the top with the tree builder's skew bound at 0.15 ns: flat skew 0.508 ns at the routed start; hold +0.014 ns in scan_shift at fast under the timing ECO's 0.02 ns; the ECO stopped; not signed off
r7s,swc_slice,signoff,0.975,0.000,0.047,,0,230750,65.9,release_1_4.rst,the slice whole with --record and the new bench: SIGNOFF PASS (29 checks); 6.999 mW; IR 0.085%
rr7s,swc_slice,signoff --release,0.975,0.000,0.047,,0,230750,65.9,release_1_4.rst,the slice with --release: SIGNOFF PASS (30 checks)
sbn1,swc_slice,slice bench netlists,,,,,,,,release_1_4.rst,make slice-bench-netlists on r7s: PASS 10 runs on the synthesized and final netlists in 9 s
r7,swc_top,signoff,0.070,0.000,0.129,,0,309655,40.1,release_1_4.rst,the top whole with --record: SIGNOFF OPEN on the die area alone (30 passed); 48.004 mW; IR VDD 0.253% VSS 0.305% VDD_SW 0.154%; worst setup at u_hist0_0; DRC 8394 s
r7v,swc_top,signoff,0.048,0.000,0.129,,0,309655,40.1,release_1_4.rst,revision 2 on r7's top whole with --record: SIGNOFF OPEN on the die area alone (30 passed); cells added removed resized moved 0; 264 nets rerouted; 47.982 mW
c7,flat,checks,0.069,0.000,0.021,,,,,release_1_4.rst,make checks on r7s and r7: FAIL on flat skew alone (0.603 ns); scan 11 chains and both four-state runs pass; hold at histogram SRAM inputs +0.230 ns at fast
c7v,flat,checks,0.048,0.000,0.021,,,,,release_1_4.rst,make checks-rev2 on r7v: FAIL on flat skew alone (0.604 ns); the other checks pass
ca3,flat,clock arrivals,,,,,,,,clock_arrivals.rst,make clock-arrivals on r7s and r7: clk mean 2.642 ns flat and 2.901 ns over the top alone at slow; histogram SRAM pins 1.377 to 1.408 ns at slow
h7,swc_top,handoff,,,,,,,,release_1_4.rst,make handoff of revision 2 on r7: 21 files; all 11 checks pass
pb5,swc_slice,power breakdown,,,,,,,,power_breakdown.rst,make power-breakdown on r7s: 6.999 mW as pb3
pb6,swc_top,power breakdown,,,,,,,,power_breakdown.rst,make power-breakdown on r7: 48.004 mW; the top's own cells 20.009 mW; 588 delay and hold cells on slice inputs 0.403 mW; none on histogram SRAM inputs
q3,swc_top,clone build,,,,,,,,release_1_4.rst,a clone of bd8a511 built both levels and revision 2 from an empty build folder in 1777 s; slice top and revision 2 DEF and GDS byte-identical to the working tree's
ci1,ci,ci,,,,,,,,release_1_4.rst,bash .ci/run on a clone of bd8a511 with an empty home: passed in 1097 s beside the sign-off runs
rr7,swc_top,signoff --release,0.070,0.000,0.129,,0,309655,40.1,release_1_4.rst,the release top with --release: SIGNOFF FAIL on the die area alone (31 passed; record 21 of 21)
ci2,ci,ci,,,,,,,,release_1_4.rst,bash .ci/run on a clone of 45aa8fb with an empty home: passed in 745 s with no other run on the machine
rp1,swc_top,check-reset-paths,,,,,,,,core_reset.rst,release 1.4's synthesized top: FAIL; 336 memory control pins and 88 request and response register inputs reached from 524 asynchronously reset registers
rp2,swc_top,check-reset-paths,,,,,,,,core_reset.rst,the synthesized top of the new RTL: PASS; 12 asynchronously reset registers left (4 synchronizer stages and 8 isolation registers)
bw18-bw24,swc_top,bench,,,,,,,,core_reset.rst,ps_fail and ready windows at a reset by the new rules; four resets falling while a ready is 1; found a write taken at a control reset's first edge executed with data 0 (bridge's held fields cleared); planted faults listed in the record
l5,swc_top,eco start,-0.210,,,,,,,core_reset.rst,first top on the new RTL with the synchronized stage left to the placer: recovery -0.093 and synchronous resets -0.142 ns; the timing ECO stopped at its one-mode rule
l6,swc_top,6_final,0.050,0.000,0.087,0.0,,,,core_reset.rst,reset root placed at the synchronized stages and the bridge's held fields without reset: no sizing needed
rp3,swc_top,check-reset-paths-final,,,,,,,,core_reset.rst,l6's final netlist: FAIL on 49 scan data inputs that the chains link to the synchronizers; the check now leaves SCD out while SCE is held at 0
rp4,swc_top,check-reset-paths-final,,,,,,,,core_reset.rst,l6's final netlist with the changed check: PASS; rp1's netlist still fails
fr1,flat,reset assertion,-2.494,,,,,,,core_reset.rst,l6 with its ECO start's parasitics: reset assertion through clear arcs -2.494 ns into u_hist0_0 B_BIST_WEN and -0.422 ns into a window memory's BIST port; the test engine moved to a synchronous reset
l7,swc_top,6_final,0.096,0.000,0.051,0.0,,,,core_reset.rst,slice and top with the engine on a synchronous reset; one size by the timing ECO; revision 2 stopped on a full fanout of access_state[1]
c8a,flat,checks,0.096,0.000,0.051,,,,,core_reset.rst,make checks on l7: reset assertion -0.828 ns into u_slice0 u_winmem1 A_WEN; flat skew 0.453 ns; the window port's enables moved to a synchronous reset
l8,swc_top,6_final,0.086,0.000,0.069,0.0,,,,core_reset.rst,the release layout (commit d023a2b): no sizing; slice 11974 cells at synthesis
fr2,flat,reset assertion,,,,,,,,core_reset.rst,l8 with its ECO start's parasitics: no register on a clear pin reaches a memory's control; flat setup +0.086 ns
x21-x23,swc_top-rev2,eco,-0.134,,,,,,,core_reset.rst,revision 2's bit 0 patch beside the register (-3.99 ns) with fetched inputs (-2.20 ns) and beside its gate driving the repair's chain (-0.134 ns; taken)
r8s,swc_slice,signoff,0.891,0.000,0.039,,0,228331,52.5,core_reset.rst,the slice whole with --record: SIGNOFF PASS (29 checks); 7.057 mW
rr8s,swc_slice,signoff --release,0.891,0.000,0.039,,0,228331,52.5,core_reset.rst,the slice with --release: SIGNOFF PASS (30 checks)
r8,swc_top,signoff,0.084,0.000,0.100,,0,310388,40.2,core_reset.rst,the top whole with --record: SIGNOFF OPEN on the die area alone (30 passed); 47.982 mW; DRC 3934 s
rr8,swc_top,signoff --release,0.084,0.000,0.100,,0,310388,40.2,core_reset.rst,the top with --release: SIGNOFF FAIL on the die area alone (31 passed; record 21 of 21)
c8,flat,checks,0.086,0.000,0.068,,,,,core_reset.rst,make checks on r8s and r8: PASS; flat skew 0.381 ns; no reset assertion path into a memory's control; reset paths of the final netlist pass
c8v,flat,checks,-0.136,-0.165,0.068,,,,,core_reset.rst,make checks-rev2 on r8v: FAIL on flat setup alone (read-data bit 0); flat skew 0.382 ns; the other checks pass
ca4,flat,clock arrivals,,,,,,,,core_reset.rst,make clock-arrivals on r8s and r8: clk registers 2.400 to 2.763 ns at slow; memories of the top 1.286 to 1.358 ns
cp2,swc_top,cut proofs,,,,,,,,mutant_survivors.rst,make cut-proofs on the new RTL: 4 proofs equal and 3 bounded runs differ as they must
ci3,ci,ci,,,,,,,,core_reset.rst,bash .ci/run: FAIL at reset-proofs (memory enable at the reset's first step)
ci4,ci,ci,,,,,,,,core_reset.rst,bash .ci/run: FAIL at the slice's floorplan check (utilization 50.9% at placement)
ci5,ci,ci,,,,,,,,core_reset.rst,bash .ci/run on a clone of 1d45dae with an empty home: passed in 601 s beside the sign-off runs
r8v,swc_top-rev2,signoff,-0.134,-0.165,0.101,,0,,40.2,core_reset.rst,revision 2 on r8's top whole with --record: SIGNOFF FAIL (29 passed); setup -0.134 ns at read-data bit 0 (its pending row written after the run started) and the die area open; cells_moved 0; 131 nets rerouted
r8vs,swc_top-rev2,signoff --only slack,-0.134,-0.165,0.101,,,,,core_reset.rst,the slack check of revision 2 with the pending row: OPEN
h8,swc_top-rev2,handoff,,,,,,,,core_reset.rst,make handoff of revision 2: 21 files; 11 checks pass
ci6,ci,ci,,,,,,,,core_reset.rst,bash .ci/run on a clone of d023a2b with an empty home: passed in 461 s beside the sign-off runs
ci7,ci,ci,,,,,,,,core_reset.rst,bash .ci/run on a clone of c85098d (documents and records after d023a2b) with an empty home: passed in 448 s
x24,swc_top-rev2,eco,,,,,,,,core_reset.rst,make eco-top with the functional ECO's driver search in one procedure (commit 647c1bf): DEF GDS and database byte-identical to r8v's; make handoff passes
