Size parameter from the first synthesis
=======================================

The flow's synthesis (ORFS Yosys with ``ABC_AREA = 1``, slow corner, clock 8.474 ns) was run on
the RTL of commit f20a985 three times, with ``LANES`` set to 1, 2 and 3 in a copy of
``rtl/hte_pkg.sv``. Cells are counted from ``synth_stat.txt`` without buffers and tie cells,
since ``REMOVE_ABC_BUFFERS`` takes the buffers out at the floorplan, and without pads and SRAMs.
Flops are plain here: the scan flops replace them one for one after synthesis.

======  ============  ======  =======================  =================
LANES   logic cells   flops   buffers and ties (out)   SRAMs
======  ============  ======  =======================  =================
1       51,660        6,969   58,624                   9
2       77,522        9,573   89,228                   10
3       103,890       12,098  115,710                  11
======  ============  ======  =======================  =================

The lane costs about 26,000 cells, against the plan's estimate of about 7,000. Most of it is
the MagSgn path (concatenation of eight samples of up to 16 bits, and the stuffer that resolves
every byte boundary of a 128-bit chunk in one cycle), the two CxtVLC tables looked up for both
quads of a pair, and the pipeline registers that carry the eight samples.

``LANES = 1`` is nearest to 30,000 cells and is set in ``rtl/hte_pkg.sv``. The part then sizes
two candidate planes per block, base and base + 1, in the same 1,536 cycles, and has nine SRAMs
(one row store). ``LANES = 2`` would also exceed the specification's ceiling of 60,000 cells.
The first stage of the lane (front and row store) is on scan group 0 and its stream packers on
group 1, so that no group is empty.

An earlier count on the same day, with the stream packers still being written, gave 50,594,
75,762 and 100,240 cells; it led to the same choice.
