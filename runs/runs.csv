run,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,DRC markers,standard cell area (um2),record
pad pairs,DRC of 36 abutted pad pairs,,,,,524,,pad_ring_pitch.rst
ring at minimum pitch,DRC of the floorplan (ring and grid),,,,,2398,,pad_ring_pitch.rst
first synthesis,synthesis (15567 cells with pads and SRAMs),,,,,,,first_synthesis.rst
platform SRAM views,global placement stopped (RSZ-0169),,,,0.633,,,sram_liberty_max_cap.rst
scan ports dont_touch,resize stopped (RSZ-3006),,,,<0.1,,,scan_port_dont_touch.rst
improve_placement on,detailed placement failed (DPL-0033),,,,<0.1,,,detailed_placement_rows.rst
first placed,detailed placement,-4.095,-62.853,-0.654,<0.1,,403352,placed_timing.rst
clocks propagated,detailed placement,0.228,0.000,-0.642,<0.1,,402946,placed_timing.rst
final constraints,detailed placement,0.171,0.000,-0.653,0.0998,,404098,placed_timing.rst
rotated SRAM,floorplan check failed as meant,,,,,,,floorplan_check.rst
history depth 16,detailed placement,0.288,0.000,-0.650,,,500606,history_depth_and_groups.rst
scan reset fix,detailed placement (scan flush),,,,,,,scan_reset_fix.rst
first tree,clock tree (no balance),,,,,,,clock_tree.rst
balanced tree and two-corner repair,clock tree and repair,-0.412,-0.984,0.015,,,,repair_scope.rst
divider on root and repair scope,clock tree and repair,0.491,0.000,0.022,,,583134,repair_scope.rst
as placed,global route failed (GRT-0116),,,,1068,,,global_route_gaps.rst
looser layer adjustments,global route failed (GRT-0116),,,,873,,,global_route_gaps.rst
ties read registers and gaps,global route,-0.055,-0.100,0.030,0,,586385,global_route_gaps.rst
first full pass,GDS and sign-off,0.446,,-0.335 (func) -1.772 (shift),0,0 router; 124 deck markers,584531,first_full_pass.rst
second pass A (fill and root buffers),GDS; sign-off stopped after placement and antenna,,,,0,density deck clean; 1 antenna net,,second_pass.rst
second pass B (test-mode hold step),GDS and sign-off,-4.796,-72.77 (tx_link),-1.415 (shift),0,0 router; 44656 off-grid fill and 112 NW.b1 deck markers,606848,second_pass.rst
second pass C (tx_link hold left out of two-corner repair),GDS and sign-off,0.133,0.000,-1.422 (shift),0,0 router; 2 fill-density windows and 112 NW.b1 deck markers,605322,second_pass.rst
second pass release (make signoff),GDS sign-off and own checks,0.118,0.000,-0.193 (shift),0,0,605621,second_pass.rst
hand-off of the release database,hand-off views written and read back (make handoff),,,,,,,handoff_views.rst
pad ring table,floorplan (pad ring cells as in the release floorplan),,,,,,,top_layer_and_pins.rst
bench time,RTL bench with coverage and mutants,,,,,,,bench_time.rst
closure trial 1 (make flow at bee4e19; sign-off timing groups only),GDS and sign-off timing,0.390,0.000,0.015 (shift),0,not run; 1 trunk net partly extracted,,closure.rst
closure trial 2 (make signoff at 54e1503; 6 threads),GDS sign-off and own checks,0.680,0.000,0.011 (shift),0,27316 (minimum-area patches lost in the ECO),606293,closure.rst
release candidate 1 (make signoff THREADS=8 at b62df75),GDS sign-off and own checks,0.622,0.000,0.017 (shift and capture),0,0,606521,release_candidate_1.rst
release 1.0 (make signoff THREADS=8 at 7256b0d),GDS sign-off own checks and documents,0.947,0.000,0.051 (capture),0,0,609958,release_1_0.rst
scan enable and spares trial 1 (stages 3_3 onward at f76525a on release 1.0's placed pads; 8 threads),GDS and sign-off,0.910,0.000,0.069 (all modes),0,0,617961,scan_enable_and_spares_trial.rst
scan enable and spares trial 2 (stages 3_3 to 5_1 with the scripts of 34ae797; 8 threads),global route,,,,0,,,scan_enable_and_spares_trial.rst
release 1.1 first run (make signoff THREADS=8 at b1fac06),GDS sign-off own checks and documents,0.962,0.000,0.061 (capture),0,0,619810,release_1_1_first_run.rst
margin trim trial 1 (ECO stage with clock trim on a copy of the b1fac06 filled database; 8 threads),sign-off parasitics slack clocks and electrical,0.992,0.000,0.061 (capture),,,,margin_trim_trial.rst
margin trim trial 2 (group 1 root sg13g2_buf_16 on trial 1's database; rejected),sign-off parasitics slack clocks and electrical,,,,,,,margin_trim_trial.rst
release 1.1 (make signoff THREADS=8 at e5bd28c),GDS sign-off own checks and documents,0.992,0.000,0.061 (capture),0,0,619788,release_1_1.rst
clock branch trial 2 (chains beside each group root; from the release 1.1 placed database; 8 threads; rejected),global route,,,,0,,,clock_branch_trial.rst
clock branch trial 3 (root buffer for every delayed branch; rejected),global route,,,,0,,,clock_branch_trial.rst
clock branch trial 4 (root buffer and chain beside the root for branches over 100 um; rejected),global route,,,,0,,,clock_branch_trial.rst
clock branch trial 5 (root buffer of its own for branches over 100 um; chain at the branch),detailed route (ECO stage stopped in fill-cell placement; not kept),,,,0,0,,clock_branch_trial.rst
clock branch trial 6 (trial 5 with balance tolerance 0.065 ns; 6 threads; rejected),global route,,,,0,,,clock_branch_trial.rst
defect mends (signoff run --only lock design bench coverage mutants at 758fdb5),function checks (bench coverage mutants),,,,,,,defect_mends.rst
release 1.2 first start (make signoff THREADS=10 at 758fdb5; hand-off stopped at the spare check; sign-off on its database failed electrical fanout),GDS,0.766,0.000,0.067 (all modes),0,0,626490,release_1_2.rst
release 1.2 (make signoff at 03bec82 to the fill stage on 10 threads; from the ECO stage at 907479e on 12 threads),GDS sign-off own checks and documents (core skew missed),0.512,0.000,0.072 (all modes),0,0,626358,release_1_2.rst
release 1.3 ECO trial (ECO stage at 70bffb6 on the release 1.2 build's fill-stage database; 4 threads),ECO stage and clock report (core skew 0.529 ns),,,0.072 (test modes; ECO scan),,,,release_1_3.rst
release 1.3 first start (make signoff at 70bffb6; stopped in detailed routing for message numbers),global route,,,,,,,release_1_3.rst
release 1.3 (make signoff at 02744e2 on 10 threads),GDS sign-off own checks and documents,0.517,0.000,0.072 (all modes),0,0,626422,release_1_3.rst
ring lines 4 um apart (floorplan of b3138c9 with -spacings 4.0; signoff run --only drc on its streamed GDS; 4 threads),floorplan DRC (own TM2.bR deck failed),,,,,2 own TM2.bR markers,,release_1_4.rst
ring lines 5 um apart (floorplan of 6a3846b; signoff run --only drc on its streamed GDS; 4 threads),floorplan DRC (own TM2.bR deck passed),,,,,0 own TM2.bR markers,,release_1_4.rst
release 1.4 (make signoff at 6a3846b on 10 threads),GDS sign-off own checks and documents,0.517,0.000,0.072 (all modes),0,0,626422,release_1_4.rst
