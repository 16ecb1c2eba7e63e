# hte_chip

hte_chip is an HTJ2K cleanup-pass block encoder (Rec. ITU-T T.814 | ISO/IEC 15444-15) for cinema
cameras, built in IHP SG13G2 as a standalone part with an 84-pad ring. A camera FPGA sends
quantized code-blocks of up to 4,096 samples on a 32-bit source-synchronous port. The part
measures the exact cleanup segment length at two candidate bit-planes, codes the finest one that
fits the block's byte budget, and returns the segment and its length on a 16-bit
source-synchronous port. The core runs at 118 MHz, holds nine SRAMs and one coding lane, and is
one flat level.

![routed layout, run g4](runs/layout.png)

**Status: not signed off; SIGNOFF OPEN.** Release 1.4 is run g4, the layout of this checkout:
`make gds` in a clean clone of 0a096ce, whose flow inputs are those of every later commit, with
the stages up to the first detailed route taken from run g1's build (their inputs are those of
bc78984, from which g1 was built in full), then the ECO stage on the first route's extraction
(`flow/scripts/eco_stage.tcl`), the second detailed route, fill and the sealed GDS; then the
whole sign-off with `--record` in that clone. It ends in **SIGNOFF OPEN** with 27 checks passed
and none failed (`runs/signoff_g4.txt`, `runs/r18_eco_corners_g4.rst`). The one open item is
the locked top-layer limit, which counts the ports' pins, the kit's TopMetal2 bond pads; its row
in `signoff/pending` says why the limit misstates the requirements for a part with a pad ring,
and no signal wire or via lies above Metal5 (`scripts/top_layer_check.py`). SIGNOFF PASS cannot
be reached until the specification's owner corrects that limit, so `signoff run --release` was
not run.

Setup and hold are met in every mode and at every corner (setup +0.143 ns, hold +0.080 ns).
DRC is clean, with the kit's wide-line spacing rules (M1.e, M1.f, M2.e to M5.f, TM2.bR) run by
the project's own deck (`signoff/rules/wide_spacing.drc`) inside the sign-off, and LVS is
clean. A flow from a clean checkout of 0a096ce was not run. The RTL changed after the freeze at
55c296c for the reasons named in `doc/design_review.rst` and for the five faults of release 1.2
that `runs/r16_rtl_faults_f1.rst` lists. The floorplan is in `runs/floorplan.png`.

## Known issues

Release 1.3 (run f1) breaks two of the kit's rules in its power grid, which the sign-off's DRC
did not show:

- `hte_chip:drc:rule/M5.e`: 727 markers, 'Min. space beside a line wider than 0.39 um, over a
  run of more than 1.0 um, is 0.24 um', where each core Metal5 strap stands 0.21 um from the
  Metal5 landing of the next rail's via stack, such as at (439.60, 1349.05).
- `hte_chip:drc:rule/TM2.bR`: 2 markers, 'Min. space beside a line wider than 5.0 um, over a
  run of more than 50.0 um, is 5.0 um', between the core ring's two TopMetal2 bars, 2.0 um
  apart, at (1322.40, 336.54) and (1322.40, 2309.46).

