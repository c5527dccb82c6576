"""The kit's DRC decks on areas cut out of a large GDS.

Run: $PYTHON_EXE scripts/cut_drc.py GDS TOPCELL OUTDIR X1,Y1,X2,Y2 [X1,Y1,X2,Y2 ...] [--margin M]
     [--threads N] [--main-only]

Each box (um, in the top cell's coordinates) is cut out of the GDS with MARGIN um more on every
side, and the kit's runner (run_drc.py) checks the cut with its main and extra rule decks
(sg13g2_maximal.drc), density left out, since density is a rule of the whole die. The cut makes
shapes that the layout does not have where it crosses them, so a marker that reaches into the
margin is printed apart, as at the cut, and does not count. A marker wholly inside the box
counts. The exit status is 1 if any marker counts, and 2 if a run could not be made or read.
"""
import argparse
import glob
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb


def fail(message):
    print(f"cut drc: {message}", file=sys.stderr)
    sys.exit(2)


def parse_box(text):
    try:
        x1, y1, x2, y2 = (float(value) for value in text.split(","))
    except ValueError:
        fail(f"not a box X1,Y1,X2,Y2: {text}")
    if x2 <= x1 or y2 <= y1:
        fail(f"empty box: {text}")
    return db.DBox(x1, y1, x2, y2)


def marker_boxes(item):
    boxes = []
    for value in item.each_value():
        if value.is_polygon():
            boxes.append(value.polygon().bbox())
        elif value.is_box():
            boxes.append(value.box())
        elif value.is_edge_pair():
            boxes.append(value.edge_pair().bbox())
        elif value.is_edge():
            boxes.append(value.edge().bbox())
        elif value.is_path():
            boxes.append(value.path().bbox())
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("boxes", nargs="+")
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--main-only", action="store_true", help="leave the extra rule deck out")
    arguments = parser.parse_args()

    runner = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    if not os.path.isfile(runner):
        fail(f"no kit runner at {runner} (PDK_ROOT)")
    python = os.environ.get("PYTHON_EXE")
    if not python:
        fail("PYTHON_EXE must name the Python that has the klayout module")

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds} ({error})")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.gds}")
    os.makedirs(arguments.out, exist_ok=True)

    counted_total = 0
    for number, text in enumerate(arguments.boxes):
        box = parse_box(text)
        cut_box = box.enlarged(arguments.margin, arguments.margin)
        name = f"cut{number}"
        cut_index = layout.clip(top.cell_index(), cut_box)
        layout.rename_cell(cut_index, name)
        options = db.SaveLayoutOptions()
        options.select_cell(cut_index)
        path = os.path.join(arguments.out, f"{name}.gds")
        layout.write(path, options)

        run_dir = os.path.join(arguments.out, name)
        command = [python, runner, f"--path={path}", f"--topcell={name}", f"--run_dir={run_dir}",
                   f"--mp={arguments.threads}", "--no_density"]
        if arguments.main_only:
            command.append("--disable_extra_rules")
        with open(os.path.join(arguments.out, f"{name}.log"), "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        reports = sorted(glob.glob(os.path.join(run_dir, "*.lyrdb")))
        if not reports:
            fail(f"{name}: the kit's runner wrote no report (see {name}.log)")

        counted, at_cut = {}, {}
        for report in reports:
            database = rdb.ReportDatabase("")
            try:
                database.load(report)
            except RuntimeError as error:
                fail(f"cannot read {report} ({error})")
            for item in database.each_item():
                rule = database.category_by_id(item.category_id()).name()
                boxes = marker_boxes(item)
                if not boxes:
                    fail(f"{report}: a marker of {rule} has no shape")
                inside = all(box.contains(marker.p1) and box.contains(marker.p2) for marker in boxes)
                target = counted if inside else at_cut
                target.setdefault(rule, []).append(boxes[0])
        print(f"{name} {box.left:.3f},{box.bottom:.3f},{box.right:.3f},{box.top:.3f} um "
              f"(cut with {arguments.margin:g} um more), {len(reports)} reports")
        for rule in sorted(counted):
            first = counted[rule][0]
            print(f"  {rule}: {len(counted[rule])} inside, first at ({first.center().x:.3f}, {first.center().y:.3f})")
        for rule in sorted(at_cut):
            print(f"  {rule}: {len(at_cut[rule])} at the cut (not counted)")
        if not counted:
            print("  no marker inside")
        counted_total += sum(len(markers) for markers in counted.values())

    print(f"cut drc: {counted_total} markers inside {len(arguments.boxes)} boxes")
    sys.exit(1 if counted_total else 0)


if __name__ == "__main__":
    main()
