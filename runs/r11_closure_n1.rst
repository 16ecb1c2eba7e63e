Closure run n1 and the repair attempt e1
========================================

Run n1 took the RTL of the MBIST, D16 and D17 changes (the bus registers of each SRAM wrapper,
the engine's phases and the start request dropped in reset), the smp_ready test clock mux and
the synthesis of whole memories from synthesis to the sealed GDS, with the power grid, pin cells
and global route of ``r10_routing_resource.rst``: synthesis to placement at commit aee8be7, the
tree stage and after at 72fa118 (the stages read the constraints of bf927e8). Its sign-off ran
with the configuration of f92e33a, without the function checks (the bench was being changed
beside it) and without the DRC; the sign-off logs are in the run's ``build/signoff/n1``.

Route
-----

The global route ended with no overflow in every layer; the global route stage repaired setup to
+0.004 ns on global-route parasitics with 63 buffers and 38 resized cells, and hold with 100
buffers. The scan hold repair found no violation, because the mode's constraints cut the test
clock muxes' group-clock arcs and left the port-domain flops unclocked in that repair (fixed in
``flow/scripts/scan_hold.tcl`` after this run). The detailed router went from 31,423 markers to
none in five iterations.

Sign-off, against run m3
------------------------

===================================  ======================  ======================
item                                 run m3                  run n1
===================================  ======================  ======================
func setup, slow                     -1.22 ns, 35 endpoints  -0.431 ns, 17 endpoints
func setup TNS, slow                 -20.38 ns               -2.655 ns
MBIST write data to BIST_DIN         worst path              met
func hold, fast                      -0.014 ns, 1            -0.148 ns, 22 (SRAM A_DIN)
out_valid/out_data hold, fast        -0.056 ns, 9 of 19      -0.042 ns, 9 of 19
shift hold, slow / fast              -0.49 ns (fast)         -1.20 / -0.46 ns, 70 / 92
capture hold, slow                   -2.37 ns                -0.96 ns, 8
capture recovery                     -0.105 ns               met
shift setup                          -1.82 ns                met
slew pins over, slow                 228 (worst 3.85 ns)     122 (worst 4.12 ns)
capacitance pins over, slow          111 (SRAM A_DOUT)       14 (buffers, 510 fF)
clock buffers over fanout 8          4                       0
smp_clk port skew, slow              1.15 ns (17 of 50 over) met at every corner
clock pin slew, typical              899 ps on 16 tck pins   228 ps on 5 lane pins
global route overflow                1,030                   0
router markers                       9 shorts                0
antenna nets                         51                      43
LVS                                  4 shorts                clean
crossings, rtl                       13 unlisted; 80 differ  pass; pass
power / IR VDD / IR VSS              91.7 mW, 0.54%, 0.62%   90.75 mW, 0.52%, 0.42%
clock insertion / skew, slow         3.717 / 0.742 ns        3.201 / 0.764 ns
clock insertion / skew, fast         1.837 / 0.418 ns        1.530 / 0.452 ns
hold buffers                         1.42%                   1.29%
===================================  ======================  ======================

The clock figures are ``scripts/clock_report.py`` on the sign-off parasitics. The 64 nets above
Metal5 are the ports' pins on the kit's TopMetal2 bond pads (see ``signoff/pending``); no signal
wire lies above Metal5 (``scripts/top_layer_check.py``).

Causes
------

* Shift and capture hold: the kit's fanout limit split the ingest clock mux's buffer in two,
  and the clone moved to the middle of its loads, 200 um away: the mux2_1 then drove 219 fF with
  a 1.38 ns slew and took 1.07 ns, which puts every port-domain register of group 2 late
  against the core-side registers of the same group in test mode::

      2  218.7055    1.3787    1.0735   23.2546 ^ u_core.u_clkrst.u_ingest_clock_mux.u_cell/X (sg13g2_mux2_1)
      8  213.9877    0.1440    0.6041   23.8587 ^ clkbuf_0_u_core.smp_clk_in_split/X (sg13g2_buf_16)
                                        -1.2021   slack (VIOLATED)

  The clone now stays beside its twin.
* Func hold at the SRAM write-data pins and the setup miss in the lane front came out of the
  detailed route 0.15 ns and 0.43 ns worse than the global route stage had left them.
* Output hold: the out_clk echo's delay cell (``hte_balance_smp_ports``) was committed after
  run n1's tree stage had started.
* Skew: the branches were balanced on placement parasitics only, and groups 2 and 3 spread
  0.66 and 0.51 ns on their own once routed.
* Antennas: the global route's estimate found none, and the repair after the detailed route was
  off.

Repair attempt e1
-----------------

A repair stage on the routed database (extraction, design, setup and hold repair, the echo's
delay cell, an incremental global route and detailed route of the touched nets) stopped in the
router::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(622.32, 540.12) end=(623.52, 539.7), layer Metal2 on net net27369

The router could not read back its own wires that end with an extension on an off-grid SRAM or
pad pin (2,219 nets, all of them on a macro or a pad, by a decode of the database). With every
such net routed again as well, its first iteration left 711,606 markers and the second 705,454,
and the attempt was stopped. The repair moved into the global route stage instead (run n2):
margins of 0.3 ns setup and 0.15 ns hold, 20% slew and capacitance margins, the core clock's
leaves balanced on global-route parasitics, antennas repaired with a 30% ratio margin and once
more after the detailed route, in the router's own session.

Not run on n1: the bench, gatesim, coverage, mutants (the bench was changing), the DRC.

Run n3
------

Run n3 took the word packers' fix (D19, commit df139df) from synthesis to the sealed GDS with the
global route stage above (flow of commit 855ef4b; the final stage of 7ef31c4 leaves out the flow's
own drop analysis, which stopped with a segmentation fault). Run n2, on n1's placement, had
stopped in the global route stage: ``repair_clock_nets`` raised a floating-point signal, and the
leaf balancing then delayed 976 leaves against an outlier and ended in a segmentation fault, so
both left the stage. The whole sign-off of n3 ran with ``--record`` (configuration of c08154b).

===================================  ======================  ======================
item                                 run n1                  run n3
===================================  ======================  ======================
func setup, slow                     -0.431 ns, 17           -2.672 ns, 34
func hold, fast                      -0.148 ns, 22           met
out_valid/out_data hold, fast        -0.042 ns, 9 of 19      met
shift hold, slow                     -1.20 ns, 70            -0.750 ns, 7
capture hold, slow                   -0.96 ns, 8             -0.750 ns, 6
slew / capacitance pins over, slow   122 / 14                117 / 28
clock pin slew, typical              228 ps on 5 pins        587 ps on 29 pins
antenna nets                         43                      8
router markers                       0                       0
clock insertion / skew, slow         3.201 / 0.764 ns        3.590 / 1.149 ns
hold buffers                         1.29%                   3.58%
bench runs                           not run                 12 of 12
===================================  ======================  ======================

The hold repair at the global route, with a margin of 0.15 ns in a session that holds the slow
and fast corners together, cleared the func and output hold misses and most of the test-mode
ones, and tripled the hold buffers. Setup got worse at SRAM 3's address pins (4.66 ns of slew on
A_ADDR[3], from the sample buffer's address select), and group 2's clock spread grew to 0.87 ns
with its SRAM clocks latest at 3.58 ns. Neither was examined further in this session. The
antenna round after the detailed route inserted 65 diodes and left the route at no marker, with
8 nets still over the ratio.

The shift workload ran in SCAN_MODE on n3's final netlist (``make shift-power``): 51.12 mW, drop
0.27% on VDD and 0.21% on VSS.
