"""A DEF with its LEF views, written as GDS for a layout rule check of its wiring.

Run as: python3 scripts/def_gds.py DEF GDS LEF...

The flow's power grid exists from the floorplan on, long before the flow writes a GDS; this
makes one of the DEF's wiring (special and signal nets, with their vias) and the LEF views of
the cells, mapped to the kit's layers by the platform's layer map. Cell contents come from the
LEF views only, so a check on this GDS judges the wiring against the cells' pins and
obstructions, not the cells' own layouts.
"""
import os
import sys

import klayout.db as kdb


def main(argv):
    if len(argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    def_path, gds_path, lefs = argv[0], argv[1], argv[2:]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    for path in [def_path, os.path.join(platform, "sg13g2.lyt"), os.path.join(platform, "sg13g2.map")] + lefs:
        if not os.path.isfile(path):
            print(f"def_gds: no file {path}", file=sys.stderr)
            return 2
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = lefs
    config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(def_path, options)
    layout.write(gds_path)
    print(f"def_gds: {gds_path} from {def_path} and {len(lefs)} LEF files")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
