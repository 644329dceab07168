"""Flat timing across the partitions."""

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("tru", "tru_slice", "tru_filter")
COPIES = {"u_slice0": "tru_slice", "u_slice1": "tru_slice", "u_slice2": "tru_slice", "u_slice3": "tru_slice",
          "u_filter": "tru_filter"}
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
# Physical cells have no Liberty, so OpenSTA links them as black boxes
PHYSICAL = re.compile(r"^Warning 198: .* module (TAPCELL|FILLER|DECAP)\w* not found\. Creating black box for \S+\.$")
NUMBER = r"(-?\d+\.\d+)"
COPY_LINE = re.compile(rf"^result copy (\S+) mean {NUMBER} period {NUMBER} ports (\d+) untimed (\d+)"
                       rf" setup_slack {NUMBER} hold_slack {NUMBER}$")
BUS_LINE = re.compile(rf"^result bus (\S+) (\S+) (input|output) (?:{NUMBER} {NUMBER}|(untimed|held))$")
lock = threading.Lock()


def say(text):
    with lock:
        print(text, flush=True)


class Check:
    def __init__(self):
        self.failed = []
        self.lines = []

    def expect(self, name, passed, detail):
        line = f"{'PASS' if passed else 'FAIL'} {name}: {detail}"
        say(line)
        self.lines.append(line)
        if not passed:
            self.failed.append(name)


class Table:
    """The figure, limit and verdict of every item of one mode and corner."""

    def __init__(self, check):
        self.check = check
        self.rows = []

    def expect(self, name, figure, bound, limit, detail, where="-"):
        passed = figure is not None and (figure <= limit if bound == "max" else figure >= limit)
        self.check.expect(name, passed, detail)
        if figure is None:
            shown, unit = "-", "ps"
        elif isinstance(figure, int):
            shown, unit = str(figure), "count"
        else:
            shown, unit = f"{figure:.1f}", "ps"
        sign = "<=" if bound == "max" else ">="
        self.rows.append((name, shown, f"{sign} {limit:g}", unit, "PASS" if passed else "FAIL", where))

    def write(self, path):
        header = ("item", "figure", "limit", "unit", "result", "worst at")
        rows = [header, *self.rows]
        widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
        lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        path.write_text("\n".join(lines) + "\n")


def budgets(level, mode):
    """Port budgets and uncertainty that a partition's own constraints assume, in ps, and the ports they hold."""
    path = ROOT / f"constraints/{level}.{mode}.sdc"
    text = path.read_text()
    found = {}
    patterns = {
        "setup_uncertainty": r"^set_clock_uncertainty -setup (\d+(?:\.\d+)?) ",
        "hold_uncertainty": r"^set_clock_uncertainty -hold (\d+(?:\.\d+)?) ",
        "input_max": r"^set_input_delay \{\*\}\$outside -max (-?\d+(?:\.\d+)?) \$inputs$",
        "input_min": r"^set_input_delay \{\*\}\$outside -min (-?\d+(?:\.\d+)?) \$registered_inputs$",
        "output_max": r"^set_output_delay \{\*\}\$outside -max (-?\d+(?:\.\d+)?) \[all_outputs\]$",
        "output_min": r"^set_output_delay \{\*\}\$outside -min (-?\d+(?:\.\d+)?) \[all_outputs\]$",
    }
    for name, pattern in patterns.items():
        matches = re.findall(pattern, text, re.M)
        if len(matches) != 1:
            raise RuntimeError(f"{path.name}: expected one line for {name}, found {len(matches)}")
        found[name] = float(matches[0])
    found["held"] = re.findall(r"^set_case_analysis [01] \[get_ports (\w+)\]$", text, re.M)
    return found


def inputs(stage, corner, overrides):
    """Netlist and parasitics of every level: extracted at the final stage (the kit has one set of RC rules for
    every corner), else the placement estimate."""
    files = {}
    for level in LEVELS:
        files[f"netlist,{level}"] = ROOT / f"build/{level}/{stage}.v"
        spef = f"{stage}.spef" if stage == "6_final" else f"{stage}_estimate.spef"
        files[f"spef,{level}"] = Path(overrides.get(level, ROOT / f"build/{level}/{spef}"))
    missing = [str(path) for path in files.values() if not path.is_file()]
    if missing:
        raise FileNotFoundError(f"missing {', '.join(missing)}")
    return files


