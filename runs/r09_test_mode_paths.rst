Test-mode and port paths of run m3
==================================

Run m3's sign-off left four timing classes on the test-mode pins and the output port: capture
hold from the scan inputs, capture recovery from ``rst_n``, shift setup from a scan input to
its port register, and output hold on ``out_valid`` and ``out_data`` at the fast corner, with
one func hold miss beside them. Each path was reproduced in OpenROAD on run m3's final
database and sign-off parasitics, one corner per session, with the SDC of this commit read
from the repository root as sign-off reads it.

Scan flop inputs
----------------

Every scan flop is ``sg13g2_sdfrbpq_1`` or ``_2``, whose next state is ``SCE ? SCD : D``. The
Liberty's setup and hold checks on SCD and D carry no ``when`` condition, so OpenSTA times both
inputs whatever SCE holds. ``scan_en`` is ``test_mode & smp_valid`` (kept buffer
``u_core.u_scan_enable``), and every mode holds both terms by case analysis. In the session,
all 6,853 scan flops read SCE = 0 in capture, func and mbist and SCE = 1 in shift (the four
``sg13g2_slgcp_1`` group gates have their SCE tied low and are not scan flops).

The capture miss is on a pin that the mode never samples::

    Startpoint: smp_data[3] (input port clocked by core_clk)
    Endpoint: u_core.u_lane[0].u_streams.u_ms_concat.b_bits[32]$_DFFE_PN_
     2    0.195    0.321    0.218    0.218 ^ smp_data[3] (in)
    15    0.233    0.646    0.298    0.516 ^ u_pads.u_pad_smp_data_3.u_cell/p2c (sg13g2_IOPadIn)
                   0.522    0.090    0.606 ^ ...b_bits[32]$_DFFE_PN_/SCD (sg13g2_sdfrbpq_1)
                            3.330   ^ ...b_bits[32]$_DFFE_PN_/CLK
                           -2.367   slack (VIOLATED)

``smp_data[c]`` feeds the SCD pin of chain c's first flop. In capture that flop takes D, so
the path changes nothing. The same pin is timed in shift mode against the chain's group clock,
where it is live. The other capture misses (six scan inputs, two scan hops at the slow corner,
22 endpoints at the fast corner) are all SCD pins. The func and mbist miss at the fast corner
(``u_core.u_ingest.port_data[9]`` to ``u_fifo.memory[6][11]/SCD``, -0.014 ns) is a scan hop
too: the two flops sit on different smp_clk branches in func mode and on the same group clock
in shift mode, where the hop is timed.

The shift miss is the mirror case::

    Startpoint: smp_data[3] (input port clocked by shift_clk1)
    Endpoint: u_core.u_ingest.port_data[3]$_DFF_P_ (clocked by shift_clk2)
                           10.000   10.000   clock shift_clk1 (rise edge)
                            4.000   16.356 v input external delay
    15    0.234    0.617    1.037   17.639 v u_pads.u_pad_smp_data_3.u_cell/p2c
     1    0.003    0.058    0.849   18.488 v hold30337/X (sg13g2_dlygate4sd3_1)
       (eight more sg13g2_dlygate4sd3_1, 0.63 to 0.66 ns each)
                   0.059    0.000   23.626 v ...port_data[3]$_DFF_P_/D
                           -1.817   slack (VIOLATED)

Chain 3 belongs to group 1, so ``smp_data[3]`` is timed against ``shift_clk1``, while its port
register is in group 2 and is captured by ``shift_clk2`` one pad cycle later. The path runs
through the 5.8 ns of delay cells that func-mode input hold needs. In shift the register takes
SCD, so the path into D changes nothing. In capture the same path is live and is timed on the
one capture clock, where it passes.

The fix starts from one procedure in the common SDC, ``unselected_scan_inputs``. It reads SCE
on every scan flop under the mode's case analysis, stops the SDC if any flop does not hold the
value that the mode gives ``scan_en``, and returns the pins that the flops' mux ignores (SCD
for 0, D for 1). Each mode writes its exception beside its reason:

* func, mbist and capture cut the hold checks into SCD. Setup into SCD stays timed, because a
  full cut also removes the ``set_max_delay`` bound on the 151 scan hops between core_clk and
  smp_clk, which the sign-off's constrained check requires. In func and mbist the cut is made
  at sign-off only, because the flow reads the func SDC alone and its hold repair on these
  checks is what covers the scan hops that shift mode times on the same edges.
* shift cuts the paths from the eight scan inputs into D pins. A cut of every D pin would also
  remove the bounds on four synchronizer first stages.

Every cut pin stays timed in the mode that selects it.

Reset in capture mode
---------------------

