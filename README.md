# hte_chip

hte_chip is an HTJ2K cleanup-pass block encoder (Rec. ITU-T T.814 | ISO/IEC 15444-15) for cinema
cameras, built in IHP SG13G2 as a standalone part with an 84-pad ring. A camera FPGA sends
quantized code-blocks of up to 4,096 samples on a 32-bit source-synchronous port. The part
measures the exact cleanup segment length at two candidate bit-planes, codes the finest one that
fits the block's byte budget, and returns the segment and its length on a 16-bit
source-synchronous port. The core runs at 118 MHz, holds nine SRAMs and one coding lane, and is
one flat level.

![placed layout](runs/layout.png)

**Status: not signed off.** The design is placed; clock tree, routing, GDS and the whole
sign-off run are open (see [Open items](#open-items)).

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 118 MHz (8.474 ns) | see runs/runs.rst | |
| block cycles, 64x64 | at most 2,200 | 1,596 | bench workload, commit f20a985 |
| ingest stalls in the sustained run | 0 | 0 | bench workload, commit f20a985 |
| cells | about 30,000, ceiling 60,000 | 51,660 logic cells after synthesis | runs/r01_lanes_count.rst |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python packages are pinned in
`tests/requirements.txt`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's tests (cross-checked against two HTJ2K decoders), the unit testbenches,
`signoff run signoff/hte_chip.toml --only lock,design,bench,mutants`, the flow through global
placement, `signoff run --early` on the placed database and the floorplan check.

Other targets: `make synth floorplan place cts route final` (flow stages, in `build/orfs`),
`make views` (hand-off views), `make signoff` (rebuild from the checkout, then the whole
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

Every open item stands in `signoff/pending` with its figure.