def run_session(mode, corner, options, out):
    """One sta session; returns its parsed results or raises on anything it can't read."""
    label = f"{mode}/{corner}"
    out.mkdir(parents=True, exist_ok=True)
    files = inputs(options.stage, corner, options.spef)
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_STAGE=options.stage, FLAT_OUT=str(out),
               FLAT_FILES=" ".join(f"{key} {path}" for key, path in files.items()),
               FLAT_HELD_PORTS=" ".join(sorted({port for level in set(COPIES.values())
                                                for port in budgets(level, mode)["held"]})))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = [options.sta, "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/flat_timing.tcl")]
    say(f"[{label}] {' '.join(command)}")
    results = {"copies": {}, "buses": {}, "crossing": {"setup": [], "hold": []}}
    unparsed = []
    log = open(out / "session.log", "w")
    process = subprocess.Popen(command, env=env, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True)
    timed_out = threading.Event()
    timer = threading.Timer(options.timeout, lambda: (timed_out.set(), process.kill()))
    timer.start()
    try:
        for raw in process.stdout:
            log.write(raw)
            line = raw.rstrip("\n")
            if not line.strip() or PHYSICAL.match(line):
                continue
            if line.startswith("progress: "):
                say(f"[{label}] {line[10:]}")
            elif not parse_result(line, results):
                unparsed.append(line)
                say(f"[{label}] unparsed: {line}")
        status = process.wait()
    finally:
        timer.cancel()
        log.close()
    if timed_out.is_set():
        raise RuntimeError(f"{label}: sta stopped after the {options.timeout:g} s time-out")
    if status != 0:
        raise RuntimeError(f"{label}: sta exited with {status}, see {out / 'session.log'}")
    if unparsed:
        raise RuntimeError(f"{label}: {len(unparsed)} lines not understood, the first: {unparsed[0]}")
    if "done" not in results:
        raise RuntimeError(f"{label}: sta ended before its last step")
    missing = [name for name in COPIES if name not in results["copies"] or name not in results["buses"]]
    if missing or "setup" not in results or "hold" not in results:
        raise RuntimeError(f"{label}: no figures for {missing or 'slack'}")
    return results


def parse_result(line, results):
    if line == "result done":
        results["done"] = True
    elif match := re.match(r"^result slack (setup|hold) (-?\d+\.\d+) (-?\d+\.\d+)$", line):
        results[match[1]] = (float(match[2]), float(match[3]))
    elif match := re.match(r"^result (unannotated|unconstrained) (\d+)( .*)?$", line):
        results[match[1]] = (int(match[2]), (match[3] or "").strip())
    elif match := re.match(r"^result shift_enables (\d+)$", line):
        results["shift_enables"] = int(match[1])
    elif match := re.match(r"^result crossing (setup|hold) (-?\d+\.\d+) (\S+) (\S+)$", line):
        results["crossing"][match[1]].append((float(match[2]), match[3], match[4]))
    elif match := COPY_LINE.match(line):
        copy, mean, period, ports, untimed, setup_slack, hold_slack = match.groups()
        results["copies"][copy] = {"mean": float(mean), "period": float(period), "ports": int(ports),
                                   "untimed": int(untimed), "setup_slack": float(setup_slack),
                                   "hold_slack": float(hold_slack)}
    elif match := BUS_LINE.match(line):
        copy, bus, direction, first, second, state = match.groups()
        figures = (float(first), float(second)) if state is None else state
        results["buses"].setdefault(copy, {})[bus] = (direction, figures)
    else:
        return False
    return True


