#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SCRIPT = Path(__file__).with_name("flat_timing.tcl")


def missing_inputs(top, partition):
    needed = [top / "layout/final.v", partition / "layout/final.v"]
    for corner in CORNERS:
        needed += [top / f"parasitics/{corner}.spef", partition / f"parasitics/{corner}.spef"]
    return [str(path) for path in needed if not path.is_file()]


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
    verdict = not problems
    for mode, corner in sessions:
        result = out / f"{mode}_{corner}/result.txt"
        returncode, seconds = outcome.get((mode, corner), (None, 0))
        log = out / f"{mode}_{corner}/sta.log"
        values = read_result(result) if result.is_file() and returncode == 0 else {}
        if values:
            values["spef_warnings"] = spef_warnings(log)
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
    lines = [f"flat timing, top {top}, partition {partition}, clocks {args.clocks}"]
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
