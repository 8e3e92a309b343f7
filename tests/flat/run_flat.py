#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SCRIPT = Path(__file__).with_name("flat_timing.tcl")


def missing_inputs(top, partition):
    needed = [top / "layout/final.v", partition / "layout/final.v"]
    for corner in CORNERS:
        needed += [top / f"parasitics/{corner}.spef", partition / f"parasitics/{corner}.spef"]
    return [str(path) for path in needed if not path.is_file()]


# The SDC files of each mode, as the level's own sign-off configuration names them: a flat run
# is timed with the constraints that each level was signed off with.
def mode_constraints(config):
    if not config.is_file():
        raise ValueError(f"no sign-off configuration {config}")
    modes = {}
    for mode in tomllib.loads(config.read_text()).get("mode", []):
        modes[mode["name"]] = mode["sdc"]
    absent = [mode for mode in MODES if mode not in modes]
    if absent:
        raise ValueError(f"{config} has no mode {', '.join(absent)}")
    missing = [file for mode in MODES for file in modes[mode] if not Path(file).is_file()]
    if missing:
        raise ValueError(f"{config} names missing SDC files {', '.join(missing)}")
    return modes


# a sign-off run writes build/signoff/NAME for signoff/NAME.toml
def default_config(folder):
    return Path("signoff") / f"{folder.absolute().name}.toml"


def read_result(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    return values


# a parasitics file that names a pin, instance or net missing from the netlist was written for
# another netlist, even where every net still ends up annotated
def spef_warnings(log):
    return sum(1 for line in log.read_text(errors="replace").splitlines()
               if re.match(r"Warning \d+: \S+\.spef line \d+", line))


def first_error(log):
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("Error"):
            return line
    return ""


def judge(values):
    reasons = []
    if values.get("finished") != "1":
        return ["did not finish"]
    if float(values["setup_wns_ps"]) < 0:
        reasons.append("setup slack")
    if float(values["hold_wns_ps"]) < 0:
        reasons.append("hold slack")
    if int(values["unannotated"]):
        reasons.append("nets without parasitics")
    if int(values["uncovered_crossings"]):
        reasons.append("crossings without an exception")
    if values["spef_warnings"]:
        reasons.append("parasitics that do not match the netlist")
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/flx_top")
    parser.add_argument("--partition", default="build/signoff/flx_quadrant")
    parser.add_argument("--out", default="build/flat/signoff")
    parser.add_argument("--top-config", help="sign-off configuration of the top "
                        "(default signoff/NAME.toml for the folder build/signoff/NAME)")
    parser.add_argument("--partition-config", help="sign-off configuration of the partition "
                        "(default as for the top)")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    top = Path(args.top)
    partition = Path(args.partition)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    platform = os.environ.get("PLATFORM_DIR") or (
        os.environ["FLOW_HOME"] + "/platforms/asap7" if "FLOW_HOME" in os.environ else "")

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    problems = {}
    top_config = Path(args.top_config) if args.top_config else default_config(top)
    partition_config = (Path(args.partition_config) if args.partition_config
                        else default_config(partition))
    constraints = {}
    for level, config in (("top", top_config), ("partition", partition_config)):
        try:
            constraints[level] = mode_constraints(config)
        except (ValueError, tomllib.TOMLDecodeError, KeyError) as error:
            problems[f"{level} constraints"] = str(error)
    absent = missing_inputs(top, partition)
    if absent:
        problems["inputs"] = "missing " + ", ".join(absent)
    if shutil.which("sta") is None:
        problems["tool"] = "sta is not on PATH"
    if not platform or not Path(platform).is_dir():
        problems["kit"] = "PLATFORM_DIR (or FLOW_HOME) does not name the ASAP7 platform"

    # at most jobs sessions at once, one thread each
    running = {}
    pending = [] if problems else list(sessions)
    outcome = {}
    while pending or running:
        while pending and len(running) < args.jobs:
            mode, corner = pending.pop(0)
            report_dir = out / f"{mode}_{corner}"
            shutil.rmtree(report_dir, ignore_errors=True)
            report_dir.mkdir(parents=True)
            env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=str(top),
                       FLAT_PARTITION=str(partition), FLAT_REPORTS=str(report_dir),
                       FLAT_TOP_SDC=" ".join(constraints["top"][mode]),
                       FLAT_PARTITION_SDC=" ".join(constraints["partition"][mode]),
                       FLAT_CLOCKS=args.clocks, KIT_DIR=os.environ.get("KIT_DIR", "build/kit"),
                       PLATFORM_DIR=platform)
            log = open(report_dir / "sta.log", "w")
            process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)],
                                       env=env, stdout=log, stderr=subprocess.STDOUT)
            running[(mode, corner)] = (process, log, time.time())
        time.sleep(2)
        for key, (process, log, started) in list(running.items()):
            if process.poll() is None and time.time() - started < args.timeout:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()
            outcome[key] = (process.returncode, time.time() - started)
            del running[key]

    rows = []
    results = {}
    verdict = not problems
    for mode, corner in sessions:
        result = out / f"{mode}_{corner}/result.txt"
        returncode, seconds = outcome.get((mode, corner), (None, 0))
        log = out / f"{mode}_{corner}/sta.log"
        values = read_result(result) if result.is_file() and returncode == 0 else {}
        if values:
            values["spef_warnings"] = spef_warnings(log)
            results[(mode, corner)] = values
        reasons = judge(values)
        verdict = verdict and not reasons
        if values:
            failing = f"{values['setup_failing']}/{values['hold_failing']}"
            rows.append((mode, corner, values["setup_wns_ps"], values["hold_wns_ps"], failing,
                         values["unannotated"], f"{seconds:.0f}", "; ".join(reasons) or "pass"))
        else:
            status = "not run" if returncode is None else f"exit {returncode}, no result"
            if returncode is not None and first_error(log):
                status += ": " + first_error(log)
            rows.append((mode, corner, "-", "-", "-", "-", f"{seconds:.0f}", status))

    header = ("mode", "corner", "setup_wns_ps", "hold_wns_ps", "failing_setup/hold",
              "unannotated", "seconds", "result")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = [f"flat timing, top {top}, partition {partition}, clocks {args.clocks}",
             f"configurations: top {top_config}, partition {partition_config}"]
    for mode in MODES:
        if len(constraints) == 2:
            lines.append(f"{mode} constraints: top {' '.join(constraints['top'][mode])}, "
                         f"partition {' '.join(constraints['partition'][mode])}")
        periods = {values.get("periods_ps") for (row_mode, _), values in results.items()
                   if row_mode == mode and values.get("periods_ps")}
        for text in sorted(periods):
            lines.append(f"{mode} clock periods (ps): {text}")
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
              for row in [header] + rows]
    lines += [f"{name}: {text}" for name, text in problems.items()]
    lines.append("FLAT TIMING " + ("PASS" if verdict else "FAIL"))
    summary = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(summary)
    print(summary, end="")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
