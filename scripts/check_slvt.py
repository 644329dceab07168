"""Share of SLVT cells at every level."""

import argparse
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("tru_slice", "tru_filter", "tru")
COPIES = {"tru_slice": 4, "tru_filter": 1, "tru": 1}
# SLVT at most 28% of cells at every level (requirements, Requirements)
LIMIT = 0.28
FLAVOUR = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
# Taps and fill carry no logic and are left out, which can only raise the share
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    """Standard cells of each flavour in one level's own netlist."""
    if not path.is_file():
        raise FileNotFoundError(f"missing {path}")
    db = odb.read_db(odb.dbDatabase.create(), str(path))
    if db is None or db.getChip() is None:
        raise RuntimeError(f"{path} holds no design")
    counts = {"SL": 0, "L": 0, "R": 0}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_NAMES):
            continue
        match = FLAVOUR.match(name)
        if not match:
            raise RuntimeError(f"{inst.getName()} is a {name}, which names no threshold flavour")
        counts[match[1]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__ + " Run it in OpenROAD's Python (openroad -python).")
    parser.add_argument("--stage", default="6_final", help="read build/LEVEL/STAGE.odb")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=FILE", help="read this level from FILE")
    options = parser.parse_args()
    paths = {level: ROOT / f"build/{level}/{options.stage}.odb" for level in LEVELS}
    paths.update((level, Path(path)) for level, path in (item.split("=", 1) for item in options.odb))

    failed = []
    unit = {"SL": 0, "L": 0, "R": 0}
    for level in LEVELS:
        print(f"counting {paths[level]}", flush=True)
        counts = count(paths[level])
        total = sum(counts.values())
        if not total:
            raise RuntimeError(f"{paths[level]} holds no standard cell")
        share = counts["SL"] / total
        passed = share <= LIMIT
        print(f"{'PASS' if passed else 'FAIL'} slvt/{level}: {counts['SL']} of {total} cells SLVT ({share:.1%}),"
              f" {counts['L']} LVT, {counts['R']} RVT, limit {LIMIT:.0%}", flush=True)
        if not passed:
            failed.append(level)
        for flavour in unit:
            unit[flavour] += COPIES[level] * counts[flavour]

    total = sum(unit.values())
    print(f"unit with four slices: {unit['SL']} of {total} cells SLVT ({unit['SL'] / total:.1%})", flush=True)
    print(f"SLVT share above {LIMIT:.0%} at {', '.join(failed)}" if failed else "SLVT check passed", flush=True)
    sys.exit(1 if failed else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL SLVT check could not run: {error!r}", flush=True)
    raise SystemExit(1)
