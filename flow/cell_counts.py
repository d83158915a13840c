#!/usr/bin/env python3
"""Cell counts of both levels as synthesized, placed and routed."""

import os
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
LEVELS = {"srt_slice": "build/srt_slice", "srt": "build/srt"}
STAGES = {"placed": "6_place.def", "routed": "final.def"}


def fail(text):
    print(f"FAIL cell counts: {text}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def synthesized(path):
    """Standard cells of a gate-level netlist, by instance name."""
    if not path.exists():
        fail(f"{path} is missing")
    cells = {}
    pattern = re.compile(r"^\s*(\S+_ASAP7_75t_(?:L|R|SL))\s+(\\\S+|\S+)\s*\(")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            cells[unescape(match.group(2))] = match.group(1)
    if not cells:
        fail(f"{path} holds no standard cell")
    return cells


def placed(path):
    """Standard cells of a DEF, by instance name, physical-only cells apart."""
    if not path.exists():
        fail(f"{path} is missing")
    cells = {}
    physical = 0
    declared = None
    in_components = False
    for line in path.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
            declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components and line.lstrip().startswith("- "):
            fields = line.split()
            name, master = unescape(fields[1]), fields[2]
            if PHYSICAL.match(master):
                physical += 1
            elif STD_CELL.search(master):
                cells[name] = master
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    return cells, physical


OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REPEATER = re.compile(r"^(BUF|HB|INV)")
BIT = re.compile(r"\[\d+\]$")


def nets_of(path):
    """Connections of a DEF's nets: {net: [(instance, pin)]}, ports as ("PIN", name)."""
    nets = {}
    text = path.read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = unescape(statement.split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    return nets


def block_outputs(lef):
    """Output pins of the slice, from its abstract."""
    if not lef.exists():
        fail(f"{lef} is missing")
    pins = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", lef.read_text().replace("\n", " ")))
    if not pins:
        fail(f"{lef} lists no output pin")
    return {unescape(pin) for pin in pins}


def repeater_sources(cells, synth, nets, slice_outputs):
    """Origin of each repeater that layout added: the port, slice pin or module that drives its chain."""
    driver = {}
    input_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                driver.setdefault(net, ("port", pin))
            elif inst in cells and pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
            elif inst not in cells and (pin in slice_outputs or BIT.sub("", pin) in slice_outputs):
                driver[net] = ("slice", pin)
            if inst in cells and pin == "A":
                input_net[inst] = net
    sources = {}
    for inst, master in cells.items():
        if inst in synth or not REPEATER.match(master) or inst not in input_net:
            continue
        net = input_net[inst]
        for _ in range(64):
            source = driver.get(net)
            if source is None or source[0] in ("port", "slice") or source[0] in synth:
                break
            if source[0] not in input_net:
                break
            net = input_net[source[0]]
        if source is None:
            sources[inst] = "undriven"
        elif source[0] == "port":
            sources[inst] = "port " + BIT.sub("", source[1])
        elif source[0] == "slice":
            sources[inst] = "slice pin " + BIT.sub("", source[1])
        elif "." in source[0]:
            sources[inst] = "module " + source[0].split(".")[0]
        elif source[0] in synth:
            sources[inst] = "top-level logic"
        else:
            sources[inst] = f"layout cell {added_group(source[0])}"
    return sources


def added_group(name):
    """Group of a cell that layout added, from its name."""
    leaf = name.split("/")[-1]
    match = re.match(r"[A-Za-z]+(?:_[a-z]+)*", leaf)
    return match.group(0) if match else leaf


# Cell kinds. Sequential, clock gate and tie cells go by master. Every
# other cell that synthesis wrote is logic, and a cell that layout added goes
# by the name that its stage gives it.
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
INVERTER = re.compile(r"^INV")
ADDED_KINDS = [
    # repair_timing, and the top ECO's hold padding
    (re.compile(r"^hold\d*$"), "hold buffers"),
    (re.compile(r"^rebuffer\d+$"), "timing repair buffers"),
    (re.compile(r"^remap\d+$"), "logic rebuilt by timing repair"),

    # repair_design
    (re.compile(r"^(load_slew|max_length|wire|max_cap|max_fanout)\d+$"), "slew and length repair buffers"),

    # buffer_ports, the top ECO and the scan outputs of global placement
    (re.compile(r"^(input\d+|output\d+|port_buffer_.+|scan_out_buffer_\d+)$"), "port buffers"),

    # clock tree, H-tree balance and ECO trims
    (re.compile(r"^clkgate_enable\d+$"), "clock gate enable buffers"),
    (re.compile(r"^clock_(top|slice|leaf)_(delay|trim)"), "clock delay and trim buffers"),
    (re.compile(r"^(clkbuf|clkinv|clock_|macro_clock_buffer)"), "clock tree buffers and inverters"),
]
KINDS = [
    "logic", "flop polarity inverters", "logic rebuilt by timing repair", "flops", "clock gates",
    "clock gates cloned by the clock tree", "timing repair buffers", "slew and length repair buffers", "port buffers", "hold buffers",
    "clock tree buffers and inverters", "clock delay and trim buffers", "clock gate enable buffers",
    "tie cells", "other",
]
HEADER = "# written by flow/cell_counts.py (make cell-counts)\n"


def netlist_pins(path):
    """Pin connections of a gate-level netlist: {instance: {pin: net}}."""
    pins = {}
    statement = re.compile(r"^\s*\S+_ASAP7_75t_(?:L|R|SL)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(path.read_text()):
        pins[unescape(match.group(1))] = {
            pin: unescape(net).strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2))
        }
    return pins


def def_pins(nets):
    """Pin connections of a DEF's nets: {instance: {pin: net}}."""
    pins = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                pins.setdefault(inst, {})[pin] = net
    return pins


def flop_inverters(cells, pins):
    """Inverters on a flop's QN output or into its D input."""
    flop_outputs = set()
    flop_inputs = set()
    for inst, master in cells.items():
        if FLOP.match(master):
            connections = pins.get(inst, {})
            if "QN" in connections:
                flop_outputs.add(connections["QN"])
            if "D" in connections:
                flop_inputs.add(connections["D"])
    found = set()
    for inst, master in cells.items():
        if INVERTER.match(master):
            connections = pins.get(inst, {})
            if connections.get("A") in flop_outputs or connections.get("Y") in flop_inputs:
                found.add(inst)
    return found


def load_kind(inst, pin, cells):
    """What a repeater chain ends at."""
    if inst == "PIN":
        return "port"
    if inst not in cells:
        return "block or macro pin"
    if pin in ("SI", "SE"):
        return "scan pin"
    if pin in ("CLK", "GCLK"):
        return "clock pin"
    if FLOP.match(cells[inst]) or CLOCK_GATE.match(cells[inst]):
        return "register data pin"
    return "logic"


def repeater_loads(cells, synth, nets, sources):
    """Loads at the end of each repeater's chain, through the repeaters that layout added."""
    pins = def_pins(nets)
    loads_of = {}
    for net, connections in nets.items():
        loads_of[net] = [
            (inst, pin) for inst, pin in connections
            if inst == "PIN" or (re.match(r"^[A-Za-z_]", inst) and not re.match(r"^\d+$", pin) and pin not in OUTPUT_PINS)
        ]
    found = {}
    for start in sources:
        ends = set()
        todo = [pins.get(start, {}).get("Y")]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads_of.get(net, []):
                if inst in sources and inst != start:
                    todo.append(pins[inst].get("Y"))
                elif inst != start:
                    ends.add(load_kind(inst, pin, cells))
        found[start] = " and ".join(sorted(ends)) or "none"
    return found


def net_group(source, loads):
    """Interface or module of a repeater's source. Every scan net is one group, so
    is a chain that ends only at scan pins, as on a shift path from a flop."""
    if loads == "scan pin":
        return "scan"
    match = re.match(r"^(port|slice pin) (ring_in|ring_out|[a-z0-9]+)_", source)
    if not match:
        return source
    if match.group(2) == "scan":
        return "scan"
    return f"{match.group(1)} {match.group(2)}_*"


def cell_kinds(cells, synth, pins):
    """Kind of every cell, "other" where no rule names it."""
    inverters = flop_inverters(cells, pins)
    kinds = {}
    for inst, master in cells.items():
        if FLOP.match(master):
            kind = "flops"
        elif CLOCK_GATE.match(master):
            kind = "clock gates" if inst in synth else "clock gates cloned by the clock tree"
        elif TIE.match(master):
            kind = "tie cells"
        elif inst in synth:
            kind = "flop polarity inverters" if inst in inverters else "logic"
        else:
            leaf = inst.split("/")[-1]
            kind = next((name for pattern, name in ADDED_KINDS if pattern.match(leaf)), "other")
        kinds[inst] = kind
    return kinds


def main():
    rows = []
    groups = {}
    origins = {}
    kinds = {}
    buffers = {}
    unclassified = []
    for level, folder in LEVELS.items():
        root = Path(folder)
        synth = synthesized(root / "synth" / f"{level}.v")
        rows.append((level, "synthesized", len(synth), 0, 0))
        synth_kinds = cell_kinds(synth, synth, netlist_pins(root / "synth" / f"{level}.v"))
        kinds[(level, "synthesized")] = Counter(synth_kinds.values())
        unclassified += [(level, "synthesized", inst, synth[inst]) for inst, kind in synth_kinds.items() if kind == "other"]
        outputs = set()
        if level == "srt":
            outputs = block_outputs(Path("build/srt_slice/routed_views/srt_slice.lef"))
        for stage, def_name in STAGES.items():
            cells, physical = placed(root / def_name)
            added = [name for name in cells if name not in synth]
            removed = sum(1 for name in synth if name not in cells)
            rows.append((level, stage, len(cells), len(added), physical))
            groups[(level, stage)] = (Counter(added_group(name) for name in added), removed)
            nets = nets_of(root / def_name)
            stage_kinds = cell_kinds(cells, synth, def_pins(nets))
            kinds[(level, stage)] = Counter(stage_kinds.values())
            unclassified += [(level, stage, inst, cells[inst]) for inst, kind in stage_kinds.items() if kind == "other"]
            sources = repeater_sources(cells, synth, nets, outputs)
            if level == "srt":
                origins[stage] = Counter(sources.values())
            loads = repeater_loads(cells, synth, nets, sources)
            buffers[(level, stage)] = Counter((stage_kinds[inst], source, loads[inst]) for inst, source in sources.items())

    by_level = {(level, stage): count for level, stage, count, _, _ in rows}
    for stage in ("synthesized", *STAGES):
        block = 8 * by_level[("srt_slice", stage)] + by_level[("srt", stage)]
        rows.append(("block", stage, block, 0, 0))
        kinds[("block", stage)] = Counter(
            {kind: 8 * kinds[("srt_slice", stage)][kind] + kinds[("srt", stage)][kind] for kind in KINDS}
        )

    # Every cell has exactly one kind
    for level, stage, count, _, _ in rows:
        if sum(kinds[(level, stage)].values()) != count:
            fail(f"{level} {stage}: kinds add up to {sum(kinds[(level, stage)].values())}, not {count}")

    out = Path(os.environ.get("CELL_COUNTS_OUT", "build/reports"))
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "cell_counts.tsv", "w") as table:
        table.write("level\tstage\tcells\tadded_by_layout\tphysical_only\n")
        for level, stage, count, added, physical in rows:
            table.write(f"{level}\t{stage}\t{count}\t{added}\t{physical}\n")
    with open(out / "cell_groups.tsv", "w") as table:
        table.write("level\tstage\tgroup\tcells\n")
        for (level, stage), (counter, removed) in groups.items():
            table.write(f"{level}\t{stage}\tremoved from synthesis\t{removed}\n")
            for group, count in counter.most_common():
                table.write(f"{level}\t{stage}\t{group}\t{count}\n")

    with open(out / "repeater_origins.tsv", "w") as table:
        table.write("level\tstage\torigin\trepeaters\n")
        for stage, counter in origins.items():
            for origin, count in counter.most_common():
                table.write(f"srt\t{stage}\t{origin}\t{count}\n")

    with open(out / "cell_kinds.tsv", "w") as table:
        table.write(HEADER)
        table.write("level\tstage\tkind\tcells\tshare_pct\n")
        for (level, stage), counter in kinds.items():
            total = sum(counter.values())
            for kind in KINDS:
                table.write(f"{level}\t{stage}\t{kind}\t{counter[kind]}\t{100.0 * counter[kind] / total:.1f}\n")
    with open(out / "buffer_groups.tsv", "w") as table:
        table.write(HEADER)
        table.write("level\tstage\tkind\tnet_group\tsource\tloads\trepeaters\n")
        for (level, stage), counter in buffers.items():
            order = sorted(counter.items(), key=lambda item: (KINDS.index(item[0][0]), net_group(item[0][1], item[0][2]), -item[1], item[0][1:]))
            for (kind, source, loads), count in order:
                table.write(f"{level}\t{stage}\t{kind}\t{net_group(source, loads)}\t{source}\t{loads}\t{count}\n")
    with open(out / "unclassified_cells.tsv", "w") as table:
        table.write(HEADER)
        table.write("level\tstage\tinstance\tmaster\n")
        for level, stage, inst, master in unclassified:
            table.write(f"{level}\t{stage}\t{inst}\t{master}\n")

    for level, stage, count, added, physical in rows:
        print(f"{level:10s} {stage:12s} {count:8d} cells, {added:6d} added by layout, {physical:6d} physical-only apart")
    for level, stage, inst, master in unclassified:
        print(f"unclassified: {level} {stage} {inst} ({master})")
    print(f"cell kinds in {out}/cell_kinds.tsv, repeaters by net group in {out}/buffer_groups.tsv, "
          f"{len(unclassified)} cells counted as other")


if __name__ == "__main__":
    main()