``rst_n`` reaches every flop straight from the pad in test mode, through the ``hte_rst_sync``
muxes, so these paths are exercised by the tester. The miss came from the functional bound of
one core period::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: u_core.u_egress.last_status[3]$_DFFE_PN0P_
     3    0.085    0.259    0.204    0.501 ^ u_pads.u_pad_rst_n.u_cell/p2c (sg13g2_IOPadIn)
     6    0.254    1.605    1.252    1.753 ^ place27069/X (sg13g2_buf_1)
       (mux of u_rst_sync_core, then ten sg13g2_buf_1 in series, 0.42 to 0.76 ns each)
                   0.364    0.004    7.770 ^ ...last_status[3]$_DFFE_PN0P_/RESET_B
                            8.000    8.000   max_delay
                           -0.334    7.666   library recovery time
                           -0.105   slack (VIOLATED)

The 8 ns bound keeps a functional release inside one 118 MHz period, but capture runs at
25 MHz, and a release in test mode has no synchronizer. It is deterministic only if the tester
changes ``rst_n`` in a pattern cycle in which core_clk is not pulsed, which the existing hold
cut on ``rst_n`` already assumed. The capture SDC now bounds the release by that cycle, 40 ns
less the 4 ns input budget (36 ns), and keeps the hold cut. Timed synchronously against the
capture clock instead, the same pin would need removal margin that it does not have (-1.30 ns
at the slow corner on the unused ``u_rst_sync_core`` stages, -0.17 ns on live flops, -0.49 ns
at the fast corner), so the pattern rule is a requirement on the tester and belongs in the
interface reference. The reset tree itself is a chain of ten ``sg13g2_buf_1`` repair buffers
from the pad to the egress (7.8 ns at the slow corner), which leaves func recovery 1.56 ns.

Output port hold at the fast corner
-----------------------------------

``out_clk`` is the smp_clk pad signal echoed to its pad: pad, ``u_smp_clock_root``, the east
trunk (``u_egress_clock_root``, a ``sg13g2_buf_1`` beside the smp_clk pad at the south-west,
then ``wire29137``, ``wire29136``), the tree root ``clkbuf_0_u_core.smp_clk_east`` beside the
east pads, one tree buffer with a balancing load (``clkbuf_1_1__f``, ``clkload902``),
``u_out_clock_mux`` (the EXTEST mux) and the 16 mA pad. The output registers branch off at the
same tree root through a second tree buffer, ``u_egress_clock_mux_port``, three tree levels of
``smp_clk_out_port``, the register, its EXTEST mux (and for ``out_data[7:0]`` the test-mode
mux) and their own 16 mA pads. Past the common point the two paths are, for the worst output
(``out_valid``):

=====================================  =============  =============
segment                                fast (ns)      slow (ns)
=====================================  =============  =============
echo: tree buffer and EXTEST mux       0.207 late     0.476 late
echo: out_clk pad, rising              1.547 late     3.701 late
data: tree buffer and port mux         0.162 early    0.376 early
data: three tree levels to CLK         0.183 early    0.425 early
data: clock to Q and EXTEST mux        0.321 early    0.805 early
data: out_valid pad, falling           1.082 early    3.101 early
on-chip lead of data over echo         0.459          1.130
pad rise over pad fall                 0.465          0.600
hold slack (0.05 ns uncertainty)       -0.056         +0.480
=====================================  =============  =============

The 16 mA pad rises more slowly than it falls into 5 pF (1.470 against 1.138 ns at the fast
corner, before the 5% derates), so a falling data bit leaves its pad ahead of a rising echo,
and the data must leave the core behind the echo to make up for it. That lead is an accident of
the tree today: the echo leaves one tree level below the root, the registers three levels and
a mux further down. Built from core cells, it shrinks from 1.13 ns at the slow corner to
0.46 ns at the fast one, while the pad difference only falls from 0.60 to 0.47 ns. Every
output whose path from the register to the pad is one cell (``out_valid``, ``out_data[15:8]``)
misses, by 0.008 to 0.056 ns. ``out_data[7:0]``, which pass the test-mode mux as well, hold by
0.03 to 0.20 ns. Output setup keeps 2.79 ns at the slow corner (``out_data[2]``).

The fix belongs in the tree, not in delay cells on 17 data paths:

#. Feed ``u_out_clock_mux`` and ``u_egress_clock_mux_port`` from one net at the end of the east
   trunk, with no tree level between the trunk and either mux. Both muxes already sit beside
   the ``out_clk`` pad, 136 um apart. The echo and the registers then share the clock down to
   the two mux inputs, so neither the tree builder nor a later balance step can open a
   difference between them.
#. Build the output registers' branch below the port mux by script with a fixed insertion of
   at least 0.35 ns at the fast corner (three tree levels give 0.18 ns today). The data then
   leave a designed 0.63 ns after the echo at the fast corner, for about +0.11 ns of hold on
   the worst output. The same branch is about 0.8 ns at the slow corner, which costs about
   0.4 ns of the 2.79 ns of output setup there.
