#!/usr/bin/env python3
"""Technology set-up for ASAP7, generated from the installed platform into a build folder."""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
BASE_VT = "L"

# One characterization date per family. The kit also ships a later SIMPLE RVT FF
# library (250407) without its SS and TT twins; we keep every corner on one release.
FAMILIES = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SEQ": "220123",
    "SIMPLE": "211120",
}

MACROS = ["fakeram_256x128", "fakeram_256x64"]

# Signal layers and the SRAM pin layer
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_PIN_LAYER = "M4"

UNIT_KEYS = ["time_unit", "capacitive_load_unit", "voltage_unit", "current_unit",
             "pulling_resistance_unit", "leakage_power_unit", "nom_voltage", "nom_temperature"]
NAMED_GROUPS = ["lu_table_template", "power_lut_template", "operating_conditions",
                "input_voltage", "output_voltage"]


class SetupError(Exception):
    pass


def fail(message):
    raise SetupError(message)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_if_changed(path, text):
    """Leave the file and its time stamp alone when the content is the same."""
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return False
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)
    return True


# Liberty

def split_liberty(path):
    """Split one kit library into license comment, header items and cell groups.

    The kit's files put every top-level statement at an indent of two spaces and
    close each group with a line of two spaces and a brace, which this relies on.
    Anything else stops the set-up.
    """
    lines = read_text(path).split("\n")
    starts = [i for i, line in enumerate(lines) if re.match(r"^library\s*\(", line)]
    if len(starts) != 1:
        fail(f"{path}: expected one library group, found {len(starts)}")
    start = starts[0]
    license_text = "\n".join(lines[:start]).strip()
    end = len(lines) - 1
    while end > start and lines[end].strip() == "":
        end -= 1
    if lines[end] != "}":
        fail(f"{path}: library group does not end at the last line")
    body = lines[start + 1:end]

    header = []
    cells = []
    index = 0
    while index < len(body):
        line = body[index]
        if line.strip() == "" or line.strip().startswith("/*") and line.strip().endswith("*/"):
            index += 1
            continue
        if not line.startswith("  ") or line.startswith("   "):
            fail(f"{path}: unexpected indent at library line {index + start + 2}: {line[:60]}")
        group = re.match(r"^  (\w+)\s*\(([^)]*)\)\s*\{\s*$", line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stop = index + 1
            while stop < len(body) and body[stop] != "  }":
                stop += 1
            if stop == len(body):
                fail(f"{path}: group {kind} ({name}) is not closed")
            text = "\n".join(body[index:stop + 1])
            if text.count("{") != text.count("}"):
                fail(f"{path}: braces of {kind} ({name}) do not balance")
            if kind == "cell":
                cells.append((name, text))
            else:
                header.append((kind, name, text))
            index = stop + 1
            continue
        statement = line
        while not statement.rstrip().endswith(";"):
            index += 1
            if index == len(body):
                fail(f"{path}: statement not closed: {line[:60]}")
            statement += "\n" + body[index]
        attribute = re.match(r"^  (\w+)\s*(?::|\()", statement)
        if not attribute:
            fail(f"{path}: unparsed statement: {statement[:60]}")
        header.append((attribute.group(1), None, statement))
        index += 1
    if not cells:
        fail(f"{path}: no cells")
    return license_text, header, cells


def simple_value(statement):
    match = re.match(r"^\s*\w+\s*:\s*(.*?)\s*;\s*$", statement, re.S)
    if match:
        return match.group(1).strip('"')
    match = re.match(r"^\s*\w+\s*\((.*)\)\s*;\s*$", statement, re.S)
    return match.group(1).replace(" ", "") if match else statement


def describe_cell(name, text):
    """Pins, register function and clock-gate type of one cell."""
    pins = {}
    for match in re.finditer(r"^    pin\s*\((\w+)\)\s*\{(.*?)^    \}", text, re.M | re.S):
        pin_text = match.group(2)
        direction = re.search(r"^      direction\s*:\s*(\w+)", pin_text, re.M)
        function = re.search(r'^      function\s*:\s*"([^"]*)"', pin_text, re.M)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "function": function.group(1) if function else None,
        }
    register = None
    ff = re.search(r"^    ff\s*\(([^)]*)\)\s*\{(.*?)^    \}", text, re.M | re.S)
    if ff:
        clocked_on = re.search(r'clocked_on\s*:\s*"([^"]*)"', ff.group(2))
        next_state = re.search(r'next_state\s*:\s*"([^"]*)"', ff.group(2))
        clear = re.search(r'\bclear\s*:', ff.group(2))
        preset = re.search(r'\bpreset\s*:', ff.group(2))
        register = {
            "states": [s.strip() for s in ff.group(1).split(",")],
            "clocked_on": clocked_on.group(1) if clocked_on else None,
            "next_state": next_state.group(1) if next_state else None,
            "asynchronous": bool(clear or preset),
        }
    latch = re.search(r"^    latch\s*\(", text, re.M) is not None
    gate = re.search(r"clock_gating_integrated_cell\s*:\s*(\w+)", text)
    area = re.search(r"^    area\s*:\s*([0-9.eE+-]+)", text, re.M)
    return {
        "pins": pins,
        "register": register,
        "latch": latch,
        "clock_gate": gate.group(1) if gate else None,
        "area": float(area.group(1)) if area else None,
    }


