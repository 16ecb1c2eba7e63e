#!/usr/bin/env python3
"""Compare the CxtVLC rows and encoder lookup used for the RTL ROM with the model's own typing."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "scripts"))

import cxtvlc_tables  # noqa: E402
import gen_cxtvlc_rom  # noqa: E402
from model.codewords import cxt_vlc_lookup  # noqa: E402
from model.tables import INITIAL_ROWS, LATER_ROWS  # noqa: E402


def main() -> int:
    failures = 0
    for name, ours, theirs in (("CxtVLC_table_0", cxtvlc_tables.TABLE_0, INITIAL_ROWS),
                               ("CxtVLC_table_1", cxtvlc_tables.TABLE_1, LATER_ROWS)):
        model_rows = [(r.context, r.rho, r.u_off, r.e_k, r.e_1, r.codeword, r.length) for r in theirs]
        if ours != model_rows:
            failures += 1
            print(f"{name}: rows differ from the model ({len(ours)} against {len(model_rows)})")
        else:
            print(f"{name}: {len(ours)} rows agree")

    for initial in (True, False):
        lookup = cxt_vlc_lookup(initial)
        for (context, rho, eps), choice in lookup.items():
            got = gen_cxtvlc_rom.lookup(int(initial), context, rho, eps)
            if got != (choice.codeword, choice.length, choice.e_k):
                failures += 1
                print(f"lookup initial={initial} context={context} rho={rho:x} eps={eps:x}: {got} against {tuple(choice)}")
        print(f"encoder lookup initial={initial}: {len(lookup)} entries compared")

    print("PASS" if failures == 0 else f"FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
