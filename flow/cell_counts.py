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


def repeater_origins(cells, synth, nets, slice_outputs):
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
    origins = Counter()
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
            origins["undriven"] += 1
        elif source[0] == "port":
            origins["port " + BIT.sub("", source[1])] += 1
        elif source[0] == "slice":
            origins["slice pin " + BIT.sub("", source[1])] += 1
        elif "." in source[0]:
            origins["module " + source[0].split(".")[0]] += 1
        elif source[0] in synth:
            origins["top-level logic"] += 1
        else:
            origins[f"layout cell {added_group(source[0])}"] += 1
    return origins


def added_group(name):
    """Group of a cell that layout added, from its name."""
    leaf = name.split("/")[-1]
    match = re.match(r"[A-Za-z]+(?:_[a-z]+)*", leaf)
    return match.group(0) if match else leaf


def main():
    rows = []
    groups = {}
    origins = {}
    for level, folder in LEVELS.items():
        root = Path(folder)
        synth = synthesized(root / "synth" / f"{level}.v")
        rows.append((level, "synthesized", len(synth), 0, 0))
        for stage, def_name in STAGES.items():
            cells, physical = placed(root / def_name)
            added = [name for name in cells if name not in synth]
            removed = sum(1 for name in synth if name not in cells)
            rows.append((level, stage, len(cells), len(added), physical))
            groups[(level, stage)] = (Counter(added_group(name) for name in added), removed)
            if level == "srt":
                outputs = block_outputs(Path("build/srt_slice/routed_views/srt_slice.lef"))
                origins[stage] = repeater_origins(cells, synth, nets_of(root / def_name), outputs)

    by_level = {(level, stage): count for level, stage, count, _, _ in rows}
    for stage in ("synthesized", *STAGES):
        block = 8 * by_level[("srt_slice", stage)] + by_level[("srt", stage)]
        rows.append(("block", stage, block, 0, 0))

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

    for level, stage, count, added, physical in rows:
        print(f"{level:10s} {stage:12s} {count:8d} cells, {added:6d} added by layout, {physical:6d} physical-only apart")


if __name__ == "__main__":
    main()
