run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,note
first-synthesis,ide_engine,synthesis,-0.691,-26.793,,,,2559949,"135,295 cells (13,626 registers); ideal clocks, wires by fanout"
first-synthesis,ide_tx,synthesis,-1.766,-631.260,,,,883947,"40,441 cells (6,760 registers); engine as a black box"
engine-channels,ide_engine,global route,,,,"14% of the die over capacity, up to 215%",,,"bank columns at the die's edges; global route stopped (GRT-0116)"
engine-channels,ide_engine,placement,0.431,0.000,-0.259,,,2870177,"bank columns inset 151 um; slow corner, ideal clocks"
engine-channels,ide_engine,clock tree,0.077,0.000,0.100,,,2904607,"slow corner, propagated clocks"
engine-channels,ide_engine,global route,,,,"12% of the die over 115%, up to 144%",,,"global route completes"
first-placement,ide_tx,placement,-0.901,-77.618,-0.529,,,5243245,"slow corner, ideal clocks; area includes the engine block"
engine-views,ide_tx,clock tree,-5.654,-3178.353,-1.850,,,,"engine views from its placement: 11.7 ns insertion, tree 97 deep"
engine-views,ide_tx,clock tree,-1.102,-126.787,0.100,,,,"engine views after its tree; slow corner"
first-route,ide_tx,detailed route,-0.879,-66.530,0.078,0,0,5663843,"slow corner, extracted; engine views from its clock tree; area includes the engine block and fill"
first-route,ide_engine,detailed route,,,,,235,,"7 rounds, 36 min; 123 shorts on Metal5, most at the mouths of the west column's channels"
pin-halo,ide_engine,placement,-0.528,-1.044,-0.333,,,,"7.56 um strips at the banks' pin edges; two GHASH endpoints"
pin-halo,ide_engine,clock tree,0.217,0.000,0.100,,,,"slew repair added after the tree"
pin-halo,ide_engine,detailed route,-1.671,-25.639,-0.085,0,0,,"0 violations in 6 min; GHASH operand nets on inv_1 chains, before repair on extracted wires"
pin-halo,ide_engine,detailed route,0.055,0.000,0.041,0,0,,"after repair on extracted wires; slow corner"
integration,ide_engine,synthesis,-0.896,-60.360,,,,2679083,"142,158 cells (14,922 registers)"
integration,ide_tx,synthesis,-0.653,-1.319,,,,830639,"35,009 cells (6,749 registers)"
integration,ide_engine,placement,-1.215,-224.179,-0.239,,,3016220,"ring round counter to bank enables, 57 stages"
integration,ide_engine,detailed route,0.055,0.000,0.101,0,0,,"routing session; a fresh session reads hold -0.513 at the banks' data inputs"
integration,ide_tx,placement,0.404,0.000,-0.536,,,,"payload queue reads"
integration,ide_tx,detailed route,0.964,0.000,0.108,0,0,,"routing session; a fresh session reads hold -0.349 at the header queue's inputs"
signoff-margin,ide_engine,sign-off timing,-0.458,-16.150,0.107,,,,"before the margins; slow corner, maximum RC"
signoff-margin,ide_engine,sign-off timing,0.087,0.000,0.080,,0,,"setup margin 0.4 ns on routed wires; slack passes in every mode and corner"
signoff-margin,ide_tx,detailed route,0.841,0.000,0.110,0,0,,"flow's routing session"
later-engine,ide_engine,placement,-2.196,-847.654,0.048,,,,"144,296 cells; GHASH FIFO read pointer to multiply operand, 72 stages"
later-engine,ide_engine,detailed route,-1.282,-644.776,0.101,0,,,"same path, 83 stages"
later-engine-2,ide_engine,placement,-5.476,-4470.260,-0.251,,,3020315,"143,393 cells; GHASH FIFO read pointer to resolve_count and lengths, 99 stages; combinational loops in ghash_core"
later-engine-2,ide_tx,placement,0.407,0.000,-0.555,,,,"35,562 cells"
ci-475c774,ide_engine,detailed route,0.424,0.000,0.101,0,0,4189481,"clean checkout, CI flow"
ci-475c774,ide_tx,detailed route,1.144,0.000,0.110,0,0,5893470,"clean checkout, CI flow"
signoff-475c774,ide_engine,sign-off timing,0.347,0.000,0.139,,,,"first whole sign-off; LVS clean; structure, equiv and rtl fail"
ci-2f5ebf2,ide_engine,placement,-2.252,-649.581,-0.183,,,3058972,"GHASH FIFO read pointer to the digit operand"
ci-2f5ebf2,ide_engine,detailed route,-0.159,-0.839,0.133,0,0,4217973,"same path"
ci-2f5ebf2,ide_tx,detailed route,0.513,0.000,0.109,0,0,5939760,"clean checkout, CI flow"
ci-fd9d7fe,ide_engine,placement,-0.272,-0.888,-0.263,,,3041362,"clean checkout, CI flow"
ci-fd9d7fe,ide_engine,detailed route,0.424,0.000,0.135,0,0,4217973,"clean checkout, CI flow"
ci-fd9d7fe,ide_tx,placement,0.467,0.000,-0.501,,,5412307,"clean checkout, CI flow"
ci-fd9d7fe,ide_tx,detailed route,1.042,0.000,0.111,0,0,5939760,"clean checkout, CI flow"
signoff-f5c43ba,ide_tx,sign-off timing,1.084,0.000,0.112,,2,6342211,"first whole sign-off of the top, extra DRC rules in (134 min); NW.b1 and offgrid markers inside the engine's SRAMs"
ci-bd3054c,ide_engine,detailed route,0.437,0.000,0.100,0,0,,"latency and throughput work merged; 155,288 cells; clean checkout, CI flow"
ci-bd3054c,ide_tx,detailed route,0.954,0.000,0.112,0,0,,"clean checkout, CI flow"
signoff-bd3054c,ide_engine,sign-off timing,0.085,0.000,0.085,,0,4759628,"whole sign-off, extra DRC rules out (33 min); IR 0.16%, 196.7 mW"
signoff-bdc51e5,ide_tx,sign-off timing,0.977,0.000,0.110,,0,6708593,"whole sign-off (15 min); IR VDD 0.26%, VDD_SW 0.34%, VSS 0.50%; 250.9 mW"
own-bdc51e5,both,flat timing,-0.079,-0.312,-0.078,,,,"own check on sign-off data: bank write word path; hold at port references and into engine inputs"
signoff-928c1b7,ide_engine,sign-off timing,-0.041,-0.052,0.085,,4,,"whole run; y_value to gh_tag; NW.b1 at four bank corners"
signoff-928c1b7,ide_tx,sign-off timing,,,,,,,"whole run; port_buffers on tl_data[44]; drc, lvs and levels fail with the engine's run"
own-928c1b7,both,flat timing,-0.274,-3.640,0.072,,,,"GHASH digit step; hold passes in every mode"
flow-6e4b5fd,ide_engine,global route,,,,"1,814 nets across 1,464 tracks at a channel mouth",,,"GRT-0116 after the last latency merge, 12 threads"
flow-6e4b5fd,ide_engine,detailed route,-0.487,-10.872,0.101,,0,,"global route with congestion left to the detailed router; 0 violations after about 14 iterations; 6 threads, clean checkout"
signoff-e7052dc,ide_engine,sign-off timing,-1.075,-46.07,0.090,,0,,"whole run on the frozen RTL; GHASH digit step; tie net slews over the limit; drc clean"
signoff-e7052dc,ide_tx,sign-off timing,0.760,0.000,0.211,,,,"whole run; size 33,751; levels, drc, lvs open with the engine's run failing"
own-e7052dc,both,flat timing,-1.248,-124.0,-0.063,,,,"GHASH digit step; hold from the register file into the engine's key inputs at the fast corner"
gr-e7052dc-padded,ide_engine,global route,-4.34,-290.3,,"10,778 tracks over 115%",,,"placement repaired again on the legal placement; before global-route repair"
gr-nopad-ties,ide_engine,global route,-2.19,-95.7,,"6,861 tracks over 115%",,,"no cell padding, one tie cell a pin; before global-route repair"
flow-3a07132,ide_engine,placement,-0.379,-15.906,-0.414,,,3340473,"clean checkout, six threads"
flow-3a07132,ide_engine,detailed route,-0.590,-105.156,0.084,0,0,4547058,"after the routed repair and the ECO stage"
flow-2172d45,ide_tx,placement,0.469,0.000,-0.558,,,5666338,"clean checkout, six threads"
flow-2172d45,ide_tx,detailed route,0.985,0.000,0.200,0,0,6314670,"engine of 3a07132"
signoff-3a07132,ide_engine,sign-off timing,-0.969,-181.0,0.077,,0,,"whole run; recovery -0.379 ns; electrical 2 slews and 1 load over; drc, lvs, ir clean; 199.4 mW"
signoff-2172d45,ide_tx,sign-off timing,0.936,0.000,0.200,,0,,"whole run; 26 checks pass, levels open with the engine's run; 24,676 logic cells; 227.2 mW"
own-2172d45,both,flat timing,-1.142,-383.0,0.064,,,,"setup inside the engine (GHASH); hold passes in every mode"
trial-acf4c7d,ide_engine,global route,-2.156,-115.2,0.072,"15%, 4,747 tracks over 115%",,,"stage scripts of acf4c7d, four threads; after global-route repair"
trial-trees,ide_engine,global route,-1.862,-65.3,0.081,"15%, 5,168 tracks over 115%",,,"reset and scan enable trees"
trial-ghash-north,ide_engine,global route,-0.442,-4.4,-0.309,"20%, 5,895 tracks over 115%, 27 edges short",,,"GHASH held under the north edge, trees"
trial-ghash-south,ide_engine,global route,-0.716,-28.6,0.062,"21%, 30,948 tracks over 115%, 50 edges short",,,"GHASH held on the south edge, trees"
trial-ghash-south-units,ide_engine,global route,-0.759,-52.6,-0.089,"23%, 6,934 tracks over 115%, 64 edges short",,,"GHASH south, round units in their channels, trees"
trial-ghash-north-units,ide_engine,global route,-0.344,-14.8,0.077,"21%, 4,104 tracks over 115%",,,"GHASH north, round units in their channels, trees; full flow stopped in detailed routing"
flow-cf7b904,ide_engine,detailed route,-0.177,-5.256,0.101,0,0,4547058,"GHASH's region and port trees; after the ECO stage"
signoff-cf7b904,ide_engine,sign-off timing,-0.733,-53.0,,,,,"recovery +1.745; electrical: tree fanout 14 over 8, one 1 pF net; run stopped before drc"
flow-59d9a05,ide_engine,detailed route,-0.243,-13.941,0.100,0,0,4547058,"leaves of 8, wires within 1 mm before routing"
signoff-59d9a05,ide_engine,sign-off timing,-1.011,-36.7,,,,,"recovery -0.063; 3 slews, 3 loads; port skew 0.555; run stopped before drc"
flow-86b5717,ide_engine,detailed route,-0.404,-73.835,0.101,0,0,4547058,"routed repairs on the maximum RC"
signoff-86b5717,ide_engine,sign-off timing,-0.493,-20.0,,,0,,"recovery -0.052; 2 slews 2.807 ns; port skew 0.554; drc, lvs, ir, mutants, gatesim pass"
flow-d72f6e5,ide_engine,detailed route,-0.536,-75.5,0.103,0,,,"leaves within 150 um, nets within 0.5 pF in the ECO"
flow-1c4b441,ide_engine,detailed route,-0.453,-74.229,0.100,0,,,"the same, clock skew held to 0.9 ns"
trial-e7fd47e-medium,ide_engine,global route,0.21,0,,2888,,,"repairs at high effort on medium synthesis; crowded gcells of the congestion report"
trial-e7fd47e-high,ide_engine,global route,0.00,0,,7577,,,"high-effort synthesis, repairs at normal effort"
trial-e7fd47e-high-routed,ide_engine,detailed route,,,,7650,31,,"high-effort synthesis and repairs; router stopped after 68 minutes"
flow-e7fd47e,ide_engine,placement,-0.207,-3.462,-0.612,,,3388986,"repairs at high effort, 20% of area for 1% of period"
flow-e7fd47e,ide_engine,detailed route,0.593,0,0.102,0,0,4547058,"after the ECO stage, maximum RC"
flow-e7fd47e,ide_tx,detailed route,0.850,0,0.204,0,0,6314670,"top on the engine's new views"
flow-3dea05d,ide_tx,detailed route,0.910,0,0.205,0,0,6314670,"the engine's clock gate on the port's net; engine of e7fd47e"
