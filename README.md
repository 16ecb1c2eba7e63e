# hte_chip

hte_chip is an HTJ2K cleanup-pass block encoder (Rec. ITU-T T.814 | ISO/IEC 15444-15) for cinema
cameras, built in IHP SG13G2 as a standalone part with an 84-pad ring. A camera FPGA sends
quantized code-blocks of up to 4,096 samples on a 32-bit source-synchronous port. The part
measures the exact cleanup segment length at two candidate bit-planes, codes the finest one that
fits the block's byte budget, and returns the segment and its length on a 16-bit
source-synchronous port. The core runs at 118 MHz, holds nine SRAMs and one coding lane, and is
one flat level.

![routed layout, run x](runs/layout.png)

**Status: not signed off.** The RTL is frozen at commit 55c296c. The design has been
taken through scan insertion, placement, the clock tree and global routing at full size
(run p) and detailed routing (run x, 11 router markers left); the GDS and the whole sign-off run are open (see
[Open items](#open-items)).

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 118 MHz (8.474 ns), slow corner with 5% OCV | setup WNS -0.19 ns, TNS -0.51 ns after the clock tree, placement parasitics | run p, commit 55c296c |
| sample port | 4.0 ns in, 4.5 ns out against the forwarded clocks | smp_ready +0.01 ns; no other port path below -0.19 ns | run p, commit 55c296c |
| hold, fast corner | no violation | -0.02 ns after the clock tree | run p, commit 55c296c |
| block cycles, 64x64 | at most 2,200 | 1,596 | bench run workload, commit 55c296c |
| ingest stalls in the sustained run | 0 | 0 | bench run workload, commit 55c296c |
| cells | about 30,000, ceiling 60,000 | 51,660 logic cells after synthesis (LANES = 1) | runs/r01_lanes_count.rst |
| core utilization | 52% | 52.1% at the floorplan (871,420 um2 of cells) | scripts/utilization.py on run p |
| coverage | 90% lines and branches | 99.39% lines, 99.26% branches | signoff coverage, commit 55c296c |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | signoff mutants, commit 55c296c |
| scan | 8 chains, 2 per group | 8 chains, lengths within one flop in each group; shift simulation through all chains passes (6,853 flops, 25,819 bits) | stitch report and scripts/scan_shift_sim.py, run p after the clock tree |
| no unknown control output after reset | four-state simulation | passes | scripts/xcheck_sim.py, run p after the clock tree |
| clock insertion, skew | 3.5 ns, 0.6 ns | not measured on a routed tree | |
| hold buffers | under 10% of cell area | 1,088 after the clock tree; share not measured on a routed database | run p |
| static IR drop | 1.6% at workload power | not run | |
| global routing | no overflow | 982 (Metal5 over the turned SRAMs, 10 iterations) | run p, runs/r04_port_branches_and_strips.rst |
| detailed routing | no marker | 11 router markers (8 shorts, 3 spacing) after 10 iterations | run x, runs/r05_detailed_route.rst |
| DRC, LVS | clean | not run on a routed GDS | |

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
- Global routing keeps 982 units of overflow on Metal5 over the turned SRAMs, where each
  stacked supply via takes the Metal5 tracks at its stripe (runs/r04_port_branches_and_strips.rst).
  The project's own global route stage passes that route to the detailed router.
- Detailed routing leaves 11 markers and no antenna repair has run (run x); the GDS with its
  seal ring and fill, DRC, LVS, extraction, power and IR drop have not run on it; the shift-mode IR variant
  (`-D power_mode=shift -D power_run=test=scan_shift`) has not run.
- Scan groups are not within 15% of each other (D13), and two MBIST hazards are open (D16, D17).
- The own checks `scripts/clock_report.py` and the hold-buffer share wait for a routed tree.
