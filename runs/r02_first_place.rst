First placement and clock tree
==============================

The first full-size placement (LANES = 1, RTL of commit f20a985, SDC and hooks as then in
``flow/``) was timed after ``repair_timing`` with placement parasitics at the slow corner in func
mode. Setup missed by 2.19 ns, so the clock tree was built on it only to see the next class of
failures.

::

    u_core.u_sbuf.g_sram[1].u_sram.bist_fail/D   required 7.82  arrival 10.02  slack -2.20
    u_core.u_stream.g_magsgn[0].u_sram.bist_fail/D  required 7.84  arrival 9.45  slack -1.61
    u_core.u_sbuf.capture[1][14]/D                required 7.85  arrival 7.96   slack -0.10

Every SRAM collar compared the macro's read data (6.9 ns at the slow corner) through a 64-bit
reduction in the same cycle. The collars now capture the read word at the pin edge and compare
it a cycle later (commit 0ebf589). The sample buffer's own capture registers sit within 0.1 ns
of the period: they have no logic in front, so what is left there is clock skew between the
macro and its capture flops.

After the clock tree the port paths came next: ``smp_ready`` missed by 2.9 ns in the flow's
repair, the sample inputs by up to 0.6 ns and the output port by up to 0.5 ns. Global routing
on that database ran 25 minutes of overflow iterations and was stopped, because the RTL had
moved on.

A clean rerun from synthesis (run b, commit 7560b95, which also anchors test_mode and extest on
kept buffers) reached the clock tree in 8 minutes on six threads. It showed why the ports
failed: removing the instruction-register case analysis had left the boundary register's
captures timed as smp_clk to tck paths, and hold repair had put up to five delay cells on each
sample input, which then broke setup on the functional port registers::

    smp_valid (in)  0.98  pad
    hold27975/X     1.07  sg13g2_dlygate4sd3_1
    hold27938/X     1.01  sg13g2_dlygate4sd3_1
    hold27852/X     1.18  sg13g2_dlygate4sd3_1
    ...
    u_core.u_ingest.smp_ready/D  slack -1.14

The boundary register paths are now bounded as crossings (half a TCK period, no hold check),
like the other paths between asynchronous clocks.

=====================================  ===============  ================
slow corner, func mode                 first placement  run b, after CTS
=====================================  ===============  ================
WNS core_clk (ns)                      -2.19            -0.42
WNS smp_clk port registers (ns)        n/a              -1.14
WNS out_clk outputs (ns)               -0.29            -1.45
WNS tck (ns)                           n/a              -2.28
TNS all (ns)                           -8.89            -91.05
hold buffers inserted                  42               706
=====================================  ===============  ================

Not run on these databases: detailed routing, extraction, the fast corner and the other modes.
