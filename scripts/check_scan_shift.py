# Scan shift through every chain

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import threading
import time

NAME = "scan-shift"
CLOCK_PORTS = ("core_clk", "pcie_clk")
CHAIN_CLOCKS = {"core_clk": 15, "pcie_clk": 1}
PATTERN_BITS = 64
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("LVT", "SLVT")


class CheckError(Exception):
    pass


def say(message):
    print(f"{NAME}: {message}", flush=True)


# Liberty pins, directions, functions and flop groups
LIBERTY_LINE = re.compile(
    r'^\s*(?:(cell|pin)\s*\(\s*"?([\w$]+)"?\s*\)'
    r'|(direction)\s*:\s*"?(\w+)"?\s*;'
    r'|(function|next_state|clocked_on|clear|preset)\s*:\s*"([^"]*)"'
    r'|(clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*true'
    r'|(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)'
    r'|(statetable)\s*\()')
LIBERTY_WORDS = ("cell", "pin", "direction", "function", "next_state", "clocked_on", "clear", "preset",
                 "clock_gate_", "ff", "latch", "statetable")


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            if not line.lstrip().startswith(LIBERTY_WORDS):
                continue
            match = LIBERTY_LINE.match(line)
            if not match:
                continue
            if match.group(1) == "cell":
                cell = cells.setdefault(match.group(2), {"pins": {}, "kind": "logic", "state": None})
                pin = None
            elif cell is None:
                continue
            elif match.group(1) == "pin":
                pin = cell["pins"].setdefault(match.group(2), {"direction": None, "function": None})
            elif match.group(3) and pin is not None:
                pin["direction"] = match.group(4)
            elif match.group(5) == "function" and pin is not None:
                pin["function"] = match.group(6).strip()
            elif match.group(5) and cell["state"] is not None:
                cell["state"][match.group(5)] = match.group(6).strip()
            elif match.group(7) and pin is not None:
                pin[match.group(7)] = True
            elif match.group(8):
                cell["kind"] = "state"
                cell["state"] = {"group": match.group(8), "variables": (match.group(9), match.group(10))}
                pin = None
            elif match.group(11):
                cell["kind"] = "state"
                cell["state"] = {"group": "statetable"}
                pin = None


def classify(cells):
    """Mark buffers, inverters and clock gates by their Liberty functions."""
    for cell in cells.values():
        inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
        outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
        cell["inputs"], cell["outputs"] = inputs, outputs
        if cell["kind"] != "logic" or len(inputs) != 1 or len(outputs) != 1:
            continue
        function = cell["pins"][outputs[0]]["function"] or ""
        function = function.replace(" ", "").strip("()")
        if function == inputs[0]:
            cell["kind"] = "buffer"
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            cell["kind"] = "inverter"
    for cell in cells.values():
        if any(pin.get("clock_gate_out_pin") for pin in cell["pins"].values()):
            cell["kind"] = "clock_gate"


# Structural Verilog as written by OpenROAD
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


def tokens_of(text):
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(5):
            continue
        if match.group(1) is not None:
            yield ("id", match.group(1))
        elif match.group(2) is not None:
            yield ("id", match.group(2))
        elif match.group(3) is not None:
            yield ("const", match.group(3))
        elif match.group(4) is not None:
            yield ("num", match.group(4))
        else:
            yield ("sym", match.group(6))


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ("id", "endmodule"):
            if statement:
                raise CheckError(f"unterminated statement before endmodule: {' '.join(t[1] for t in statement[:8])}")
            yield [token]
            continue
        statement.append(token)
        if token == ("sym", ";"):
            yield statement
            statement = []
    if statement:
        raise CheckError(f"unterminated statement at the end: {' '.join(t[1] for t in statement[:8])}")


