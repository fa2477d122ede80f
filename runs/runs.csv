run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
first-placement,scan stitch after detailed placement,0.686,0.000,-0.654,n/a,n/a,2522721,runs/first_placement.rst
placement-tcont8,scan stitch after detailed placement,0.594,0.000,-0.656,n/a,n/a,2346184,runs/placement_tcont8.rst
clock-trees,clock trees with setup and hold repair in both modes,0.060,0.000,0.006,n/a,n/a,2443376,runs/clock_trees.rst
global-route,global route with repair and antenna diodes,0.043,0.000,-0.130,7,n/a,2458622,runs/global_route.rst
routed-eco,detailed route then fill and one ECO round,0.231,0.000,0.046,n/a,0,2458802,runs/routing_and_eco.rst
signoff-full,whole sign-off of the first routed layout (stopped in DRC),n/a,n/a,n/a,n/a,609,n/a,runs/signoff_full.rst
freeze-routed,RTL freeze layout routed with one ECO round (macro rows abutted),0.231,0.000,0.066,4,0,2458510,runs/freeze_layout.rst
signoff-freeze,whole sign-off of the RTL freeze layout (stopped: abutted rows break DRC),n/a,n/a,n/a,n/a,n/a,n/a,runs/freeze_layout.rst
rows-apart,40 um channel between the row macros routed with one ECO round,0.034,0.000,0.065,56,0,2455325,runs/freeze_layout.rst
signoff-final,whole sign-off of the separated-row layout (SIGNOFF PASS on the second run),0.248,0.000,0.064,56,0,1401698,runs/signoff_final.rst
latency-race,testbench and latency check on the RTL (counter constant 49 against 65),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
mutants-first,mutant check on the cut cases (25 of 30 caught),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
mutants-pass,mutant check after the counter cases (26 of 30 and 17 of 20),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
