Netlist simulations on run n3
=============================

``make -j 3 netlist-sims`` ran the three benches of ``tests/netlist`` on run n3's final netlist
(``scripts/netlist_sim.py``), back-annotated with SDF that OpenSTA wrote from the sign-off's
SPEF of each corner (64,829 cells, 159,080 interconnects).

* TAP, fast corner: PASS (TRST and TMS reset, IDCODE, BYPASS, SAMPLE/PRELOAD, EXTEST over every
  boundary cell, SCAN_MODE and MBIST entry, tdo sampled on rising tck)::

      netlist_tap_run_verdict PASS

* Scan shift, fast corner: FAIL. In the run with the scan inputs late in their window, chain 4
  (group 2) shows one error among 2,089 checked bits, and after the load the flip-flops of
  chains 0 to 3, 6 and 7 differ from the shifted pattern (308 of chain 0, the first at
  ``u_core.u_lane[0].u_front.s1_mu[0][14]``); the run with the inputs early fails the same way::

      CHAIN 4 group 2 length 965 checked 2089 errors 1
      error: mismatch chain 0 after the load: 308 flops differ from the shifted pattern, the first at position 0
      netlist_scan FAIL

  The zero-delay shift simulation (``scripts/scan_shift_sim.py``) passes on the same database,
  so the miss lies in the annotated timing or in the annotation itself; it was not examined.
  The sign-off's shift hold at the fast corner misses by 0.302 ns on 10 endpoints.
* Memory BIST with fault injection, and every slow-corner run: make stopped on the scan failure
  before they finished, so they were not run to a verdict in this session.