def parse_signal(words, position):
    """Read one net, port bit or constant; return (name, next position)."""
    kind, value = words[position]
    if kind == "const":
        return f"const:{value}", position + 1
    if kind != "id":
        raise CheckError(f"expected a net name, found '{value}'")
    if position + 3 < len(words) and words[position + 1] == ("sym", "[") and words[position + 3] == ("sym", "]"):
        return f"{value}[{words[position + 2][1]}]", position + 4
    return value, position + 1


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    instances = {}
    aliases = {}
    module = None
    for words in statements(tokens_of(text)):
        head = words[0][1]
        if head == "module":
            module = words[1][1]
            continue
        if head == "endmodule":
            module = None
            continue
        if module != top:
            continue
        if head in ("input", "output", "inout", "wire"):
            position = 1
            width = None
            if words[1] == ("sym", "["):
                width = (int(words[2][1]), int(words[4][1]))
                position = 6
            names = [value for kind, value in words[position:] if kind == "id"]
            if head != "wire":
                for name in names:
                    ports[name] = (head, width)
            continue
        if head == "assign":
            left, position = parse_signal(words, 1)
            if words[position] != ("sym", "="):
                raise CheckError(f"cannot read the assignment to {left}")
            right, position = parse_signal(words, position + 1)
            if words[position] != ("sym", ";"):
                raise CheckError(f"cannot read the assignment to {left}")
            aliases[left] = right
            continue
        if words[0][0] != "id" or len(words) < 4 or words[1][0] != "id" or words[2] != ("sym", "("):
            raise CheckError(f"unparsed statement: {' '.join(value for _, value in words[:8])}")
        master, name = head, words[1][1]
        pins = {}
        position = 3
        while words[position] != ("sym", ")"):
            if words[position] == ("sym", ","):
                position += 1
                continue
            if words[position] != ("sym", ".") or words[position + 1][0] != "id" or words[position + 2] != ("sym", "("):
                raise CheckError(f"unparsed connection in {name}")
            pin = words[position + 1][1]
            position += 3
            if words[position] == ("sym", ")"):
                pins[pin] = None
            elif words[position] == ("sym", "{"):
                depth = 1
                while depth:
                    position += 1
                    depth += {"{": 1, "}": -1}.get(words[position][1] if words[position][0] == "sym" else "", 0)
                pins[pin] = "bus"
                position += 1
            else:
                pins[pin], position = parse_signal(words, position)
            if words[position] != ("sym", ")"):
                raise CheckError(f"unparsed connection {pin} in {name}")
            position += 1
        if words[position + 1] != ("sym", ";"):
            raise CheckError(f"unparsed end of instance {name}")
        instances[name] = (master, pins)
    if not ports:
        raise CheckError(f"no module {top} in {path}")
    return ports, instances, aliases