Release 1.4 (run g4) has neither: 0 markers of either rule, and of the deck's other rules, on
its sealed GDS (`make wide-spacing`, and the sign-off's own deck), and replaces release 1.3.

## Release 1.4

Release 1.4 is the view set of run g4, built by `make views` from its final database (GDS with
seal ring and fill, LEF, Liberty at the slow, typical and fast corners, the netlist with and
without supply pins, SPEF per corner, the SDC of each mode; `scripts/check_views.py` passes with
218 port figures per corner within 0.10 ps), with the pad map of `doc/pad_map.rst` and the
integration notes of `doc/integration.rst`. It is **not signed off**: the sign-off ends in
SIGNOFF OPEN on the top-layer limit, and `signoff run --release` runs only on SIGNOFF PASS, so
it was not run. Release 1.3 was run f1, whose power grid breaks the kit's rules M5.e and TM2.bR
(see [Known issues](#known-issues)). Release 1.2 was run e8, whose RTL had the five faults that
f1 fixes (a corrupt U-VLC field after a lone last quad of the initial line pair, an SPI frame
cut by `rst_n` taken as a new one, a stale lane result after a `gate_en` write at LANES of 2 or
more, a stale beat after a FIFO clear, and pulses on `test_mode` and `extest`), and whose func
power was measured over a window wider than the sustained run. Release 1.1 was run e6 and
release 1.0 run n7.

## Targets and results

Figures are at the slow corner in func mode with sign-off parasitics and 5% OCV unless a row
says otherwise, and come from run g4 (commit 0a096ce, the flow of this checkout, release 1.4)
unless another run is named. Records: `runs/r18_eco_corners_g4.rst` (runs g2 to g4),
`runs/r17_wide_spacing_g1.rst` (run g1), `runs/r16_rtl_faults_f1.rst`
(run f1), `runs/r15_eco.rst` (runs e1 to e8), `runs/r14_closure_n4.rst` (n4 to n7),
`runs/r11_closure_n1.rst` (n1, n3).

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 118 MHz (8.474 ns) | met in every mode and at every corner: worst setup +0.143 ns (func and MBIST, slow, `smp_data[5]` into `u_core.u_ingest.port_data[5]`), +0.207 ns in shift; +0.211 ns at the smp_ready output | sign-off slack |
| hold, every mode | no violation | met in every mode and corner, worst +0.080 ns (fast, into an SRAM data input); output hold met (+0.100 ns) | sign-off slack |
| sample port, smp_clk port skew | 4.0 / 4.5 ns budgets; 0.5 ns of the mean | budgets met; port skew 0.342 ns at the slow corner in func and MBIST, 0 of 50 registers over | sign-off slack and clocks |
| block cycles, 64x64 | at most 2,200 | 1,596 | bench run workload |
| ingest stalls in the sustained run | 0 | 0 | bench run workload |
| cells | about 30,000, ceiling 60,000 | 51,893 logic cells (LANES = 1), buffers and ties aside | sign-off size |
| outline | die at most 7,001,400 um2 | 7,001,316 um2 (2,646 um square) | sign-off goals |
| core utilization | 52% | 52.36% at the floorplan | scripts/utilization.py |
| bench, coverage, mutants | every run; 90% lines and branches; 85% of 30, 70% of 20 | 12 of 12 runs, 7 more in the second build; 99.42% lines, 99.29% branches; 29 of 30 (one survivor that no input can show, see Open items), 20 of 20 | sign-off |
| scan | 8 chains, 2 per group, groups within 15% | 8 chains of 605/604, 1,018/1,018, 965/965, 907/906; groups 1,209 to 2,036 flops (D13) | scripts/scan_shift_sim.py |
| netlist simulations | scan, MBIST, TAP on the final netlist | scan (inputs 0.0 and 4.0 ns after the edge), MBIST (clean and with an injected fault) and TAP pass at the slow and fast corners with SDF from the sign-off SPEF | make netlist-sims |
| no unknown control output after reset | four-state simulation | passes | scripts/xcheck_sim.py |
| clock insertion, skew | 3.5 ns, 0.6 ns | insertion 2.890 ns slow, 1.296 ns fast; skew 0.439 ns slow, 0.224 ns fast; clock-pin slew 122.92 ps at the typical corner (at most 150) | scripts/clock_report.py on sign-off SPEF; sign-off clocks |
| hold buffers | under 10% of cell area | 3.14% | scripts/clock_report.py |
| power and static IR drop | 1.6% at each workload's power | func 110.22 mW over the sustained window (first output beat to last input beat), drop 0.5168% VDD, 0.4409% VSS (maps `runs/img/g4_ir_*.png`); shift workload in SCAN_MODE 51.20 mW, drop 0.2524% VDD, 0.1972% VSS | sign-off power and ir; make shift-power |
| global routing | no overflow | 0 (the stage, run g1), and the ECO's guide session 0 | runs g1, g4 |
| detailed routing | no marker | 0 router markers, no open or short, no net over an antenna ratio; the kit's antenna deck in the stricter form finds no marker in an I/O cell, whose inputs the sign-off does not judge | sign-off routing and antenna; make antenna-deck |
| signals on Metal1 to Metal5 | no signal above Metal5 | no wire or via; the ports' pins are the kit's TopMetal2 bond pads (see pending) | scripts/top_layer_check.py |
| LVS, DRC | clean | LVS clean (430,927 instances, 71,968 nets, 68 ports); DRC clean, main and density decks and the project's deck of the kit's wide-line spacing rules, 0 markers (the kit's extra rules left out as at a release, clean on run m); 985 Pad.fR markers inside the kit's pad cells are not counted | sign-off; make wide-spacing |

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
on the placed database, the floorplan check, and the project's deck of the kit's wide-line
spacing rules on the floorplan's power grid, written to GDS from its DEF (`make
floorplan-spacing`).

Other targets: `make synth floorplan place cts route final` (flow stages, in `build/orfs`; `route` includes the guide session),
`make gds` (seal ring and fill, `flow/scripts/seal_fill.py`), `make views` (hand-off views and their check), `make pad-map`, `make pictures`, `make signoff` (rebuild from the checkout, then the whole
sign-off and the project's own checks), `make shift-power` (power and IR of the shift workload), `make ir-maps` (drop map per rail), `make netlist-sims` (scan, MBIST and TAP simulations on the final netlist with SDF per corner), `make antenna-deck` (the kit's antenna deck on the sealed GDS, for the I/O cells' inputs), `make wide-spacing` (the wide-line spacing deck on the sealed GDS, also part of `make own-checks`; the sign-off runs the same deck), `make port-table RUN_NAME=...` (the integration notes' port timing table from the view set), `make cases` (regenerate the bench vectors).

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

The sign-off's open item stands in `signoff/pending` with its figure, and each record under
`runs/` says what was run and what was not. From run g4:

- The locked top-layer limit counts the ports' pins, which are the kit's TopMetal2 bond pads;
  no signal wiring lies above Metal5 (`scripts/top_layer_check.py`).
- Scan groups of 1,209 to 2,036 flip-flops against a 15% balance (D13), stated with its cause
  and test-time cost in the specification.
- Run g4 took the stages up to the first detailed route, and the first route's databases that
  the ECO reads, from run g1's build, because their inputs had not changed: among the flow's
  files only `flow/scripts/eco_stage.tcl` differs between bc78984, from which g1 was built in
  full, and 0a096ce. A `make gds` from a clean checkout of 0a096ce was not run.
- The ECO times its edits on the first route and cannot see what the second route changes. In
  run g2 an SRAM data input that the first route had held inside the repair's margin came out
  at 0.709 ns against 0.5952; the ECO now sizes the drivers of SRAM inputs above half that
  limit, and its report step reads the second route with the sign-off's scaling (g4: no pin
  over a limit, setup +0.09 ns, no antenna violation). A net that the second route lengthens
  beyond the margin elsewhere would show only in that report and at the sign-off.
- The sign-off's antenna check does not judge the inputs of the I/O cells (`sg13g2_IOPadOut16mA`,
  and the bond pads), whose LEF has no gate area. `make antenna-deck` stands in for those
  nets: it runs the kit's KLayout antenna deck, in the stricter form that the sign-off's notes
  give, on the sealed GDS, and `scripts/antenna_deck.py` fails on any marker in an I/O cell.
  On run g4 it found 24 markers and none in an I/O cell or on a standard cell: all lie inside
  three SRAM macros, two places each, on Metal4 to TopMetal2 (`u_core.u_sbuf.g_sram[0]` near
  (611, 1820), `u_core.u_stream.g_magsgn[0]` near (1886, 832) and `u_core.u_stream.g_magsgn[1]`
  near (2053, 833)). The sign-off's antenna check passes every net of g4. The SRAM markers were
  not examined further.
- One mutant of the sign-off's draw survives: `u_core.u_ingest.u_sync_stall.stage_1` without
  its reset. No input can show it, since the core domain leaves reset three `core_clk` edges
  after `rst_n` rises and `stage_1` samples the stall count, held at 0 by the port domain's
  reset, on each of them. The mutants check passes with 29 of 30.
- The detailed router of this OpenROAD cannot read back its own routed database (DRT-1010 on
  56 nets at off-grid macro and pad pins, then 708,576 violations, `runs/r15_eco.rst`), so the
  ECO stage makes its edits in the global route stage's database and the design is routed
  again from its guides.
- FastRoute reads the SRAMs' Metal4 obstruction band as a wall over the turned macros; the
  flow's guide session routes round it with run-time copies of the abstracts that leave the band
  out (`runs/r14_closure_n4.rst`). The detailed route and the sign-off keep the kit's abstracts.
