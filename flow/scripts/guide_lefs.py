"""Run-time copies of the SRAM LEFs for the guide session (flow/scripts/macro_guides.tcl).

Each of the kit's SRAM abstracts carries a Metal4 obstruction band, about 6 um wide, across the
whole macro near its pin edge (39.085 um on the 1P SRAMs, 47.305 um on the row store), cut into
pieces between the supply stripes. On the
turned macros the band stands north-south, and FastRoute then reads no horizontal capacity in
that gcell column over the whole macro, on Metal5 too, although the band is Metal4 only: with
the band, global routing on run n3's tree database left 297 overflows in the column over SRAM 3
and, after 50 congestion iterations, 80 nets detoured by over 500 um round the sample
SRAMs; without it, one (runs/r14_closure_n4.rst). The copies leave out only those band pieces;
every other obstruction and pin stays. They serve the guide session alone: the flow's database,
the detailed router and the sign-off keep the kit's abstracts, so the band still blocks Metal4.

usage: guide_lefs.py OUT_DIR LEF...
Writes OUT_DIR/<name>.lef for each input and fails unless every input loses band pieces, all at
one distance from the pin edge.
"""
import os
import re
import sys


def strip_band(text):
    out = []
    removed = []
    in_obs = False
    layer = None
    for line in text.split("\n"):
        word = line.strip()
        if word == "OBS":
            in_obs = True
        elif in_obs and word == "END":
            in_obs = False
        elif in_obs and word.startswith("LAYER"):
            layer = word.split()[1]
        elif in_obs and layer == "Metal4" and word.startswith("RECT"):
            x0, y0, x1, y1 = (float(v) for v in word.split()[1:5])
            if y1 - y0 < 10.0:
                removed.append((y0, y1))
                continue
        out.append(line)
    return "\n".join(out), removed


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    for path in sys.argv[2:]:
        with open(path) as handle:
            text, removed = strip_band(handle.read())
        if not removed:
            sys.exit(f"guide_lefs: no Metal4 band found in {path}")
        rows = sorted(set(removed))
        if len(rows) != 1:
            sys.exit(f"guide_lefs: band pieces of {path} lie at {len(rows)} distances: {rows[:4]}")
        target = os.path.join(out_dir, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        print(f"guide_lefs: {os.path.basename(path)}: {len(removed)} band pieces at y {rows[0][0]} to {rows[0][1]} left out")


if __name__ == "__main__":
    main()
