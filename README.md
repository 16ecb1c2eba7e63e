# hte_chip

hte_chip is an HTJ2K cleanup-pass block encoder (Rec. ITU-T T.814 | ISO/IEC 15444-15) for cinema
cameras, built in IHP SG13G2 as a standalone part with an 84-pad ring. A camera FPGA sends
quantized code-blocks of up to 4,096 samples on a 32-bit source-synchronous port. The part
measures the exact cleanup segment length at two candidate bit-planes, codes the finest one that
fits the block's byte budget, and returns the segment and its length on a 16-bit
source-synchronous port. The core runs at 118 MHz, holds nine SRAMs and one coding lane, and is
one flat level.

![routed layout, run n7](runs/layout.png)

**Status: not signed off.** Release 1.0 (below) is run n7, the closing routed database: the flow
of commit 3a1b221 from the tree stage of run n5 (commit 4b6f51e; synthesis and placement of run
n3, commit 855ef4b), through the global route stage, the guide session, the detailed route, fill
and the sealed GDS, and the whole sign-off with `--record` on the configuration of commit
7a35580: SIGNOFF OPEN with 24 checks passed: every setup check is met in every mode and at every corner
(worst +0.240 ns), DRC and LVS are clean, and slack (three hold misses of at most 0.16 ns),
electrical, clocks, antenna and the top-layer limit stay open (`runs/signoff_n7.txt`, `runs/signoff.csv`). Every item that the sign-off or
the project's own scripts still fail stands in `signoff/pending` with its figure (see
[Open items](#open-items)). The RTL changed after the freeze at 55c296c for the reasons named in
`doc/design_review.rst`. The floorplan is in `runs/floorplan.png`.

## Release 1.0

Release 1.0 is the view set of run n7, built by `make views` from its final database (GDS with
seal ring and fill, LEF, Liberty at the slow, typical and fast corners, the netlist with and
without supply pins, SPEF per corner, the SDC of each mode; `scripts/check_views.py` passes with
218 port figures per corner within 0.10 ps), with the pad map of `doc/pad_map.rst` and the
integration notes of `doc/integration.rst`. It is **not signed off**: the closure issue's
attempts (runs m3, n1, n3, and n4 to n7, records r07 to r14) left the misses listed under open
items, and `signoff run --release` runs only on SIGNOFF PASS, so it was not run. Release 1.0 is
run n7: flow of commit 3a1b221, sign-off configuration of commit 7a35580, recorded in
`runs/signoff.csv` and `runs/signoff_n7.txt`.

## Targets and results

Figures are at the slow corner in func mode with sign-off parasitics and 5% OCV unless a row
says otherwise, and come from run n7 unless another run is named. Records:
`runs/r14_closure_n4.rst` (runs n4 to n7), `runs/r11_closure_n1.rst` (n1, n3).

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 118 MHz (8.474 ns) | setup met in every mode and corner (run n3: -2.672 ns) | sign-off slack |
| hold, every mode | no violation | func, capture and MBIST hold met; shift hold -0.160 ns at the fast corner and -0.076 ns typical at one chain head (``out_words[26]``); func and MBIST output hold -0.008 ns at ``out_data[15]``, fast | sign-off slack |
| sample port, smp_clk port skew | 4.0 / 4.5 ns budgets; 0.5 ns of the mean | budgets met; port skew 0.546 ns at the slow corner in func and MBIST (run n4: met), met at the typical and fast corners | sign-off slack and clocks |
| block cycles, 64x64 | at most 2,200 | 1,596 | bench run workload |
| ingest stalls in the sustained run | 0 | 0 | bench run workload |
| cells | about 30,000, ceiling 60,000 | 51,887 logic cells (LANES = 1), buffers and ties aside | sign-off size |
| outline | die at most 7,001,400 um2 | 7,001,316 um2 (2,646 um square) | sign-off goals |
| core utilization | 52% | 52.3% at the floorplan | scripts/utilization.py |
| bench, coverage, mutants | every run; 90% lines and branches; 85% of 30, 70% of 20 | 12 of 12 runs, 7 more in the second build; 99.4% lines, 99.3% branches; 30 of 30, 20 of 20 | sign-off |
| scan | 8 chains, 2 per group, groups within 15% | 8 chains of 605/604, 1,018/1,018, 965/964, 906/905; groups 1,209 to 2,036 flops (D13) | scripts/scan_shift_sim.py |
| netlist simulations | scan, MBIST, TAP on the final netlist | pass at the slow and fast corners with SDF from the sign-off SPEF (run n7; run n5 likewise) | make netlist-sims, runs/r14_closure_n4.rst |
| no unknown control output after reset | four-state simulation | passes | scripts/xcheck_sim.py |
| clock insertion, skew | 3.5 ns, 0.6 ns | insertion 3.398 ns slow, 1.445 ns fast (met); skew 0.985 ns slow (0.640 among the four groups), 0.378 ns fast | scripts/clock_report.py on sign-off SPEF |
| hold buffers | under 10% of cell area | 3.31% | scripts/clock_report.py |
| power and static IR drop | 1.6% at each workload's power | func 89.10 mW, drop 0.495% VDD, 0.408% VSS (maps `runs/img/n7_ir_*.png`); shift workload in SCAN_MODE 50.78 mW, drop 0.249% VDD, 0.205% VSS | sign-off power and ir; make shift-power |
| global routing | no overflow | 0, and the guide session 0 | runs n4 to n7 |
| detailed routing | no marker | 0 router markers; 11 nets over the antenna ratio | sign-off routing and antenna |
| signals on Metal1 to Metal5 | no signal above Metal5 | no wire or via; the ports' pins are the kit's TopMetal2 bond pads (see pending) | scripts/top_layer_check.py |
| LVS, DRC | clean | LVS clean (432,236 instances, 71,605 nets, 68 ports); DRC clean, main and density decks (the kit's extra rules left out as at a release, clean on run m); 985 Pad.fR markers inside the kit's pad cells are not counted | sign-off |

The design is one flat level, so flat timing across a hierarchy does not apply. The shift
workload's power and drop come from `make shift-power`, which runs the sign-off's power and IR
checks on the scan shift bench run with a copy of the configuration that leaves out the
`[[inserted]]` hold on `test_mode`: that hold, which equivalence and gate-level simulation need,
would keep netlist simulation out of SCAN_MODE.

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

Other targets: `make synth floorplan place cts route final` (flow stages, in `build/orfs`; `route` includes the guide session),
`make gds` (seal ring and fill, `flow/scripts/seal_fill.py`), `make views` (hand-off views and their check), `make pad-map`, `make pictures`, `make signoff` (rebuild from the checkout, then the whole
sign-off and the project's own checks), `make shift-power` (power and IR of the shift workload), `make ir-maps` (drop map per rail), `make netlist-sims` (scan, MBIST and TAP simulations on the final netlist with SDF per corner), `make cases` (regenerate the bench vectors).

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

Every open item stands in `signoff/pending` with its figure, and each record under `runs/` says
what was run and what was not. From run n7:

- Hold: shift hold -0.160 ns at the fast corner and -0.076 ns at the typical one at one chain
  head (``smp_data[2]`` into ``out_words[26]``), timed from the core_clk pad edge; func and MBIST
  output hold -0.008 ns at ``out_data[15]``, fast. The netlist simulations pass at both corners.
- Electrical: 21 pins over the slew limit at the slow corner (worst 2.993 ns against 2.507, a
  placement buffer's net with antenna diodes) and one over capacitance (308 fF against 300).
- Clocks: smp_clk port skew 0.546 ns against 0.5 at the slow corner in func and MBIST (the
  egress's output registers late, after the ingest's test clock mux got its root buffers beside
  it); clock-pin slew 177 ps against 150 at the typical corner on three TCK pins (the tdo
  register, clocked straight from its pad).
- Core clock skew 0.985 ns against 0.6 ns at the slow corner; insertion is met (3.398 ns). The
  four ungated registers carry balance delay cells sized on placement estimates.
- 11 nets over the antenna ratio; further repair rounds after the detailed route change nothing
  (run n6).
- The locked top-layer limit counts the ports' pins, which are the kit's TopMetal2 bond pads;
  no signal wiring lies above Metal5 (`scripts/top_layer_check.py`).
- Scan groups of 1,209 to 2,036 flip-flops against a 15% balance (D13), stated with its cause
  and test-time cost in the specification.
- Repair on the routed database cannot run: the router does not read back its own extension
  wires at off-grid macro and pad pins (DRT-1010, `runs/r11_closure_n1.rst`), so every repair
  happens in the global route stage.
- FastRoute reads the SRAMs' Metal4 obstruction band as a wall over the turned macros; the
  flow's guide session routes round it with run-time copies of the abstracts that leave the band
  out (`runs/r14_closure_n4.rst`). The detailed route and the sign-off keep the kit's abstracts.
