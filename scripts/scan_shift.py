#!/usr/bin/env python3
"""Scan shift check of a stitched or routed netlist."""

import argparse
import os
import random
import re
import resource
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

KIT_CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLDS = ["L", "SL"]
PATTERN_MARGIN = 100
STEP_LIMIT = 200000


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


# Cell library

def module_blocks(text):
    return re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", text, re.S)


def write_cell_library(platform, models, out):
    kit_dir = Path(platform) / "verilog" / "stdcell"
    model_files = sorted(Path(models).glob("*.v"))
    project_modules = set()
    for path in model_files:
        project_modules.update(match.group(1) for match in module_blocks(path.read_text()))

    parts = []
    for name in KIT_CELL_FILES:
        path = kit_dir / name
        if not path.is_file():
            fail(f"no cell models at {path}")
        text = path.read_text()

        # Drop the kit cells that the project models replace
        for module in project_modules:
            text = re.sub(rf"\bmodule\s+{module}\b.*?\bendmodule\b", "", text, flags=re.S)
        parts.append(text)

        # Copy the cells for the other thresholds, without a second set of primitives
        other = re.sub(r"`ifdef\s+_udp_def_\w+.*?\bendprimitive\b\s*`endif", "", text, flags=re.S)
        other = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", other, flags=re.S)
        for threshold in THRESHOLDS:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", other))

    # Copy the project's own cell models for the other thresholds too, since
    # repair may swap a clock gate to another threshold
    for path in model_files:
        text = path.read_text()
        if not re.search(r"\bmodule\s+\w+_ASAP7_75t_R\b", text):
            continue
        for threshold in THRESHOLDS:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))

    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(parts))
    return [str(path) for path in model_files]


def output_pins(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for match in module_blocks(text):
            names = set()
            for declaration in re.finditer(
                    r"\boutput\b(?:[^\S\n]+(?:wire|reg|logic))?[^\S\n]*(?:\[[^\]]*\])?[^\S\n]*"
                    r"(\w+(?:[^\S\n]*,[^\S\n]*\w+)*)", match.group(0)):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(token):
    if token.startswith("\\"):
        plain = token[1:]
        if re.fullmatch(r"[A-Za-z_][\w$]*", plain):
            return plain
        return token
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.instances = {}
        self.aliases = []

    def port_bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def parse_expression(module, tokens, position):
    """Return the bits of one connection, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        if base == "b" and len(digits) == int(width):
            return [f"1'b{digit.lower()}" for digit in digits], position + 1
        number = int(digits, {"h": 16, "d": 10, "o": 8}.get(base, 2))
        return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)], position + 1
    name = net_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == ":":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    return module.port_bits(name), position


def parse_netlist(path):
    """Read a structural netlist into modules of instances, pins and bit nets."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)(?<!\\)//.*$", "", text)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = net_name(tokens[position])
                    if width:
                        module.widths[name] = width
                    if token == "input":
                        module.inputs.update(module.port_bits(name))
                    elif token == "output":
                        module.outputs.update(module.port_bits(name))
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(module, tokens, position + 1)
            right, position = parse_expression(module, tokens, position + 1)
            if len(left) != len(right):
                fail(f"{path}: assign of {len(right)} bits to {len(left)}")
            module.aliases.extend(zip(left, right))
            position += 1
        elif module is not None and tokens[position + 2] == "(":
            cell = token
            instance = net_name(tokens[position + 1])
            pins = {}
            position += 3
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail(f"{path}: instance {instance} has a connection by order")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = parse_expression(module, tokens, position)
                position += 1
            module.instances[instance] = (cell, pins)
            position += 2
        else:
            fail(f"{path}: cannot read '{' '.join(tokens[position:position + 6])}'")
    return modules


class Connectivity:
    """Drivers of every net of one module, with assigns merged."""

    def __init__(self, module, outputs):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.root(left)] = self.root(right)
        self.drivers = {}
        for instance, (cell, pins) in module.instances.items():
            cell_outputs = outputs.get(cell)
            if cell_outputs is None:
                fail(f"{module.name}: no model of cell {cell} ({instance})")
            for pin, bits in pins.items():
                base = pin.split("[")[0]
                if base not in cell_outputs:
                    continue
                for index, bit in enumerate(reversed(bits)):
                    self.drivers[self.root(bit)] = (instance, cell, pin, index)
        for port in module.inputs:
            self.drivers[self.root(port)] = ("", "port", port, 0)

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def driver(self, net):
        return self.drivers.get(self.root(net))

    def pin_net(self, instance, pin, index=0):
        bits = self.module.instances[instance][1].get(pin, [])
        if index >= len(bits):
            return None
        return bits[len(bits) - 1 - index]


