# hte_chip

hte_chip is an HTJ2K cleanup-pass block encoder (Rec. ITU-T T.814 | ISO/IEC 15444-15) for cinema
cameras, built in IHP SG13G2 as a standalone part with an 84-pad ring. A camera FPGA sends
quantized code-blocks of up to 4,096 samples on a 32-bit source-synchronous port. The part
measures the exact cleanup segment length at two candidate bit-planes, codes the finest one that
fits the block's byte budget, and returns the segment and its length on a 16-bit
source-synchronous port. The core runs at 118 MHz, holds nine SRAMs and one coding lane, and is
one flat level.

![routed layout, run n3](runs/layout.png)

**Status: not signed off.** Run n3 rebuilt the part from the checkout (flow of commit 855ef4b,
final stage of 7ef31c4) through synthesis, placement, the clock tree, routing, fill, the GDS
with its seal ring and fill, and the whole sign-off with `--record` (configuration of commit
c08154b): SIGNOFF FAIL with 23 checks passed (`runs/signoff_n3.txt`, `runs/signoff.csv`); slack,
clocks, electrical, antenna and the top-layer limit are open. Every item that the sign-off or the
project's own scripts still fail stands in
`signoff/pending` with its figure (see [Open items](#open-items)). The RTL changed after the freeze
at 55c296c for the reasons named in `doc/design_review.rst` (D16 to D19 and the MBIST bus
registers of run m3's report). The floorplan is in `runs/floorplan.png`.

## Targets and results

Figures are at the slow corner in func mode with sign-off parasitics and 5% OCV unless a row
says otherwise. Records: `runs/r10_routing_resource.rst`, `runs/r11_closure_n1.rst`.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 118 MHz (8.474 ns) | setup -2.672 ns on 34 endpoints (sample buffer address select to SRAM 3's A_ADDR); run n1: -0.431 ns on 17 | sign-off, runs n3 and n1 |
| hold, every mode | no violation | func and output hold met; shift and capture -0.750 ns on the ingest FIFO's pointer synchronizer (7 and 6 endpoints) | sign-off, run n3 |
| sample port, smp_clk port skew | 4.0 / 4.5 ns budgets; 0.5 ns of the mean | met at every corner | sign-off, runs n1 and n3 |
| block cycles, 64x64 | at most 2,200 | 1,596 | bench run workload, run n3's sign-off |
| ingest stalls in the sustained run | 0 | 0 | bench run workload |
| cells | about 30,000, ceiling 60,000 | 51,656 logic cells (LANES = 1); 69,912 placed in run n1 | sign-off size, runs/r01_lanes_count.rst |
| outline | die at most 7,001,400 um2 | 7,001,316 um2 (2,646 um square) | sign-off goals |
| core utilization | 52% | 52.3% at the floorplan | scripts/utilization.py, run n3 |
| bench, coverage, mutants | every run; 90% lines and branches; 85% of 30, 70% of 20 | 12 of 12 runs; 99.41% lines, 99.28% branches; 29 of 30, 20 of 20 | sign-off, run n3 and commit df139df |
| scan | 8 chains, 2 per group, groups within 15% | 8 chains of 605/604, 1,018/1,018, 965/964, 906/905; shift simulation through all chains passes; groups 1,209 to 2,036 flops (D13) | scripts/scan_shift_sim.py, run n3 |
| no unknown control output after reset | four-state simulation | passes | scripts/xcheck_sim.py, run n3 |
| clock insertion, skew | 3.5 ns, 0.6 ns | slow 3.590 ns and 1.149 ns, fast 1.774 and 0.697 ns (run n1: 3.201/0.764 and 1.530/0.452) | scripts/clock_report.py, runs n3 and n1 |
| hold buffers | under 10% of cell area | 3.58% | scripts/clock_report.py, run n3 |
| power and static IR drop | 1.6% at each workload's power | func 89.66 mW, drop 0.57% VDD, 0.41% VSS; shift workload in SCAN_MODE 51.12 mW, drop 0.27% VDD, 0.21% VSS (maps in runs/img) | sign-off power and ir, run n3 |
| global routing | no overflow | 0 (run m3: 1,030) | runs n1 and n3 |
| detailed routing | no marker | 0 router markers; 8 nets over the antenna ratio (run m3: 9 shorts, 51 nets) | sign-off routing and antenna, run n3 |
| signals on Metal1 to Metal5 | no signal above Metal5 | no wire or via; the ports' pins are the kit's TopMetal2 bond pads (see pending) | scripts/top_layer_check.py, run n3 |
| LVS, DRC | clean | LVS clean; DRC clean (main and density decks; the kit's extra rules left out as at a release, clean on run m); 985 Pad.fR markers inside the kit's pad cells are not counted | sign-off, run n3 |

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

Other targets: `make synth floorplan place cts route final` (flow stages, in `build/orfs`),
`make gds` (seal ring and fill, `flow/scripts/seal_fill.py`), `make views` (hand-off views and their check), `make pad-map`, `make pictures`, `make signoff` (rebuild from the checkout, then the whole
sign-off and the project's own checks), `make shift-power` (power and IR of the shift workload), `make ir-maps` (drop map per rail), `make cases` (regenerate the bench vectors).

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
what was run and what was not. The main ones, from run n3:

- Setup at the slow corner: -2.672 ns into SRAM 3's address pins, whose net reaches 4.66 ns of
  slew, after the global route stage's hold repair with a 0.15 ns margin (run n1, without it:
  -0.431 ns in the lane front).
- Hold in shift and capture mode: -0.750 ns from the ingest FIFO's Gray read pointer to its
  synchronizer's first stage, whose port-domain clock comes through the test clock mux.
- Electrical: 117 pins over the slew limit and 28 over capacitance at the slow corner; clock-pin
  slew of 587 ps on 29 pins at the typical corner; capture-mode port registers 1.31 ns from their
  mean against 1.2 ns.
- Core clock skew 1.149 ns against 0.6 ns at the slow corner and insertion 3.590 ns against 3.5 ns; the
  leaf balancing on global-route parasitics did not run to the end (run n2).
- 8 nets over the antenna ratio.
- The locked top-layer limit counts the ports' pins, which are the kit's TopMetal2 bond pads;
  no signal wiring lies above Metal5 (`scripts/top_layer_check.py`).
- Scan groups of 1,209 to 2,036 flip-flops against a 15% balance (D13), stated with its cause
  and test-time cost in the specification.
- One mutant of 30 survives in the MEL/VLC SRAM collar's compare, which needs a faulty macro.
- A repair stage on the routed database could not run: the router does not read back its own
  extension wires at off-grid macro and pad pins (DRT-1010, `runs/r11_closure_n1.rst`).