def judge(check, mode, corner, results, out):
    label = f"{mode}/{corner}"
    table = Table(check)
    count, names = results["unannotated"]
    table.expect(f"parasitics/{label}", count, "max", 0, f"{count} loaded drivers without parasitics"
                 + (f", such as {names}" if count else ""), names.split()[0] if count and names else "-")
    count, _ = results["unconstrained"]
    table.expect(f"constrained/{label}", count, "max", 0, f"{count} unconstrained endpoints or unclocked registers")
    for kind in ("setup", "hold"):
        wns, tns = results[kind]
        table.expect(f"{kind}/{label}", wns, "min", 0, f"WNS {wns:.1f} ps, TNS {tns:.1f} ps", f"{kind}.rpt")

    # Turn each bus into the delays that its copy's constraints would need, and keep the worst of each
    rows = ["copy bus direction max_delay_ps min_delay_ps"]
    for copy, level in COPIES.items():
        budget = budgets(level, mode)
        figures = results["copies"][copy]
        worst = {"input_max": None, "input_min": None, "output_max": None, "output_min": None}
        for bus, (direction, values) in sorted(results["buses"].get(copy, {}).items()):
            if isinstance(values, str):
                rows.append(f"{copy} {bus} {direction} {values} {values}")
                continue
            if direction == "input":
                needed = {"input_max": values[0], "input_min": values[1]}
            else:
                needed = {"output_max": figures["period"] - budget["setup_uncertainty"] - values[0],
                          "output_min": budget["hold_uncertainty"] - values[1]}
            rows.append(f"{copy} {bus} {direction} " + " ".join(f"{value:.1f}" for value in needed.values()))
            for name, value in needed.items():
                larger = name.endswith("max")
                if worst[name] is None or (value > worst[name][0] if larger else value < worst[name][0]):
                    worst[name] = (value, bus)
        for name, wording in (("input_max", "latest input"), ("input_min", "earliest input"),
                              ("output_max", "outputs leave at most"),
                              ("output_min", "outputs need a minimum output delay of at most")):
            bound = "max" if name.endswith("max") else "min"
            if worst[name] is None:
                table.expect(f"budget/{label}/{copy}/{name}", None, bound, budget[name], "no timed port")
                continue
            value, bus = worst[name]
            table.expect(f"budget/{label}/{copy}/{name}", value, bound, budget[name],
                         f"{wording} {value:.1f} ps ({bus}), the partition's constraints give {budget[name]:g}",
                         f"{copy}/{bus}")
        say(f"     {copy}: mean clock {figures['mean']:.1f} ps, boundary setup slack {figures['setup_slack']:.1f} ps,"
            f" hold slack {figures['hold_slack']:.1f} ps, {figures['ports']} ports, {figures['untimed']} untimed")
    (out / "boundary.txt").write_text("\n".join(rows) + "\n")
    table.write(out / "budget.txt")
    for kind in ("setup", "hold"):
        for slack, start, end in results["crossing"][kind]:
            say(f"     crossing {kind} {slack:8.1f} ps  {start} -> {end}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="6_final", help="netlists and parasitics of this stage (6_final, 3_place)")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="read this level's parasitics from FILE")
    parser.add_argument("--out", type=Path, help="reports, default build/flat/STAGE")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "2")))
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each session")
    parser.add_argument("--sta", default="sta")
    options = parser.parse_args()
    options.spef = dict(item.split("=", 1) for item in options.spef)
    out = options.out or ROOT / f"build/flat/{options.stage}"
    sessions = [(mode, corner) for mode in options.modes.split(",") for corner in options.corners.split(",")]
    say(f"flat timing of {options.stage}: {len(sessions)} sessions, {options.jobs} at a time, reports in {out}")
    for mode, corner in sessions:
        inputs(options.stage, corner, options.spef)

    start = time.time()
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = {session: pool.submit(run_session, *session, options, out / f"{session[0]}_{session[1]}")
                   for session in sessions}
    check = Check()
    for (mode, corner), future in futures.items():
        say(f"--- {mode} at {corner}")
        error = future.exception()
        if error is not None:
            check.expect(f"run/{mode}/{corner}", False, f"could not time: {error}")
            continue
        judge(check, mode, corner, future.result(), out / f"{mode}_{corner}")

    say(f"{len(sessions)} sessions in {time.time() - start:.0f} s")
    verdict = f"{len(check.failed)} flat timing checks failed" if check.failed else "flat timing passed"
    say(verdict)
    (out / "summary.txt").write_text("\n".join(check.lines + [verdict]) + "\n")
    sys.exit(1 if check.failed else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL flat timing could not run: {error!r}", flush=True)
    raise SystemExit(1)