# Chain tracing

def is_buffer(cell):
    return re.match(r"(BUF|HB)\w*_ASAP7", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)\w*_ASAP7", cell) is not None


def clock_root(connectivity, net, cache):
    """Follow a clock pin back through buffers and clock gates to a port."""
    start = connectivity.root(net)
    if start in cache:
        return cache[start]
    seen = []
    root = None
    for _ in range(64):
        net = connectivity.root(net)
        if net in cache:
            root = cache[net]
            break
        seen.append(net)
        driver = connectivity.driver(net)
        if driver is None:
            root = f"undriven net {net}"
            break
        instance, cell, pin, _ = driver
        if cell == "port":
            root = pin
            break
        if is_buffer(cell) or is_inverter(cell):
            net = connectivity.pin_net(instance, "A")
        elif cell.startswith("ICG"):
            net = connectivity.pin_net(instance, "CLK")
        else:
            root = f"{cell} {instance}"
            break
        if net is None:
            root = f"open input of {instance}"
            break
    for visited in seen:
        cache[visited] = root
    return root


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.length = 0
        self.inverters = 0
        self.clocks = set()
        self.members = []
        self.error = None

    @property
    def parity(self):
        return (self.length + self.inverters) % 2


def trace_chain(connectivity, bit, blocks, clock_cache):
    """Walk one chain back from scan_out[bit] to scan_in[bit]."""
    chain = Chain(bit)
    net = f"scan_out[{bit}]"
    seen = set()
    for _ in range(STEP_LIMIT):
        net = connectivity.root(net)
        if net in seen:
            chain.error = f"loop at net {net}"
            return chain
        seen.add(net)
        driver = connectivity.driver(net)
        if driver is None:
            chain.error = f"net {net} has no driver"
            return chain
        instance, cell, pin, index = driver

        # Stop at the chain's own scan input
        if cell == "port":
            if pin != f"scan_in[{bit}]":
                chain.error = f"reaches port {pin}"
            return chain

        # Step back through a scan flop, a buffer, an inverter or a hardened block
        if cell.startswith("SDF") and pin == "QN":
            chain.length += 1
            chain.members.append((instance, None))
            chain.clocks.add(clock_root(connectivity, connectivity.pin_net(instance, "CLK"), clock_cache))
            net = connectivity.pin_net(instance, "SI")
        elif cell.startswith("DFFHQN") and pin == "QN":
            # A plain flop of the RTL's own that shifts in every mode
            chain.length += 1
            chain.members.append((instance, None))
            chain.clocks.add(clock_root(connectivity, connectivity.pin_net(instance, "CLK"), clock_cache))
            net = connectivity.pin_net(instance, "D")
        elif is_buffer(cell) and pin == "Y":
            net = connectivity.pin_net(instance, "A")
        elif is_inverter(cell) and pin == "Y":
            chain.inverters += 1
            net = connectivity.pin_net(instance, "A")
        elif cell in blocks and pin == "scan_out":
            inner = blocks[cell][index]
            if inner.error:
                chain.error = f"{instance}: inner chain {index} {inner.error}"
                return chain
            chain.length += inner.length
            chain.members.append((instance, index))
            chain.inverters += inner.inverters
            for clock in inner.clocks:
                chain.clocks.add(clock_root(connectivity, connectivity.pin_net(instance, clock), clock_cache))
            net = connectivity.pin_net(instance, "scan_in", index)
        else:
            chain.error = f"driven by {cell} {instance} pin {pin}"
            return chain
        if net is None:
            chain.error = f"open scan input at {instance}"
            return chain
    chain.error = f"no scan input within {STEP_LIMIT} steps"
    return chain


