"""Netlist simulation helpers."""

import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_LIBS = FLOW_HOME / "platforms/asap7/lib/NLDM"
STAGES = ("6_final", "3_place")
PARTITIONS = {
    "u_filter": "tru_filter",
    "u_slice0": "tru_slice",
    "u_slice1": "tru_slice",
    "u_slice2": "tru_slice",
    "u_slice3": "tru_slice",
}
MACRO_MODEL = [ROOT / "tb/tru_inject_pkg.sv", ROOT / "tb/fakeregfile_128x64.sv"]
FLAVOURS = ("R", "L", "SL")


class Failure(Exception):
    pass


class CannotRun(Failure):
    """A case that cannot be built, so it must not count as its bad input caught."""


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def netlist_path(level, stage):
    if stage not in STAGES:
        raise Failure(f"unknown stage {stage}, expected one of {', '.join(STAGES)}")
    return need(ROOT / "build" / level / f"{stage}.v")


HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")


def patch_options(entries):
    """Pairs of design file and diff from --patch DESIGN_FILE=DIFF options."""
    pairs = []
    for entry in entries:
        design, _, diff = entry.partition("=")
        if not design or not diff:
            raise CannotRun(f"--patch {entry} is not DESIGN_FILE=DIFF")
        pairs.append((ROOT / design, ROOT / diff))
    return pairs


def patched_text(original, diff):
    """A design file with a unified diff applied. Every hunk must match exactly at its own lines,
    because a hunk that moved or changed would no longer plant the fault that its case names."""
    name = original.relative_to(ROOT).as_posix()
    if not original.is_file() or not diff.is_file():
        raise CannotRun(f"missing file {original if not original.is_file() else diff}")
    lines = original.read_text().splitlines()
    patch = diff.read_text().splitlines()

    # Check the file header
    headers = [index for index, line in enumerate(patch) if line.startswith("+++ ")]
    if len(headers) != 1 or headers[0] == 0 or not patch[headers[0] - 1].startswith("--- "):
        raise CannotRun(f"{diff.name} is not a unified diff of one file")
    target = patch[headers[0]].split()[1]
    if target.partition("/")[2] != name:
        raise CannotRun(f"{diff.name} patches {target}, not {name}")

    # Apply the hunks in order
    result = []
    position = 0
    index = headers[0] + 1
    count = 0
    while index < len(patch):
        match = HUNK.match(patch[index])
        if not match:
            raise CannotRun(f"{diff.name} line {index + 1}: expected a hunk header, found '{patch[index]}'")
        count += 1
        start = int(match.group(1))
        old_length = int(match.group(2) or 1)
        new_length = int(match.group(4) or 1)
        old, new = [], []
        index += 1
        while (len(old) < old_length or len(new) < new_length) and index < len(patch):
            line = patch[index]
            kind, body = (line[0], line[1:]) if line else (" ", "")
            if kind not in " -+":
                raise CannotRun(f"{diff.name} line {index + 1}: unexpected line in hunk {count}: '{line}'")
            if kind != "+":
                old.append(body)
            if kind != "-":
                new.append(body)
            index += 1
        if len(old) != old_length or len(new) != new_length:
            raise CannotRun(f"{diff.name}: hunk {count} is cut short")

        first = start - 1 if old_length else start
        if first < position:
            raise CannotRun(f"{diff.name}: hunk {count} overlaps the hunk before it")
        if lines[first:first + old_length] != old:
            found = lines[first:first + old_length]
            differ = next((k for k, line in enumerate(old) if k >= len(found) or found[k] != line), 0)
            seen = f"'{found[differ]}'" if differ < len(found) else "the end of the file"
            raise CannotRun(f"{diff.name} does not apply to {name}: hunk {count} expects "
                            f"'{old[differ]}' at line {first + differ + 1}, where the file holds {seen}")
        result += lines[position:first] + new
        position = first + old_length
    if not count:
        raise CannotRun(f"{diff.name} holds no hunk")
    return "\n".join(result + lines[position:]) + "\n"


def patch_design(files, patches, folder):
    """The design's files, with each patched one swapped for its patched copy in folder."""
    files = list(files)
    for original, diff in patches:
        if original not in files:
            raise CannotRun(f"--patch names {original.relative_to(ROOT)}, which is not a design file")
        copy = folder / "rtl" / original.name
        text = patched_text(original, diff)
        copy.parent.mkdir(parents=True, exist_ok=True)
        if not copy.is_file() or copy.read_text() != text:
            copy.write_text(text)
        files[files.index(original)] = copy
    return files