def macro_directions(paths):
    """Port directions of the macro models (ANSI headers)."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module, header in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S):
            pins = {}
            for direction, name in re.findall(r"\b(input|output)\s+(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", header):
                pins[name] = {"direction": direction}
            macros[module] = {"pins": pins, "kind": "macro", "inputs": [], "outputs": [n for n, p in pins.items() if p["direction"] == "output"]}
    return macros


class Netlist:
    def __init__(self, ports, instances, aliases, cells):
        self.ports = ports
        self.instances = instances
        self.aliases = aliases
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if net and net != "bus" and pin in cell["outputs"]:
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                raise CheckError(f"assignment loop at {net}")
        return net

    def is_input_port(self, net):
        base = net.split("[")[0]
        return self.ports.get(base, ("",))[0] == "input"

    def back_through(self, net, clock=False):
        """Follow a net back through buffers and inverters (and clock gates
        when tracing a clock) to its source: ('port', name, inversions),
        ('cell', instance, inversions) or ('none', net, inversions)."""
        inversions = 0
        for _ in range(10000):
            net = self.resolve(net)
            if net.startswith("const:"):
                return "none", net, inversions
            if self.is_input_port(net):
                return "port", net, inversions
            if net not in self.driver:
                return "none", net, inversions
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            cell = self.cells[master]
            if cell["kind"] in ("buffer", "inverter"):
                inversions += cell["kind"] == "inverter"
                net = pins.get(cell["inputs"][0])
            elif clock and cell["kind"] == "clock_gate":
                clock_pin = [p for p, info in cell["pins"].items() if info.get("clock_gate_clock_pin")]
                net = pins.get(clock_pin[0]) if clock_pin else None
            else:
                return "cell", name, inversions
            if not net or net == "bus":
                return "none", name, inversions
        raise CheckError(f"buffer loop behind {net}")


def trace_chains(netlist, scan_flops):
    """Walk every chain back from its scan_out pin to its scan_in pin."""
    width = netlist.ports["scan_out"][1]
    count = width[0] - width[1] + 1 if width else 1
    chains = []
    errors = []
    for chain in range(count):
        order = []
        kind, source, inversions = netlist.back_through(f"scan_out[{chain}]")
        while kind == "cell" and source in scan_flops and len(order) <= len(scan_flops):
            order.append(source)
            inversions += 1
            kind, source, more = netlist.back_through(netlist.instances[source][1].get("SI") or "")
            inversions += more
        if kind != "port":
            master = netlist.instances[source][0] if kind == "cell" else "nothing"
            errors.append(f"chain {chain}: the path back from scan_out[{chain}] stops at {source} ({master})")
        elif source != f"scan_in[{chain}]":
            errors.append(f"chain {chain}: scan_out[{chain}] is reached from {source}, not scan_in[{chain}]")
        order.reverse()
        chains.append({"index": chain, "flops": order, "invert": inversions % 2, "source": source})
    return chains, errors


def liberty_files(platform):
    libraries = []
    for group in GROUPS:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no {group} {flavour} Liberty under {platform}")
            libraries.append(found[0])
    return libraries


def verilog_expression(function, names, cell_name):
    """Liberty's !, * and + as Verilog's ~, & and |."""
    if function in ("1", "0"):
        return f"1'b{function}"
    for word in re.findall(r"[A-Za-z_]\w*", function):
        if word not in names:
            raise CheckError(f"{cell_name}: unknown name {word} in '{function}'")
    if re.search(r"[^\w\s!*+^()]", function):
        raise CheckError(f"{cell_name}: cannot read the function '{function}'")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    """One Verilog module from a cell's Liberty functions."""
    pins = cell["pins"]
    inputs = [pin for pin in pins if pins[pin]["direction"] == "input"]
    outputs = [pin for pin in pins if pins[pin]["direction"] == "output"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    lines.append(f"  output {', '.join(outputs)};")
    names = set(inputs)
    state = cell["state"]
    if state:
        if state["group"] != "ff" or "clear" in state or "preset" in state or "clocked_on" not in state:
            raise CheckError(f"{name}: only flops without set or reset can be modelled")
        stored, inverse = state["variables"]
        clock = state["clocked_on"].replace(" ", "")
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!")
        if clock not in inputs:
            raise CheckError(f"{name}: cannot read the clock '{state['clocked_on']}'")
        lines.append(f"  reg {stored};")
        lines.append(f"  wire {inverse} = ~{stored};")
        lines.append(f"  always @({edge} {clock}) {stored} <= {verilog_expression(state['next_state'], names, name)};")
        names.update((stored, inverse))
    for pin in outputs:
        function = pins[pin]["function"]
        if not function:
            raise CheckError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, names, name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(path, masters, cells, empty, clock_gate):
    """Models of the masters in the netlist: standard cells from Liberty,
    clock gates from the project's model, and empty cells for taps and fill.
    Yosys and this script leave the clock gate out of a Liberty import,
    because the kit writes it as a state table."""
    with open(clock_gate) as handle:
        clock_gate_text = handle.read()
    template = re.search(r"^module ICGx1_ASAP7_75t_L\b.*?^endmodule\n", clock_gate_text, re.S | re.M)
    if template is None:
        raise CheckError(f"no ICGx1_ASAP7_75t_L in {clock_gate}")
    with open(path, "w") as handle:
        for master in sorted(masters):
            cell = cells.get(master)
            if master in empty:
                handle.write(f"module {master} ();\nendmodule\n")
            elif cell["kind"] == "clock_gate":
                handle.write(template.group(0).replace("ICGx1_ASAP7_75t_L", master, 1))
            elif cell["kind"] != "macro":
                handle.write(cell_model(master, cell))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default="build/platform/asap7_7m")
    parser.add_argument("--macros", default="macros")
    parser.add_argument("--testbench", default=os.path.join(os.path.dirname(__file__), "scan_shift_tb.sv"))
    parser.add_argument("--clock-gate", default=os.path.join(os.path.dirname(__file__), "clock_gate_model.v"))
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--top", default="kingklip_rxq")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    started = time.time()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    if not os.path.isfile(args.netlist):
        raise CheckError(f"no netlist {args.netlist}")
    if not os.path.isfile(args.testbench):
        raise CheckError(f"no testbench {args.testbench}")
    macro_models = sorted(glob.glob(os.path.join(args.macros, "*.v")))
    if not macro_models:
        raise CheckError(f"no macro models in {args.macros}")
    os.makedirs(args.out, exist_ok=True)

    # Read the cell views
    say("reading the Liberty files for pin directions and functions")
    cells = {}
    libraries = liberty_files(args.platform)
    for library in libraries:
        read_liberty(library, cells)
    classify(cells)
    cells.update(macro_directions(macro_models))

    # Read the netlist
    say(f"reading {args.netlist}")
    ports, instances, aliases = read_netlist(args.netlist, args.top)
    for port in ("scan_in", "scan_out", "scan_en") + CLOCK_PORTS:
        if port not in ports:
            raise CheckError(f"the netlist has no port {port}")
    masters = {}
    for name, (master, pins) in instances.items():
        masters.setdefault(master, []).append(name)
    say(f"{len(instances)} instances of {len(masters)} masters")

    # Sort out cells that have no logic
    unknown = []
    empty = []
    for master, names in masters.items():
        if master in cells:
            continue
        if all(not instances[name][1] for name in names):
            empty.append(master)
        elif master.startswith("ICG"):
            raise CheckError(f"clock gate {master} is not in the Liberty files")
        else:
            unknown.append(master)
    if unknown:
        raise CheckError(f"no view of {', '.join(sorted(unknown))}")
    netlist = Netlist(ports, instances, aliases, cells)

    # Find the scan flops and their clocks
    scan_flops = {name for name, (master, pins) in instances.items() if cells.get(master, {}).get("kind") == "state" and "SI" in pins}
    other_state = sorted(name for name, (master, pins) in instances.items() if cells.get(master, {}).get("kind") == "state" and name not in scan_flops)
    errors = []
    if other_state:
        errors.append(f"{len(other_state)} registers without scan, first {other_state[0]} ({instances[other_state[0]][0]})")
    clock_of = {}
    bad_clock = []
    bad_enable = []
    for name in sorted(scan_flops):
        kind, source, inversions = netlist.back_through(instances[name][1].get("CLK") or "", clock=True)
        if kind != "port" or source not in CLOCK_PORTS or inversions % 2:
            bad_clock.append(f"{name} from {source}")
        clock_of[name] = source
        kind, source, inversions = netlist.back_through(instances[name][1].get("SE") or "")
        if kind != "port" or source != "scan_en" or inversions % 2:
            bad_enable.append(f"{name} from {source}")
    if bad_clock:
        errors.append(f"{len(bad_clock)} scan flops are not clocked by a rising core_clk or pcie_clk, first {bad_clock[0]}")
    if bad_enable:
        errors.append(f"{len(bad_enable)} scan flops do not take SE from scan_en, first {bad_enable[0]}")
    say(f"{len(scan_flops)} scan flops: " + ", ".join(f"{sum(1 for c in clock_of.values() if c == clock)} on {clock}" for clock in CLOCK_PORTS))

    # Trace the chains from the netlist
    chains, trace_errors = trace_chains(netlist, scan_flops)
    errors += trace_errors
    on_chain = {}
    for chain in chains:
        clocks = sorted({clock_of.get(flop, "?") for flop in chain["flops"]})
        chain["clock"] = clocks[0] if len(clocks) == 1 else "mixed"
        if len(clocks) > 1:
            errors.append(f"chain {chain['index']}: flops on {' and '.join(clocks)} with no lockup")
        if not chain["flops"]:
            errors.append(f"chain {chain['index']}: no scan flop between scan_in and scan_out")
            chain["clock"] = "none"
        for flop in chain["flops"]:
            if flop in on_chain:
                errors.append(f"{flop} is on chains {on_chain[flop]} and {chain['index']}")
            on_chain[flop] = chain["index"]
        say(f"chain {chain['index']}: {len(chain['flops'])} flops on {chain['clock']}, "
            f"{'inverting' if chain['invert'] else 'not inverting'} from {chain['source']} to scan_out[{chain['index']}]")
    missing = sorted(scan_flops - set(on_chain))
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    counts = {clock: sum(1 for chain in chains if chain["clock"] == clock) for clock in CHAIN_CLOCKS}
    for clock, wanted in CHAIN_CLOCKS.items():
        if counts[clock] != wanted:
            errors.append(f"{counts[clock]} chains on {clock}, {wanted} wanted")

    # Write the chain table for the testbench
    table = os.path.join(args.out, "chains.txt")
    with open(table, "w") as handle:
        for chain in chains:
            domain = CLOCK_PORTS.index(chain["clock"]) if chain["clock"] in CLOCK_PORTS else 0
            handle.write(f"{chain['index']} {len(chain['flops'])} {chain['invert']} {domain}\n")

    # Write the cell models
    cells_v = os.path.join(args.out, "cells.v")
    write_models(cells_v, masters, cells, empty, args.clock_gate)
    say(f"wrote models of {len(masters)} masters from Liberty to {cells_v}")

    # Compile and run
    say(f"compiling the netlist with Icarus ({time.time() - started:.0f} s so far)")
    image = os.path.join(args.out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", args.testbench, args.netlist, cells_v] + macro_models
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.out, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"Icarus could not compile the netlist: {(result.stdout + result.stderr).strip()[-600:]}")
    say(f"shifting {PATTERN_BITS} bits through every chain")
    log_path = os.path.join(args.out, "simulation.log")
    process = subprocess.Popen(["vvp", "-n", image, f"+chains={table}", f"+bits={PATTERN_BITS}"],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(args.timeout, process.kill)
    timer.start()
    results = {}
    finished = False
    unread = None
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            match = re.match(r"^chain (\d+): (.*)$", line)
            if match:
                results[int(match.group(1))] = match.group(2)
                say(line)
            elif line == "scan_shift_tb: done":
                finished = True
            elif line.startswith("scan_shift_tb: "):
                say(line[len("scan_shift_tb: "):])
            elif line.strip() and not re.match(r"^\S+:\d+: \$finish called", line) and unread is None:
                unread = line.strip()
    process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    if timed_out:
        raise CheckError(f"the simulation ran past {args.timeout} s")
    if unread is not None:
        raise CheckError(f"unread simulation line: {unread}")
    if process.returncode != 0 or not finished:
        raise CheckError(f"the simulation did not finish (status {process.returncode}); see {log_path}")
    for chain in chains:
        outcome = results.get(chain["index"])
        if outcome is None:
            errors.append(f"chain {chain['index']}: no result from the simulation")
        elif not outcome.startswith("passed"):
            errors.append(f"chain {chain['index']}: {outcome}")

    # Judge
    elapsed = time.time() - started
    if errors:
        for error in errors:
            say(f"error: {error}")
        say(f"FAIL, {len(errors)} error(s) over {len(chains)} chains ({elapsed:.0f} s)")
        return 1
    total = sum(len(chain["flops"]) for chain in chains)
    say(f"PASS, {PATTERN_BITS} bits through each of {len(chains)} chains, {total} flops ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL, the check crashed: {type(error).__name__}: {error}")
        sys.exit(1)
