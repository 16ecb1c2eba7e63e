Port timing and global routing
==============================

Run d (commit eb8623f) rebuilt the design from synthesis with the collar fix, the test mode
anchors and the instruction register held in every mode, and reached the clock tree in seven
minutes on six threads. The core logic is close to the period; the ports are not.

=======================================  ==========
slow corner, func mode, after the tree    run d
=======================================  ==========
core_clk WNS (ns)                         -0.27
smp_clk WNS (ns)                          -2.07
out_clk WNS (ns)                          -0.44
recovery WNS (ns)                         -0.51
TNS (ns)                                  -24.80
hold WNS (ns)                             -0.23
hold buffers inserted                     661
=======================================  ==========

The worst path is typical of every sample input::

    smp_valid (in)        4.25   input delay 4.0 ns
    u_pad_smp_valid/p2c   5.22
    hold28312/X           6.30   sg13g2_dlygate4sd3_1
    hold27769/X           7.31
    hold27747/X           8.46
    hold27770/X           9.58
    ...
    u_core.u_ingest.smp_ready/D   11.27   required 9.21

The ingest's port registers were placed in the central mass of logic, not in the west and
south port strips, so the smp_clk tree reaches them late and hold repair against the 0.0 ns
minimum input delay put up to 4.5 ns of delay cells on each input, which setup then cannot
afford. The fix is in the floorplan: place the port registers of the ingest and the egress in
the port strips beside their pads, and give them a short smp_clk branch, so that the clock
latency at those registers is near the input pad delay and neither side needs repair.

Global routing of run d, with the Metal2 and Metal3 reserves lowered from 0.65 and 0.5 to 0.35
and 0.3, still went into overflow iterations. The layout picture (runs/layout.png, run b)
shows why the next step is placement rather than reserves: the logic is packed in the centre
between the macro bands at a far higher local density than the 52% average, and the port
strips and the west channel are nearly empty. The next run lowers the placement density and
spreads the lane and datapath into the free rows before routing is tried again.

A trial with a target density of 0.45 (run e, not committed) was still in its overflow
iterations at global routing when this record was written, so it decided nothing yet.

Not run: detailed routing, extraction, the fast corner and the other modes on these databases.