def run(tag, command, log, timeout, on_line=None, cwd=None, env=None):
    """Run a tool with a time limit, keep its log and pass each line of output to on_line."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    tool = Path(command[0]).name
    say(tag, f"running {tool}, log {log}")
    start = time.monotonic()
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=cwd, env=env, errors="replace")
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if on_line:
                    on_line(lines[-1])
            process.wait()
        finally:
            timer.cancel()
    elapsed = time.monotonic() - start
    if elapsed >= timeout:
        raise Failure(f"{tool} timed out after {timeout} s")
    if process.returncode != 0:
        for line in lines[-15:]:
            print("  " + line)
        raise Failure(f"{tool} exited with {process.returncode} after {elapsed:.0f} s")
    say(tag, f"{tool} finished in {elapsed:.0f} s")
    return lines, elapsed


def unexpected(lines, allowed, expected):
    """Lines that match neither the tool's known warnings nor the expected output."""
    patterns = [re.compile(p) for p in list(allowed) + list(expected)]
    return [line for line in lines if line.strip() and not any(p.search(line) for p in patterns)]


# Kit messages that do not change zero-delay function
ICARUS_ALLOWED = [
    r"sorry: ifnone with an edge-sensitive path is not supported",
    r"sorry: constant selects in always_\* processes are not fully supported",
]


def cell_models(build):
    """Write the kit's cell models once for every threshold flavour that the netlists use."""
    out = Path(build) / "asap7_cells.v"
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        raise Failure(f"expected five kit model files in {KIT_MODELS}, found {len(sources)}")
    empty = need(KIT_MODELS / "empty.v").read_text()
    stamp = "".join(f"{p.name} {p.stat().st_mtime_ns}\n" for p in sources) + \
        str(Path(__file__).stat().st_mtime_ns)
    if out.exists() and (Path(build) / "asap7_cells.stamp").exists() and \
            (Path(build) / "asap7_cells.stamp").read_text() == stamp:
        return out
    out.parent.mkdir(parents=True, exist_ok=True)
    texts = [trace_ports_only(delay_outputs(p) if "_SEQ_" in p.name else p.read_text()) for p in sources]
    texts.append(empty)
    with open(out, "w") as handle:
        handle.write("// Generated by scripts/netsim.py from the kit's RVT models, renamed for each flavour,\n"
                     "// with one time step on every flop and latch output\n")
        for flavour in FLAVOURS:
            for text in texts:
                handle.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
                handle.write("\n")
    (Path(build) / "asap7_cells.stamp").write_text(stamp)
    return out


# Output buffers of the kit's flops and latches, and how many its sequential model file holds
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);$", re.M)
SEQUENTIAL_OUTPUTS = 23


def delay_outputs(path):
    """Give every flop and latch of the kit one time step (10 ps) from clock to output."""
    # The kit's models have no delay, so a flop behind a longer branch of a clock tree takes its clock
    # some delta cycles late and can capture its neighbour's new value. The step keeps every output
    # change after the last clock arrival of the edge.
    text, count = SEQUENTIAL_OUTPUT.subn(r"\1buf #0.01 (\2, \3);", path.read_text())
    if count != SEQUENTIAL_OUTPUTS:
        raise Failure(f"{path.name}: found {count} flop and latch output buffers, expected {SEQUENTIAL_OUTPUTS}")
    return text


def trace_ports_only(text):
    """Keep the ports of each cell in Verilator traces and leave its internal nets out."""
    lines, inside, ports_done = [], False, False
    for line in text.splitlines():
        if re.match(r"\s*module\s", line):
            inside, ports_done = True, False
        elif inside and not ports_done and not re.match(r"\s*(input|output|inout)\b", line):
            lines.append("/*verilator tracing_off*/")
            ports_done = True
        if inside and re.match(r"\s*endmodule\b", line):
            lines.append("/*verilator tracing_on*/")
            inside = False
        lines.append(line)
    return "\n".join(lines) + "\n"


