"""Threshold-voltage share, partition utilization and channel widths of one level's layout.

Run inside OpenROAD's Python:
    openroad -python -exit tests/targets/layout_targets.py LEVEL DATABASE REPORT
"""

import argparse
import re
import sys
from pathlib import Path

import odb

SLVT_SHARE_LIMIT = 28.0
PLANNED_UTILIZATION = 56.0
CHANNEL_LIMIT = 12.0

lines = []
failures = []


def say(text=""):
    lines.append(text)
    print(text)


def judge(ok, text):
    say(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def finish(report):
    Path(report).parent.mkdir(parents=True, exist_ok=True)
    Path(report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def area(block, box):
    dbu = block.getDbUnitsPerMicron()
    return (box.xMax() - box.xMin()) / dbu * (box.yMax() - box.yMin()) / dbu


def threshold_share(block):
    counts = {"R": 0, "L": 0, "SL": 0}
    areas = {"R": 0.0, "L": 0.0, "SL": 0.0}
    physical = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        # fill, decap and taps are left out, so that they cannot dilute the share
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            physical += 1
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
        if not match:
            unknown.append(master.getName())
            continue
        counts[match.group(1)] += 1
        areas[match.group(1)] += area(block, inst.getBBox())

    total = sum(counts.values())
    if unknown or not total:
        judge(False, f"threshold voltage share: {len(unknown)} cells of no kit flavour "
              f"({', '.join(sorted(set(unknown))[:4])}), {total} logic cells")
        return
    total_area = sum(areas.values())
    say(f"threshold voltage mix of the {total} logic cells ({physical} fill, decap and tap cells left out)")
    say(f"{'flavour':<8} {'cells':>7} {'share':>8} {'area um2':>10} {'share':>8}")
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        say(f"{name:<8} {counts[flavour]:>7} {100 * counts[flavour] / total:>7.2f}% "
            f"{areas[flavour]:>10.1f} {100 * areas[flavour] / total_area:>7.2f}%")
    say()
    share = 100 * counts["SL"] / total
    judge(share <= SLVT_SHARE_LIMIT, f"SLVT share {share:.2f}% of cells, limit {SLVT_SHARE_LIMIT:g}%")


def utilization(block):
    cell_area = 0.0
    macro_area = 0.0
    excluded = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area(block, inst.getBBox())
        elif master.getType() == "CORE_SPACER":
            excluded += 1
        else:
            cell_area += area(block, inst.getBBox())
    core_area = area(block, block.getCoreArea())
    if core_area <= macro_area or not cell_area:
        judge(False, f"utilization: core {core_area:.1f} um2, macros {macro_area:.1f} um2, "
              f"cells {cell_area:.1f} um2")
        return
    share = 100 * cell_area / (core_area - macro_area)
    say("utilization: standard cells with taps over the core less the macros")
    say(f"{'cells um2':>10} {'core um2':>10} {'macros um2':>11} {'utilization':>12}")
    say(f"{cell_area:>10.1f} {core_area:>10.1f} {macro_area:>11.1f} {share:>11.2f}%")
    say(f"{excluded} fill and decap cells are left out.")
    say()
    # the outline is sized for 56% at placement, so the final figure is only reported
    say(f"NOTE partition utilization {share:.2f}%, planned {PLANNED_UTILIZATION:g}% at placement")


def channels(block):
    dbu = block.getDbUnitsPerMicron()
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "flx_quadrant"),
                        key=lambda inst: inst.getName())
    if len(partitions) != 4 or not all(inst.isPlaced() for inst in partitions):
        judge(False, f"channels: {len(partitions)} placed flx_quadrant instances, four expected")
        return

    say("gaps between the partition outlines")
    say(f"{'partitions':<26} {'kind':<8} {'gap um':>8}")
    found = 0
    for index, first in enumerate(partitions):
        for second in partitions[index + 1:]:
            one, two = first.getBBox(), second.getBBox()
            across_x = min(one.xMax(), two.xMax()) - max(one.xMin(), two.xMin())
            across_y = min(one.yMax(), two.yMax()) - max(one.yMin(), two.yMin())
            pair = f"{first.getName()} {second.getName()}"
            if across_x > 0 and across_y > 0:
                judge(False, f"{pair} overlap")
            elif across_x > 0:
                # one above the other: the channel of a column
                gap = (max(one.yMin(), two.yMin()) - min(one.yMax(), two.yMax())) / dbu
                say(f"{pair:<26} {'channel':<8} {gap:>8.2f}")
                judge(gap <= CHANNEL_LIMIT + 1e-6, f"channel {pair}: {gap:.2f} um, limit {CHANNEL_LIMIT:g} um")
                found += 1
            elif across_y > 0:
                gap = (max(one.xMin(), two.xMin()) - min(one.xMax(), two.xMax())) / dbu
                say(f"{pair:<26} {'spine':<8} {gap:>8.2f}")
    if found != 2:
        judge(False, f"channels: {found} pairs of partitions stand in one column, two expected")
    say()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["flx_quadrant", "flx_top"])
    parser.add_argument("database")
    parser.add_argument("report")
    args = parser.parse_args()

    say(f"layout targets of {args.level}, database {args.database}")
    say()
    if not Path(args.database).is_file():
        judge(False, f"database {args.database} does not exist")
        finish(args.report)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != args.level:
        judge(False, f"{args.database} holds no block {args.level}")
        finish(args.report)

    threshold_share(block)
    if args.level == "flx_quadrant":
        utilization(block)
    else:
        channels(block)
    finish(args.report)


main()
