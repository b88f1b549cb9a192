# Floorplan and scan check

import argparse
import os
import re
import sys

import odb

# The specification's targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.06
ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.02
MINIMUM_HALO = 2.0
MINIMUM_BAND = 14.0
# A stacked macro stands on its base, at most this far above it (um)
MAXIMUM_STACK_GAP = 1.0
CORE_CHAINS = 15
PCIE_CHAINS = 1
CHAIN_BALANCE = 0.05
TOP_LAYER = 7
ASYNC_PORTS = {"core_rst_n", "pcie_rst_n"}

# Macro row west to east, with the side that each macro's pins face
MACRO_ROW = [
    ("doorbell", "fakeregfile_32x46", "west"),
    ("ring_pointers", "fakeram_256x64", "east"),
    ("tag0", "fakeram_256x128", "east"),
    ("tag1", "fakeram_256x128", "west"),
    ("function_pool", "fakeram7_256x32", "west"),
    ("descriptor0", "fakeram_256x128", "east"),
    ("descriptor1", "fakeram_256x128", "west"),
    ("descriptor2", "fakeram_256x128", "east"),
    ("descriptor3", "fakeram_256x128", "west"),
    ("completion", "fakeram_256x128", "west"),
]
MACRO_STACKED = [("ring_config", "fakeram_256x64", "east", "ring_pointers")]

