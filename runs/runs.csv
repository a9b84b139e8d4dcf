# ============================================================================
# runs.csv - implementation runs, placement to sign-off
# ============================================================================
# Overflow is summed over crowded gcell edges; - marks a figure the stage
# does not measure. The commit is the base of an uncommitted work tree.
run,id,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
scratch top before tie fix,r01a,4d971f7+,groute,-0.388,-25.9,-0.578,7603,-,136240
scratch top after tie fix,r01b,4d971f7+,groute,-0.345,-17.8,-0.578,0,-,139148
first full RTL placement,r03,4d971f7+,place,-2.472,-147.0,-0.574,-,-,732967
next placement routed at 0.65 and 0.5,r04a,4d971f7+,groute,-3.251,-69.0,-,308,-,-
next placement routed at 0.5 and 0.4,r04b,4d971f7+,groute,-2.986,-63.1,-,13,-,-
platform views and early check,r05,4d971f7+,place,-0.068,-0.7,-0.578,-,-,676303
r05 global route,r05g,4d971f7+,groute,-0.766,-11.5,-0.582,10,-,676303
whole RTL proof without units,r06,4d971f7+,equiv,-,-,-,-,-,-
reset chains before the fix,r07a,4d971f7+,place,-2.622,-82.2,-0.571,-,-,676942
reset chains after the fix,r07b,4d971f7+,place,-0.356,-3.1,-0.571,-,-,676022
r07b routed at 0.5 and 0.4,r07c,4d971f7+,groute,-0.400,-3.0,-0.579,48,-,676022
r07b routed at 0.4 and 0.4,r07d,4d971f7+,groute,-0.431,-3.3,-0.579,0,-,676022
committed RTL placement,r08,7946192+,place,-0.006,-0.006,-0.562,-,-,612503
r08 routed at 0.4 and 0.4,r08a,7946192+,groute,0.089,0.0,-0.564,150,-,612503
r08 routed at 0.3 and 0.3,r08g,7946192+,groute,0.055,0.0,-0.564,0,-,612503
tree without repair (channel 64.26 um),r09a,8a00c20+,groute,-1.159,-20.7,-0.743,910,-,-
tree and repair at hold margin 0.1,r09b,8a00c20,groute,-0.374,-1.7,-0.252,4300,-,-
hold margin 0.03 and capacity 0.15/0.2/0.05,r09c,8a00c20+,groute,-0.156,-0.4,-0.303,193,-,-
channel 71.82 um and hold margin 0.03,r09d,8a00c20+,groute,0.267,0.0,-0.058,0,-,-
first whole sign-off run,r10,8a00c20+,signoff,0.231,0.0,-0.024,0,0,643805
port buffers and clock slew repair,r11a,1126820+,signoff,0.306,0.0,0.050,0,0,649110
routed repair of slew after hold, RTL freeze,r11,1459d01,signoff,0.306,0.0,0.050,0,0,649201
sign-off repeated with strict antennas and late-change report,r12,0fc3201,signoff,0.306,0.0,0.050,0,0,649201
outline at 53%: channel mouth overflow,r13a,5837115+,groute,0.023,0.0,-0.091,22,-,-
outline at 53%: mouth bands of 36 um at 30%,r13b,5837115+,groute,0.453,0.0,-0.062,1,-,-
outline at 53% with spare leaf places and chip grid feed,r13,6aa2a3b,signoff,0.407,0.0,0.064,0,0,654469
trial clip-marking ECO on the layout of r12,r14,5837115+,eco,0.421,0.0,0.078,-,0,-
clip-marking ECO with the spliced reference netlist,r15a,e67de59,signoff,0.407,0.0,0.064,0,0,656100
clip-marking ECO, chains balanced, figures recorded,r15,6a21398,signoff,0.407,0.0,0.064,0,0,656140
release 1.0 from a clean checkout with --release: base revision,r16,ea721aa,signoff,0.407,0.0,0.064,0,0,654469
release 1.0 from a clean checkout with --release: clip marking,r16,ea721aa,signoff,0.408,0.0,0.064,0,0,656140
spare pools with the flag pool packed at the busy flags (trial),r17t,e129b58+,groute,-,-,-,1,-,-
spare pools outside the ingress region; electrical failed on bank 7's pins,r17a,5ce0d51+,signoff,0.207,0.0,0.054,0,0,655677
metal-only change before the review's fixes; own proof without answer,r18a,5ce0d51+,signoff,-,-,-,0,0,655677
spare pools after the review; mouth bands past the corners; base signed off,r17,425a635,signoff,0.439,0.0,0.071,1,0,652981
clip marking in metal on the spares (244 used); signed off,r18,425a635,signoff,0.409,0.0,0.070,1,0,652981
release 1.1 from a clean checkout with --release: base revision,r19,046e7ca,signoff,0.439,0.0,0.071,1,0,652981
release 1.1 from a clean checkout with --release: clip marking,r19,046e7ca,signoff,0.409,0.0,0.070,1,0,652981
150 MHz trial: synthesis and placement at 6.667 ns (go),r20,57b0cfa,place,0.152,0.0,-0.580,-,-,630344
150 MHz trial: global route stopped at the channel mouth,r20g,57b0cfa,groute,0.232,0.0,-0.063,7,-,-
150 MHz trial: routed past the stop,r20r,57b0cfa,eco,0.347,0.0,0.065,-,-,669013
grade trees: no buffers behind the SRAM input leaves,r21a,7251eca+,groute,0.175,0.0,-0.065,4,-,-
grade trees: one buffer behind the SRAM input leaves,r21b,7251eca+,groute,0.197,0.0,-0.002,1,-,-
grade trees: two buffers behind the SRAM input leaves,r21,7251eca+,eco,0.341,0.0,0.082,0,-,-
leaves of 120 um,r22a,7251eca+,groute,0.233,0.0,0.009,0,-,-
grade pools with direct types; base signed off,r22b,57b0cfa,signoff,0.268,0.0,0.063,0,0,656882
grade pools: clip marking signed off on r22b,r22c,57b0cfa,signoff,0.269,0.0,0.064,0,0,656882
sizing down after the tree with 0.1 ns kept,r22d,57b0cfa+,eco,0.232,0.0,0.082,0,-,654951
reset trees kept as built; one track over at bank 3's corner,r22e,1dc375c+,groute,0.240,0.0,0.003,1,-,-
band of 36 um before the mouths kept free of cells,r22f,1dc375c+,eco,0.254,0.0,0.075,0,-,663308
strip of 12 um kept free and buf_1 reset leaves,r22g,1dc375c+,eco,0.323,0.0,0.070,0,-,653037
ingress at 42%: the grade's layout,r22,1dc375c+,eco,0.226,0.0,0.062,0,-,649076
150 MHz grade signed off with figures recorded: base revision,r23,3254c50,signoff,0.228,0.0,0.043,0,0,649076
150 MHz grade signed off with figures recorded: clip marking,r23,3254c50,signoff,0.227,0.0,0.042,0,0,649076
release 1.2 from a clean checkout with --release: 133 MHz base,r24,39e86db,signoff,0.439,0.0,0.071,0,0,652981
release 1.2 from a clean checkout with --release: 133 MHz clip marking,r24,39e86db,signoff,0.409,0.0,0.070,0,0,652981
release 1.2 from a clean checkout with --release: 150 MHz base,r24,39e86db,signoff,0.228,0.0,0.043,0,0,649076
release 1.2 from a clean checkout with --release: 150 MHz clip marking,r24,39e86db,signoff,0.227,0.0,0.042,0,0,649076
gated RTL trial: 133 MHz legalize before repair,r25,df29a9c,eco,0.064,-,0.017,-,-,-
gated RTL: 133 MHz pools derived again,r25,8f4b046,eco,-0.390,-,0.052,-,-,-
gated RTL: 133 MHz zoom in a region,r25,5029342,eco,0.152,-,0.053,-,-,-
gated RTL: 133 MHz formatter result buffer ungated,r25,0e72506,eco,0.261,-,0.046,-,-,-
gated RTL: 133 MHz array controller groups ungated and density 0.62,r25,cc2b085+,eco,0.471,-,0.055,-,-,-
gated RTL: 133 MHz pools derived again,r25,76f27e7,eco,0.171,-,0.034,-,-,-
gated RTL: 133 MHz lane regions exclusive,r25,65d7743,eco,0.319,-,0.058,-,-,-
gated RTL trial: 150 MHz legalize before repair,r25,df29a9c,eco,0.255,-,0.071,-,-,-
gated RTL: 150 MHz formatter ungated and mouth bands at 40%,r25,1cc8fca,eco,0.311,-,0.011,-,-,-
gated RTL: 150 MHz no sizing down and area growth 1.110,r25,604d6ab,eco,0.009,-,0.064,-,-,-
gated RTL: 150 MHz pools derived again,r25,76f27e7,eco,0.215,-,0.069,-,-,-
gated RTL: 150 MHz sizing down restored,r25,3a07259,eco,0.210,-,0.080,-,-,-
gated RTL: 150 MHz lane regions exclusive,r25,65d7743,eco,0.133,-,0.019,-,-,-
first sign-off of the gated 133 MHz base: slack and electrical failed,r26a,2929826,signoff,-0.022,-,-,-,-,-
first sign-off of the gated 150 MHz base: passed (change level cut off),r26b,2929826,signoff,-,-,-,-,-,-
gated RTL signed off with figures recorded: 133 MHz base,r26,4cf8dea,signoff,0.150,0.0,0.038,0,0,642504
gated RTL signed off with figures recorded: 133 MHz clip marking,r26,4cf8dea,signoff,0.136,0.0,0.038,0,0,642504
gated RTL signed off with figures recorded: 150 MHz base,r26,4cf8dea,signoff,0.023,0.0,0.029,0,0,648650
gated RTL signed off with figures recorded: 150 MHz clip marking,r26,4cf8dea,signoff,0.023,0.0,0.036,0,0,648650
release 1.3 from a clean checkout with --release: 133 MHz base,r27,ef2fb95,signoff,0.150,0.0,0.038,0,0,642504
release 1.3 from a clean checkout with --release: 133 MHz clip marking,r27,ef2fb95,signoff,0.136,0.0,0.038,0,0,642504
release 1.3 from a clean checkout with --release: 150 MHz base,r27,ef2fb95,signoff,0.023,0.0,0.029,0,0,648650
release 1.3 from a clean checkout with --release: 150 MHz clip marking,r27,ef2fb95,signoff,0.023,0.0,0.036,0,0,648650
release 1.3 timed by the flow's own extraction against sign-off: 133 MHz base (flow's figures),r28,36c6c38,signoff,0.357,0.0,0.036,0,0,642504
release 1.3 timed by the flow's own extraction against sign-off: 150 MHz base (flow's figures),r28,36c6c38,signoff,0.135,0.0,0.019,0,0,648650
first trial on the corner model with margins 0.04 and 0.01 ns: 133 MHz base,r29,36c6c38+,eco,0.420,0.0,0.011,0,0,642555
first trial on the corner model with margins 0.04 and 0.01 ns: 133 MHz clip marking,r29,36c6c38+,eco,0.420,0.0,0.011,0,0,642555
first trial on the corner model with margins 0.04 and 0.01 ns: 150 MHz base,r29,36c6c38+,eco,0.088,0.0,0.011,0,0,653901
first trial on the corner model with margins 0.04 and 0.01 ns: 150 MHz clip marking,r29,36c6c38+,eco,-0.029,-0.086,0.011,0,0,653901
area trial with the derived margins 0.21 and 0.05 ns: 133 MHz base,r30,36c6c38+,eco,0.417,0.0,0.050,0,0,644112
area trial with the derived margins 0.21 and 0.05 ns: 133 MHz clip marking,r30,36c6c38+,eco,0.417,0.0,0.050,0,0,644112
area trial with the derived margins 0.21 and 0.05 ns: 150 MHz base,r30,36c6c38+,eco,0.210,0.0,0.053,0,0,656747
area trial with the derived margins 0.21 and 0.05 ns: 150 MHz clip marking,r30,36c6c38+,eco,0.186,0.0,0.053,0,0,656747
release 1.4 signed off on the corner model with figures recorded: 133 MHz base,r31,955a7e1,signoff,0.419,0.0,0.050,0,0,644112
release 1.4 signed off on the corner model with figures recorded: 133 MHz clip marking,r31,955a7e1,signoff,0.419,0.0,0.050,0,0,644112
release 1.4 signed off on the corner model with figures recorded: 150 MHz base,r31,955a7e1,signoff,0.212,0.0,0.053,0,0,656747
release 1.4 signed off on the corner model with figures recorded: 150 MHz clip marking,r31,955a7e1,signoff,0.184,0.0,0.053,0,0,656747
release 1.4 from a clean checkout with --release: 133 MHz base,r32,631e7c5,signoff,0.419,0.0,0.050,0,0,644112
release 1.4 from a clean checkout with --release: 133 MHz clip marking,r32,631e7c5,signoff,0.419,0.0,0.050,0,0,644112
release 1.4 from a clean checkout with --release: 150 MHz base,r32,631e7c5,signoff,0.212,0.0,0.053,0,0,656747
release 1.4 from a clean checkout with --release: 150 MHz clip marking,r32,631e7c5,signoff,0.184,0.0,0.053,0,0,656747
L levels rebuilt by the shape-aware scripts (DEF equal to release 1.4's): 133 MHz base,r33,99c8f46,eco,0.417,0.0,0.050,0,0,644112
L levels rebuilt by the shape-aware scripts (DEF equal to release 1.4's): 133 MHz clip marking,r33,99c8f46,eco,0.417,0.0,0.050,0,0,644112
L levels rebuilt by the shape-aware scripts (DEF equal to release 1.4's): 150 MHz base,r33,99c8f46,eco,0.210,0.0,0.053,0,0,656747
L levels rebuilt by the shape-aware scripts (DEF equal to release 1.4's): 150 MHz clip marking,r33,99c8f46,eco,0.210,0.0,0.053,0,0,656747
derivative first sizing (zoom region overfull; placement stopped),r34a,bfe26d2+,place,-,-,-,-,-,-
derivative: new cells kept out of the regions,r34b,22c6783+,groute,-0.861,-29.3,-0.370,11149,-,-
derivative: new cells join the region they stand in,r34c,22c6783+,groute,-0.737,-39.6,-0.352,603,-,-
derivative: clock buffers moved to their loads' region,r34d,22c6783+,groute,-0.144,-1.6,0.022,1,-,-
derivative trial W 1860.48 with the L's SRAM branch (lead 1.25 ns),r35a,22c6783+,eco,0.523,0.0,0.052,0,0,644547
derivative trial W 1860.48 with column buffers on the outer sides,r35b,22c6783+,groute,-0.441,-2.3,-,7,-,-
derivative trial W 1860.48 with an x8 root buffer,r35c,22c6783+,eco,0.328,0.0,0.052,1,0,643718
derivative trial W 1860.00 with 74.00 um channels,r35d,22c6783+,groute,-0.398,-9.7,-,3,-,-
derivative trial W 1860.48 with 85.34 um channels,r35e,22c6783+,eco,0.535,0.0,0.050,0,0,640988
derivative trial W 1853.76 with the growth 1.117 and an x8 root buffer (lead 1.26 ns),r35f,22c6783+,eco,0.459,0.0,0.041,0,0,641053
derivative frozen trial W 1853.76 with the branch's delay cell: base,r35,99c8f46,eco,0.492,0.0,0.051,0,0,642457
derivative frozen outline with repair cells joining regions: seed 1,r36,17c290c,eco,0.211,0.0,0.051,0,0,643330
derivative frozen outline with repair cells joining regions: seed 2,r36,17c290c,eco,0.565,0.0,0.063,0,0,645248
derivative frozen outline, trial flow: seed 2,r36,99c8f46,groute,-0.231,-1.3,-,43,-,-
derivative first sign-off on the trial layout: base,r37,99c8f46,signoff,0.493,0.0,0.051,0,0,642457
derivative first sign-off on the trial layout: clip marking,r37,99c8f46,signoff,-2.271,-27.43,0.022,0,0,642457
derivative ingress: band's east end alone,r38a,17c290c+,place,-,-,-,-,-,-
derivative ingress: corner at growth 1.117 before the repair fix,r38b,17c290c+,eco,-1.657,-93.49,0.054,0,0,-
derivative ingress: strip with point pools before the repair fix,r38c,17c290c+,eco,0.173,0.0,0.051,0,0,-
derivative ingress: corner at growth 1.117,r38d,17c290c+,eco,0.226,0.0,0.051,0,0,-
derivative ingress: corner with the band box held at 93 um,r38e,17c290c+,eco,0.033,0.0,0.050,0,0,-
derivative ingress: strip with a box of the band at its foot,r38f,d0c9f78,eco,0.311,0.0,0.051,0,0,-
derivative pools and ties on the first closure tree,r38g,d0c9f78+,eco,0.262,0.0,0.050,0,0,-
derivative tree with the regions hidden and a larger delay cell,r38h,d0c9f78+,groute,-0.322,-4.2,-,14,-,-
derivative tree with the units' regions hidden,r38i,d0c9f78+,groute,-0.189,-2.8,0.036,2,-,-
derivative closure layout: global route,r38j,a10e313,groute,-0.151,-2.0,0.040,3,-,-
derivative closure layout: seed 2,r38k,a10e313,groute,-0.377,-8.9,0.034,1,-,-
derivative closure layout: seed 3,r38l,a10e313,groute,-0.164,-0.8,0.054,0,-,-
derivative closure sign-off: base,r39,a10e313,signoff,0.440,0.0,0.052,0,0,636537
derivative closure sign-off: clip marking,r39,a10e313,signoff,0.441,0.0,0.052,0,0,636537
release 1.5.1: all six levels,r42,e87450d,signoff,-,-,-,0,0,-
133 MHz first try on the mended counts: routed repair,r43a,4c0bd6c,eco,0.214,0.0,0.050,0,-,642123
150 MHz first try on the mended counts: routed repair,r43b,4c0bd6c,eco,-4.298,-4.3,0.051,0,-,-
150 MHz with new cells joining regions: sign-off,r43c,2669c96,signoff,-2.320,-2.3,0.051,0,-,-
150 MHz with read data pull-in and joined regions: routed repair,r43d,1a51022,eco,0.219,0.0,0.051,0,-,-
150 MHz with read data pull-in: sign-off,r43e,a12d6e5,signoff,0.223,0.0,0.052,0,0,660064
150 MHz with more clip spares: routed repair,r43f,a12d6e5,eco,-0.576,-14.4,0.052,0,-,-
150 MHz with more clip spares and recovery margin 0.05: routed repair,r43g,a12d6e5,eco,-0.635,-17.3,0.052,0,-,-
133 MHz on the mended counts: sign-off,r43,4c0bd6c,signoff,0.214,0.0,0.050,0,0,642123
133 MHz on the mended counts: clip marking,r43,4c0bd6c,signoff,0.214,0.0,0.050,0,0,642123
150 MHz on the mended counts: sign-off,r43,a12d6e5,signoff,0.223,0.0,0.052,0,0,660064
150 MHz on the mended counts: clip marking,r43,0de55df,signoff,0.223,0.0,0.051,0,0,660064
derivative on the mended counts: sign-off,r43,4c0bd6c,signoff,0.641,0.0,0.053,0,0,641369
derivative on the mended counts: clip marking,r43,4c0bd6c,signoff,0.641,0.0,0.020,0,0,641369
release 1.5.2: all six levels,r44,7cf779e,signoff,-,-,-,0,0,-
cycle figures of the documents,r45,17d3d99,bench,-,-,-,-,-,-
133 MHz clock cells moved after the tree and in each pass: routed repair,r46a,6d646dc+,eco,0.155,0.0,0.073,0,-,-
150 MHz clock cells moved after the tree and in each pass: routed repair,r46b,6d646dc+,eco,0.245,0.0,0.027,0,-,-
133 MHz clock cells legalized out of rails fed from one side: routed repair,r46c,6d646dc+,eco,0.266,0.0,0.051,0,-,644226
150 MHz clock cells legalized out of rails fed from one side: global route,r46d,6d646dc+,groute,-0.569,-37.3,-,2,-,-
150 MHz sized down once after the margins: sign-off,r46,e99a146,signoff,0.231,0.0,0.052,0,0,653966
150 MHz sized down once after the margins: clip marking,r46,e99a146,signoff,0.229,0.0,0.052,0,0,653966
133 MHz clock cells out of one-side rails and buf_2 ahead of the SRAM branch: sign-off,r46,e99a146,signoff,0.297,0.0,0.050,0,0,642945
133 MHz clock cells out of one-side rails and buf_2 ahead of the SRAM branch: clip marking,r46,e99a146,signoff,0.297,0.0,0.052,0,0,642945
release 1.5.3: all six levels,r47,bc6a4d6,signoff,-,-,-,0,0,-
