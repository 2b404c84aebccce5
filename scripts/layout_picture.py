#!/usr/bin/env python3
# Layout picture

import argparse
import glob
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def main():
    parser = argparse.ArgumentParser(description="Render a placed or routed database to a PNG picture.")
    parser.add_argument("odb", help="OpenROAD database")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--height", type=int, default=600)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder with the views")
    args = parser.parse_args()

    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(flow, "platforms", "sky130hd", "lef")
    lefs = [os.path.join(kit, "sky130_fd_sc_hd.tlef"), os.path.join(kit, "sky130_fd_sc_hd_merged.lef")]
    lefs += sorted(glob.glob(os.path.join(args.build, "views", "*.lef")))
    lefs += sorted(glob.glob(os.path.join(args.build, "flow", "qrd_engine", "abstract", "*.lef")))
    for path in [args.odb] + lefs:
        if not os.path.isfile(path):
            sys.exit("error: missing %s" % path)

    # Write the DEF of the database
    work = tempfile.mkdtemp(prefix="picture_")
    def_file = os.path.join(work, "layout.def")
    script = os.path.join(work, "def.tcl")
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_def %s\n" % (args.odb, def_file))
    print("layout_picture: writing DEF of %s" % args.odb)
    subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "2", script], check=True,
                   stdout=subprocess.DEVNULL)
    if not os.path.isfile(def_file):
        sys.exit("error: openroad wrote no DEF")

    # Draw cell outlines and macros only
    import klayout.db as db
    import klayout.lay as lay
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_special_routing = False
    config.produce_routing = False
    config.produce_pins = False
    config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(args.png, args.width, args.height)
    if not os.path.isfile(args.png):
        sys.exit("error: no picture written")
    print("layout_picture: wrote %s" % args.png)


if __name__ == "__main__":
    main()
