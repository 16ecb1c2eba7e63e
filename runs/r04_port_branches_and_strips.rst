Port clock branches, port strips and global routing
===================================================

Runs f, n and p rebuilt the design from synthesis at commits 3749ad8 and 55c296c and took it
through the clock tree and into global routing. Figures are at the slow corner in func mode
after the clock tree, with placement parasitics, unless the table says otherwise.

Port timing
-----------

Run f placed the port registers beside their pads but left them on the whole smp_clk
domain's tree. Their clock then arrived 2.2 ns after the pad at the fast corner, the flow
put 2.4 ns of delay cells on every data input, and ``smp_ready`` missed by 3.4 ns::

    u_pads.u_pad_smp_clk.u_cell/p2c                0.205
    clkbuf_0_smp_clk_core/X                        0.753   root trunk to the die centre
    u_core.u_clkrst.u_ingest_clock_mux.u_cell/X    1.269
    clkbuf_leaf_13_u_core.smp_clk_in/X             2.290   five more levels
    u_core.u_ingest.port_data[11]/CLK              2.291

Commit 3749ad8 gave the ingest's input registers and the egress's output registers muxes of
their own and rooted the east branch at a kept buffer beside the clock pad. The input hold
delays went away, but ``smp_ready`` still missed by 1.19 ns (run n): the pad alone takes
3.71 ns to drive 5 pF, which leaves 0.69 ns for the clock from the pad, and the test clock
mux and root buffers took 1.3 ns. Commit 55c296c clocks the ``smp_ready`` register straight
from the pad's net, behind no mux, and keeps it out of the scan chains (first pass of run p,
before the strip blockages)::

    u_pads.u_pad_smp_clk.u_cell/p2c                0.478
    u_core.u_ingest.smp_ready/CLK                  0.853
    u_pads.u_pad_smp_ready.u_cell/pad              5.186   required 5.200

Global routing
--------------

Every run since run a has gone into FastRoute's overflow iterations. With only three
iterations, so that runs can be compared, the overflow was:

======================================================  ==============  =============
database (after the clock tree)                          total overflow  note
======================================================  ==============  =============
run f                                                    6,137           TopMetal1 straps every 24 um on turned SRAMs
run f, turned-SRAM via stacks removed                    1,761           experiment only
run n (two straps per net on each turned SRAM)           2,608           scan enable now buffered
run p (port strips blocked)                              1,668
run p, turned-SRAM via stacks removed                    1,079           experiment only
======================================================  ==============  =============

Nearly all of the overflow lies over the macros, in global cells whose horizontal capacity
is zero. Metal1 to Metal4 are the SRAMs' own, so only Metal5 crosses them, and each stacked
via from a macro's Metal4 stripes to a TopMetal1 strap takes the Metal5 tracks at its
stripe. In run n the placer had also filled the empty port strips with SRAM drivers,
capture registers and tie cells, whose nets then crossed the macros and the row store to
reach their pins. Soft blockages over the west, south and east strips (commit 55c296c) moved
that logic into the channels and the centre.

The remaining overflow is over the odd sample SRAMs and the MagSgn SRAMs, where the sample
read data and the MagSgn data leave the face-to-face channels eastwards. It was not cleared
in these runs. Run p went on to detailed routing with the overflow allowed, to see whether
the router, which sees the real tracks between the via stacks, can finish it.

=============================  ========  ========  ========
after the clock tree           run f     run n     run p
=============================  ========  ========  ========
setup WNS, slow (ns)           -3.44     -1.19     -0.19
worst setup path               smp_ready smp_ready lane MEL
hold WNS, fast (ns)            -         -         -0.02
hold buffers                   980       922       1,088
=============================  ========  ========  ========

The worst remaining setup path in run p runs from the lane front's ``p_first`` register to
the MEL coder's ``s_length`` register. At the placed database with ideal clocks the worst
path is the MBIST write data, one register fanned out to every SRAM's BIST_DIN pins
(-1.31 ns), which repair after the clock tree buffers to within the period.

Not run here: detailed routing of runs f and n, extraction, the other modes.
