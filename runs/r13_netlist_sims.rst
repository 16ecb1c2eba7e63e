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

The n3 runs above used the script of commit 2fe8053. The correction of commit 3289bc8, which
delays each flop data pin by its negative hold time from the SDF (Icarus ignores negative hold
times), came after them, so n3's scan failure may partly be that gap; they were not repeated.

On run m3's final netlist, with 3289bc8 (``make -j 2 netlist-sims``, 75 min):

============================================  ==================  ==================
bench                                         slow                fast
============================================  ==================  ==================
scan, inputs 4.0 ns after the edge            pass (17,555 bits,  fail (chain 4,
                                              6,853 captured)     750 bits)
scan, inputs 0.0 ns after the edge            fail (six chains)   fail (seven chains)
MBIST clean                                   fail (BIST_DIN      pass
                                              setup of run m3)
MBIST, fault injected into MagSgn h1          fail bits 000100011 pass, 000100000
TAP                                           pass                pass
============================================  ==================  ==================

Chain 4 at the fast corner breaks at the hop from ``g_sram[2].bist_fail`` into
``u_ingest.u_fifo.memory[3][12]``, run m3's worst shift hold. With the inputs at 0.0 ns the first
flip-flops take the new bit: the interface lets a scan input change 0.0 ns after its group's
pad edge, while the shift constraints time it from the group clock at the gate output, 1 to 2 ns
later. That gap between the constraints and the interface reference is open. The MBIST register
holds one fail bit per SRAM and no failing address, so the bench checks the bit's position.