def merge_corner(kit, corner, out_dir):
    paths = []
    for family, date in FAMILIES.items():
        for vt in VTS.values():
            path = os.path.join(kit, "lib", "NLDM",
                                f"asap7sc7p5t_{family}_{vt}_{CORNERS[corner]}_nldm_{date}.lib")
            found = [p for p in (path, path + ".gz") if os.path.isfile(p)]
            if len(found) != 1:
                fail(f"missing or doubled library {path}[.gz]")
            paths.append(found[0])

    license_text = None
    header_items = []
    header_seen = {}
    units = None
    cells = {}
    origin = {}
    for path in paths:
        license_part, header, cell_groups = split_liberty(path)
        if license_text is None:
            license_text = license_part
        these_units = {kind: simple_value(text) for kind, name, text in header if kind in UNIT_KEYS}
        these_units.update({f"voltage_map {simple_value(text)}": "" for kind, name, text in header
                            if kind == "voltage_map"})
        if units is None:
            units = these_units
            header_items = [item for item in header]
            for kind, name, text in header:
                if name is not None:
                    header_seen[(kind, name, text)] = True
                    if kind in NAMED_GROUPS:
                        header_seen[(kind, name)] = text
        else:
            if these_units != units:
                fail(f"{path}: units or supply differ from {paths[0]}")
            # A template of the same name but other indexes gets a name of its own in this file
            renames = {}
            for kind, name, text in header:
                if kind in NAMED_GROUPS and name is not None:
                    known = header_seen.get((kind, name))
                    if known is not None and known != text:
                        renames[name] = f"{name}__{os.path.basename(path).split('_nldm_')[0]}"
            if renames:
                pattern = re.compile(r"\(\s*(" + "|".join(map(re.escape, renames)) + r")\s*\)")
                rename = lambda text: pattern.sub(lambda m: f"({renames[m.group(1)]})", text)
                header = [(kind, renames.get(name, name), rename(text)) for kind, name, text in header]
                cell_groups = [(name, rename(text)) for name, text in cell_groups]
            for kind, name, text in header:
                if name is None:
                    continue
                if kind in NAMED_GROUPS:
                    known = header_seen.get((kind, name))
                    if known is None:
                        header_seen[(kind, name)] = text
                        header_items.append((kind, name, text))
                    elif known != text:
                        fail(f"{path}: {kind} ({name}) differs from the one already merged")
                elif (kind, name, text) not in header_seen:
                    header_seen[(kind, name, text)] = True
                    header_items.append((kind, name, text))
        for name, text in cell_groups:
            if name in cells:
                fail(f"{path}: cell {name} also in {origin[name]}")
            cells[name] = text
            origin[name] = os.path.basename(path)

    library_name = f"asap7sc7p5t_merged_{CORNERS[corner]}"
    parts = []
    if license_text:
        parts.append(license_text)
    parts.append(f"/* Merged by flow/tech/make_tech.py from: {', '.join(os.path.basename(p) for p in paths)} */")
    parts.append(f"library ({library_name}) {{")
    parts.extend(text for kind, name, text in header_items)
    parts.extend(cells[name] for name in sorted(cells))
    parts.append("}")
    out_path = os.path.join(out_dir, "lib", f"{corner}.lib")
    write_if_changed(out_path, "\n".join(parts) + "\n")
    descriptions = {name: describe_cell(name, text) for name, text in cells.items()}
    return out_path, descriptions, [os.path.basename(p) for p in paths]


