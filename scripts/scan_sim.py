#!/usr/bin/env python3
"""Scan shift simulation of the netlists."""

import argparse
import random
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netsim
from netsim import Failure, say

TAG = "scan-sim"
PERIOD_NS = 10.0
MARGIN = 100
# Every level has four chains, and the top's ports carry them in this order
TOP_CHAINS = [("top logic", None, 0)] * 4 + [("u_filter", "u_filter", 4)] * 4 + \
    [(f"u_slice{s}", f"u_slice{s}", 8 + 4 * s) for s in range(4) for _ in range(4)]
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOPS = re.compile(r"^SDF[HL]")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL)")


class Tracer:
    """Follows each chain through the netlist from scan_in to scan_out."""

    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.drives = {}
        self.cache = {}

    def index(self, module):
        if module.name in self.loads:
            return
        loads = {}
        for number, (cell, _, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((number, pin, position))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                loads.setdefault(source, []).append((None, target, 0))
        self.loads[module.name] = loads

    def chain(self, module_name, chain):
        """Flop count, inversion count and own flops of one chain of a module."""
        key = (module_name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        self.index(module)
        loads = self.loads[module.name]
        outputs = {bit: number for number, bit in enumerate(reversed(module.port_bits("scan_out")))}
        net = list(reversed(module.port_bits("scan_in")))[chain]
        length, inverted, own = 0, 0, []
        visited = set()
        while True:
            found = []
            frontier = [(net, 0)]
            seen = {net}
            while frontier:
                current, parity = frontier.pop()
                if current in outputs:
                    found.append(("out", outputs[current], parity))
                for number, pin, position in loads.get(current, []):
                    if number is None:
                        if pin not in seen:
                            seen.add(pin)
                            frontier.append((pin, parity))
                        continue
                    cell, name, pins = module.instances[number]
                    if pin == "A" and (BUFFERS.match(cell) or INVERTERS.match(cell)):
                        target = pins.get("Y", [None])[0]
                        if target and target not in seen:
                            seen.add(target)
                            frontier.append((target, parity ^ bool(INVERTERS.match(cell))))
                    elif pin == "SI" and SCAN_FLOPS.match(cell):
                        found.append(("flop", number, parity))
                    elif pin == "scan_in" and cell in self.modules:
                        width = len(pins[pin])
                        found.append(("block", (number, width - 1 - position), parity))
            if not found:
                raise Failure(f"{module.name} chain {chain} stops at net {net} after {length} flops")
            if len(found) > 1:
                raise Failure(f"{module.name} chain {chain} branches at net {net} after {length} flops")
            kind, where, parity = found[0]
            inverted += parity
            if kind == "out":
                if where != chain:
                    raise Failure(f"{module.name} chain {chain} leaves at scan_out[{where}]")
                break
            if kind == "flop":
                if where in visited:
                    raise Failure(f"{module.name} chain {chain} loops at {module.instances[where][1]}")
                visited.add(where)
                own.append(where)
                length += 1
                inverted += 1
                net = module.instances[where][2]["QN"][0]
            else:
                number, inner = where
                cell, name, pins = module.instances[number]
                inner_length, inner_inverted, _ = self.chain(cell, inner)
                length += inner_length
                inverted += inner_inverted
                net = pins["scan_out"][len(pins["scan_out"]) - 1 - inner]
        self.cache[key] = (length, inverted % 2, own)
        return self.cache[key]

    def flops(self, module_name):
        module = self.modules[module_name]
        scan = [n for n, (cell, _, _) in enumerate(module.instances) if SCAN_FLOPS.match(cell)]
        other = [name for cell, name, _ in module.instances if OTHER_SEQUENTIAL.match(cell)]
        return scan, other


def write_bench(path, module, chains, cycles, pattern_file):
    ports = []
    for name, direction, msb, lsb in module.ports:
        width = 1 if lsb is None else abs(msb - lsb) + 1
        if name == "clk":
            ports.append(".clk(clk)")
        elif name == "scan_en":
            ports.append(".scan_en(1'b1)")
        elif name == "scan_in":
            ports.append(".scan_in(scan_in)")
        elif name == "scan_out":
            ports.append(".scan_out(scan_out)")
        elif direction == "input":
            ports.append(f".{name}({{{width}{{1'bx}}}})")
    connections = ",\n    ".join(ports)
    Path(path).write_text(f"""// Scan shift bench (generated by scripts/scan_sim.py)
`timescale 1ns/1ps

module scan_bench;
  reg clk = 1'b0;
  reg [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {module.name} dut (
    {connections}
  );

  // drive after the falling edge, sample before the rising edge
  initial begin
    $readmemb("{pattern_file}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #({PERIOD_NS / 4});
      $display("S %0d %b", cycle, scan_out);
      #({PERIOD_NS / 4}) clk = 1'b1;
      #({PERIOD_NS / 2}) clk = 1'b0;
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
""")


def measure(samples, pattern, chain, chains):
    """Delay and inversion at which the chain's output repeats its input, or a reason why none fits."""
    bit = chains - 1 - chain
    out = [line[bit] for line in samples]
    sent = [int(line[bit]) for line in pattern]
    known = [k for k, value in enumerate(out) if value in "01"]
    if not known:
        return None, None, "output never known"
    delay = known[0]
    if len(out) - delay < MARGIN // 2:
        return None, None, f"output known only from cycle {delay}"
    inversion = int(out[delay]) ^ sent[0]
    for k in range(delay, len(out)):
        if out[k] not in "01":
            return delay, inversion, f"output unknown again at cycle {k}"
        if int(out[k]) != sent[k - delay] ^ inversion:
            return delay, inversion, f"output differs from the input {delay} cycles earlier at cycle {k}"
    return delay, inversion, None


def simulate(level, build, modules, top, sources, chains, expected, timeout):
    """Shift a random pattern through every chain and compare the output with the structure."""
    module = modules[top]
    width = len(module.port_bits("scan_in"))
    longest = max((length for length, _, _ in expected.values() if length is not None), default=0)
    if any(length is None for length, _, _ in expected.values()):
        longest = max(longest, expected_total(modules, top))
    cycles = longest + MARGIN
    generator = random.Random(f"scan {level}")
    pattern = ["".join(str(generator.getrandbits(1)) for _ in range(width)) for _ in range(cycles)]
    build.mkdir(parents=True, exist_ok=True)
    (build / "pattern.txt").write_text("\n".join(pattern) + "\n")
    write_bench(build / "scan_bench.v", module, width, cycles, "pattern.txt")

    netsim.run(TAG, ["iverilog", "-g2012", "-o", str(build / "scan.vvp"), "-s", "scan_bench",
                     str(build / "scan_bench.v")] + [str(s) for s in sources],
               build / "iverilog.log", timeout)
    lines = (build / "iverilog.log").read_text().splitlines()
    stray = netsim.unexpected(lines, netsim.ICARUS_ALLOWED, [])
    if stray:
        raise Failure(f"iverilog gave {len(stray)} unexpected lines, first: {stray[0]}")

    samples = []

    def progress(line):
        match = re.fullmatch(r"S (\d+) ([01xz]+)", line)
        if match:
            samples.append(match.group(2))
            if len(samples) % 500 == 0:
                say(TAG, f"{level}: shifted {len(samples)} of {cycles} cycles")

    lines, _ = netsim.run(TAG, ["vvp", "-n", "scan.vvp"], build / "vvp.log", timeout, on_line=progress, cwd=build)
    stray = netsim.unexpected(lines, [], [r"^S \d+ [01xz]+$", r"^SCAN DONE$", r"\$finish called at",
                                          r"VCD info", r"^WARNING: .*readmem"])
    if stray:
        raise Failure(f"vvp gave {len(stray)} unexpected lines, first: {stray[0]}")
    if "SCAN DONE" not in lines or len(samples) != cycles or any(len(s) != width for s in samples):
        raise Failure(f"{level}: the bench stopped after {len(samples)} of {cycles} cycles")
    results = {}
    for chain in chains:
        results[chain] = measure(samples, pattern, chain, width)
    return results, cycles


def expected_total(modules, top):
    total = 0
    for cell, _, _ in modules[top].instances:
        if SCAN_FLOPS.match(cell):
            total += 1
        elif cell in modules:
            total += expected_total(modules, cell)
    return total


def run_level(level, stage, timeout, netlist=None, top=None):
    build = netsim.ROOT / "build" / "sim" / "scan" / (level if netlist is None else "case")
    models = netsim.cell_models(netsim.ROOT / "build" / "sim")
    sources = [models]
    stubs = ""
    if netlist is not None:
        modules = netsim.read_netlist(netsim.need(netlist))
        sources.append(Path(netlist))
        partitions = []
    elif level in ("tru_slice", "tru_filter"):
        top = level
        path = netsim.netlist_path(level, stage)
        modules = netsim.read_netlist(path)
        sources.append(path)
        partitions = []
    else:
        top = "tru"
        path = netsim.netlist_path("tru", stage)
        modules = netsim.read_netlist(path)
        sources.append(path)
        partitions = sorted(set(netsim.PARTITIONS.values()))
        for partition in partitions:
            part_path = netsim.netlist_path(partition, stage)
            part_modules = netsim.read_netlist(part_path)
            if level == "flat":
                modules.update(part_modules)
                sources.append(part_path)
            else:
                stubs += netsim.stub(part_modules[partition])
    if top not in modules:
        raise Failure(f"{level}: no module {top} in the netlist")
    extra = netsim.check_models(TAG, modules, models.read_text(),
                                ["fakeregfile_128x64"] + (partitions if level == "tru" else []))
    if any(cell == "fakeregfile_128x64" for m in modules.values() for cell, _, _ in m.instances):
        sources = netsim.MACRO_MODEL + sources
    build.mkdir(parents=True, exist_ok=True)
    if stubs or extra:
        (build / "stubs.v").write_text("// Partition stubs and empty cells (generated by scripts/scan_sim.py)\n" +
                                       stubs + extra)
        sources.append(build / "stubs.v")

    # Trace the chains in the netlist
    tracer = Tracer(modules)
    chain_count = len(modules[top].port_bits("scan_in"))
    checked = range(4) if level == "tru" else range(chain_count)
    expected, faults = {}, []
    for chain in checked:
        try:
            expected[chain] = tracer.chain(top, chain)
        except Failure as error:
            expected[chain] = (None, None, [])
            faults.append(str(error))
    names = [top] + ([] if level == "tru" else partitions)
    flop_total, on_chains = 0, 0
    for name in names:
        scan, other = tracer.flops(name)
        copies = 1 if name == top else sum(1 for cell, _, _ in modules[top].instances if cell == name)
        flop_total += copies * len(scan)
        chained = set()
        for chain in range(len(modules[name].port_bits("scan_in"))):
            if (name, chain) in tracer.cache:
                chained.update(tracer.cache[(name, chain)][2])
        on_chains += copies * len(chained)
        if other:
            faults.append(f"{name} has {len(other)} flops without scan, first {other[0]}")
        if len(chained) != len(scan):
            faults.append(f"{name}: {len(scan) - len(chained)} of {len(scan)} scan flops are on no chain")
    say(TAG, f"{level}: {flop_total} scan flops in the netlist, {on_chains} on traced chains")

    # Shift through every chain
    results, cycles = simulate(level, build, modules, top, sources, checked, expected, timeout)
    rows = []
    for chain in checked:
        length, inversion, _ = expected[chain]
        delay, measured_inversion, problem = results[chain]
        if problem is None and length is not None and (delay != length or measured_inversion != inversion):
            problem = f"measured {delay} flops, inversion {measured_inversion}; netlist has {length}, inversion {inversion}"
        if problem is None and length is None:
            problem = "chain not traced in the netlist"
        if level == "flat" or netlist is None and level == "tru":
            owner = TOP_CHAINS[chain][0]
        else:
            owner = top
        rows.append((chain, owner, length, delay, measured_inversion, problem))
        if problem:
            faults.append(f"chain {chain}: {problem}")
    table = [f"{level}: {cycles} shift cycles at {PERIOD_NS:.0f} ns",
             f"  {'chain':>5}  {'level':<10} {'netlist flops':>13} {'measured':>9} {'inverted':>8}  result"]
    for chain, owner, length, delay, inversion, problem in rows:
        table.append(f"  {chain:>5}  {owner:<10} {'-' if length is None else length:>13} "
                     f"{'-' if delay is None else delay:>9} {'-' if inversion is None else inversion:>8}  "
                     f"{'pass' if problem is None else 'FAIL'}")
    measured = sum(delay for _, _, _, delay, _, problem in rows if delay is not None and problem is None)
    table.append(f"{level}: chains measure {measured} flops against {flop_total} in the netlist")
    if level != "tru" and measured != flop_total:
        faults.append(f"measured chains hold {measured} flops, the netlist {flop_total}")
    if level == "tru" and measured != len(tracer.flops("tru")[0]):
        faults.append(f"measured top chains hold {measured} flops, the top logic {len(tracer.flops('tru')[0])}")
    return faults, table


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlists")
    parser.add_argument("--stage", default="6_final", choices=netsim.STAGES)
    parser.add_argument("--levels", default="flat,tru_filter,tru,tru_slice")
    parser.add_argument("--netlist", help="a netlist file to check instead of the build's levels")
    parser.add_argument("--top", help="top module of --netlist")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--jobs", type=int, default=1, help="levels simulated at once")
    args = parser.parse_args()
    failed = []
    if args.netlist:
        if not args.top:
            raise Failure("--netlist needs --top")
        levels = ["case"]
    else:
        levels = args.levels.split(",")
        for level in levels:
            if level not in ("tru_slice", "tru_filter", "tru", "flat"):
                raise Failure(f"unknown level {level}")
    def one(level):
        say(TAG, f"{level}: stage {args.stage if not args.netlist else args.netlist}")
        try:
            return run_level(level, args.stage, args.timeout, args.netlist, args.top)
        except Failure as error:
            return [str(error)], []

    # Run the levels side by side, then print their tables in order
    with ThreadPoolExecutor(max(1, args.jobs)) as pool:
        outcomes = list(pool.map(one, levels))
    for level, (faults, table) in zip(levels, outcomes):
        for line in table:
            print(line if line.startswith(" ") else f"{TAG}: {line}")
        for fault in faults:
            say(TAG, f"{level}: {fault}")
        say(TAG, f"{level}: {'pass' if not faults else 'FAIL'}")
        if faults:
            failed.append(level)
    if failed:
        raise Failure(f"failed levels: {', '.join(failed)}")
    say(TAG, "PASS")


if __name__ == "__main__":
    netsim.main_guard(TAG, main)
