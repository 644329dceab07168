"""Budget view of a partition: its timing view with every port arc set to the partition's budget.

The top's stages from the clock tree on repair against these views at SS and FF in place of the partitions'
own timing views, so that the top meets each partition's port budgets wherever it is placed, whatever the
partition's own paths leave to spare. Each arc counts from the partition's clock pin, plus the mean clock
latency of its registers that its views record, which is the point that the partition's constraints budget
every port against:

- an output's clock-to-output arc is the latest time that the partition's own setup check lets the output
  leave (period - setup uncertainty - maximum output delay), plus a margin, in the view of the late side
  ("max"); and the earliest time that its own hold check lets it change (hold uncertainty - minimum output
  delay), less a margin, in the view of the early side ("min");
- an input's setup check asks the input to arrive by its maximum input delay less a margin, and its hold
  check not before its minimum input delay plus a margin, both after the top's own clock uncertainty, which
  the top adds to every check. The minimum is that of the registered inputs for every input: the project's
  flat timing holds the scan inputs to it as well.

The top derates every cell delay for on-chip variation, these arcs too, so the delay arcs are written divided
by the top's late and early cell derates. The checks are not derated. The output's transition tables, the
clock pin and the pins' capacitance stay as the partition's view gives them. A pin that has no arc in the
partition's view gets none here; an arc of a kind that the budget does not cover stops the run.

Usage: budget_view.py VIEW LATENCY PARTITION_SDC TOP_SDC SIDE OUT
"""
import re
import sys
from pathlib import Path

# Margins kept inside each budget, in ps
SETUP_MARGIN = 3.0
HOLD_MARGIN = 5.0

NUMBER = r"(-?\d+(?:\.\d+)?)"


def one(pattern, text, what, source):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise SystemExit(f"budget_view: {source}: expected one line for {what}, found {len(found)}")
    return float(found[0])


def partition_budgets(path):
    text = Path(path).read_text()
    return {
        "period": one(rf"^create_clock -name clk -period {NUMBER} \[get_ports clk\]$", text, "the clock", path),
        "setup_uncertainty": one(rf"^set_clock_uncertainty -setup {NUMBER} ", text, "setup uncertainty", path),
        "hold_uncertainty": one(rf"^set_clock_uncertainty -hold {NUMBER} ", text, "hold uncertainty", path),
        "input_max": one(rf"^set_input_delay \{{\*\}}\$outside -max {NUMBER} \$inputs$", text, "input_max", path),
        "input_min": one(rf"^set_input_delay \{{\*\}}\$outside -min {NUMBER} \$registered_inputs$", text,
                         "input_min", path),
        "output_max": one(rf"^set_output_delay \{{\*\}}\$outside -max {NUMBER} \[all_outputs\]$", text,
                          "output_max", path),
        "output_min": one(rf"^set_output_delay \{{\*\}}\$outside -min {NUMBER} \[all_outputs\]$", text,
                          "output_min", path),
    }


def top_settings(path):
    text = Path(path).read_text()
    return {
        "setup_uncertainty": one(rf"^set_clock_uncertainty -setup {NUMBER} ", text, "setup uncertainty", path),
        "hold_uncertainty": one(rf"^set_clock_uncertainty -hold {NUMBER} ", text, "hold uncertainty", path),
        "early": one(rf"^set_timing_derate -early {NUMBER} -cell_delay$", text, "the early cell derate", path),
        "late": one(rf"^set_timing_derate -late {NUMBER} -cell_delay$", text, "the late cell derate", path),
    }


def mean_latency(path):
    text = Path(path).read_text()
    return one(rf"^mean {NUMBER}$", text, "the mean latency", path)


def budget_values(budget, top, latency, side):
    """The arcs' values in ps: clock to output, input setup and input hold."""
    period = budget["period"]
    if side == "max":
        output = latency + period - budget["setup_uncertainty"] - budget["output_max"] + SETUP_MARGIN
        output /= top["late"]
    else:
        output = latency + budget["hold_uncertainty"] - budget["output_min"] - HOLD_MARGIN
        output /= top["early"]
    setup = period - top["setup_uncertainty"] - latency - budget["input_max"] + SETUP_MARGIN
    hold = latency + budget["input_min"] - top["hold_uncertainty"] + HOLD_MARGIN
    return output, setup, hold