def check_macro_liberty(kit, out_dir):
    """The kit ships each fakeram with one typical view; every corner uses it."""
    views = {}
    for macro in MACROS:
        candidates = sorted(glob.glob(os.path.join(kit, "lib", "NLDM", f"{macro}*.lib*")))
        exact = [p for p in candidates if os.path.basename(p).split(".lib")[0] == macro]
        if len(exact) != 1:
            fail(f"expected one Liberty view of {macro}, found {candidates}")
        text = read_text(exact[0])
        if not re.search(rf"^library\s*\(\s*{macro}\s*\)", text, re.M):
            fail(f"{exact[0]}: library is not named {macro}")
        if not re.search(rf"^\s*cell\s*\(\s*{macro}\s*\)", text, re.M):
            fail(f"{exact[0]}: no cell {macro}")
        conditions = re.findall(r"operating_conditions\s*\(([^)]*)\)", text)
        out_path = os.path.join(out_dir, "lib", f"{macro}.lib")
        write_if_changed(out_path, text)
        views[macro] = {"path": out_path, "conditions": conditions}
    return views


# LEF

def split_lef(path):
    text = read_text(path)
    sites = {}
    macros = {}
    properties = []
    for match in re.finditer(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        sites[match.group(1)] = match.group(0)
    for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        macros[match.group(1)] = match.group(0)
    block = re.search(r"^PROPERTYDEFINITIONS\s*\n(.*?)^END\s+PROPERTYDEFINITIONS", text, re.M | re.S)
    if block:
        properties = [line.strip() for line in block.group(1).split("\n") if line.strip()]
    declared = len(re.findall(r"^MACRO\s", text, re.M))
    if declared != len(macros):
        fail(f"{path}: {declared} MACRO lines but {len(macros)} closed macros")
    if not re.search(r"^END LIBRARY", text, re.M):
        fail(f"{path}: no END LIBRARY")
    return sites, macros, properties


def macro_pins(macro_text):
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", macro_text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        layers = []
        rects = []
        layer = None
        for line in body.split("\n"):
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
                layers.append(layer)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                rects.append((layer, *[float(v) for v in found.groups()]))
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "layers": sorted(set(layers)),
                                "rects": rects}
    return pins


def merge_lef(kit, out_dir):
    tech_path = os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")
    if not os.path.isfile(tech_path):
        fail(f"missing technology LEF {tech_path}")
    tech_text = read_text(tech_path)
    write_if_changed(os.path.join(out_dir, "lef", "tech.lef"), tech_text)

    paths = [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
    paths += [os.path.join(kit, "lef", f"{macro}.lef") for macro in MACROS]
    sites = {}
    macros = {}
    properties = []
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        these_sites, these_macros, these_properties = split_lef(path)
        for name, text in these_sites.items():
            if name in sites and sites[name].split() != text.split():
                fail(f"{path}: site {name} differs from an earlier LEF")
            sites[name] = text
        for name, text in these_macros.items():
            if name in macros:
                fail(f"{path}: macro {name} defined twice")
            macros[name] = text
        for line in these_properties:
            if line not in properties:
                properties.append(line)
    for macro in MACROS:
        if macro not in macros:
            fail(f"no LEF macro {macro}")

    parts = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    if properties:
        parts += ["PROPERTYDEFINITIONS"] + [f"  {line}" for line in properties] + ["END PROPERTYDEFINITIONS", ""]
    parts += [sites[name] + "\n" for name in sorted(sites)]
    parts += [macros[name] + "\n" for name in sorted(macros)]
    parts.append("END LIBRARY")
    write_if_changed(os.path.join(out_dir, "lef", "cells.lef"), "\n".join(parts) + "\n")
    return tech_text, sites, macros


def tech_layers(tech_text):
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", tech_text, re.M | re.S):
        body = match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body, re.M)
        layers[match.group(1)] = {
            "type": kind.group(1) if kind else None,
            "direction": direction.group(1) if direction else None,
            "pitch": [float(v) for v in pitch.groups() if v] if pitch else [],
        }
    return layers


