Runs
====

Each row is one run of the flow or of the sign-off command. Figures are at the slow corner in
func mode unless the record says otherwise. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - GR overflow
     - DRC
     - cell area (um2)
     - record
   * - lanes count
     - f20a985
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - r01_lanes_count.rst
   * - l1 (first placement)
     - f20a985
     - placement with repair
     - -2.19
     - -8.89
     - -
     - -
     - -
     - -
     - r02_first_place.rst
   * - a (on l1)
     - f20a985
     - clock tree, global route stopped
     - -2.89 (smp_ready)
     - -32.0
     - -
     - overflow after 25 iterations
     - -
     - -
     - r02_first_place.rst
   * - b
     - 7560b95
     - clock tree, global route stopped
     - -2.28
     - -91.05
     - -0.33
     - overflow after 20 iterations
     - -
     - -
     - r02_first_place.rst
   * - c
     - 7560b95 + boundary bound
     - clock tree
     - -1.10
     - -11.06
     - -0.33
     - -
     - -
     - -
     - r02_first_place.rst
   * - d
     - eb8623f
     - clock tree, global route stopped
     - -2.07
     - -24.80
     - -0.23
     - overflow after 60 iterations
     - -
     - -
     - r03_port_timing_and_route.rst
   * - f
     - 834b6e0 + port registers beside pads
     - clock tree, global route stopped
     - -3.44 (smp_ready)
     - -12.9
     - -
     - 6,137 (3 iterations)
     - -
     - -
     - r04_port_branches_and_strips.rst
   * - n
     - 3749ad8
     - clock tree, global route stopped
     - -1.19 (smp_ready)
     - -1.42
     - -
     - 2,608 (3 iterations)
     - -
     - -
     - r04_port_branches_and_strips.rst
   * - p
     - 55c296c
     - clock tree
     - -0.19
     - -0.51
     - -0.02
     - 982 (10 iterations)
     - -
     - -
     - r04_port_branches_and_strips.rst
   * - x
     - 55c296c
     - detailed route (10 iterations), no antenna repair
     - -
     - -
     - -
     - 982 (10 iterations)
     - 11 router markers
     - -
     - r05_detailed_route.rst
   * - m (placement)
     - 0675553
     - placement with repair, ideal clocks
     - -0.05 (out_data[1])
     - -0.05
     - -
     - -
     - -
     - -
     - r06_clock_tree.rst
   * - m (global route)
     - 0675553
     - clock tree, port hold stage, global route
     - +0.039 (placement parasitics, slow corner alone)
     - 0.00
     - +0.002 (fast corner alone)
     - 1,030 (Metal5 over the turned SRAMs)
     - -
     - 1,039,555 after the clock tree
     - r06_clock_tree.rst
   * - m (route and sign-off)
     - 0675553
     - detailed route, antenna rounds, fill, GDS, seal ring, whole sign-off (SIGNOFF FAIL)
     - -3.71 (MBIST write data to the SRAMs, sign-off parasitics)
     - -253.9
     - -0.38
     - 1,030
     - 151 router markers; sign-off 19 shorts, LVS 12 shorts
     - 1,044,547
     - r07_first_signoff.rst
   * - m3 (on run m's clock tree)
     - e26a6d5
     - global route with design, timing and antenna repair, detailed route, fill, GDS, seal ring, whole sign-off (SIGNOFF FAIL)
     - -1.22 (MBIST write data to the SRAMs, sign-off parasitics)
     - -20.38
     - -0.014
     - -
     - 9 router markers (Metal5 shorts); 51 antenna nets
     - -
     - r08_global_route_repair.rst
   * - m3 fill (seal ring and fill on run m3's GDS)
     - 838d321
     - seal ring and fill, the kit's density deck
     - -
     - -
     - -
     - -
     - density deck 0 markers (run m3: 16)
     - -
     - r12_density_fill.rst
   * - v1b (macro grid on run m3's placement)
     - 0f4cbf2
     - power grid and global route
     - -
     - -
     - -
     - 422
     - -
     - -
     - r10_routing_resource.rst
   * - q1 (run m3's netlist)
     - 0f4cbf2
     - floorplan, placement, tree, global route stage
     - -
     - -
     - -
     - 91
     - -
     - -
     - r10_routing_resource.rst
   * - q2 (on q1's placement)
     - 4edcb17
     - tree, global route stage with fifty congestion iterations
     - -0.86 (flow timer, two corners)
     - -
     - -
     - 0
     - -
     - -
     - r10_routing_resource.rst
   * - n1
     - aee8be7, 72fa118
     - synthesis to sealed GDS; sign-off without function checks and DRC (SIGNOFF FAIL)
     - -0.431 (lane front, sign-off parasitics)
     - -2.655
     - -0.148 (fast); shift -1.20 (slow)
     - 0
     - 0 router markers; 43 antenna nets; LVS clean
     - 1,047,776
     - r11_closure_n1.rst
   * - e1 (repair on n1's routed database)
     - defa1df, 284f49b
     - stopped in the detailed route (DRT-1010, then 705,454 markers)
     - -
     - -
     - -
     - -
     - -
     - -
     - r11_closure_n1.rst
   * - n2 (on n1's placement)
     - 4dfaa6f, ad1de38
     - tree; global route stage stopped (floating-point signal, then segmentation fault)
     - -
     - -
     - -
     - 0
     - -
     - -
     - r11_closure_n1.rst
   * - n3
     - 855ef4b, 7ef31c4
     - synthesis to sealed GDS, whole sign-off with --record (configuration of c08154b)
     - -2.672 (SRAM 3's address, sign-off parasitics)
     - -6.912
     - shift and capture -0.750 (slow); func met
     - 0
     - 0 router markers; 8 antenna nets; DRC in the whole run
     - -
     - r11_closure_n1.rst
   * - n3 netlist simulations
     - 17c65dc
     - TAP pass (fast); scan shift fail (fast); MBIST and slow corner not finished
     - -
     - -
     - -
     - -
     - -
     - -
     - r13_netlist_sims.rst
   * - n4
     - 4b6f51e (from n3's tree database)
     - global route with the guide session to sealed GDS; timing, electrical, clock, antenna and routing checks of the sign-off
     - -2.447 (a chain head's scan input, port_valid; functional paths met)
     - -4.13
     - shift and capture -0.524 (slow, u_sync_request)
     - 0
     - 0 router markers; 8 antenna nets; DRC not run
     - -
     - r14_closure_n4.rst
   * - n5
     - 4b6f51e (tree rebuilt from n3's placement)
     - tree to sealed GDS, whole sign-off with --record (configuration of 4bcd750)
     - -2.124 (port_valid's scan input; functional paths met)
     - -3.80
     - shift -0.162 (fast, a chain head), capture -0.093 (fast), output hold -0.008 (fast)
     - 0
     - 0 router markers; 8 antenna nets; DRC and LVS clean
     - 1,070,549
     - r14_closure_n4.rst
   * - n6
     - 44ac2ce (n5's global route)
     - detailed route with three antenna rounds; stopped in the third
     - -
     - -
     - -
     - 0
     - 8 antenna nets after the second round as after the first
     - -
     - r14_closure_n4.rst
   * - n5 netlist simulations
     - 7a35580
     - TAP, scan shift (inputs early and late) and MBIST with an injected fault, SDF of both corners
     - -
     - -
     - -
     - -
     - -
     - -
     - r14_closure_n4.rst
   * - n7
     - 3a1b221, de72dc4 (from n5's tree database)
     - global route to sealed GDS, whole sign-off with --record (configuration of 7a35580); release 1.0
     - +0.240 (every mode and corner met)
     - 0
     - shift -0.160 (fast, a chain head); output hold -0.008 (fast)
     - 0
     - 0 router markers; 11 antenna nets; DRC and LVS clean
     - 1,070,883
     - r14_closure_n4.rst
   * - n7 netlist simulations
     - fdd4aa0
     - TAP, scan shift (inputs early and late) and MBIST with an injected fault pass at both corners
     - -
     - -
     - -
     - -
     - -
     - -
     - r14_closure_n4.rst
   * - e1
     - 33c33c6 (n7's detailed route)
     - ECO stage on the routed database, every wire routed again, sealed GDS; sign-off with a copy of the configuration
     - -0.153 (smp_data[0] behind a fanout buffer)
     - -0.15
     - met in every mode and corner
     - -
     - 0 router markers; 16,545 Metal2 minimum-area markers at the routing check; DRC M2.b 8; 4 antenna nets
     - -
     - r15_eco.rst
   * - e2, e3
     - 33c33c6, ebedcaa (n7's detailed route)
     - ECO stage; stopped in the detailed route
     - -
     - -
     - -
     - -
     - -
     - -
     - r15_eco.rst
   * - e4
     - ebedcaa (n7's databases)
     - ECO stage into the global route database; detailed route cut off by the machine's replacement
     - -
     - -
     - -
     - 0
     - -
     - -
     - r15_eco.rst
   * - e5
     - 1469028 (flow of ebedcaa)
     - synthesis to sealed GDS from a clean checkout, ECO stage included; whole sign-off with --record
     - +0.235 (every mode and corner met)
     - 0
     - +0.075 (fast; every mode and corner met)
     - 0
     - 0 router markers; 7 antenna nets; DRC and LVS clean
     - 1,071,331
     - r15_eco.rst
   * - e6
     - 6d75406
     - synthesis to sealed GDS from a clean checkout, two antenna rounds after each detailed route; whole sign-off with --record; release 1.1
     - +0.239 (every mode and corner met)
     - 0
     - +0.042 (fast; every mode and corner met)
     - 0
     - 0 router markers; 2 antenna nets; DRC and LVS clean
     - 1,071,557
     - r15_eco.rst
   * - e7
     - 7a82d36 and 8784bc8 (e6's databases to the first detailed route)
     - ECO from its extract step to sealed GDS, with a second repair pass on estimated new nets, a third antenna round and the router's own end iteration on the ECO's route; whole sign-off with --record (SIGNOFF FAIL: TCK clock-pin slew 151.73 ps against 150, typical)
     - +0.160 (every mode and corner met)
     - 0
     - +0.060 (fast; every mode and corner met)
     - 0
     - 0 router markers; antenna and electrical pass; DRC and LVS clean
     - 1,071,680
     - r15_eco.rst
   * - e8
     - d911eb4 (e6's databases to the first detailed route)
     - ECO from its extract step to sealed GDS, antenna diodes moving with a far clock sink to its new buffer; whole sign-off with --record (SIGNOFF OPEN, 28 passed, none failed: the top-layer limit alone open); release 1.2
     - +0.233 (every mode and corner met)
     - 0
     - +0.059 (fast; every mode and corner met)
     - 0
     - 0 router markers; 0 antenna nets; DRC and LVS clean
     - 1,071,712
     - r15_eco.rst
   * - e8c
     - d2fe1da (clean checkout)
     - synthesis to sealed GDS; final database, DEF and netlist byte-identical to e8, GDS with the same shapes on every layer; sign-off not run again
     - as e8
     - as e8
     - as e8
     - 0
     - as e8
     - as e8
     - r15_eco.rst
   * - f1
     - fd6c88f (clean clone; flow inputs as at every later commit of issue 22)
     - synthesis to sealed GDS with the RTL fixes of issue 22 and the ECO stage; whole sign-off with --record on b5011fa (SIGNOFF OPEN, 28 passed, none failed: the top-layer limit alone open); release 1.3
     - +0.010 (every mode and corner met)
     - 0
     - +0.061 (fast; every mode and corner met)
     - 0
     - 0 router markers; 0 antenna nets; DRC and LVS clean
     - 1,077,149
     - r16_rtl_faults_f1.rst
   * - g1
     - bc78984 (clean clone; flow inputs as at every later commit of issue 27)
     - synthesis to sealed GDS with the power grid of de9a038 (ring bars 5.0 um apart, core Metal5 straps midway between rails) and the ECO stage; whole sign-off with --record on f5267b8 (SIGNOFF FAIL, 24 passed: slack, electrical and antenna failed, the top-layer limit open)
     - -0.045 (3 endpoints of the egress FIFO, func and MBIST)
     - -0.052
     - +0.072 (fast; every mode and corner met)
     - 0
     - 0 router markers; 1 antenna net; DRC clean, wide-line spacing rules 0; LVS clean
     - 1,076,550 (sign-off figure, six digits)
     - r17_wide_spacing_g1.rst
   * - g2
     - 526f3b9 (clean clone; stages up to the first detailed route from g1's build)
     - ECO on the sign-off's corner scaling, setup repair by sizing, the first route's diodes carried over; second route to sealed GDS; sign-off with --record stopped after 12 checks (slack passed; antenna and electrical failed)
     - met (slack check passed, 78 of 78 items)
     - 0
     - met (slack check passed)
     - 0
     - 0 router markers; 1 antenna net (``net26005``, 213.26); 1 SRAM input over its slew limit (0.709 ns)
     - -
     - r18_eco_corners_g4.rst
   * - g3
     - d418bc8 (clean clone; stages up to the first detailed route from g1's build)
     - as g2 with the antenna sizing of the ECO; stopped in the second route once g4 had finished
     - -
     - -
     - -
     - -
     - -
     - -
     - r18_eco_corners_g4.rst
   * - g4
     - 0a096ce (clean clone; stages up to the first detailed route from g1's build; flow inputs as at every later commit of issue 27)
     - as g3 with the SRAM input sizing of the ECO; second route to sealed GDS; whole sign-off with --record (SIGNOFF OPEN, 27 passed, none failed: the top-layer limit alone open); release 1.4
     - +0.143 (every mode and corner met)
     - 0
     - +0.080 (fast; every mode and corner met)
     - 0
     - 0 router markers; 0 antenna nets; DRC clean, wide-line spacing rules 0; LVS clean
     - 1,078,434
     - r18_eco_corners_g4.rst