def trace_level(modules, top, outputs, blocks):
    module = modules.get(top)
    if module is None:
        fail(f"no module {top} in the netlist")
    connectivity = Connectivity(module, outputs)
    count = len(module.port_bits("scan_out"))
    if count != len(module.port_bits("scan_in")) or "scan_out" not in module.widths:
        fail(f"{top}: scan_in and scan_out are not buses of one width")
    clock_cache = {}
    chains = [trace_chain(connectivity, bit, blocks, clock_cache) for bit in range(count)]

    # Every flop and every inner chain of a block must sit on exactly one chain
    expected = set()
    for instance, (cell, _) in module.instances.items():
        if re.match(r"(SDF|DFF|ASYNC_DFF)", cell):
            expected.add((instance, None))
        elif cell in blocks:
            expected.update((instance, index) for index in range(len(blocks[cell])))
    seen = {}
    for chain in chains:
        for member in chain.members:
            seen[member] = seen.get(member, 0) + 1
    missing = sorted(expected - set(seen), key=str)
    repeated = sorted((member for member, times in seen.items() if times > 1), key=str)
    return chains, missing, repeated


# Simulation

def package_value(path, name):
    values = {}
    text = Path(path).read_text()
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([\w\s+*()-]+);", text):
        try:
            values[match.group(1)] = int(eval(match.group(2), {"__builtins__": {}}, dict(values)))
        except (NameError, SyntaxError, TypeError):
            continue
    if name not in values:
        fail(f"no value of {name} in {path}")
    return values[name]


def run_simulation(command, log_path, timeout):
    """Run the simulator, echo the bench's progress, and return its status and peak memory."""
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)

        # Kill the whole run at the time limit, even while it prints nothing
        expired = threading.Event()

        def stop():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        watchdog = threading.Timer(timeout, stop)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            progress = re.match(r"scan bench: cycle (\d+) ", line)
            if progress and int(progress.group(1)) % 200 == 0:
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
        watchdog.cancel()
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    return status, expired.is_set(), time.monotonic() - started, peak