#. When the smp_clk port registers are balanced between the west and east edges, move the
   east trunk that feeds both muxes, never the branch below the port mux, so that the echo
   keeps its place against the data.

A smaller step, taking ``u_out_clock_mux`` from the trunk ahead of
``clkbuf_0_u_core.smp_clk_east``, would give about +0.12 ns of hold, estimated from the same path's cell delays, but
the lead would still come from tree levels that the tree builder chooses.

Setup in func and mbist apart from BIST_DIN
-------------------------------------------

The ten worst other setup endpoints at the slow corner are the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - endpoint
     - slack (ns)
     - cause
   * - ``u_sbuf.capture[2][54]/D``
     - -0.495
     - SRAM 2's read pin drives a 0.57 pF wire through one ``buf_4`` (slew 1.55 ns at D), because the capture flop sits far from the pin
   * - ``u_ingest.beat[11]/D``
     - -0.450
     - 16 levels of header decode, then an ``a21o_1`` driving 0.45 pF (1.94 ns)
   * - ``u_ingest.beat[13]/D``
     - -0.254
     - FIFO read pointer decode on three ``buf_1`` repair buffers in series, then an ``a21o_1`` on a 0.2 pF wire
   * - ``u_sbuf.g_sram[1].u_sram.u_macro/A_REN``
     - -0.141
     - read enable decode in the sequencer, a ``nor2_1`` driving 0.2 pF (2.0 ns) across to the west band
   * - ``u_seq.lane_odd_word[18]/D``
     - -0.089
     - the ``lane_first`` select fans out to the word muxes through ``inv_1`` and ``nor2_1`` at fanout 8 and five ``buf_1`` in series
   * - ``u_seq.lane_even[40]/D``
     - -0.057
     - as above
   * - ``u_seq.lane_odd_word[26]/D``
     - -0.056
     - as above
   * - ``u_seq.lane_odd_word[24]/D``
     - -0.047
     - as above
   * - ``u_seq.lane_even[41]/D``
     - -0.029
     - as above
   * - ``u_lane[0].u_front.s5_codeword_length[0][0]/D``
     - -0.027
     - 20 logic levels in the codeword length path behind a ``buf_1`` at fanout 8

On each of them the launch clock arrives 0.2 to 0.4 ns after the capture clock, and clock
reconvergence pessimism removal gives nearly all of it back, so the tree's skew is not the
cause. Slow drivers on long wires and chains of ``buf_1`` repair buffers are.

Before and after
----------------

``signoff run --only sdc,constrained,exceptions,slack`` on run m3's final database, with a
configuration outside the repository that names run m3's files and this commit's SDC, against
run m3's own sign-off. The sdc, constrained and exceptions checks pass (no blanket), and slack
is left with the classes of other items.

=====================================  ==================  ==================
item                                   run m3              this SDC
=====================================  ==================  ==================
capture hold, slow / typ / fast        -2.367 / -1.677 /   +0.168 / +0.065 /
                                       -1.243 ns           +0.014 ns
capture recovery, slow                 -0.105 ns, 8 ends   +14.6 ns (tck);
                                                           +27.9 ns from rst_n
shift setup, slow                      -1.817 ns, 2 ends   +1.025 ns
func and mbist hold, fast              -0.014 ns, 1 end    +0.036 ns
out_valid output hold, fast            -0.056 ns, 9 ends   -0.056 ns, 9 ends
shift hold, slow / fast                -0.362 / -0.492 ns  unchanged
excepted endpoints, all modes          5,236               25,803
=====================================  ==================  ==================

The shift hold misses are live scan hops and scan inputs (``smp_data[6]`` to the first flop of
chain 6 at -0.238 ns, ``smp_data[3]`` at -0.010 ns at the slow corner) and stay for the chain
order and hold buffer work. The output hold needs the tree change above.

Not covered
-----------

``scan_en`` is held by case analysis in every mode, so its own transitions are timed nowhere.
Timed as a pin of the capture clock with the 0 to 4 ns budget, ``smp_valid`` reaches the SCE
pins with 28.6 ns of setup but misses hold by 0.40 ns at the slow corner on the west port
registers (``port_data[12]``). The capture-mode rule for ``rst_n`` above is not yet in the
interface reference.

The scan inputs are timed in shift mode against ``shift_clk0`` to ``shift_clk3``, whose source
latency from the core_clk pad to the group gate (2.36 ns at the slow corner) OpenSTA adds to
the input delay. The interface reference gives their 0 to 4 ns window from the pad edge, so
the shift-mode hold of the scan inputs is measured from a later edge than the tester uses.
Sign-off counts port budgets from the mean clock arrival at the registers, which is later
still, so its checks pass either way.
