#!/usr/bin/env python3
"""Scan shift through the routed netlists"""

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys
import tempfile

PERIOD_PS = 5000
EXTRA_BITS = 48
BUFFER = re.compile(r"(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"(INVx|CKINVDC)")
SCAN_FLOP = re.compile(r"SDFH")


class Miss(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    """One module of a structural netlist: ports, instances and the pins on each net."""

    def __init__(self, name, text):
        self.name = name
        self.ranges = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}
        for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            for port in names.split(","):
                self.ranges[plain(port.strip())] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        body = re.sub(r"//[^\n]*", "", text)
        for statement in body.split(";"):
            statement = statement.strip()
            assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if assign:
                self.aliases.setdefault(plain(assign.group(2)), []).append(plain(assign.group(1)))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not instance or instance.group(1) in ("module", "input", "output", "inout", "wire"):
                continue
            master, name, connections = instance.group(1), plain(instance.group(2)), instance.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", connections, re.S):
                if expression.startswith("{"):
                    pins[pin] = [plain(part.strip()) for part in expression[1:-1].split(",")]
                elif expression:
                    pins[pin] = plain(expression)
            self.instances[name] = (master, pins)

    def connect(self, modules):
        """Fills the loads of every net, splitting a bus pin of a submodule into its bits."""
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if isinstance(net, list):
                    if master not in modules:
                        # A macro's bus never carries a chain, so its bits need no true index.
                        for bit_net in net:
                            self.loads.setdefault(bit_net, []).append((name, pin))
                        continue
                    _, msb, lsb = modules[master].ranges[pin]
                    step = -1 if msb >= lsb else 1
                    for offset, bit_net in enumerate(net):
                        self.loads.setdefault(bit_net, []).append((name, f"{pin}[{msb + step * offset}]"))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def bits(self, port):
        direction, msb, lsb = self.ranges[port]
        if msb is None:
            return [port]
        return [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        for name, body in re.findall(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
            modules[name] = Module(name, body)
    for module in modules.values():
        module.connect(modules)
    return modules


def output_pin(master, pins):
    for pin in ("Y", "QN", "Q"):
        if pin in pins:
            return pins[pin]
    raise Miss(f"no output pin on a {master}")


def trace(modules, module, start, chains):
    """Follows a chain from a net to a scan output port: (flops, inversions, port)."""
    flops = inversions = 0
    net = start
    seen = set()
    while True:
        if net in seen:
            raise Miss(f"{module.name}: the chain from {start} loops at {net}")
        seen.add(net)
        steps = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, flips = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if re.fullmatch(r"scan_out(\[\d+\])?", current):
                steps.append(("port", current, flips, None))
            for alias in module.aliases.get(current, []):
                frontier.append((alias, flips))
            for instance, pin in module.loads.get(current, []):
                master, pins = module.instances[instance]
                if master in modules:
                    if pin.startswith("scan_in["):
                        steps.append(("block", instance, flips, pin))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    steps.append(("flop", instance, flips, None))
                elif BUFFER.match(master) and pin == "A":
                    frontier.append((output_pin(master, pins), flips))
                elif INVERTER.match(master) and pin == "A":
                    frontier.append((output_pin(master, pins), flips + 1))
        if len(steps) != 1:
            where = "nothing" if not steps else ", ".join(step[1] for step in steps)
            raise Miss(f"{module.name}: the chain from {start} goes on to {where} after {flops} flops, at net {net}")
        kind, name, flips, pin = steps[0]
        inversions += flips
        if kind == "port":
            return flops, inversions, name
        if kind == "flop":
            master, pins = module.instances[name]
            flops += 1
            inversions += 1
            net = pins["QN"]
            continue
        # A chain through a tile goes on at the tile's matching output
        inner = modules[module.instances[name][0]]
        bit = pin[len("scan_in"):]
        inner_flops, inner_inversions, inner_port = chains[inner.name][f"scan_in{bit}"]
        flops += inner_flops
        inversions += inner_inversions
        port, inner_bit = re.match(r"(\w+)(\[\d+\])", inner_port).groups()
        outer = [net for net, loads in module.loads.items() if (name, f"{port}{inner_bit}") in loads]
        if len(outer) != 1:
            raise Miss(f"{module.name}: {name}/{inner_port} drives {len(outer)} nets")
        net = outer[0]


def find_chains(modules, name, chains):
    module = modules[name]
    if "scan_in" not in module.ranges:
        raise Miss(f"{name} has no scan_in port")
    chains[name] = {}
    for port in module.bits("scan_in"):
        flops, inversions, end = trace(modules, module, port, chains)
        if not flops:
            raise Miss(f"{name}: {port} reaches {end} through no flop")
        chains[name][port] = (flops, inversions, end)
        print(f"{name}: {port} -> {end}, {flops} flops, {'inverting' if inversions % 2 else 'not inverting'}")


def models(folder, text):
    """Run-time copies of the kit's cell models for each threshold flavour in use."""
    source = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(source) != 5:
        raise Miss(f"found {len(source)} of the kit's five cell model files")
    copies = list(source)
    for flavour in ("L", "SL", "SRAM"):
        if not re.search(rf"_ASAP7_75t_{flavour}\b", text):
            continue
        for path in source:
            with open(path) as model:
                body = re.sub(r"^primitive\b.*?^endprimitive\b", "", model.read(), flags=re.S | re.M)
            copy = os.path.join(folder, f"{flavour}_{os.path.basename(path)}")
            with open(copy, "w") as output:
                output.write(body.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} "))
            copies.append(copy)
    return copies


def bench(module, chains, seed):
    """A testbench that shifts a random pattern through every chain and checks it at the far end."""
    length = max(flops for flops, _, _ in chains.values()) + EXTRA_BITS
    rng = random.Random(seed)
    lines = ["`timescale 1ps / 1ps", "module scan_tb;"]
    inputs = [(port, msb, lsb) for port, (direction, msb, lsb) in module.ranges.items() if direction == "input"]
    outputs = [(port, msb, lsb) for port, (direction, msb, lsb) in module.ranges.items() if direction == "output"]
    for port, msb, lsb in inputs + outputs:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "logic" if (port, msb, lsb) in inputs else "wire"
        lines.append(f"  {kind} {width}{port};")
    lines.append(f"  {module.name} dut ({', '.join(f'.{port}({port})' for port, _, _ in inputs + outputs)});")
    lines.append(f"  localparam int CYCLES = {length};")
    for index, (port, (flops, inversions, end)) in enumerate(sorted(chains.items())):
        pattern = "".join(rng.choice("01") for _ in range(length))
        lines.append(f"  localparam logic [{length - 1}:0] PATTERN_{index} = {length}'b{pattern[::-1]};")
    lines += ["  int misses = 0, compared = 0;", "  initial begin"]
    for port, msb, lsb in inputs:
        value = "1'b1" if port == "scan_en" or port.endswith("rst_n") else "'0"
        lines.append(f"    {port} = {value};")
    lines += [f"    for (int cycle = 0; cycle < CYCLES; cycle++) begin"]
    for index, (port, _) in enumerate(sorted(chains.items())):
        lines.append(f"      {port} = PATTERN_{index}[cycle];")
    lines += ["      #(PERIOD / 2);"]
    for clock in ("clk", "cfg_clk"):
        if clock in module.ranges:
            lines.append(f"      {clock} = 1'b1;")
    lines += ["      #(PERIOD / 2);"]
    for clock in ("clk", "cfg_clk"):
        if clock in module.ranges:
            lines.append(f"      {clock} = 1'b0;")
    # After the rising edge of cycle c, the flop nearest the output holds the bit given in cycle c - flops + 1.
    for index, (port, (flops, inversions, end)) in enumerate(sorted(chains.items())):
        expected = f"PATTERN_{index}[cycle - {flops - 1}]" + (" ^ 1'b1" if inversions % 2 else "")
        lines += [f"      if (cycle >= {flops - 1}) begin",
                  "        compared++;",
                  f"        if ({end} !== ({expected})) begin",
                  "          misses++;",
                  f"          if (misses <= 10) $display(\"cycle %0d: {end} is %b, not %b\", cycle, {end}, {expected});",
                  "        end",
                  "      end"]
    lines += ["    end",
              "    $display(\"SCAN compared %0d bits, %0d wrong\", compared, misses);",
              "    if (misses) $fatal(1);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines).replace("PERIOD", str(PERIOD_PS))


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a routed netlist.")
    parser.add_argument("netlists", nargs="+", help="the level's final netlist first, then those of its blocks")
    parser.add_argument("--model", action="append", default=[], help="a model of a macro, such as an SRAM")
    parser.add_argument("--sim", required=True, help="simulator command, with {files} for the file list and {top} for the top")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    try:
        for path in options.netlists + options.model:
            if not os.path.isfile(path):
                raise Miss(f"{path} is missing")
        modules = read_modules(options.netlists)
        with open(options.netlists[0]) as netlist:
            top = re.search(r"^\s*module\s+(\S+)", netlist.read(), re.M)
        if not top:
            raise Miss(f"{options.netlists[0]} holds no module")
        top = top.group(1)

        # Find the chains, blocks first
        chains = {}
        for name in modules:
            if name != top and "scan_in" in modules[name].ranges:
                find_chains(modules, name, chains)
        find_chains(modules, top, chains)
        print(f"{top}: {len(chains[top])} chains, {min(c[0] for c in chains[top].values())} to "
              f"{max(c[0] for c in chains[top].values())} flops")

        # Shift the pattern
        with tempfile.TemporaryDirectory(prefix="scan_shift.") as folder:
            text = ""
            for path in options.netlists:
                with open(path) as netlist:
                    text += netlist.read()
            files = options.netlists + options.model + models(folder, text)
            with open(os.path.join(folder, "scan_tb.sv"), "w") as output:
                output.write(bench(modules[top], chains[top], options.seed))
            files.append(os.path.join(folder, "scan_tb.sv"))
            listing = os.path.join(folder, "files.f")
            with open(listing, "w") as output:
                output.write("\n".join(os.path.abspath(path) for path in files) + "\n")
            command = [word.replace("{files}", listing).replace("{top}", "scan_tb") for word in shlex.split(options.sim)]
            print(f"shifting {max(c[0] for c in chains[top].values()) + EXTRA_BITS} cycles at {PERIOD_PS} ps")
            run = subprocess.run(command, capture_output=True, text=True, timeout=3600)
        log = run.stdout + run.stderr
        for line in log.splitlines():
            if re.match(r"(cycle \d+|SCAN )", line):
                print(line)
        result = re.search(r"^SCAN compared (\d+) bits, (\d+) wrong", log, re.M)
        if not result:
            print(log[-3000:])
            raise Miss(f"the simulator gave no result (exit {run.returncode})")
        if run.returncode or int(result.group(2)):
            raise Miss(f"{result.group(2)} of {result.group(1)} bits wrong")
    except (Miss, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan shift: {error}")
        return 1
    print(f"PASS scan shift {top}: {len(chains[top])} chains, {result.group(1)} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