# Tracks

def make_tracks(kit, layers, out_dir):
    """Tracks for the signal layers, taken from the platform's grid and held to the LEF.

    The platform's offsets, not the LEF's, put the M4 tracks through the fakeram pins.
    """
    path = os.path.join(kit, "openRoad", "make_tracks.tcl")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    tracks = {}
    for line in read_text(path).split("\n"):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^make_tracks\s+(\S+)\s+-x_offset\s+([\d.]+)\s+-x_pitch\s+([\d.]+)"
                         r"\s+-y_offset\s+([\d.]+)\s+-y_pitch\s+([\d.]+)\s*$", line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
        layer = match.group(1)
        values = tuple(float(v) for v in match.groups()[1:])
        tracks.setdefault(layer, []).append(values)
    lines = []
    grid = {}
    for layer in SIGNAL_LAYERS:
        if layer not in tracks:
            fail(f"{path}: no tracks for {layer}")
        info = layers.get(layer)
        if not info or info["type"] != "ROUTING":
            fail(f"technology LEF has no routing layer {layer}")
        for x_offset, x_pitch, y_offset, y_pitch in tracks[layer]:
            preferred = x_pitch if info["direction"] == "VERTICAL" else y_pitch
            # M2 runs several offsets of one row pitch; its LEF pitch is the spacing inside the row
            if layer != "M2" and info["pitch"] and abs(preferred - info["pitch"][0]) > 1e-6:
                fail(f"{layer}: track pitch {preferred} differs from LEF pitch {info['pitch'][0]}")
            lines.append(f"make_tracks {layer} -x_offset {x_offset:g} -x_pitch {x_pitch:g} "
                         f"-y_offset {y_offset:g} -y_pitch {y_pitch:g}")
        grid[layer] = tracks[layer]
    write_if_changed(os.path.join(out_dir, "tracks.tcl"), "\n".join(lines) + "\n")
    return grid


def pin_layers(layers):
    """Port layers by their LEF direction, from the SRAM pin layer to the top signal layer.

    M2 and M3 carry the cells' own pin access, so ports start at M4, where the
    SRAM pins lie too. The lowest layer of each direction serves single pins.
    """
    chosen = {"HORIZONTAL": [], "VERTICAL": []}
    for layer in SIGNAL_LAYERS[SIGNAL_LAYERS.index(MACRO_PIN_LAYER):]:
        direction = layers[layer]["direction"]
        if direction not in chosen:
            fail(f"technology LEF gives {layer} no horizontal or vertical direction")
        chosen[direction].append(layer)
    for direction, names in chosen.items():
        if not names:
            fail(f"no {direction.lower()} pin layer among {MACRO_PIN_LAYER} to {SIGNAL_LAYERS[-1]}")
    return chosen


def check_macro_pins(macros, grid):
    """Every fakeram signal pin lies on the macro pin layer, centred on one of its tracks."""
    layer = MACRO_PIN_LAYER
    x_offset, x_pitch, y_offset, y_pitch = grid[layer][0]
    problems = []
    for macro in MACROS:
        for pin, info in macro_pins(macros[macro]).items():
            if info["use"] not in ("SIGNAL", "CLOCK"):
                continue
            if info["layers"] != [layer]:
                problems.append(f"{macro}/{pin} on {info['layers']}")
                continue
            for _, x1, y1, x2, y2 in info["rects"]:
                centre = (y1 + y2) / 2
                steps = (centre - y_offset) / y_pitch
                if abs(steps - round(steps)) > 1e-3:
                    problems.append(f"{macro}/{pin} at y {centre:.3f} is off the {layer} tracks")
    if problems:
        fail("macro pins: " + "; ".join(problems[:10]))


# Cell lists

def evaluate(expression, values):
    python = expression
    for name in sorted(values, key=len, reverse=True):
        python = re.sub(rf"\b{name}\b", str(int(values[name])), python)
    python = python.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    if re.search(r"[A-Za-z_]\w*", python.replace("not", "").replace("and", "").replace("or", "")):
        fail(f"unparsed register function: {expression}")
    return bool(eval(python))


