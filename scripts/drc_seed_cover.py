#!/usr/bin/env python3
"""Seeds for sign-off's drc check that together reach every window of the die, and the windows that runs checked.

On a die of more than 36 windows of about 10 um the drc check runs the deck on a fifth of them, drawn by
its seed and weighted by the signal wires in each window, so windows over the SRAMs, which hold little
but pins, come in few draws. This script does not check anything that sign-off checks: it chooses
seeds and counts windows.

  predict RUN GDS FIRST LAST OUT
      RUN is a finished sign-off folder (build/signoff/wrangel_tlc) whose routing/shapes.tsv and
      layout/final.def the command dumped from the final database, GDS its files.gds. The draw of each
      seed from FIRST to LAST is taken from the sign-off command's own function (signoff.asap7._windows),
      and a greedy cover picks seeds until every window is drawn. OUT gets one line a chosen seed.
  check GDS SEED=RUN [SEED=RUN ...]
      Each RUN is the sign-off folder of a drc run with that seed (signoff run --only drc --seed SEED).
      The seed's draw is taken again from the command's function and that run's own dump, and each
      clipped window file of the run is held to the window drawn in its place: every small shape in it
      (vias and cell shapes, at most 1 um a side) must lie within the window and its margin, but for
      one cluster of at most 2 um, the nearest tap that the clip adds. It fails if a folder lacks its
      dump, report or window files, if the counts differ, if a file does not match its window or
      holds no small shape in it, if a run's report does not read drc pass, or unless the runs
      together checked every window of the die.

Run with the sign-off command's Python (/opt/eda/bin/python3), which has klayout and numpy.
"""
import bisect
import json
import math
import re
import sys
import types
from pathlib import Path

import klayout.db as db

SIGNOFF = Path("/opt/signoff")


def fail(text):
    print(f"drc_seed_cover: FAIL, {text}")
    sys.exit(1)


def outline_of(gds, top):
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds} has no cell {top}")
    return cell.dbbox()


def grid(outline, size=10):
    columns, lines = (math.ceil(extent / size) for extent in (outline.width(), outline.height()))
    xs = [outline.left + outline.width() * i / columns for i in range(columns + 1)]
    ys = [outline.bottom + outline.height() * j / lines for j in range(lines + 1)]
    return columns, lines, xs, ys


class _Histogram:
    """numpy as the command's module sees it, with the window histogram computed once a drawing.

    The draw bins every signal wire of the die on each call, which is the same for every seed; the
    command's own rank of the windows still runs for each seed.
    """

    def __init__(self, numpy):
        self._numpy, self.cache = numpy, None

    def __getattr__(self, name):
        return getattr(self._numpy, name)

    def histogram2d(self, *args, **kwargs):
        if self.cache is None:
            self.cache = self._numpy.histogram2d(*args, **kwargs)
        return self.cache


def draw(run, outline, seed):
    """The windows that the command draws for a seed, from a run's own dump of the final database."""
    sys.path.insert(0, str(SIGNOFF))
    import numpy as np
    from signoff import asap7, geometry  # the command's own draw, imported and not copied
    shapes, def_file = run / "routing" / "shapes.tsv", run / "layout" / "final.def"
    for path in (shapes, def_file):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
    key = (str(run), shapes.stat().st_size, def_file.stat().st_size)
    if key not in DRAWINGS:
        drawing = geometry.Drawing(shapes.read_text(), def_file.read_text())
        signal = ~np.isin(drawing.wire_net, list(drawing.supplies))
        # The signal wires alone, as the draw selects them, so that it need not select them again
        DRAWINGS[key] = types.SimpleNamespace(wires=drawing.wires[signal], wire_net=drawing.wire_net[signal],
                                              supplies=set(), units=drawing.units)
        asap7.np = _Histogram(np)
    geometry.drawing = lambda job: DRAWINGS[key]
    if getattr(asap7.np, "key", None) != key:
        asap7.np.cache, asap7.np.key = None, key

    class Draw:
        design = {"top": TOP}

        def __init__(self, seed):
            self.seed = seed

    windows, total = asap7._windows(Draw(seed), outline)
    if asap7.np.cache is not None and len(DRAWINGS[key].wires) > 1:
        # The histogram is kept, so later draws need not select and scale the wires again
        DRAWINGS[key].wires, DRAWINGS[key].wire_net = DRAWINGS[key].wires[:1], DRAWINGS[key].wire_net[:1]
    columns, lines, xs, ys = grid(outline)
    if total != columns * lines:
        fail(f"the draw counts {total} windows, the grid here {columns * lines}")
    return windows, total, xs, ys


