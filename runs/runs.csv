run,date,commit,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth-lanes2,2026-12-22,uncommitted,2,synth,,,,,,1042661,79898
synth-lanes3,2026-12-22,uncommitted,3,synth,,,,,,1349439,104718
synth-lanes4,2026-12-22,uncommitted,4,synth,,,,,,1635975,127669
place-lanes3-gpl-abort,2026-12-22,uncommitted,3,global place (aborted),,,,,,,
place-lanes3,2026-12-22,uncommitted,3,detailed place,-12.78,-15013,-0.77,,,1433060,118598
synth-lanes2b,2026-12-22,uncommitted,2,synth,,,,,,1021639,77393
place-lanes2,2026-12-22,uncommitted,2,detailed place,-8.40,-7926,-0.78,,,1127600,91770
place-lanes2-repair,2026-12-22,uncommitted,2,detailed place + repair_timing (stopped),-2.17,-2554,,,,,
place-lanes2-grt,2026-12-22,uncommitted,2,global route of the placement (no clock tree),,,,0,,,
cts-lanes2-trial,2026-12-22,uncommitted,2,cts (before repair),-8.54,-8556,-1.21,,,,
place-lanes2-run3,2026-12-22,0a4777c,2,detailed place,-6.03,-639.0,-0.78,,,,
place-repair-lanes2-run3,2026-12-22,0a4777c,2,placement repair (ideal clocks),-1.258,-7.2,-0.775,,,,
place-lanes2-run4,2026-12-22,656ed2d,2,detailed place,-1.98,-551.4,-0.78,,,1171629,
place-repair-lanes2-run4,2026-12-22,656ed2d,2,placement repair (ideal clocks),-1.129,-11.5,-0.775,,,,
place-lanes2-run5,2026-12-22,7a8c570,2,detailed place,-3.21,-624.8,-0.77,,,,
place-repair-lanes2-run5,2026-12-22,7a8c570,2,placement repair (ideal clocks),-0.190,-3.6,-0.773,,,,
place-lanes2-run6,2026-12-23,7c3e24a,2,detailed place,-3.44,-1123.8,-0.77,,,1190208,
place-repair-lanes2-run6,2026-12-23,7c3e24a,2,placement repair (ideal clocks),-0.220,-1.6,-0.773,,,,
cts-run7,2026-12-23,9229be6,2,clock tree + repair,0.002,0.0,0.051,,,2257623,
grt-run7,2026-12-23,9229be6,2,global route + repair,-0.264,-0.3,0.051,0,,2278966,
route-run7,2026-12-23,9229be6,2,detailed route,,,,,0,,
signoff-run7,2026-12-23,daf443c,2,sign-off timing (extracted),-2.157,-268.5,-1.051,,,1509000,
cts-run8,2026-12-23,2b2bf83,2,clock tree + repair,0.076,0.0,0.051,,,2264780,
grt-run8,2026-12-23,2b2bf83,2,global route + repair,-1.193,-2.7,0.050,0,,2287770,
route-run8,2026-12-23,2b2bf83,2,detailed route,,,,,0,,
finish-run8,2026-12-23,2b2bf83,2,finish (flow extraction),-2.08,-33.3,,,,,
signoff-spef-run8,2026-12-23,2b2bf83,2,sign-off parasitics before ECO (func),-2.943,-153.3,0.007,,,,
eco-run8,2026-12-23,fdc464a,2,routed-database ECO (own estimate),-0.831,-3.5,0.053,,0,,
signoff-timing-run8,2026-12-23,565fe17,2,sign-off timing reports after ECO (func),-1.800,,0.056,,,,
finish-run9,2026-12-23,c48c697,2,finish (flow extraction),-2.08,-33.3,,,,,
signoff-spef-run9,2026-12-23,c48c697,2,sign-off timing before ECO (func),-2.943,-153.3,0.007,,,,
eco-run9,2026-12-23,2ae5f97,2,routed-database ECO (own view),0.101,0.0,0.053,,0,,
signoff-run9,2026-12-23,2ae5f97,2,full sign-off after ECO (func),-1.777,-35.9,0.049,,0,1528200,
finish-run10,2026-12-24,c48c697,2,finish (flow extraction),-2.08,-33.3,,,,,
eco-before-run10,2026-12-24,fbd9c17,2,ECO's view of sign-off's extraction before repair (func),-2.943,-150.9,-0.176,,,,
eco-run10a,2026-12-24,fbd9c17,2,routed-database ECO A (own view; wire loads),-0.533,-0.533,0.052,,0,,
signoff-run10a,2026-12-24,fbd9c17,2,full sign-off after ECO A (func setup; capture hold),-0.797,-6.41,-0.313,,0,1527799,
eco-run10b,2026-12-24,d5621c9,2,routed-database ECO B (stopped with ORD-2018 in the last functional pass),,,,,,,
eco-run10c,2026-12-24,228d021,2,routed-database ECO C (stopped with signal 11 in repair_antennas),,,,,,,
eco-run10,2026-12-24,949be21,2,routed-database ECO (own view; driver buffers; reloads),0.101,0.0,0.052,,0,,
signoff-run10,2026-12-24,949be21,2,full sign-off after the ECO (func setup; worst hold),-0.604,-6.24,0.048,,0,1530495,
route-run11a,2026-12-24,849f212,2,detailed route (stopped with DPL-0002 at the decap step; superseded),,,,,,,
cts-run11,2026-12-24,de41e2b,2,clock tree + repair,0.544,0.0,0.051,,,,
grt-run11,2026-12-24,de41e2b,2,global route + repair,0.340,0.0,0.050,0,,,
route-run11,2026-12-24,de41e2b,2,detailed route,,,,,0,,
finish-run11,2026-12-24,de41e2b,2,finish (flow extraction),0.66,0.0,,,,1534440,
eco-before-run11,2026-12-24,de41e2b,2,ECO's view of sign-off's extraction before repair (func),0.176,0.0,-0.110,,,,
eco-run11,2026-12-24,de41e2b,2,routed-database ECO (own two-corner view; func setup; func hold),-0.129,,0.051,,0,1546738,
signoff-run11,2026-12-24,de41e2b,2,full sign-off after the ECO (func setup; worst hold),-1.084,-13.82,-0.022,,0,1546738,
eco-setup-run12,2026-12-24,0432701,2,ECO setup pass (own view of sign-off's base extraction; slow corner; func setup),0.176,0.0,,,,,
eco-hold-run12,2026-12-24,0432701,2,ECO hold pass (own view; fast corner; worst hold over the modes after repair),,,0.051,,0,,
signoff-run12,2026-12-24,0432701,2,full sign-off after the ECO (func setup slow; worst hold fast),0.135,0.0,0.000019,,0,1544014,105093
cts-run13,2026-12-25,5af7f76,2,clock tree + repair,0.544,0.0,0.051,,,2272170,
grt-run13,2026-12-25,5af7f76,2,global route + repair,0.349,0.0,0.046,0,,2304270,
route-run13,2026-12-25,5af7f76,2,detailed route,,,,,0,,
finish-run13,2026-12-25,5af7f76,2,finish (flow extraction),0.66,0.0,-0.049,,,2304570,
eco-setup-run13,2026-12-25,012fb03,2,ECO setup pass (own view of sign-off's base extraction; slow corner; func setup),0.176,0.0,,,,,
eco-hold-run13,2026-12-25,012fb03,2,ECO hold pass (own view; fast corner; worst hold over the modes after repair),,,0.080,,0,,
signoff-eco-run13,2026-12-25,012fb03,2,sign-off after the ECO (func setup slow; worst hold fast; 1 antenna net; 1 capacitance pin),0.113,0.0,-0.086,,0,,
eco-antenna-run13,2026-12-25,f24bb75,2,antenna stage (one diode; variant ecoa),,,,,0,,
eco-signoff-run13,2026-12-25,f24bb75,2,ECO from sign-off's tables (20 hold cells; one inv resized; variant ecob),,,,,0,,
signoff-run13,2026-12-25,f24bb75,2,full sign-off of the final database (variant ecob; func setup slow; worst hold fast),0.112,0.0,0.022,,0,1546388,105275
cts-run14,2026-12-25,0e5b071,2,clock tree + repair,0.544,0.0,,,,,
grt-run14,2026-12-25,0e5b071,2,global route + repair,0.349,0.0,0.046,0,,2304270,
finish-run14,2026-12-25,0e5b071,2,finish (flow extraction),0.660,0.0,-0.049,,,2304570,
eco-setup-run14,2026-12-25,0e5b071,2,ECO setup pass (own view of sign-off's base extraction; slow corner; func setup),0.176,0.0,,,,,
eco-hold-run14,2026-12-25,0e5b071,2,ECO hold pass (own view; fast corner; worst hold over the modes after repair),,,0.080,,0,,
signoff-eco-run14,2026-12-25,0e5b071,2,sign-off slack and electrical on the ECO database (worst hold fast; 1 capacitance pin),,,-0.086,,,,
eco-signoff-run14,2026-12-25,1353ce6,2,ECO from sign-off's tables under make (20 hold cells; one inv resized; variant eco),,,,,0,,
release-run14,2026-12-25,1353ce6,2,release sign-off of the final database (variant eco; func setup slow; worst hold fast),0.112,0.0,0.022,,0,1546388,105275
cts-run15,2026-12-25,4e418a1,2,clock tree + repair (database identical to run 14's),0.544,0.0,,,,,
grt-run15,2026-12-25,4e418a1,2,global route + repair,0.349,0.0,0.046,0,,2304270,
finish-run15,2026-12-25,4e418a1,2,finish (flow extraction),0.660,0.0,-0.049,,,2304570,
eco-setup-run15,2026-12-25,4e418a1,2,ECO setup pass (own view of sign-off's base extraction; slow corner; func setup),0.176,0.0,,,,,
eco-hold-run15,2026-12-25,4e418a1,2,ECO hold pass (own view; fast corner; worst hold over the modes after repair),,,0.080,,0,,
signoff-eco-run15,2026-12-25,4e418a1,2,sign-off slack and electrical on the ECO database (worst hold fast; 1 capacitance pin),,,-0.086,,,,
eco-signoff-run15,2026-12-25,4e418a1,2,ECO from sign-off's tables under make (20 hold cells; one inv resized; variant eco),,,,,0,,
signoff-run15,2026-12-25,d17b29d,2,make signoff's sign-off of the final database from an empty folder (variant eco; func setup slow; worst hold fast),0.112,0.0,0.022,,0,1546388,105275
eco-bist-reset-run16,2026-12-26,6a1ea93,2,release 1.1 metal-only ECO on run 15's database (variant bistreset; 0 cells added; 18 nets rerouted),,,,,0,,
signoff-run16,2026-12-26,6a1ea93,2,release 1.1 sign-off of run 16's database (mpc-bist-reset; func setup slow; worst hold fast),0.112,0.0,0.022,,0,1546388,105275
eco-bist-reset-run17,2026-12-26,976f360,2,release 1.1 metal-only ECO with the non-default-rule clock wiring held (variant bistresethold; 0 cells added; 2 nets rerouted),,,,,0,,
signoff-run17,2026-12-26,976f360,2,release 1.1 sign-off with the release bars of run 17's database (mpc-bist-reset; func setup slow; worst hold fast),0.112,0.0,0.022,,0,1546388,105275
eco-bist-reset-run18,2026-12-26,9cfee50,2,release 1.1 build: one make signoff from an empty build folder (variant bistreset; release 1.0's database rebuilt equal to run 14's; 0 cells added; 2 nets rerouted),,,,,0,,
signoff-run18,2026-12-26,9cfee50,2,release 1.1 release sign-off of run 18's database (mpc-bist-reset; func setup slow; worst hold fast),0.112,0.0,0.022,,0,1546388,105275
route-run19,2026-12-27,918954f,2,release 1.2 first build: routed database of the repaired RTL (base; detailed route 0 violations),,,,,0,,
signoff-eco-run19,2026-12-27,918954f,2,release 1.2 sign-off's tables on the ECO round's database (func setup slow; worst hold fast; one capture hold miss mended by the next stage),0.469,,-0.005,,,,
signoff-record-run19,2026-12-27,38d450a,2,release 1.2 sign-off of run 19's final database with --record (func setup slow; worst hold: IQ input func slow),0.469,0.0,0.014,,0,1544824,105256
signoff-run19,2026-12-27,20b42a7,2,release 1.2 release sign-off of run 19's final database (func setup slow; worst hold: IQ input func slow),0.469,0.0,0.014,,0,1544824,105256
route-run20,2026-12-27,36007e3,2,release 1.2 rebuild: routed database (base; detailed route 0 violations; the flow's worst setup +0.54 ns as in run 19),0.54,,,,0,,
ring-space-base-run20,2026-12-28,b017d79,2,release 1.3 ring ECO on run 20's routed database in place of release 1.2's final one (frozen 18 of 18; 1 net rerouted; drc and lvs pass; TM2.bR 0 sites),,,,,0,,
eco-run21,2026-12-28,de300b2,2,release 1.2 rebuild continued from run 20's ECO setup pass: hold pass (749 cells added; 984 nets routed again; 0 violations),,,,,0,,
signoff-eco-run21,2026-12-28,de300b2,2,release 1.2 sign-off's tables on the ECO round's database (func setup slow; worst hold: one capture miss at fast; as run 19),0.469,,-0.005,,,,
ring-space-run21,2026-12-28,de300b2,2,release 1.3: ring ECO on release 1.2's final database (TM2.bR 2 sites on release 1.2's finished GDS and 0 on release 1.3's; the flow's worst setup +0.542 ns),0.542,,,,,,