# Edge and layer of each interface's ports
PIN_SIDES = [
    (r"^(meta_|rsp_|core_clk$|core_rst_n$)", "south", "M5"),
    (r"^host_", "north", "M5"),
    (r"^(db_|pcie_clk$|pcie_rst_n$)", "west", "M4"),
    (r"^scan_", "east", "M4"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL: {message}", flush=True)


def note(message):
    print(f"check_floorplan: {message}", flush=True)


def tcl_words(text):
    """Split Tcl source into commands of words, keeping braced words whole."""
    commands, words, word, depth = [], [], "", 0
    index = 0
    while index < len(text):
        char = text[index]
        if depth == 0 and not word and not words and char == "#":
            index = text.find("\n", index)
            index = len(text) if index < 0 else index
            continue
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
        elif depth == 0 and char in " \t":
            if word:
                words.append(word)
                word = ""
        elif depth == 0 and char in "\n;":
            if word:
                words.append(word)
                word = ""
            if words:
                commands.append(words)
                words = []
        else:
            word += char
        index += 1
    if word:
        words.append(word)
    if words:
        commands.append(words)
    return commands


def tcl_list(text):
    return tcl_words(text.replace("\n", " "))[0] if text.strip() else []


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for command in tcl_words(handle.read()):
            if command[0] == "set" and len(command) == 3:
                settings[command[1]] = command[2]
    return settings


def microns(value, dbu):
    return value / dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/8_placed.odb")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args([word for word in sys.argv[1:] if word != "--"])

    # Hold the flow's settings to the targets
    settings = read_settings(args.settings)
    for name in ("target_utilization", "aspect_ratio", "macro_halo", "band_min_height", "core_chains", "pcie_chains", "chain_balance", "macro_row"):
        if name not in settings:
            fail(f"flow settings have no {name}")
    if failures:
        return 1
    if float(settings["target_utilization"]) != UTILIZATION:
        fail(f"flow target utilization {settings['target_utilization']}, specification {UTILIZATION}")
    if float(settings["aspect_ratio"]) != ASPECT_RATIO:
        fail(f"flow aspect ratio {settings['aspect_ratio']}, specification {ASPECT_RATIO}")
    if float(settings["macro_halo"]) < MINIMUM_HALO:
        fail(f"flow macro halo {settings['macro_halo']} um, under {MINIMUM_HALO}")
    if float(settings["band_min_height"]) < MINIMUM_BAND:
        fail(f"flow band height {settings['band_min_height']} um, under {MINIMUM_BAND}")
    if (int(settings["core_chains"]), int(settings["pcie_chains"])) != (CORE_CHAINS, PCIE_CHAINS):
        fail("flow chain counts differ from 15 on core_clk and 1 on pcie_clk")
    row = [tcl_list(entry) for entry in tcl_list(settings["macro_row"])]
    flow_macros = [(entry[1], entry[2], entry[4]) for entry in row if entry[0] == "macro"]
    if flow_macros != MACRO_ROW:
        fail(f"flow macro row {flow_macros} differs from the specification")
    patterns = {entry[1]: entry[3] for entry in row if entry[0] == "macro"}
    for entry in tcl_list(settings.get("macro_stacked", "")):
        entry = tcl_list(entry)
        patterns[entry[0]] = entry[2]
        if (entry[0], entry[1], entry[3], entry[4]) not in MACRO_STACKED:
            fail(f"flow stacked macro {entry} differs from the specification")

    # Read the placed design
    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
        return 1
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        fail(f"cannot read {args.odb}")
        return 1
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    note(f"read {args.odb}: {len(block.getInsts())} instances")

    # Outline
    core_width = microns(core.dx(), dbu)
    core_height = microns(core.dy(), dbu)
    aspect = core_width / core_height
    note(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")
    if abs(aspect - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
        fail(f"aspect ratio {aspect:.3f}, target {ASPECT_RATIO}")

    # Utilization: cells, taps and macros over the core
    macros = []
    cells = []
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
        (macros if master.isBlock() else cells).append(inst)
    utilization = area / (core_width * core_height)
    note(f"utilization {100 * utilization:.1f}% (cells, taps and macros over the core)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {100 * utilization:.1f}%, target {100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")
    unplaced = [inst.getName() for inst in cells + macros if not inst.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")

    # Find macros by role
    role_of = {}
    for role, master, _side in MACRO_ROW + [(r[0], r[1], r[2]) for r in MACRO_STACKED]:
        found = [inst for inst in macros if inst.getMaster().getName() == master and re.search(patterns.get(role, "$^"), inst.getName())]
        if len(found) != 1:
            fail(f"{role}: {len(found)} {master} instances match /{patterns.get(role)}/")
            continue
        role_of[role] = found[0]
    if len(macros) != len(MACRO_ROW) + len(MACRO_STACKED):
        fail(f"{len(macros)} macros, the specification has {len(MACRO_ROW) + len(MACRO_STACKED)}")

    # Macro row, order and orientation
    facing = {"R0": "west", "MY": "east", "MX": "west", "R180": "east"}
    previous_east = None
    tallest = 0.0
    for role, master, side in MACRO_ROW + [(r[0], r[1], r[2]) for r in MACRO_STACKED]:
        inst = role_of.get(role)
        if inst is None:
            continue
        box = inst.getBBox()
        orient = inst.getOrient()
        actual = facing.get(orient, "north or south")
        if actual != side:
            fail(f"{role} ({inst.getName()}) is {orient}, pins face {actual}, the specification says {side}")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"{role} lies outside the core")
        stacked = [r for r in MACRO_STACKED if r[0] == role]
        if stacked:
            base = role_of.get(stacked[0][3])
            if base:
                gap = microns(box.yMin() - base.getBBox().yMax(), dbu)
                if gap < 0 or gap > MAXIMUM_STACK_GAP or box.xMin() != base.getBBox().xMin():
                    fail(f"{role} does not stand on {stacked[0][3]} (gap {gap:.3f} um)")
                else:
                    note(f"{role} stands {gap:.3f} um above {stacked[0][3]}")
        else:
            if box.yMin() != core.yMin():
                fail(f"{role} is not flush with the core's south edge")
            if previous_east is not None and box.xMin() < previous_east:
                fail(f"{role} is out of west-to-east order")
            previous_east = box.xMax()
        tallest = max(tallest, microns(box.yMax() - core.yMin(), dbu))
        note(f"macro {role:14s} {inst.getName()} {orient} pins {actual} x {microns(box.xMin(), dbu):.2f}")
    band = core_height - tallest - MINIMUM_HALO
    note(f"band above the macro row {band:.2f} um")
    if band < MINIMUM_BAND:
        fail(f"band above the macro row {band:.2f} um, under {MINIMUM_BAND}")

    # Keep-outs: no cell within a halo of a macro, no macro overlap
    halo = int(round(MINIMUM_HALO * dbu))
    intrusions = 0
    for macro in macros:
        box = macro.getBBox()
        for inst in cells:
            if not inst.isPlaced():
                continue
            other = inst.getBBox()
            if other.xMax() > box.xMin() - halo and other.xMin() < box.xMax() + halo and \
               other.yMax() > box.yMin() - halo and other.yMin() < box.yMax() + halo:
                intrusions += 1
                if intrusions <= 5:
                    fail(f"{inst.getName()} lies within {MINIMUM_HALO} um of macro {macro.getName()}")
        for other in macros:
            if other is not macro and \
               min(box.xMax(), other.getBBox().xMax()) > max(box.xMin(), other.getBBox().xMin()) and \
               min(box.yMax(), other.getBBox().yMax()) > max(box.yMin(), other.getBBox().yMin()):
                fail(f"macros {macro.getName()} and {other.getName()} overlap")
    if intrusions > 5:
        fail(f"{intrusions} cells in all lie within a macro halo")
    note(f"keep-outs checked around {len(macros)} macros")

    # Pin sides and layers
    def side_of(box):
        distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                     "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        return min(distances, key=distances.get), distances
    pin_x = {}
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {name} has no pin")
            continue
        rule = [entry for entry in PIN_SIDES if re.search(entry[0], name)]
        if not rule:
            fail(f"port {name} belongs to no interface")
            continue
        box = pins[0].getBBox()
        side, distances = side_of(box)
        if side != rule[0][1] or distances[side] != 0:
            fail(f"port {name} is on the {side} edge, its interface is on the {rule[0][1]}")
        layers = {shape.getTechLayer().getName() for shape in pins[0].getBoxes()}
        if layers != {rule[0][2]}:
            fail(f"port {name} is on {' '.join(sorted(layers))}, its edge uses {rule[0][2]}")
        pin_x[name] = (box.xMin() + box.xMax()) / 2
        counted += 1
    note(f"{counted} signal ports checked for side and layer")
    middle = (die.xMin() + die.xMax()) / 2
    for name in ("core_clk", "core_rst_n"):
        if name in pin_x and abs(pin_x[name] - middle) > 0.05 * die.dx():
            fail(f"{name} is {microns(abs(pin_x[name] - middle), dbu):.1f} um from the middle of the south edge")
    for lane in range(4):
        inst = role_of.get(f"descriptor{lane}")
        if inst is None:
            continue
        box = inst.getBBox()
        for bit in range(128 * lane, 128 * lane + 128):
            x = pin_x.get(f"host_fetch_rsp_data[{bit}]")
            if x is None or not box.xMin() <= x <= box.xMax():
                fail(f"host_fetch_rsp_data[{bit}] is not above descriptor{lane}")
                break

    # Scan chains, traced from each scan_in through SI and QN to scan_out
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def through_buffers(net):
        """Follow a net back through buffers, inverters and clock gates to its source instance or port."""
        for _ in range(100):
            source = driver(net)
            if source is None:
                ports = net.getBTerms()
                return ports[0] if ports else None
            inst = source.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
            elif master.startswith(("BUF", "INV")):
                net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
            else:
                return inst
            if net is None:
                return None
        return None

    def clock_of(inst):
        net = inst.findITerm("CLK").getNet()
        source = through_buffers(net) if net else None
        return source.getName() if isinstance(source, odb.dbBTerm) else None

    def next_in_chain(net, end):
        """From a net, follow buffers and inverters to the scan inputs or the chain's port that it reaches."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            if end in net.getBTerms():
                found.append((None, inversions))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == "SI":
                    found.append((inst, inversions))
                elif master.startswith(("BUF", "INV")):
                    outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
                    stack += [(output, inversions + master.startswith("INV")) for output in outputs]
        return found

    scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
    in_chain = {}
    chains = []
    for index in range(CORE_CHAINS + PCIE_CHAINS):
        start = block.findBTerm(f"scan_in[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        if start is None or end is None or start.getNet() is None or end.getNet() is None:
            fail(f"chain {index}: scan_in or scan_out missing or unconnected")
            continue
        net = start.getNet()
        flops = []
        inversions = 0
        reached = False
        for _ in range(len(scan_flops) + 10):
            found = next_in_chain(net, end)
            if len(found) != 1:
                fail(f"chain {index}: after {len(flops)} flops the chain reaches {len(found)} scan inputs or ports")
                break
            inst, hops = found[0]
            inversions += hops
            if inst is None:
                reached = True
                break
            flops.append(inst)
            inversions += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                fail(f"chain {index}: {inst.getName()} drives nothing")
                break
        if not reached:
            fail(f"chain {index}: the path from scan_in[{index}] does not reach scan_out[{index}]")
            continue
        clocks = {clock_of(inst) for inst in flops}
        for inst in flops:
            if inst.getName() in in_chain:
                fail(f"{inst.getName()} is in chains {in_chain[inst.getName()]} and {index}")
            in_chain[inst.getName()] = index
        if inversions % 2:
            fail(f"chain {index} inverts from scan_in to scan_out")
        chains.append((index, flops, clocks))
        note(f"chain {index}: {len(flops)} flops on {' '.join(sorted(str(c) for c in clocks))}")

    core_lengths = [len(flops) for _index, flops, clocks in chains if clocks == {"core_clk"}]
    pcie_count = sum(1 for _index, _flops, clocks in chains if clocks == {"pcie_clk"})
    if len(core_lengths) != CORE_CHAINS or pcie_count != PCIE_CHAINS:
        fail(f"{len(core_lengths)} chains on core_clk and {pcie_count} on pcie_clk, expected {CORE_CHAINS} and {PCIE_CHAINS}")
    if core_lengths and (max(core_lengths) - min(core_lengths)) > CHAIN_BALANCE * max(core_lengths):
        fail(f"core_clk chains from {min(core_lengths)} to {max(core_lengths)} flops, beyond {100 * CHAIN_BALANCE:.0f}%")
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in in_chain]
    if missing:
        fail(f"{len(missing)} scan flops in no chain, first {missing[0]}")

    # No chain ends on a synchronizer's first stage
    for index, flops, _clocks in chains:
        if not flops:
            continue
        last = flops[-1]
        net = last.findITerm("D").getNet()
        source = through_buffers(net) if net else None
        if isinstance(source, odb.dbBTerm) and source.getName() in ASYNC_PORTS:
            fail(f"chain {index} ends on {last.getName()}, a reset synchronizer's first stage")
        elif isinstance(source, odb.dbInst) and source.getMaster().getName().startswith("SDFH") and clock_of(source) != clock_of(last):
            fail(f"chain {index} ends on {last.getName()}, a synchronizer's first stage")

    # Routing layers: nothing above M7, signals from M2 to M7
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    above = [name for name, level in levels.items() if level > TOP_LAYER]
    if above:
        fail(f"technology has routing layers above M7: {' '.join(above)}")
    low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    note(f"block routing layers {low} to {high}")
    if low and high and (low != 2 or high != TOP_LAYER):
        fail(f"block routing layers {low} to {high}, expected M2 to M7")
    routed = 0
    pin_access = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > TOP_LAYER:
                    fail(f"{net.getName()} has a wire on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        routed += 1
        # Count M1 apart: the router reaches the cells' M1 pins there
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            if layer.getRoutingLevel() > TOP_LAYER:
                fail(f"signal {net.getName()} has a wire on {layer.getName()}")
                break
            if layer.getRoutingLevel() == 1:
                pin_access += 1
    note(f"supply wires checked, {routed} routed signal nets checked for layers, "
         f"{pin_access} wire steps on M1 for pin access")

    if failures:
        note(f"FAIL ({len(failures)} finding(s))")
        return 1
    note("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