DRAWINGS, TOP = {}, "wrangel_tlc"


def square(box, xs, ys):
    """The grid square that a drawn window is; its centre must lie in exactly that square."""
    centre = box.center()
    i, j = bisect.bisect(xs, centre.x) - 1, bisect.bisect(ys, centre.y) - 1
    if not (0 <= i < len(xs) - 1 and 0 <= j < len(ys) - 1) or abs(box.left - xs[i]) > 1e-6 or abs(box.top - ys[j + 1]) > 1e-6:
        fail(f"a window box {box} is no square of the grid")
    return i, j


def predict(run, gds, first, last, out):
    outline = outline_of(gds, TOP)
    columns, lines, xs, ys = grid(outline)
    draws = {}
    for seed in range(first, last + 1):
        windows, total, xs, ys = draw(Path(run), outline, seed)
        draws[seed] = {square(box, xs, ys) for box in windows}
    left, chosen = set((i, j) for i in range(columns) for j in range(lines)), []
    # Seed 0, sign-off's default, first; then the seed that adds most, the lowest on ties
    while left:
        seed = 0 if not chosen else max(draws, key=lambda s: (len(draws[s] & left), -s))
        gained = draws[seed] & left
        if not gained:
            fail(f"{len(left)} windows come in no draw of seeds {first} to {last}, first {sorted(left)[0]}")
        chosen.append((seed, len(gained)))
        left -= gained
    with open(out, "w") as file:
        file.write(f"# Generated by scripts/drc_seed_cover.py predict: seeds {first} to {last} on a die of "
                   f"{columns} x {lines} windows\n# seed\twindows_added\n")
        for seed, gained in chosen:
            file.write(f"{seed}\t{gained}\n")
    print(f"drc_seed_cover: {len(chosen)} seeds draw all {columns * lines} windows: {' '.join(str(s) for s, _ in chosen)}")


def small_shapes(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    boxes = []
    for index in layout.layer_indexes():
        for shape in tops[0].shapes(index).each():
            box = shape.dbbox()
            if box.width() <= 1.0 and box.height() <= 1.0:
                boxes.append(box)
    return boxes


def check(gds, pairs):
    outline = outline_of(gds, TOP)
    union, total = set(), None
    for pair in pairs:
        seed, _, run = pair.partition("=")
        if not seed.isdigit() or not run:
            fail(f"{pair} is not SEED=RUN")
        run = Path(run)
        report = run / "report.json"
        if not report.is_file():
            fail(f"{report} is missing")
        text = report.read_text()
        checks = json.loads(text).get("checks", {})
        if not isinstance(checks, dict) or checks.get("drc", {}).get("status") != "pass":
            fail(f"{report} does not read drc pass")
        note = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", text)
        if not note:
            fail(f"{report} has no note of the windows drawn")
        windows, total, xs, ys = draw(run, outline, int(seed))
        files = sorted((run / "drc").glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
        if not (len(files) == len(windows) == int(note.group(1))) or total != int(note.group(2)):
            fail(f"{run}: {len(files)} window files, {len(windows)} drawn, the report {note.group(1)} of {note.group(2)}")
        for path, window in zip(files, windows):
            zone = window.enlarged(0.6 + 1.0)
            boxes = small_shapes(path)
            inside = [box for box in boxes if zone.contains(box.center())]
            outside = db.DBox()
            for box in boxes:
                if not zone.contains(box.center()):
                    outside += box
            if not inside or (not outside.empty() and (outside.width() > 2.0 or outside.height() > 2.0)):
                fail(f"{path} does not match the window {window} that seed {seed} draws in its place "
                     f"({len(inside)} small shapes in it, {outside} outside)")
            union.add(square(window, xs, ys))
        print(f"drc_seed_cover: seed {seed}: {len(files)} windows matched, {len(union)} of {total} together")
    if len(union) != total:
        fail(f"{len(union)} of {total} windows checked")
    print(f"drc_seed_cover: PASS, all {total} windows checked")


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "predict":
        predict(sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5]), sys.argv[6])
    elif len(sys.argv) >= 4 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3:])
    else:
        fail("usage: predict RUN GDS FIRST LAST OUT | check GDS SEED=RUN ...")