def compare(chains, pattern, lines, count):
    """Check every chain's output against its delayed, possibly inverted input."""
    for chain in chains:
        chain.mismatches = 0
        chain.unknowns = 0
        chain.first_miss = None
        if chain.error or chain.length == 0:
            continue
        column = count - 1 - chain.bit
        for cycle in range(chain.length, len(lines)):
            seen = lines[cycle][column]
            expected = str(int(pattern[cycle - chain.length][column]) ^ chain.parity)
            if seen not in "01":
                chain.unknowns += 1
            elif seen != expected:
                chain.mismatches += 1
            else:
                continue
            if chain.first_miss is None:
                chain.first_miss = (cycle, seen, expected)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="write the cell models for every threshold")
    cells.add_argument("--platform", required=True)
    cells.add_argument("--models", required=True)
    cells.add_argument("--out", required=True)

    check = commands.add_parser("check", help="trace and shift every chain")
    check.add_argument("--level", choices=["slice", "engine"], required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--slice-netlist", help="the hardened slice, for the engine")
    check.add_argument("--package", default="rtl/common/tse_pkg.sv")
    check.add_argument("--platform", required=True)
    check.add_argument("--models", required=True)
    check.add_argument("--testbench", required=True)
    check.add_argument("--work", required=True)
    check.add_argument("--limit", type=int, default=500)
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    if args.command == "cells":
        write_cell_library(args.platform, args.models, args.out)
        print(f"scan shift: wrote {args.out}")
        return 0

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    command = os.environ.get("SCAN_SIM")
    if not command or "{files}" not in command or "{top}" not in command:
        fail("SCAN_SIM must give the simulator command with {files} and {top}")
    started = time.monotonic()

    # Gather the cell models
    netlists = [args.netlist] + ([args.slice_netlist] if args.level == "engine" else [])
    for path in netlists + [args.testbench, args.package]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    library = work / "cells.v"
    model_files = write_cell_library(args.platform, args.models, library)
    outputs = output_pins([library] + model_files)

    # Trace the chains, the slice first
    blocks = {}
    modules = {}
    if args.level == "engine":
        print(f"scan shift: reading {args.slice_netlist}", flush=True)
        slice_modules = parse_netlist(args.slice_netlist)
        if "tse_slice" not in slice_modules:
            fail(f"no module tse_slice in {args.slice_netlist}")
        inner = slice_modules["tse_slice"]
        outputs["tse_slice"] = {bit.split("[")[0] for bit in inner.outputs}
        blocks["tse_slice"], slice_missing, slice_repeated = trace_level(slice_modules, "tse_slice", outputs, {})
        modules.update(slice_modules)
    print(f"scan shift: reading {args.netlist}", flush=True)
    top = "tse_slice" if args.level == "slice" else "tse_engine"
    modules.update(parse_netlist(args.netlist))
    chains, missing, repeated = trace_level(modules, top, outputs, blocks)
    if args.level == "engine":
        missing += [(f"tse_slice/{name}", index) for name, index in slice_missing]
        repeated += [(f"tse_slice/{name}", index) for name, index in slice_repeated]
    count = len(chains)
    expected_count = package_value(args.package, "SLICE_CHAINS" if args.level == "slice" else "SCAN_CHAINS")
    if count != expected_count:
        fail(f"{count} chains in the netlist, {expected_count} in the package")
    traced = [chain for chain in chains if not chain.error]
    longest = max((chain.length for chain in traced), default=0)
    print(f"scan shift: traced {len(traced)} of {count} chains, {sum(c.length for c in traced)} flops, "
          f"longest {longest}", flush=True)

    # Write a pseudo-random pattern longer than every chain
    cycles = longest + PATTERN_MARGIN
    generator = random.Random(args.seed)
    pattern = ["".join(generator.choice("01") for _ in range(count)) for _ in range(cycles)]
    (work / "pattern.txt").write_text("\n".join(pattern) + "\n")
    result_path = work / "result.txt"
    if result_path.exists():
        result_path.unlink()
    files = [str(Path(path).resolve()) for path in netlists + [library] + model_files + [args.testbench]]
    plusargs = [f"+pattern={(work / 'pattern.txt').resolve()}", f"+result={result_path.resolve()}",
                f"+cycles={cycles}"]
    (work / "files.f").write_text("\n".join(files + plusargs) + "\n")

    # Shift every chain at once
    bench_top = f"scan_{args.level}_tb"
    print(f"scan shift: simulating {cycles} shift cycles", flush=True)
    status, timed_out, seconds, peak = run_simulation(
        command.format(files=shlex.quote(str((work / "files.f").resolve())), top=bench_top),
        work / "simulation.log", args.timeout)
    print(f"scan shift: simulation took {seconds:.1f} s, peak memory {peak:.2f} GB", flush=True)
    if timed_out:
        fail(f"simulation passed its time limit of {args.timeout:.0f} s (see {work / 'simulation.log'})")
    if status != 0:
        fail(f"simulator exit {status} (see {work / 'simulation.log'})")
    lines = result_path.read_text().split("\n") if result_path.exists() else []
    if len(lines) < cycles + 1 or lines[cycles] != "done":
        fail(f"the bench wrote {len(lines)} of {cycles + 1} lines to {result_path}")
    lines = lines[:cycles]
    if any(len(line) != count for line in lines):
        fail(f"a line of {result_path} is not {count} bits wide")

    # Report every chain, then the flops that no chain reaches
    compare(chains, pattern, lines, count)
    failures = 0
    for chain in chains:
        clock = ",".join(sorted(str(clock) for clock in chain.clocks)) or "-"
        problems = []
        if chain.error:
            problems.append(f"not traced: {chain.error}")
        elif chain.length == 0:
            problems.append("no flops")
        if chain.length > args.limit:
            problems.append(f"over {args.limit} flops")
        if len(chain.clocks) > 1 or any(c not in ("core_clk", "noc_clk") for c in chain.clocks):
            problems.append(f"clocks {clock}")
        if chain.mismatches or chain.unknowns:
            cycle, seen, expected = chain.first_miss
            problems.append(f"{chain.mismatches} wrong and {chain.unknowns} unknown bits, "
                            f"first at cycle {cycle} ({seen}, expected {expected})")
        verdict = "FAIL " + "; ".join(problems) if problems else "pass"
        failures += bool(problems)
        length = f"{chain.length:4d}" if not chain.error else "   ?"
        parity = chain.parity if not chain.error else "?"
        print(f"chain {chain.bit:3d}  {clock:8s}  {length} flops  parity {parity}  {verdict}")

    for members, problem in ((missing, "on no chain"), (repeated, "on more than one chain")):
        if members:
            shown = ", ".join(name if index is None else f"{name} chain {index}" for name, index in members[:5])
            print(f"scan shift: FAIL: {len(members)} flops or inner chains {problem}: {shown}")

    elapsed = time.monotonic() - started
    if failures or missing or repeated:
        print(f"scan shift {args.level}: FAIL, {failures} of {count} chains fail, {len(missing)} flops or "
              f"inner chains on no chain, {len(repeated)} on several ({elapsed:.0f} s)")
        return 1
    print(f"scan shift {args.level}: PASS, {count} chains, longest {longest} flops, "
          f"{cycles} cycles ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
