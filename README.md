# hte_chip

hte_chip is an HTJ2K cleanup-pass block encoder (Rec. ITU-T T.814 | ISO/IEC 15444-15) for cinema
cameras, built in IHP SG13G2 as a standalone part with an 84-pad ring. A camera FPGA sends
quantized code-blocks of up to 4,096 samples on a 32-bit source-synchronous port. The part
measures the exact cleanup segment length at two candidate bit-planes, codes the finest one that
fits the block's byte budget, and returns the segment and its length on a 16-bit
source-synchronous port. The core runs at 118 MHz, holds nine SRAMs and one coding lane, and is
one flat level.

![routed layout, run n3](runs/layout.png)

**Status: not signed off.** The RTL is frozen at commit 55c296c. Runs m and m3 rebuilt the
design from the checkout through placement, the clock tree, routing, fill, the GDS with its seal
ring, and the whole `signoff run` in the four modes. Run m3 (flow of commit e26a6d5) is the
current result; its verdict is SIGNOFF FAIL (19 checks passed; antenna failed; gatesim, rtl, crossings, routing, DRC, LVS, slack, clocks, electrical and record open), and every failing item stands in `signoff/pending`
with its figure (see [Open items](#open-items)).

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 118 MHz (8.474 ns), slow corner with 5% OCV | placed, ideal clocks: WNS -0.05 ns (out_data[1]); routed, sign-off: -1.22 ns on the MBIST write-data bit to the SRAMs' BIST_DIN pins, 35 endpoints, TNS -20.4 ns | runs m (placement) and m3 |
| sample port | 4.0 ns in, 4.5 ns out against the forwarded clocks | out_data setup above +2 ns; out_valid hold -0.056 ns at the fast corner | run m3 |
| hold, fast corner | no violation | func: -0.014 ns on 1 endpoint; shift: -0.49 ns on 20 scan hops; capture: -1.24 ns | run m3 |
| block cycles, 64x64 | at most 2,200 | 1,596 | bench run workload, commit 55c296c |
| ingest stalls in the sustained run | 0 | 0 | bench run workload, commit 55c296c |
| cells | about 30,000, ceiling 60,000 | 51,660 logic cells after synthesis (LANES = 1) | runs/r01_lanes_count.rst |
| core utilization | 52% | 52.1% at the floorplan (871,420 um2 of cells); 56.9% routed, with the tree, hold buffers, repair and diodes | scripts/utilization.py, runs p and m3 |
| coverage | 90% lines and branches | 99.39% lines, 99.26% branches | signoff coverage, commit 55c296c |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | signoff mutants, commit 55c296c |
| scan | 8 chains, 2 per group | 8 chains, lengths within one flop in each group; shift simulation through all chains passes (6,853 flops, 25,819 bits) | scripts/scan_shift_sim.py, run m3's final database |
| no unknown control output after reset | four-state simulation | passes | scripts/xcheck_sim.py, run m3's final database |
| clock insertion, skew | 3.5 ns, 0.6 ns | slow 3.717 ns and 0.742 ns, fast 1.837 ns and 0.418 ns (flow's tree at placement: 4.76 ns and 2.96 ns) | scripts/clock_report.py, run m3 with sign-off parasitics; runs/r06_clock_tree.rst |
| hold buffers | under 10% of cell area | 1.42% (917 cells) | scripts/clock_report.py, run m3 |
| static IR drop | 1.6% at workload power | VDD 0.54% (6.5 mV), VSS 0.62% (7.4 mV), functional workload | signoff ir, run m3 |
| global routing | no overflow | 1,030 (Metal5 over the turned SRAMs, passed to the detailed router) | runs m and m3 |
| detailed routing | no marker | 9 shorts on Metal5 after ten iterations; 51 nets over the antenna ratio | run m3, runs/r08_global_route_repair.rst |
| DRC, LVS | clean | LVS: 4 shorts at the routing shorts (run m3). DRC, whole deck on run m: density only, 17 markers (global Metal2 density and metal-and-fill coverage in 800 um windows over the core); run m3's DRC stopped for time with the same density figures | runs m and m3, runs/r07_first_signoff.rst, runs/r08_global_route_repair.rst |

The design is one flat level, so flat timing across a hierarchy does not apply.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python packages are pinned in
`tests/requirements.txt`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's tests (cross-checked against the OpenJPH and OpenJPEG decoders in
`imagecodecs`, because the `ojph` package did not install), the unit testbenches, the project's
own checks against their bad inputs, `signoff run signoff/hte_chip.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early`
on the placed database and the floorplan check.

Other targets: `make synth floorplan place cts route final` (flow stages, in `build/orfs`),
`make gds` (seal ring and fill, `flow/scripts/seal_fill.py`), `make views` (hand-off views), `make signoff` (rebuild from the checkout, then the whole
sign-off and the project's own checks), `make cases` (regenerate the bench vectors).

`build/` is a scratch folder; link it to a folder under `/var/cache` to keep results between
sessions.

## Layout of the repository

| folder | content |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level self-checking testbench |
| model/ | the reference model and the bench vector generator |
| tests/ | pytest suites, unit testbenches, generated cases |
| flow/ | ORFS configuration, SDC per mode, the floorplan, power grid, scan and clock scripts |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification, interface reference, design review, integration notes |
| runs/ | run table, run records, layout pictures |

## Open items

Every open item stands in `signoff/pending` with its figure. The main ones:

- The size parameter is one lane, set from the first synthesis count (runs/r01_lanes_count.rst).
  The part therefore sizes two candidate planes per block and has nine SRAMs, not the ten of a
  two-lane part (design review D12).
- Setup at sign-off: the MBIST write-data bit reaches 576 BIST_DIN pins on nine SRAMs from one
  register (-1.22 ns after repair on the global route, -3.71 ns without it in run m). The remedy
  is a write-value register in each SRAM wrapper, an RTL change after freeze whose reason is this
  report (runs/r04_port_branches_and_strips.rst, runs/r08_global_route_repair.rst).
- Hold misses on scan hops in shift and capture mode, and on out_valid at the fast corner; slew and
  capacitance misses on long nets and at SRAM read pins.
- Routing: 9 Metal5 shorts beside the turned SRAMs and 51 nets over the antenna ratio in run m3;
  the flow's antenna repair after the detailed route, which clears the antennas, reopened the
  route to 151 markers in run m.
- Clock insertion and skew miss their targets by 0.22 ns and 0.14 ns at the slow corner on run
  m3's routed tree (branches balanced on placement parasitics); smp_clk's port registers are
  1.15 ns apart, and tck's tree has slow edges.
- Capture-mode clock crossings into smp_ready, a gate-level miss in bench run scan_phase (the
  bench expects out_data at 0 after reset while test mode puts the chains' ends there), and
  registers that the RTL comparison does not match are open.
- Scan groups are not within 15% of each other (D13), and two MBIST hazards are open (D16, D17).