def scan_twin_holds(plain, scan):
    """With SE low the scan flop loads D as the plain one does; with SE high it loads SI."""
    if plain["register"] is None or scan["register"] is None:
        return False
    if plain["register"]["clocked_on"] != scan["register"]["clocked_on"]:
        return False
    plain_outputs = {p: v["function"] for p, v in plain["pins"].items() if v["direction"] == "output"}
    scan_outputs = {p: v["function"] for p, v in scan["pins"].items() if v["direction"] == "output"}
    if plain_outputs != scan_outputs:
        return False
    if set(scan["pins"]) - set(plain["pins"]) != {"SE", "SI"}:
        return False
    for d in (0, 1):
        for si in (0, 1):
            plain_next = evaluate(plain["register"]["next_state"], {"D": d})
            if evaluate(scan["register"]["next_state"], {"D": d, "SE": 0, "SI": si}) != plain_next:
                return False
            wanted = evaluate(plain["register"]["next_state"], {"D": si})
            if evaluate(scan["register"]["next_state"], {"D": d, "SE": 1, "SI": si}) != wanted:
                return False
    return True


TWIN_REASON = "no scan twin with the same output"
WEAK_REASON = "fractional drive (xp), weaker than x1, so wire that the estimate misses costs it the most delay"

# Delay cells that hold repair alone may use. The weak-drive rule keeps them
# out of synthesis, logic and setup repair. Each needs its reason here, and
# only that rule may bar it.
HOLD_ONLY = {
    f"{size}_ASAP7_75t_R": "delay cell made for hold repair, freed only while the stages repair hold, "
                           "which adds delay on purpose and keeps setup slack above its margin"
    for size in ("HB1xp67", "HB3xp67")
}


def is_buffer(info):
    inputs = [pin for pin, value in info["pins"].items() if value["direction"] == "input"]
    outputs = [value for value in info["pins"].values() if value["direction"] == "output"]
    return len(inputs) == 1 and len(outputs) == 1 and outputs[0]["function"] == inputs[0]