# Verilator models of the kit's sequential cells, which replace its table-based ones in two-state runs
SEQUENTIAL_TEMPLATES = {
    "flop": ("(QN, D, CLK)", "output reg QN;\n  input D, CLK;\n\n  always @({edge} CLK)\n    QN <= ~D;"),
    "flop_q": ("(Q, D, CLK)", "output reg Q;\n  input D, CLK;\n\n  always @({edge} CLK)\n    Q <= D;"),
    "scan": ("(QN, D, SE, SI, CLK)",
             "output reg QN;\n  input D, SE, SI, CLK;\n\n  always @({edge} CLK)\n    QN <= ~(SE ? SI : D);"),
    "latch": ("(Q, D, CLK)", "output reg Q;\n  input D, CLK;\n\n  always_latch\n    if ({level}CLK)\n      Q = D;"),
    "gate": ("(GCLK, ENA, SE, CLK)",
             "output GCLK;\n  input ENA, SE, CLK;\n/*verilator tracing_off*/\n  reg enable;\n/*verilator tracing_on*/\n\n"
             "  // open the enable latch while the clock is low\n"
             "  always_latch\n    if (!CLK)\n      enable = ENA | SE;\n\n  assign GCLK = CLK & enable;"),
    "set_reset": ("(QN, D, RESETN, SETN, CLK)",
                  "output reg QN;\n  input D, RESETN, SETN, CLK;\n\n"
                  "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!RESETN)\n      QN <= 1'b1;\n    else if (!SETN)\n      QN <= 1'b0;\n"
                  "    else\n      QN <= ~D;"),
}
SEQUENTIAL_CELLS = [
    ("DFFASRHQNx1", "set_reset", ""),
    ("DFFHQNx1", "flop", "posedge"), ("DFFHQNx2", "flop", "posedge"), ("DFFHQNx3", "flop", "posedge"),
    ("DFFHQx4", "flop_q", "posedge"),
    ("DFFLQNx1", "flop", "negedge"), ("DFFLQNx2", "flop", "negedge"), ("DFFLQNx3", "flop", "negedge"),
    ("DFFLQx4", "flop_q", "negedge"),
    ("DHLx1", "latch", ""), ("DHLx2", "latch", ""), ("DHLx3", "latch", ""),
    ("DLLx1", "latch", "!"), ("DLLx2", "latch", "!"), ("DLLx3", "latch", "!"),
    ("SDFHx1", "scan", "posedge"), ("SDFHx2", "scan", "posedge"), ("SDFHx3", "scan", "posedge"),
    ("SDFHx4", "scan", "posedge"),
    ("SDFLx1", "scan", "negedge"), ("SDFLx2", "scan", "negedge"), ("SDFLx3", "scan", "negedge"),
    ("SDFLx4", "scan", "negedge"),
] + [(f"ICG{size}", "gate", "") for size in ("x1", "x2", "x2p67DC", "x3", "x4DC", "x4", "x5", "x5p33DC",
                                             "x6p67DC", "x8DC")]


def sequential_models(flavour):
    text = []
    for cell, kind, option in SEQUENTIAL_CELLS:
        ports, body = SEQUENTIAL_TEMPLATES[kind]
        body = body.replace("{edge}", option).replace("{level}", option)
        text.append(f"module {cell}_ASAP7_75t_{flavour} {ports};\n  {body}\nendmodule\n")
    return "\n".join(text)


