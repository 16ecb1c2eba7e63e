# hte_chip

hte_chip is an HTJ2K cleanup-pass block encoder (Rec. ITU-T T.814 | ISO/IEC 15444-15) for cinema
cameras, built in IHP SG13G2 as a standalone part with an 84-pad ring. A camera FPGA sends
quantized code-blocks of up to 4,096 samples on a 32-bit source-synchronous port. The part
measures the exact cleanup segment length at two candidate bit-planes, codes the finest one that
fits the block's byte budget, and returns the segment and its length on a 16-bit
source-synchronous port. The core runs at 118 MHz, holds nine SRAMs and one coding lane, and is
one flat level.

![routed layout, run e6](runs/layout.png)

**Status: not signed off.** Release 1.1 (below) is run e6: `make gds` from a clean checkout of
commit 6d75406, from synthesis through the global route stage, the guide session, the detailed
route, the ECO stage on the route's extraction (`flow/scripts/eco_stage.tcl`) and a second
detailed route, to fill and the sealed GDS; then the whole sign-off with `--record` on the
configuration of the commit that landed it. It ends in SIGNOFF OPEN with 26 checks passed and
none failed: setup and hold are met in every mode and at every corner (worst +0.239 ns and
+0.042 ns), the clock checks pass, DRC and LVS are clean, and the project's own scripts pass.
Antenna (2 nets), electrical (two SRAM data inputs over their slew limit) and the top-layer
limit stay open (`runs/signoff_e6.txt`, `runs/signoff.csv`). Every item that the sign-off or
the project's own scripts still fail stands in `signoff/pending` with its figure (see
[Open items](#open-items)). The RTL changed after the freeze at 55c296c for the reasons named in
`doc/design_review.rst`. The floorplan is in `runs/floorplan.png`.

## Release 1.1

Release 1.1 is the view set of run e6, built by `make views` from its final database (GDS with
seal ring and fill, LEF, Liberty at the slow, typical and fast corners, the netlist with and
without supply pins, SPEF per corner, the SDC of each mode; `scripts/check_views.py` passes with
218 port figures per corner within 0.10 ps), with the pad map of `doc/pad_map.rst` and the
integration notes of `doc/integration.rst`. It is **not signed off**: antenna, electrical and
the top-layer limit stay open after the attempts recorded in `runs/` (records r07 to r15), and
`signoff run --release` runs only on SIGNOFF PASS, so it was not run. Release 1.0 was run n7,
whose databases were lost with the machine that held them; runs e5 and e6 were built again
from clean checkouts, and e6 replaces it.

## Targets and results

Figures are at the slow corner in func mode with sign-off parasitics and 5% OCV unless a row
says otherwise, and come from run e6 (commit 6d75406) unless another run is named. Records:
`runs/r15_eco.rst` (runs e1 to e6), `runs/r14_closure_n4.rst` (n4 to n7),
`runs/r11_closure_n1.rst` (n1, n3).

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 118 MHz (8.474 ns) | setup met in every mode and corner, worst +0.239 ns (func and MBIST, slow) | sign-off slack |
| hold, every mode | no violation | met in every mode and corner, worst +0.042 ns (fast); output hold met (+0.084 ns) | sign-off slack |
| sample port, smp_clk port skew | 4.0 / 4.5 ns budgets; 0.5 ns of the mean | budgets met; port skew 0.357 ns at the slow corner in func and MBIST, 0 of 50 registers over | sign-off slack and clocks |
| block cycles, 64x64 | at most 2,200 | 1,596 | bench run workload |
| ingest stalls in the sustained run | 0 | 0 | bench run workload |
| cells | about 30,000, ceiling 60,000 | 51,887 logic cells (LANES = 1), buffers and ties aside | sign-off size |
| outline | die at most 7,001,400 um2 | 7,001,316 um2 (2,646 um square) | sign-off goals |
| core utilization | 52% | 52.3% at the floorplan | scripts/utilization.py |
| bench, coverage, mutants | every run; 90% lines and branches; 85% of 30, 70% of 20 | 12 of 12 runs, 7 more in the second build; 99.4% lines, 99.3% branches; 30 of 30, 20 of 20 | sign-off |
| scan | 8 chains, 2 per group, groups within 15% | 8 chains of 605/604, 1,018/1,018, 965/964, 906/905; groups 1,209 to 2,036 flops (D13) | scripts/scan_shift_sim.py |
| netlist simulations | scan, MBIST, TAP on the final netlist | scan (inputs 0.0 and 4.0 ns after the edge), MBIST (clean and with an injected fault) and TAP pass at the slow and fast corners with SDF from the sign-off SPEF | make netlist-sims |
| no unknown control output after reset | four-state simulation | passes | scripts/xcheck_sim.py |
| clock insertion, skew | 3.5 ns, 0.6 ns | insertion 3.084 ns slow, 1.400 ns fast; skew 0.442 ns slow, 0.267 ns fast | scripts/clock_report.py on sign-off SPEF |
| hold buffers | under 10% of cell area | 3.33% | scripts/clock_report.py |
| power and static IR drop | 1.6% at each workload's power | func 89.08 mW, drop 0.496% VDD, 0.408% VSS (maps `runs/img/e6_ir_*.png`); shift workload in SCAN_MODE 50.74 mW, drop 0.248% VDD, 0.205% VSS | sign-off power and ir; make shift-power |
| global routing | no overflow | 0, and the guide session 0 | run e6 |
| detailed routing | no marker | 0 router markers; 2 nets over the antenna ratio | sign-off routing and antenna |
| signals on Metal1 to Metal5 | no signal above Metal5 | no wire or via; the ports' pins are the kit's TopMetal2 bond pads (see pending) | scripts/top_layer_check.py |
| LVS, DRC | clean | LVS clean (432,118 instances, 71,654 nets, 68 ports); DRC clean, main and density decks (the kit's extra rules left out as at a release, clean on run m); 985 Pad.fR markers inside the kit's pad cells are not counted | sign-off |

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
what was run and what was not. From run e6:

- 2 nets over the antenna ratio on Metal2 (376 and 212.5 against 200). On the worse one the
  diode that the repair put 1.4 um from the gate is joined by a Metal3 link, while a 400 um
  Metal2 run reaches the gate. Attempts: repair on the global route with a 30% margin (runs n3
  to n7), three rounds after the detailed route (run n6), one round after the ECO stage's
  second route (run e5: 7 nets) and two rounds (run e6: 2 nets).
- Electrical: two SRAM data inputs over the macro's slew limit, 0.886 ns against 0.595 at the
  slow corner (0.517 against 0.476 at the typical one) and 0.698 ns. Each is driven by a
  ``buf_1`` that the ECO stage's repair added 470 to 550 um from the pin, sized on pin loads
  alone because a net that an edit makes has no parasitics until it is routed. Run e5, with a
  10% margin in place of 25%, had 8 pins on two other nets.
- The locked top-layer limit counts the ports' pins, which are the kit's TopMetal2 bond pads;
  no signal wiring lies above Metal5 (`scripts/top_layer_check.py`).
- Scan groups of 1,209 to 2,036 flip-flops against a 15% balance (D13), stated with its cause
  and test-time cost in the specification.
- The detailed router of this OpenROAD cannot read back its own routed database (DRT-1010 on
  56 nets at off-grid macro and pad pins, then 708,576 violations, `runs/r15_eco.rst`), so the
  ECO stage makes its edits in the global route stage's database and the design is routed
  again from its guides.
- FastRoute reads the SRAMs' Metal4 obstruction band as a wall over the turned macros; the
  flow's guide session routes round it with run-time copies of the abstracts that leave the band
  out (`runs/r14_closure_n4.rst`). The detailed route and the sign-off keep the kit's abstracts.