def cell_lists(descriptions, lef_macros, out_dir):
    names = set()
    for corner in descriptions:
        names |= set(descriptions[corner])
    for corner, cells in descriptions.items():
        if set(cells) != names:
            fail(f"corner {corner} lacks cells: {sorted(names - set(cells))[:5]}")
    typical = descriptions["tt"]
    lef_names = set(lef_macros) - set(MACROS)

    # Don't-use rules
    #
    # A cell that two rules bar carries the first reason. Weak drive means a
    # fractional drive strength (xp33, xp5, xp67 and the like), so NAND2x1p5
    # and NOR2x1p5 stay in use. The delay cells HB1xp67 to HB4xp67 are of
    # fractional drive as well and stay barred, but the hold list below names
    # the RVT ones with a reason of their own (HOLD_ONLY).
    rules = [
        (lambda name, base, info: name not in lef_names, "no layout view"),
        (lambda name, base, info: re.search(r"xp\d", base), WEAK_REASON),
        (lambda name, base, info: base.startswith("SDF"), "scan flop, placed only by the scan swap"),
        (lambda name, base, info: info["clock_gate"], "clock gate, placed only by explicit instance"),
        (lambda name, base, info: info["latch"], "latch, full scan has no functional latch"),
        (lambda name, base, info: info["register"] and info["register"]["asynchronous"],
         "asynchronous set or clear, no scan twin"),
    ]
    reasons = {}

    def bar(name, reason):
        reasons.setdefault(name, reason)

    for name in sorted(names):
        base = name.split("_ASAP7_75t_")[0]
        for test, reason in rules:
            if test(name, base, typical[name]):
                bar(name, reason)
                break

    physical = sorted(lef_names - names)
    for name in physical:
        if not re.match(r"^(TAPCELL|FILLER|DECAP)", name):
            fail(f"{name} has a layout view but no timing view")

    # scan twins, one for each plain flop of every Vt
    pairs = []
    for name in sorted(names):
        info = typical[name]
        if not info["register"] or name in reasons:
            continue
        base, vt = name.split("_ASAP7_75t_")
        match = re.match(r"^DFF([HL])QN(x\d+)$", base)
        twin = f"SDF{match.group(1)}{match.group(2)}_ASAP7_75t_{vt}" if match else None
        if twin and twin in names and all(scan_twin_holds(descriptions[c][name], descriptions[c][twin])
                                          for c in descriptions):
            pairs.append((name, twin))
        else:
            bar(name, TWIN_REASON)

    def pick(patterns, vt=BASE_VT):
        chosen = []
        for pattern in patterns:
            name = f"{pattern}_ASAP7_75t_{vt}"
            if name not in names and name not in physical:
                fail(f"list names {name}, which the kit lacks")
            chosen.append(name)
        return chosen

    # Clock cells and the port buffer
    #
    # The tree gets BUFx8 to BUFx16f. Offered BUFx4 and BUFx6f as well, the tree
    # builder made 877 tree cells instead of 813 on the release placement, core
    # setup after the tree fell from +49.6 to +34.9 ps, and eight of the ten
    # SRAMs moved behind the registers' mean arrival. BUFx24, the kit's strongest
    # buffer, drives the root. A clock that the tree builder leaves without a
    # tree gets a BUFx12 at its port. Every other switching port gets a BUFx4
    # among the cells of its net. BUFx2 there cost 12 ps of core setup after the
    # tree, and BUFx6f gained nothing.
    #
    # Once built, the core tree is sized to its loads: each buffer takes the
    # smallest of BUFx4 to BUFx24 and each clock gate the smallest of ICGx1 to
    # ICGx5 that keeps its net within the tree's slew aim. The gated sub-trees'
    # BUFx24 roots behind an ICGx1 drove 8 to 9 fF each, and on the release 1.1
    # placement the sizing took the clock network's workload power at TT from
    # 2.83 to 2.52 mW. BUFx2, BUFx3 and the ICG*DC gates were not offered.
    # The tree uses no inverters, so the set-up names none.
    #
    # Hold repair pads with BUFx2 and BUFx4 in RVT, the two that it picks itself
    # from all buffers, and with the delay cells HB1xp67 and HB3xp67 in RVT. On
    # the release 1.1 placement, setup repair after the tree and then hold repair
    # met the 8 ps margin with 3,911 buffers (325 um2) given BUFx2 and BUFx4,
    # 2,451 (177 um2) with HB1 and HB3 as well, 2,173 (159 um2) with HB1 to HB4
    # and 3,791 (235 um2) with HB1 alone, core setup +55.7 ps in each. Offered
    # in LVT or SLVT the delay cells were never taken. With HB1 to HB4, global
    # routing overflowed by 2 at one M3 cell (setup +31.0 ps on its routes),
    # and with HB1 and HB3 it passed at +41.4 ps.
    # From the clock tree on, the stages bar every other buffer while they
    # repair timing. "buffers" holds every cell whose function is a buffer, for
    # that bar. "hold_only" names the hold cells that the don't-use list bars
    # elsewhere.
    lists = {
        "dont_use": sorted(reasons),
        "clock_buffers": pick(["BUFx8", "BUFx12", "BUFx12f", "BUFx16f"]),
        "clock_root_buffer": pick(["BUFx24"]),
        "clock_port_buffer": pick(["BUFx12"]),
        "port_buffer": pick(["BUFx4"]),
        "clock_buffer_sizes": pick(["BUFx4", "BUFx6f", "BUFx8", "BUFx10", "BUFx12f", "BUFx16f", "BUFx24"]),
        "clock_gate_sizes": pick(["ICGx1", "ICGx2", "ICGx3", "ICGx4", "ICGx5"]),
        "hold_buffers": pick(["BUFx2", "BUFx4"], "R") + pick(["HB1xp67", "HB3xp67"], "R"),
        "hold_only": sorted(HOLD_ONLY),
        "buffers": sorted(name for name in names if is_buffer(typical[name])),
        "tie_cells": [f"{name} {pin}" for name, pin in
                      zip(pick(["TIEHIx1", "TIELOx1"]), ["H", "L"])],
        "tap_cell": pick(["TAPCELL"]),
        "filler_cells": pick(["FILLER", "FILLERxp5"]),
        "decap_cells": pick(["DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1"]),
        "scan_cells": [f"{plain} {scan}" for plain, scan in pairs],
    }
    buffer_lists = ("clock_buffers", "clock_buffer_sizes", "clock_root_buffer", "clock_port_buffer", "port_buffer",
                    "hold_buffers")
    for key in buffer_lists:
        for name in lists[key]:
            if name not in reasons:
                continue
            if key == "hold_buffers" and name in HOLD_ONLY and reasons[name] == WEAK_REASON:
                continue
            fail(f"{key}: {name} is also on the don't-use list ({reasons[name]})")
    for name in HOLD_ONLY:
        if name not in lists["hold_buffers"]:
            fail(f"hold_only: {name} has a reason but is not on the hold list")
        if reasons.get(name) != WEAK_REASON:
            fail(f"hold_only: {name} is not barred by the weak-drive rule alone ({reasons.get(name)})")
    for key in buffer_lists:
        for name in lists[key]:
            if not is_buffer(typical[name]):
                fail(f"{key}: {name} is not a buffer")
    for entry in lists["tie_cells"]:
        name, pin = entry.split()
        function = typical[name]["pins"].get(pin, {}).get("function")
        if function not in ("0", "1"):
            fail(f"tie cell {name}/{pin} has function {function}")
    if not pairs:
        fail("no scan twins found")

    for key, values in lists.items():
        write_if_changed(os.path.join(out_dir, "cells", f"{key}.txt"), "\n".join(values) + "\n")
    write_if_changed(os.path.join(out_dir, "cells", "dont_use_reasons.tsv"),
                     "".join(f"{name}\t{reasons[name]}\n" for name in sorted(reasons)))
    write_if_changed(os.path.join(out_dir, "cells", "hold_only_reasons.tsv"),
                     "".join(f"{name}\t{HOLD_ONLY[name]}\n" for name in sorted(HOLD_ONLY)))
    counts = {reason: 0 for _, reason in rules}
    counts[TWIN_REASON] = 0
    for reason in reasons.values():
        counts[reason] += 1
    write_if_changed(os.path.join(out_dir, "cells", "dont_use_rules.tsv"),
                     "".join(f"{reason}\t{count}\n" for reason, count in counts.items()))
    return lists, counts


