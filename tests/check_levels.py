"""SLVT share, utilization, outline and cell count of both levels. Run: python3 tests/check_levels.py"""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PARTITION = "afg_port"
COPIES = 8
PLANNED_CELLS = 216000
PLANNED_UTILIZATION = 54.0


def fail(reason):
    print(f"levels FAIL: {reason}")
    sys.exit(1)


def microns(value, units):
    return value / units


class Level:
    """Cell counts and areas of one database; fill, taps and end caps are physical only and counted apart."""

    def __init__(self, path, damage=None):
        import odb

        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
        # read_db aborts the process on a file that is not a database.
        with open(path, "rb") as stream:
            if stream.read(8) != b"EHTABDAN":
                fail(f"{path} is not an OpenROAD database")
        database = odb.dbDatabase.create()
        if odb.read_db(database, path) is None or database.getChip() is None:
            fail(f"{path} holds no design")
        block = database.getChip().getBlock()
        if damage:
            exec(compile(Path(damage).read_text(), damage, "exec"), {"odb": odb, "database": database, "block": block})
        units = database.getTech().getDbUnitsPerMicron()
        self.path = path
        self.name = block.getName()
        self.cells = 0
        self.cell_area = 0.0
        self.flavour_count = {"LVT": 0, "RVT": 0, "SLVT": 0, "other": 0}
        self.flavour_area = dict.fromkeys(self.flavour_count, 0.0)
        self.physical = {"fill": 0, "taps": 0}
        self.tap_area = 0.0
        self.macro_area = 0.0
        self.partitions = []
        self.unplaced = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            area = microns(master.getWidth(), units) * microns(master.getHeight(), units)
            kind = master.getType()
            if master.isBlock():
                self.macro_area += area
                if name == PARTITION:
                    self.partitions.append(inst)
                continue
            if master.isFiller() or kind == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
                self.physical["fill"] += 1
                continue
            if kind in ("CORE_WELLTAP", "ENDCAP") or master.isEndCap() or name.startswith("TAPCELL"):
                self.physical["taps"] += 1
                self.tap_area += area
                continue
            if not inst.isPlaced():
                self.unplaced += 1
            self.cells += 1
            self.cell_area += area
            match = re.search(r"_75t_(SL|L|R)$", name)
            flavour = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"
            self.flavour_count[flavour] += 1
            self.flavour_area[flavour] += area
        if self.cells == 0:
            fail(f"{path} holds no standard cell")
        die = block.getDieArea()
        core = block.getCoreArea()
        self.die = (microns(die.dx(), units), microns(die.dy(), units))
        self.core_area = microns(core.dx(), units) * microns(core.dy(), units)

    def slvt_count_share(self):
        return 100.0 * self.flavour_count["SLVT"] / self.cells

    def slvt_area_share(self):
        return 100.0 * self.flavour_area["SLVT"] / self.cell_area

    def utilization(self):
        return 100.0 * (self.cell_area + self.tap_area + self.macro_area) / self.core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", default=os.environ.get("LEVELS_PORT_ODB", "build/afg_port/final.odb"))
    parser.add_argument("--top", default=os.environ.get("LEVELS_TOP_ODB", "build/afg_top/final.odb"))
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of standard cells, by count")
    parser.add_argument("--break", dest="damage", metavar="FILE",
                        help="Python run on the partition's database once it is read (bad cases in tests/cases)")
    args = parser.parse_args()
    try:
        import odb  # noqa: F401
    except ImportError:
        supervise()
        return

    if args.damage and not os.path.isfile(args.damage):
        fail(f"{args.damage} is missing")
    port = Level(args.port, args.damage)
    top = Level(args.top)
    if port.name != PARTITION:
        fail(f"{args.port} holds {port.name}, not {PARTITION}")
    if len(top.partitions) != COPIES:
        fail(f"{args.top} places {len(top.partitions)} copies of {PARTITION}, not {COPIES}")
    for level in (port, top):
        if level.unplaced:
            fail(f"{level.path}: {level.unplaced} standard cells are not placed")

    # cells and threshold flavours
    print(f"{'level':<14} {'cells':>8} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'other':>6} "
          f"{'SLVT count':>11} {'SLVT area':>10} {'fill':>7} {'taps':>6}")
    rows = [(f"{PARTITION} (1)", port, 1), ("afg_top", top, 1), (f"{PARTITION} (x{COPIES})", port, COPIES)]
    for label, level, times in rows:
        print(f"{label:<14} {level.cells * times:>8} "
              + " ".join(f"{level.flavour_count[flavour] * times:>7}" for flavour in ("LVT", "RVT", "SLVT"))
              + f" {level.flavour_count['other'] * times:>6} {level.slvt_count_share():>10.1f}% "
              f"{level.slvt_area_share():>9.1f}% {level.physical['fill'] * times:>7} {level.physical['taps'] * times:>6}")
    total_cells = top.cells + COPIES * port.cells
    total_slvt = top.flavour_count["SLVT"] + COPIES * port.flavour_count["SLVT"]
    total_area = top.cell_area + COPIES * port.cell_area
    total_slvt_area = top.flavour_area["SLVT"] + COPIES * port.flavour_area["SLVT"]
    total_count_share = 100.0 * total_slvt / total_cells
    total_area_share = 100.0 * total_slvt_area / total_area
    print(f"{'all':<14} {total_cells:>8} {'':>7} {'':>7} {total_slvt:>7} {'':>6} "
          f"{total_count_share:>10.1f}% {total_area_share:>9.1f}%")
    print(f"cells, top and {COPIES} partitions: {total_cells} against about {PLANNED_CELLS} "
          f"({100.0 * (total_cells - PLANNED_CELLS) / PLANNED_CELLS:+.1f}%)")
    print(f"SLVT share by count (the limit, {args.slvt_limit:g}%): partition {port.slvt_count_share():.1f}%, "
          f"top {top.slvt_count_share():.1f}%, all {total_count_share:.1f}%")
    print(f"SLVT share by area (not judged): partition {port.slvt_area_share():.1f}%, "
          f"top {top.slvt_area_share():.1f}%, all {total_area_share:.1f}%")

    # outline and utilization
    for label, level in ((PARTITION, port), ("afg_top", top)):
        width, height = level.die
        print(f"{label} die {width:.2f} x {height:.2f} um, {width * height:.1f} um2, aspect {width / height:.2f}:1")
    print(f"{PARTITION} utilization {port.utilization():.1f}% (standard cells {port.cell_area:.1f} um2, taps "
          f"{port.tap_area:.1f} um2, macros {port.macro_area:.1f} um2 over a core of {port.core_area:.1f} um2), "
          f"planned about {PLANNED_UTILIZATION:g}%")

    over = [f"{label} {share:.1f}%" for label, share in
            ((PARTITION, port.slvt_count_share()), ("afg_top", top.slvt_count_share()), ("all", total_count_share))
            if share > args.slvt_limit]
    if over:
        fail(f"SLVT share by count over {args.slvt_limit:g}%: {', '.join(over)}")
    print(f"levels PASS: SLVT at most {max(port.slvt_count_share(), top.slvt_count_share(), total_count_share):.1f}% "
          f"of cells at every level, {total_cells} cells")


def supervise():
    """Runs this script again under openroad -python, which has odb, and fails unless it gives a verdict."""
    openroad = shutil.which("openroad")
    if openroad is None:
        fail("openroad is not on the PATH")
    command = [openroad, "-python", "-no_splash", "-threads", "1", "-exit", os.path.abspath(__file__), *sys.argv[1:]]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("openroad took over 600 s")
    lines = [line for line in run.stdout.splitlines() if "ORD-0039" not in line]
    print("\n".join(lines))
    verdicts = [line for line in lines if re.match(r"levels (PASS|FAIL)", line)]
    if not verdicts:
        cause = " ".join(line.strip() for line in run.stderr.splitlines()[:3])
        fail(f"openroad ended with status {run.returncode} and no verdict: {cause}")
    if run.returncode != 0 or not verdicts[-1].startswith("levels PASS"):
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # a crash is a failure, never a pass
        fail(f"{type(error).__name__}: {error}")
