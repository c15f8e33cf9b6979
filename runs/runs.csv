run,RTL commit,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC,cells,cell area (um2),core (um),utilization
synth-banks8,d70fd32,synthesis,,,,,,"62,513",,,
synth-banks4,d70fd32,synthesis,,,,,,"71,840",,,
place-1,d70fd32,global placement,-103.0,-982.8,-6.4,,,"63,921","10,527.1",250.5 x 200.3,52.29%
place-2,da5fa5f,global placement,+6.1,0.0,-6.3,,,"65,524","10,725.8",251.8 x 201.4,52.23%
place-3,0d6bfbd,global placement,-43.1,-50.9,-6.7,,,"66,064","10,796.7",251.8 x 201.4,52.37%
place-4,cf8a451,global placement,+21.3,0.0,-6.2,,,"65,141","10,700.0",251.8 x 201.4,52.17%
route-1,da5fa5f,GDS and full sign-off,-86.8,-141.1,+0.8,0,0,"82,698","12,936.0",251.8 x 201.4,56.58%
route-2,cf8a451,detailed route and timing sign-off,-6.3,-19.7,-2.8,0,0,,,251.8 x 201.4,
cts-study,cf8a451,clock tree (copies),+0.42,0.0,+8.4,,,,,251.8 x 201.4,
route-3,cf8a451,GDS and full sign-off,+8.1,0.0,+0.1,0,0,,"13,031",251.8 x 201.4,
route-4,cf8a451,GDS (flow report only),+4.8,0.0,-0.4,,0,,,251.8 x 201.4,
route-5,cf8a451,GDS and full sign-off (before the ECO),+4.8,0.0,-0.4,0,0,"84,990","13,009",251.8 x 201.4,52.01% at the floorplan
route-5-eco,cf8a451,ECO stage (Vt swaps) and full sign-off,+8.0,0.0,+8.8,0,0,"84,990","13,009",251.8 x 201.4,52.01% at the floorplan
route-6,cf8a451,"clean checkout to GDS, ECO stage (Vt swaps) and full sign-off",+8.0,0.0,+8.8,0,0,"84,990","13,009",251.8 x 201.4,52.01% at the floorplan
route-6-eco-insert,cf8a451,"one hold buffer on a copy of the routed layout; detailed route stopped after 72 min, not converging (831 violations)",,,,,831,"84,991",,251.8 x 201.4,
route-7,cf8a451,"make release from an empty build folder: GDS, ECO stage (Vt swaps), sign-off with --release, scripts and hand-off views",+8.0,0.0,+8.8,0,0,"84,990","13,009",251.8 x 201.4,52.01% at the floorplan
route-8-abd79e7,cf8a451,"make release from an empty build folder at abd79e7, slack from the flow's routed report; stopped in the ECO stage (tree nets named like their buffers lost their SPEF parasitics; hold pass failed on a port end)",+1.9,0.0,+3.4,0,0,"82,837",,251.8 x 201.4,52.01% at the floorplan
route-8,cf8a451,"make release at f4d5b19 from placement repair on (stamps); ECO stage (Vt swaps); sign-off at ee1ec31 and with the next commit's configuration; scan_en timed in shift",+8.0,0.0,+6.0,0,0,"82,837","12,756",251.8 x 201.4,52.01% at the floorplan
route-9,cf8a451,"release 1.1: make release at 060e2eb from an empty build folder: GDS, ECO stage (Vt swaps), sign-off with --release, scripts and hand-off views; same layout and figures as route-8",+8.0,0.0,+6.0,0,0,"82,837","12,756",251.8 x 201.4,52.01% at the floorplan
cts-lines,cf8a451,"clock tree from route-9's placement: each gate on a private line from a tree buffer of suitable arrival (trial A, runs/clock-groups.rst); rejected, hold repair ended short and hold buffers rose to 14,662",+9.0,,-34.5,,,,,251.8 x 201.4,
cts-levels,cf8a451,"clock tree from route-9's placement: gates moved up their own branch (trial B); rejected, did not converge (142 ps after ten rounds)",,,,,,,,251.8 x 201.4,
cts-clusters,cf8a451,"clock tree from route-9's placement: leaf clusters of at most 32 registers, a gate copy or stand-in and a leaf buffer each, tree for the two roots (trial C, the flow since); 9,480 hold buffers after the stage's repair",+10.0,,+15.7,,,,,251.8 x 201.4,
cts-tree-leaves,cf8a451,"clock tree from route-9's placement: as cts-clusters, late copies with stronger leaf buffers, late last-level tree buffers moved up (trial D); rejected, gates -14 to +41 ps",,,,,,,,251.8 x 201.4,
cts-no-split,cf8a451,"clock tree from route-9's placement: as cts-clusters without the split of long clock wires after the tree and without sizing (trial E, the flow since 693391c); gates -13 to +21 ps, 9,302 hold buffers after the stage's repair",+13.9,,+16.7,,,,,251.8 x 201.4,
route-10,cf8a451,"make signoff at c29a319 from synthesis (trial C's tree): global route repaired, 8 hold buffers added there; stopped at the start of detailed routing for route-11",+10.3,,+20.0,0,,,,251.8 x 201.4,52.01% at the floorplan
cts-chains,cf8a451,"placement repair to clock tree from route-9's global placement: as cts-no-split, leaf clusters chosen at scan stitching and chains ordered by cluster (trial F, the flow since e66fc8f); gates -13 to +14 ps, 6,578 hold buffers after the stage's repair",+14.2,,+16.7,,,,,251.8 x 201.4,
route-11,cf8a451,"make signoff at 693391c from the clock tree (trial E's tree): 7 hold buffers added at global route; stopped in detailed routing for route-12",+10.3,,+19.5,0,,,,251.8 x 201.4,52.01% at the floorplan
route-12,cf8a451,"make signoff at e66fc8f from placement repair (leaf-cluster tree, chains by cluster): GDS, ECO stage, sign-off (failed goals: power; record renewed after); 7,132 hold buffers",+20.2,0.0,+11.9,0,0,"75,514","11,919",251.8 x 201.4,52.01% at the floorplan
route-13,9b7b2cf,"make eco at 9b7b2cf from an empty build folder (the mended RTL, leaf-cluster tree), ECO stage again with hold at SS (ad73bf9), make signoff at 8f3b2ce: SIGNOFF OPEN (clock-pin slew 57.5 ps against 54, power 80.45 mW against 78.9); 7,698 hold buffers",+20.0,0.0,+10.2,0,0,"77,135","12,139",251.8 x 201.4,55.01% at sign-off