def rewrite(view_text, values, library):
    """Set every port arc of the view to the budget; returns the text and the count of each kind."""
    output, setup, hold = values
    table_value = {"rising_edge": {"cell_rise": output, "cell_fall": output},
                   "setup_rising": {"rise_constraint": setup, "fall_constraint": setup},
                   "hold_rising": {"rise_constraint": hold, "fall_constraint": hold}}
    kept = {"min_clock_tree_path", "max_clock_tree_path"}
    counts = {kind: 0 for kind in table_value}
    lines = view_text.split("\n")
    out = []
    pin = None
    timing_type = None
    table = None
    replaced = set()
    libraries = 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if match := re.match(r"^library \((\S+)\) \{$", stripped):
            line = line.replace(f"({match[1]})", f"({library})")
            libraries += 1
        elif match := re.match(r'^pin\("([^"]+)"\) \{$', stripped):
            pin = match[1]
        elif stripped == "timing() {":
            if pin is None:
                raise SystemExit(f"budget_view: line {number}: a timing group outside a pin")
            timing_type = None
            replaced = set()
        elif match := re.match(r"^timing_type : (\w+);$", stripped):
            timing_type = match[1]
            if timing_type not in table_value and timing_type not in kept:
                raise SystemExit(f"budget_view: line {number}: pin {pin} has a {timing_type} arc, which the budget"
                                 " does not cover")
            if timing_type in counts:
                counts[timing_type] += 1
        elif match := re.match(r"^(\w+)\((\w+)\) \{$", stripped):
            table = match[1]
            if timing_type is None and table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                raise SystemExit(f"budget_view: line {number}: table {table} of pin {pin} before its timing_type")
        elif stripped.startswith("values(") and timing_type in table_value and table in table_value[timing_type]:
            if not stripped.endswith(");"):
                raise SystemExit(f"budget_view: line {number}: a table of pin {pin} on more than one line")
            entries = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", stripped[len("values("):])
            if not entries:
                raise SystemExit(f"budget_view: line {number}: no values in a table of pin {pin}")
            value = f"{table_value[timing_type][table]:.5f}"
            indent = line[:len(line) - len(line.lstrip())]
            line = f'{indent}values("{",".join([value] * len(entries))}");'
            replaced.add(table)
        elif stripped == "}" and timing_type in table_value and table is None:
            # the end of a timing group: each of its tables must have been set
            missing = set(table_value[timing_type]) - replaced
            if missing:
                raise SystemExit(f"budget_view: line {number}: the {timing_type} arc of pin {pin} has no"
                                 f" {', '.join(sorted(missing))}")
            timing_type = None
        elif stripped == "}":
            table = None
        out.append(line)
    if libraries != 1:
        raise SystemExit(f"budget_view: expected one library group, found {libraries}")
    if not counts["rising_edge"] or not counts["setup_rising"] or not counts["hold_rising"]:
        raise SystemExit(f"budget_view: the view lacks a kind of port arc: {counts}")
    return "\n".join(out), counts


def main():
    if len(sys.argv) != 7 or sys.argv[5] not in ("min", "max"):
        raise SystemExit(__doc__.strip().split("\n")[-1])
    view, latency_file, partition_sdc, top_sdc, side, out = sys.argv[1:]
    budget = partition_budgets(partition_sdc)
    top = top_settings(top_sdc)
    latency = mean_latency(latency_file)
    values = budget_values(budget, top, latency, side)
    text = Path(view).read_text()
    match = re.search(r"^library \((\S+)\) \{$", text, re.M)
    if not match:
        raise SystemExit(f"budget_view: {view}: no library group")
    library = f"{match[1]}_budget_{side}"
    body, counts = rewrite(text, values, library)
    # A view may open with a comment that names where it came from; the budget view names its own sources
    body = re.sub(r"\A/\*.*?\*/\n", "", body, flags=re.S)
    header = (f"/* Budget view {library}, generated by flow/budget_view.py from {Path(view).name},"
              f" {Path(latency_file).name} (mean {latency:.2f} ps), {Path(partition_sdc).name} and {Path(top_sdc).name}:"
              f" clock to output {values[0]:.2f} ps, input setup {values[1]:.2f} ps, input hold {values[2]:.2f} ps */\n")
    Path(out).write_text(header + body)
    print(f"budget_view: {out}: {counts['rising_edge']} output arcs at {values[0]:.2f} ps,"
          f" {counts['setup_rising']} setup checks at {values[1]:.2f} ps, {counts['hold_rising']} hold checks at"
          f" {values[2]:.2f} ps, mean latency {latency:.2f} ps")


if __name__ == "__main__":
    main()