def write_blackboxes(descriptions, lef_macros, out_dir):
    """Port-only modules of every cell and macro, for linting RTL that instantiates them."""
    lines = ["// Generated by flow/tech/make_tech.py: port declarations only", "/* verilator lint_off UNDRIVEN */",
             "/* verilator lint_off UNUSEDSIGNAL */", "/* verilator lint_off DECLFILENAME */"]
    for name in sorted(descriptions["tt"]):
        pins = descriptions["tt"][name]["pins"]
        ports = [f"  {'output' if info['direction'] == 'output' else 'input'} wire {pin}"
                 for pin, info in sorted(pins.items()) if info["direction"] in ("input", "output")]
        lines += [f"module {name} (", ",\n".join(ports), ");", "endmodule", ""]
    for macro in MACROS:
        buses = {}
        for pin, info in macro_pins(lef_macros[macro]).items():
            if info["use"] not in ("SIGNAL", "CLOCK"):
                continue
            direction = re.search(rf"PIN\s+{re.escape(pin)}\s*\n\s*DIRECTION\s+(\w+)", lef_macros[macro])
            if not direction:
                fail(f"{macro}/{pin}: no direction")
            base, _, index = pin.partition("[")
            entry = buses.setdefault(base, {"direction": direction.group(1).lower(), "high": -1})
            if index:
                entry["high"] = max(entry["high"], int(index.rstrip("]")))
        ports = []
        for base, info in sorted(buses.items()):
            width = f"[{info['high']}:0] " if info["high"] >= 0 else ""
            ports.append(f"  {info['direction']} wire {width}{base}")
        lines += [f"module {macro} (", ",\n".join(ports), ");", "endmodule", ""]
    lines.append("/* verilator lint_on UNDRIVEN */")
    os.makedirs(os.path.join(out_dir, "verilog"), exist_ok=True)
    write_if_changed(os.path.join(out_dir, "verilog", "blackboxes.v"), "\n".join(lines) + "\n")


def tcl_list(values):
    return "[list " + " ".join(values) + "]"


# Lists of one cell go into tech.tcl as the bare name
SINGLE_CELLS = ("clock_root_buffer", "clock_port_buffer", "port_buffer")


