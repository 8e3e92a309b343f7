"""Static drop of both levels together, from the voltage files of the two sign-off runs.

    python3 tests/targets/ir_combined.py PARTITION_IR TOP_IR REPORT [--scale S]

PARTITION_IR and TOP_IR are the ir folders of the sign-off runs (build/signoff/NAME/ir), each with
NET.voltage.csv and NET.log for every supply net. With --scale, every drop is multiplied by S and
each level is also held to its own share: a grade whose SRAMs draw S times the power that sign-off
takes is bounded so, since drop is linear in the load currents and only the SRAMs' grow.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

# 3% of the supply that sign-off analyses at, as its own ir check, shared as 1% in the partition
# and 2% at the top
LIMIT_PCT = 3.0
PARTITION_SHARE_PCT = 1.0
TOP_SHARE_PCT = 2.0
PARTITIONS = [f"u_quadrant{index}" for index in range(4)]

lines = []
failures = []


class CannotRun(Exception):
    pass


def say(text=""):
    lines.append(text)
    print(text)


def judge(ok, text):
    say(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def supply_volts(folder, net):
    """The supply voltage that the solver held the sources at, from its report in the run's log."""
    log = folder / f"{net}.log"
    if not log.is_file():
        raise CannotRun(f"{log} does not exist, so the supply voltage of {net} is not known")
    found = {float(value) for value in
             re.findall(r"Supply voltage\s*:\s*([-+\d.eE]+)\s*V", log.read_text(errors="replace"))}
    if len(found) != 1:
        raise CannotRun(f"{log} gives {len(found)} different supply voltages, one expected")
    return found.pop()


def read_drops(folder, net, volts):
    """{instance: worst drop in mV} over every row of the net's voltage file."""
    path = folder / f"{net}.voltage.csv"
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    drops = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = {"Instance", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            raise CannotRun(f"{path} has no column {', '.join(sorted(missing))}")
        for row in reader:
            try:
                drop = abs(float(row["Voltage"]) - volts) * 1e3
            except ValueError:
                raise CannotRun(f"{path}: voltage {row['Voltage']!r} of {row['Instance']} is no number")
            name = row["Instance"].replace("\\", "")
            drops[name] = max(drop, drops.get(name, 0.0))
    if not drops:
        raise CannotRun(f"{path} holds no voltage")
    return drops


def nets_of(folder):
    if not folder.is_dir():
        raise CannotRun(f"{folder} does not exist; run the layout checks of sign-off first")
    nets = sorted(path.name[: -len(".voltage.csv")] for path in folder.glob("*.voltage.csv"))
    if not nets:
        raise CannotRun(f"{folder} holds no NET.voltage.csv")
    return nets


def combine(partition_folder, top_folder, scale):
    nets = nets_of(partition_folder)
    if nets_of(top_folder) != nets:
        raise CannotRun(f"the levels' supply nets differ: {' '.join(nets)} and {' '.join(nets_of(top_folder))}")
    # drops count from the power net's voltage, for the ground net too
    power = [net for net in nets if supply_volts(partition_folder, net) > 0]
    if len(power) != 1:
        raise CannotRun(f"{len(power)} power nets among {' '.join(nets)}, one expected")
    reference = {"partition": supply_volts(partition_folder, power[0]), "top": supply_volts(top_folder, power[0])}
    if abs(reference["partition"] - reference["top"]) > 1e-6:
        raise CannotRun(f"the levels were analysed at {reference['partition']} V and {reference['top']} V")
    supply = reference["top"]
    limit_mv = LIMIT_PCT * supply * 10

    say(f"static drop, partition ({partition_folder}) plus top ({top_folder})")
    say(f"supply {supply:g} V as analysed; the limit is {limit_mv:g} mV, {LIMIT_PCT:g}% of it")
    if scale != 1.0:
        say(f"every drop multiplied by {scale:g}, the bound at the grade's SRAM power")
    say()
    say(f"{'net':<5} {'partition':<12} {'own mV':>7} {'top mV':>7} {'sum mV':>7} {'sum %':>6}")
    worst = {}
    for net in nets:
        volts = {level: supply_volts(folder, net) for level, folder in
                 (("partition", partition_folder), ("top", top_folder))}
        own = {name: scale * drop for name, drop in read_drops(partition_folder, net, volts["partition"]).items()}
        top = {name: scale * drop for name, drop in read_drops(top_folder, net, volts["top"]).items()}
        own_worst = max(own.values())
        absent = [name for name in PARTITIONS if name not in top]
        if absent:
            raise CannotRun(f"{top_folder / (net + '.voltage.csv')} gives no voltage at {' '.join(absent)}")
        for name in PARTITIONS:
            total = own_worst + top[name]
            say(f"{net:<5} {name:<12} {own_worst:>7.2f} {top[name]:>7.2f} {total:>7.2f} "
                f"{100 * total / (supply * 1e3):>5.2f}%")
        worst[net] = (own_worst, max(top[name] for name in PARTITIONS))
    say()
    for net, (own_worst, top_worst) in worst.items():
        say(f"{net}: partition {own_worst:.2f} mV of its {PARTITION_SHARE_PCT * supply * 10:g} mV share, "
            f"top at the partition pins {top_worst:.2f} mV of its {TOP_SHARE_PCT * supply * 10:g} mV share")
    say()
    if scale != 1.0:
        for net, (own_worst, top_worst) in worst.items():
            judge(own_worst <= PARTITION_SHARE_PCT * supply * 10, f"static drop of {net}, partition: "
                  f"{own_worst:.2f} mV, limit {PARTITION_SHARE_PCT * supply * 10:g} mV")
            judge(top_worst <= TOP_SHARE_PCT * supply * 10, f"static drop of {net}, top at the partition pins: "
                  f"{top_worst:.2f} mV, limit {TOP_SHARE_PCT * supply * 10:g} mV")
    for net, (own_worst, top_worst) in worst.items():
        total = own_worst + top_worst
        judge(total <= limit_mv, f"static drop of {net}, both levels: {total:.2f} mV "
              f"({100 * total / (supply * 1e3):.2f}%), limit {limit_mv:g} mV")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition_ir", type=Path)
    parser.add_argument("top_ir", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("--scale", type=float, default=1.0)
    args = parser.parse_args()
    try:
        if args.scale < 1.0:
            raise CannotRun(f"a scale of {args.scale:g} would lower the drops that sign-off measured")
        combine(args.partition_ir, args.top_ir, args.scale)
    except CannotRun as error:
        judge(False, f"combined static drop cannot be measured: {error}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


main()