def two_state_models(build):
    """The kit's combinational models with behavioural sequential cells, for Verilator."""
    out = Path(build) / "asap7_cells_2state.v"
    sources = sorted(p for p in KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v") if "_SEQ_" not in p.name)
    if len(sources) != 4:
        raise Failure(f"expected four combinational kit model files in {KIT_MODELS}, found {len(sources)}")
    empty = need(KIT_MODELS / "empty.v").read_text()
    text = ["// Generated by scripts/netsim.py: the kit's RVT combinational models, renamed for each\n"
            "// flavour, and behavioural sequential cells\n"]
    for flavour in FLAVOURS:
        for source in sources:
            text.append(trace_ports_only(source.read_text()).replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            text.append("\n")
        text.append(empty.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        text.append("`timescale 1ns/10ps\n" + sequential_models(flavour))
    text = "".join(text)
    # Keep the file's date when nothing changed, so that the compiled simulation stays valid
    if not out.exists() or out.read_text() != text:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)
    return out


# Netlist reading

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, msb, lsb), lsb None for a scalar
        self.widths = {}         # vector name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits, MSB first]})
        self.assigns = []        # (left bits, right bits)

    def port(self, name):
        for entry in self.ports:
            if entry[0] == name:
                return entry
        return None

    def port_bits(self, name):
        entry = self.port(name)
        if entry is None:
            raise Failure(f"module {self.name} has no port {name}")
        _, _, msb, lsb = entry
        if lsb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_netlist(path):
    """Modules of a structural netlist, as OpenROAD and Yosys write them."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    modules = {}
    position = 0

    def expect(symbol):
        nonlocal position
        if tokens[position] != ("sym", symbol):
            raise Failure(f"{path}: expected '{symbol}' near token {position}, found {tokens[position][1]!r}")
        position += 1

    def number():
        nonlocal position
        kind, value = tokens[position]
        if kind != "num":
            raise Failure(f"{path}: expected a number near token {position}, found {value!r}")
        position += 1
        return int(value)

    def expression(module):
        """Bits of a connection expression, MSB first."""
        nonlocal position
        kind, value = tokens[position]
        if (kind, value) == ("sym", "{"):
            position += 1
            bits = []
            while True:
                bits += expression(module)
                if tokens[position] == ("sym", ","):
                    position += 1
                    continue
                expect("}")
                return bits
        if kind == "num":
            position += 1
            if "'" not in value:
                raise Failure(f"{path}: bare number {value} in a connection")
            size, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            if base != 2:
                digits = digits[0] + format(int(digits[1:], base), f"0{int(size)}b")
            return [f"1'b{bit}" for bit in digits[1:].replace("_", "").rjust(int(size), "0")[-int(size):]]
        if kind != "id":
            raise Failure(f"{path}: unexpected {value!r} in a connection")
        position += 1
        if tokens[position] == ("sym", "["):
            position += 1
            msb = number()
            if tokens[position] == ("sym", ":"):
                position += 1
                lsb = number()
                expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
            expect("]")
            return [f"{value}[{msb}]"]
        if value in module.widths:
            msb, lsb = module.widths[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        return [value]

    while position < len(tokens):
        kind, value = tokens[position]
        if (kind, value) != ("id", "module"):
            raise Failure(f"{path}: expected 'module', found {value!r}")
        position += 1
        module = Module(tokens[position][1])
        position += 1
        while tokens[position] != ("sym", ";"):
            position += 1
        position += 1
        while tokens[position] != ("id", "endmodule"):
            kind, value = tokens[position]
            if value in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if tokens[position] == ("sym", "["):
                    position += 1
                    msb = number()
                    expect(":")
                    lsb = number()
                    expect("]")
                while True:
                    name = tokens[position][1]
                    position += 1
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if value != "wire":
                        module.ports.append((name, value, msb if msb is not None else 0, lsb))
                    if tokens[position] == ("sym", ","):
                        position += 1
                        continue
                    expect(";")
                    break
            elif value == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise Failure(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            elif kind == "id":
                cell = value
                name = tokens[position + 1][1]
                position += 2
                if tokens[position] == ("sym", "#"):
                    raise Failure(f"{path}: parameter override on {cell} {name}")
                expect("(")
                pins = {}
                while tokens[position] != ("sym", ")"):
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position] == ("sym", ")") else expression(module)
                    expect(")")
                    if tokens[position] == ("sym", ","):
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((cell, name, pins))
            else:
                raise Failure(f"{path}: unexpected {value!r} in module {module.name}")
        position += 1
        modules[module.name] = module
    if not modules:
        raise Failure(f"{path}: no module found")
    return modules


def stub(module):
    """A module with the ports of a partition and nothing inside."""
    lines = [f"module {module.name} ("]
    lines.append(",\n".join(f"  {name}" for name, _, _, _ in module.ports))
    lines.append(");")
    for name, direction, msb, lsb in module.ports:
        width = "" if lsb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cell_types(modules):
    return {cell for module in modules.values() for cell, _, _ in module.instances}


def check_models(tag, modules, models_text, extra_modules=()):
    """Fail on a cell with no model, and give pinless physical cells an empty module."""
    known = set(re.findall(r"^\s*module\s+(\w+)", models_text, re.M)) | set(extra_modules) | set(modules)
    missing, physical = [], []
    for cell in sorted(cell_types(modules) - known):
        connected = any(pins for module in modules.values() for c, _, pins in module.instances if c == cell)
        (missing if connected else physical).append(cell)
    if missing:
        raise Failure(f"no model for cells {', '.join(missing)}")
    if physical:
        say(tag, f"physical cells without pins, modelled empty: {', '.join(physical)}")
    return "".join(f"module {cell};\nendmodule\n" for cell in physical)


def main_guard(tag, function):
    try:
        function()
    except CannotRun as error:
        say(tag, f"cannot run: {error}")
        sys.exit(2)
    except Failure as error:
        say(tag, f"FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        # Exit 2 on a crash, so that a run expected to fail on a bad input cannot pass by crashing
        say(tag, f"FAIL: {type(error).__name__}: {error}")
        import traceback
        traceback.print_exc()
        sys.exit(2)