def write_tech_tcl(out_dir, libs, lists, ports):
    lines = ["# Generated by flow/tech/make_tech.py from the installed ASAP7 platform", ""]
    lines.append("set tech_dir [file normalize [file dirname [info script]]]")
    lines.append("")
    lines.append("# views")
    lines.append('set tech(lef) [list "$tech_dir/lef/tech.lef" "$tech_dir/lef/cells.lef"]')
    for corner, files in libs.items():
        names = " ".join(f'"$tech_dir/lib/{os.path.basename(f)}"' for f in files)
        lines.append(f"set tech(lib,{corner}) [list {names}]")
    lines.append(f"set tech(macros) {tcl_list(MACROS)}")
    lines.append("")
    lines.append("# layers")
    lines.append('set tech(tracks) "$tech_dir/tracks.tcl"')
    lines.append(f"set tech(min_signal_layer) {SIGNAL_LAYERS[1]}")
    lines.append(f"set tech(max_signal_layer) {SIGNAL_LAYERS[-1]}")
    lines.append(f"set tech(macro_pin_layer) {MACRO_PIN_LAYER}")
    lines.append(f"set tech(pin_layers_horizontal) {tcl_list(ports['HORIZONTAL'])}")
    lines.append(f"set tech(pin_layers_vertical) {tcl_list(ports['VERTICAL'])}")
    lines.append(f"set tech(pin_layer_horizontal) {ports['HORIZONTAL'][0]}")
    lines.append(f"set tech(pin_layer_vertical) {ports['VERTICAL'][0]}")
    lines.append("set tech(site) asap7sc7p5t")
    lines.append("")
    lines.append("# cell lists")
    for key, values in lists.items():
        if key == "tie_cells":
            high, low = values
            lines.append(f"set tech(tie_high) {{{high}}}")
            lines.append(f"set tech(tie_low) {{{low}}}")
        elif key == "scan_cells":
            lines.append(f'set tech(scan_cells) "$tech_dir/cells/scan_cells.txt"')
        elif key in SINGLE_CELLS:
            lines.append(f"set tech({key}) {values[0]}")
        else:
            lines.append(f"set tech({key}) {tcl_list(values)}")
    write_if_changed(os.path.join(out_dir, "tech.tcl"), "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="folder for the generated set-up")
    args = parser.parse_args()
    kit = os.path.abspath(args.kit)
    out_dir = os.path.abspath(args.out)
    for folder in ("lib", "lef", "cells"):
        os.makedirs(os.path.join(out_dir, folder), exist_ok=True)

    tech_text, sites, lef_macros = merge_lef(kit, out_dir)
    layers = tech_layers(tech_text)
    grid = make_tracks(kit, layers, out_dir)
    check_macro_pins(lef_macros, grid)
    ports = pin_layers(layers)

    macro_views = check_macro_liberty(kit, out_dir)
    descriptions = {}
    libs = {}
    sources = {}
    for corner in CORNERS:
        path, descriptions[corner], sources[corner] = merge_corner(kit, corner, out_dir)
        libs[corner] = [path] + [macro_views[m]["path"] for m in MACROS]
    lists, reason_counts = cell_lists(descriptions, lef_macros, out_dir)
    write_blackboxes(descriptions, lef_macros, out_dir)
    write_tech_tcl(out_dir, libs, lists, ports)

    summary = {
        "kit": kit,
        "corners": {c: {"cells": len(descriptions[c]), "sources": sources[c],
                        "macros_typical_only": {m: macro_views[m]["conditions"] for m in MACROS}}
                    for c in CORNERS},
        "lef_macros": len(lef_macros),
        "lists": {key: len(values) for key, values in lists.items()},
        "dont_use_reasons": reason_counts,
    }
    write_if_changed(os.path.join(out_dir, "summary.json"), json.dumps(summary, indent=2) + "\n")
    for key, count in summary["lists"].items():
        print(f"{key:16s} {count}")
    for reason, count in summary["dont_use_reasons"].items():
        print(f"dont_use {count:4d}  {reason}")
    print(f"cells per corner: {', '.join(f'{c} {len(descriptions[c])}' for c in CORNERS)}")


if __name__ == "__main__":
    try:
        main()
    except (SetupError, OSError) as error:
        print(f"make_tech: {error}", file=sys.stderr)
        sys.exit(1)
