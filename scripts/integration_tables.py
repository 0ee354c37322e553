#!/usr/bin/env python3
# ============================================================================
# integration_tables.py : measured tables of the integration datasheet
# ============================================================================

import argparse
import math
import os
import re
import statistics
import sys
import time
import tomllib
from pathlib import Path

LEVELS = ("lmon_port", "lmon")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SRAM_DERATE = 0.10
NOMINAL_VDD = 0.70

# Targets of the specification for the figure scripts' results
FIGURE_TARGETS = {
    "core_clk_insertion": "600 ps",
    "core_clk_skew": "100 ps",
    "lane_insertion": "350 ps",
    "lane_skew": "80 ps",
    "gray_delay": "600 ps",
    "gray_spread": "120 ps",
    "flit_latency": "5 cycles",
}


class Refused(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or not os.access(path, os.R_OK):
        raise Refused(f"cannot read {path}")
    return path


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(header, rows):
    if not rows:
        raise Refused(f"empty table: {' / '.join(header)}")
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule])


def ps(value):
    return f"{value:.1f}"


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def spread(values):
    low, high = min(values), max(values)
    return ps(low) if math.isclose(low, high, abs_tol=0.05) else f"{ps(low)} to {ps(high)}"


def ranges(numbers):
    numbers = sorted(numbers)
    parts = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        parts.append(str(start) if start == previous else f"{start} to {previous}")
        if number is not None:
            start = previous = number
    return ", ".join(parts)


# ----------------------------------------------------------------------------
# Routed DEF: outline, macros and pins
# ----------------------------------------------------------------------------
def read_def(path):
    units = None
    die = None
    macros = []
    pins = {}
    section = None
    entry = []
    with open(need(path)) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "SPECIALNETS":
                    break
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] == "-" and entry:
                store_entry(section, entry, macros, pins)
                entry = []
            entry.extend(words)
            if words[-1] == ";":
                store_entry(section, entry, macros, pins)
                entry = []
    if units is None or die is None or not pins:
        raise Refused(f"{path} has no units, die area or pins")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for macro in macros:
        macro["x"] *= scale
        macro["y"] *= scale
    for pin in pins.values():
        pin["x"] *= scale
        pin["y"] *= scale
    return {"die": die, "macros": macros, "pins": pins}


def store_entry(section, words, macros, pins):
    text = " ".join(words)
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (lmon_port|fakeram_256x64) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            macros.append({"name": match.group(1), "master": match.group(2), "x": float(match.group(3)),
                           "y": float(match.group(4)), "orient": match.group(5)})
    elif section == "PINS":
        name = re.match(r"- (\S+)", text).group(1)
        if "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text:
            return
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        if not (layer and place):
            raise Refused(f"pin {name} has no layer or place")
        pins[name] = {"layer": layer.group(1), "x": float(place.group(1)), "y": float(place.group(2)),
                      "direction": direction.group(1).lower() if direction else "?"}


def side_of(pin, die):
    x_low, y_low, x_high, y_high = die
    gaps = {"west": pin["x"] - x_low, "east": x_high - pin["x"], "south": pin["y"] - y_low,
            "north": y_high - pin["y"]}
    return min(gaps, key=gaps.get)


def group_name(name, level):
    base = re.sub(r"\[\d+\]$", "", name)
    if level == "lmon":
        base = re.sub(r"^p\d_(.*)_\d$", r"pN_\1_L", base)
    else:
        base = re.sub(r"^(rx_\w+)_\d$", r"\1_L", base)
    return base


def along(pin, side):
    return pin["x"] if side in ("north", "south") else pin["y"]


def pin_groups(level, layout):
    groups = {}
    for name, pin in layout["pins"].items():
        side = side_of(pin, layout["die"])
        key = (side, group_name(name, level), pin["layer"])
        groups.setdefault(key, []).append(along(pin, side))
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows = []
    for (side, group, layer), places in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]))):
        places.sort()
        gaps = [high - low for low, high in zip(places, places[1:]) if high - low > 1e-6]
        rows.append((side, group, len(places), layer, um(min(gaps)) if gaps else "--",
                     f"{places[0]:.1f} to {places[-1]:.1f}"))
    return rows


def side_summary(level, layout):
    sides = {}
    for pin in layout["pins"].values():
        side = side_of(pin, layout["die"])
        entry = sides.setdefault(side, {"count": 0, "layers": set(), "places": []})
        entry["count"] += 1
        entry["layers"].add(pin["layer"])
        entry["places"].append(along(pin, side))
    rows = []
    for side in ("north", "east", "south", "west"):
        if side not in sides:
            rows.append((level, side, 0, "--", "--"))
            continue
        entry = sides[side]
        places = sorted(entry["places"])
        gaps = [high - low for low, high in zip(places, places[1:]) if high - low > 1e-6]
        rows.append((level, side, entry["count"], ", ".join(sorted(entry["layers"])),
                     um(min(gaps)) if gaps else "--"))
    return rows


def lef_size(path, macro):
    text = need(path).read_text()
    match = re.search(rf"MACRO {macro}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        raise Refused(f"{path} has no size for {macro}")
    return float(match.group(1)), float(match.group(2))


# ----------------------------------------------------------------------------
# Layout sessions
# ----------------------------------------------------------------------------
def read_sessions(folder):
    sessions = {}
    for level in LEVELS:
        for corner in CORNERS:
            for mode in MODES:
                path = need(Path(folder) / f"{level}_{corner}_{mode}.txt")
                lines = path.read_text().splitlines()
                if not lines or lines[0].split() != ["session", level, corner, mode]:
                    raise Refused(f"{path} is not the {level} {corner} {mode} session")
                session = {"clocks": {}, "pins": [], "sram_clocks": [], "sram_paths": {}, "grid": [],
                           "supply_pins": []}
                for line in lines[1:]:
                    words = line.split()
                    if words[0] == "clock":
                        name = words[1]
                        figures = dict(zip(words[2::2], words[3::2]))
                        if words[3] == "0":
                            session["clocks"][name] = None
                            continue
                        session["clocks"][name] = {"sinks": int(figures["sinks"]), "mean": float(figures["mean"]),
                                                   "late_min": float(figures["late_min"]),
                                                   "late_max": float(figures["late_max"]),
                                                   "reference": words[words.index("reference") + 1]}
                    elif words[0] == "pin":
                        session["pins"].append({"pin": words[1], "clock": words[2], "early": float(words[4]),
                                                "late": float(words[6])})
                    elif words[0] == "sram_clock":
                        session["sram_clocks"].append({"clock": words[2], "late": float(words[6])})
                    elif words[0] == "sram_path":
                        session["sram_paths"][(words[1], words[2])] = float(words[4])
                    elif words[0] == "grid":
                        session["grid"].append(words[1:])
                    elif words[0] == "supply_pins":
                        session["supply_pins"].append(words[1:])
                if not any(session["clocks"].values()):
                    raise Refused(f"{path} has no clock with registers")
                sessions[(level, corner, mode)] = session
    return sessions


def clock(sessions, level, corner, mode, name):
    figures = sessions[(level, corner, mode)]["clocks"].get(name)
    if not figures:
        raise Refused(f"no {name} registers in the {level} {corner} {mode} session")
    if figures["mean"] <= 0 or figures["late_max"] <= 0:
        raise Refused(f"{name} has no insertion in the {level} {corner} {mode} session (clock not propagated)")
    return figures


def pin_arrivals(sessions, corner, mode, pattern):
    found = [pin for pin in sessions[("lmon", corner, mode)]["pins"] if re.search(pattern, pin["pin"])]
    if not found:
        raise Refused(f"no arrival at {pattern} in the top's {corner} {mode} session")
    return found


def clock_rows(sessions):
    rows = []

    def add(clock_name, figure, values, basis):
        rows.append((clock_name, figure, *values, basis))

    # core_clk
    add("core_clk", "top registers, mean (budget reference)",
        [ps(clock(sessions, "lmon", corner, "func", "core_clk")["mean"]) for corner in CORNERS], "measured")
    add("", "top registers, late",
        [spread([clock(sessions, "lmon", corner, "func", "core_clk")[side] for side in ("late_min", "late_max")])
         for corner in CORNERS], "measured")
    add("", "partition pins, late",
        [spread([pin["late"] for pin in pin_arrivals(sessions, corner, "func", r"/core_clk$")]) for corner in CORNERS],
        "estimate (partition view)")
    partition_means = []
    for corner in CORNERS:
        inside = clock(sessions, "lmon_port", corner, "func", "core_clk")["mean"]
        partition_means.append(spread([(pin["early"] + pin["late"]) / 2 + inside
                                       for pin in pin_arrivals(sessions, corner, "func", r"/core_clk$")]))
    add("", "partition registers, mean", partition_means, "estimate (partition view)")
    add("", "SRAM clock pins, late",
        [spread([sram["late"] for sram in sessions[("lmon", corner, "func")]["sram_clocks"]
                 if sram["clock"] == "core_clk"] or [math.nan]) for corner in CORNERS],
        "estimate (SRAM model)")

    # lane clocks
    lane_pins = []
    lane_registers = []
    for corner in CORNERS:
        pins = pin_arrivals(sessions, corner, "func", r"/rx_clk_\d$")
        if len(pins) != 32:
            raise Refused(f"{len(pins)} lane clock pins of the partitions at {corner}, not 32")
        lane_pins.append(spread([pin["late"] for pin in pins]))
        means = []
        for pin in pins:
            lane = pin["pin"][-1]
            inside = clock(sessions, "lmon_port", corner, "func", f"rx_clk_{lane}")["mean"]
            means.append((pin["early"] + pin["late"]) / 2 + inside)
        lane_registers.append(spread(means))
    add("pN_rx_clk_L", "pin to partition pin, late", lane_pins, "estimate (partition view)")
    add("", "lane registers, mean", lane_registers, "estimate (partition view)")

    # reg_clk
    add("reg_clk", "top registers, mean (budget reference)",
        [ps(clock(sessions, "lmon", corner, "func", "reg_clk")["mean"]) for corner in CORNERS], "measured")
    add("", "top registers, late",
        [spread([clock(sessions, "lmon", corner, "func", "reg_clk")[side] for side in ("late_min", "late_max")])
         for corner in CORNERS], "measured")

    # scan_clk in shift
    add("scan_clk", "top registers, mean (budget reference)",
        [ps(clock(sessions, "lmon", corner, "shift", "scan_clk")["mean"]) for corner in CORNERS], "measured")
    add("", "top registers, late",
        [spread([clock(sessions, "lmon", corner, "shift", "scan_clk")[side] for side in ("late_min", "late_max")])
         for corner in CORNERS], "measured")
    add("", "partition pins, late",
        [spread([pin["late"] for pin in pin_arrivals(sessions, corner, "shift", r"/scan_clk$")]) for corner in CORNERS],
        "estimate (partition view)")
    partition_means = []
    for corner in CORNERS:
        inside = clock(sessions, "lmon_port", corner, "shift", "scan_clk")["mean"]
        partition_means.append(spread([(pin["early"] + pin["late"]) / 2 + inside
                                       for pin in pin_arrivals(sessions, corner, "shift", r"/scan_clk$")]))
    add("", "partition registers, mean", partition_means, "estimate (partition view)")

    for row in rows:
        if any("nan" in str(cell) for cell in row):
            raise Refused(f"no value for {row[0]} {row[1]}")
    return rows


def partition_clock_rows(sessions):
    rows = []
    names = ["core_clk"] + [f"rx_clk_{lane}" for lane in range(8)]
    for name in names:
        figures = [clock(sessions, "lmon_port", corner, "func", name) for corner in CORNERS]
        rows.append((name, figures[0]["sinks"], *(f"{ps(entry['mean'])} ({spread([entry['late_min'], entry['late_max']])})"
                                                  for entry in figures)))
    figures = [clock(sessions, "lmon_port", corner, "shift", "scan_clk") for corner in CORNERS]
    rows.append(("scan_clk (shift)", figures[0]["sinks"],
                 *(f"{ps(entry['mean'])} ({spread([entry['late_min'], entry['late_max']])})" for entry in figures)))
    return rows


# ----------------------------------------------------------------------------
# SRAM model
# ----------------------------------------------------------------------------
def sram_model(path):
    text = need(path).read_text()
    if not re.search(r'time_unit\s*:\s*"1ns"', text):
        raise Refused(f"{path} is not in ns")

    def first(pattern):
        match = re.search(pattern, text, re.S)
        if not match:
            raise Refused(f"{path} has no {pattern}")
        return float(match.group(1)) * 1000.0

    # Checks of every input pin
    def checks(kind):
        values = {float(value) * 1000.0 for value in
                  re.findall(rf"timing_type\s*:\s*{kind}\s*;.*?values \( \\?\s*\"([\d.]+)", text, re.S)}
        if len(values) != 1:
            raise Refused(f"{path} has {len(values)} different {kind} values")
        return values.pop()

    corner = re.search(r"operating_conditions\s*\(\s*(\S+?)\s*\)", text)
    return {
        "corner": corner.group(1) if corner else "?",
        "clock_to_output": first(r"bus\(rd_out\).*?timing_type : rising_edge;.*?cell_rise\(.*?values \( \\?\s*\"([\d.]+)"),
        "setup": checks("setup_rising"),
        "hold": checks("hold_rising"),
        "min_period": first(r"pin\(clk\).*?min_period\s*:\s*([\d.]+)"),
        "clock_capacitance": first(r"pin\(clk\).*?capacitance : ([\d.]+);"),
    }


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = []
    for line in need(path).read_text().splitlines()[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) < 6 or words[4] != "->":
            raise Refused(f"{path}: cannot read the line '{line}'")
        chains.append({"domain": words[0], "chain": int(words[1]), "flops": int(words[2])})
    if not chains:
        raise Refused(f"{path} lists no chain")
    return chains


def scan_rows(port_chains, top_chains):
    rows = []
    groups = {}
    for level, chains in (("lmon_port", port_chains), ("lmon", top_chains)):
        for chain in chains:
            domain = re.sub(r"^rx_clk_\d$", "rx_clk_L", chain["domain"])
            groups.setdefault((level, domain, chain["flops"]), []).append(chain)
    for (level, domain, flops), chains in sorted(groups.items(), key=lambda item: (item[0][0] != "lmon_port",
                                                                                     min(c["chain"] for c in item[1]))):
        numbers = [chain["chain"] for chain in chains]
        if level == "lmon_port":
            where = "partition N"
            ports = "32N+" + ranges(numbers).replace(" to ", " to 32N+").replace(", ", ", 32N+")
            owner = "rx_clk_L, two each" if domain == "rx_clk_L" else domain
        else:
            where = "top"
            ports = ranges(numbers)
            owner = domain
        rows.append((where, owner, len(chains), ports, flops, "inverting" if flops % 2 else "non-inverting"))
    return rows


# ----------------------------------------------------------------------------
# Figure logs
# ----------------------------------------------------------------------------
def read_figures(folder, name):
    figures = {}
    for line in need(Path(folder) / f"{name}.log").read_text().splitlines():
        match = re.match(r"FIGURE (\S+)\s+(-?[\d.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if not figures:
        raise Refused(f"{folder}/{name}.log has no FIGURE line")
    return figures


def worst(figures, pattern, log):
    values = [value for name, value in figures.items() if re.fullmatch(pattern, name)]
    if not values:
        raise Refused(f"{log} has no figure {pattern}")
    return max(values), len(values)


def figure_rows(folder, run):
    core = read_figures(folder, "core_clock")
    lanes = read_figures(folder, "lane_clocks")
    gray = read_figures(folder, "gray_buses")
    latency = read_figures(folder, "latency")
    rows = []
    for name in ("core_clk_insertion_max", "core_clk_skew"):
        if name not in core:
            raise Refused(f"core_clock.log has no figure {name}")
    rows.append(("core_clk insertion, corner pin to any sink", FIGURE_TARGETS["core_clk_insertion"],
                 f"{ps(core['core_clk_insertion_max'])} ps"))
    rows.append(("core_clk skew across the hierarchy", FIGURE_TARGETS["core_clk_skew"],
                 f"{ps(core['core_clk_skew'])} ps"))
    value, count = worst(lanes, r"p\d_rx_clk_\d_insertion", "lane_clocks.log")
    rows.append((f"lane clock insertion, worst of {count}", FIGURE_TARGETS["lane_insertion"], f"{ps(value)} ps"))
    value, count = worst(lanes, r"p\d_rx_clk_\d_skew", "lane_clocks.log")
    rows.append((f"lane clock skew, worst of {count}", FIGURE_TARGETS["lane_skew"], f"{ps(value)} ps"))
    value, count = worst(gray, r"gray_delay_port\d\..*", "gray_buses.log")
    rows.append((f"Gray pointer bus delay, worst of {count}", FIGURE_TARGETS["gray_delay"], f"{ps(value)} ps"))
    value, count = worst(gray, r"gray_spread_port\d\..*", "gray_buses.log")
    rows.append((f"Gray pointer bus arrival spread, worst of {count}", FIGURE_TARGETS["gray_spread"], f"{ps(value)} ps"))
    if "flit_latency" not in latency:
        raise Refused("latency.log has no figure flit_latency")
    rows.append(("buffer read to partition flit output", FIGURE_TARGETS["flit_latency"],
                 f"{latency['flit_latency']:.0f} cycles"))
    return [(*row, run) for row in rows]


def figure_layouts(folder, folders):
    """True when the figures read this build's routed DEFs, by size and time."""
    listing = need(Path(folder) / "inputs.txt").read_text().splitlines()
    same = True
    for level in LEVELS:
        name = f"{folders[level].name}/final.def"
        found = [line.split() for line in listing if line.rstrip().endswith("/" + name)]
        if not found:
            raise Refused(f"{folder}/inputs.txt lists no {name}")
        words = found[0]
        stat = need(folders[level] / "final.def").stat()
        written = time.strftime("%Y-%m-%d.%H:%M:%S", time.localtime(stat.st_mtime))
        if int(words[4]) != stat.st_size or words[5] != written:
            same = False
    return same


# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
def grid_rows(sessions):
    rows = []
    for level in LEVELS:
        straps = {}
        for words in sessions[(level, "ss", "func")]["grid"]:
            net, layer, direction = words[0], words[1], words[2]
            figures = dict(zip(words[3::2], words[4::2]))
            straps.setdefault(layer, {})[net] = (direction, int(figures["straps"]), float(figures["width"]),
                                                  figures["gaps"].split(",")[0])
        for layer in sorted(straps, key=lambda name: int(name[1:])):
            rails = straps[layer]
            direction, count, width, pitch = rails.get("VDD", next(iter(rails.values())))
            counts = "/".join(str(rails[net][1]) for net in ("VDD", "VSS") if net in rails)
            rows.append((level, layer, direction, um(width), um(float(pitch)), counts))
    return rows


def supply_pin_rows(sessions):
    rows = []
    for level in LEVELS:
        for net, layer, count in sessions[(level, "ss", "func")]["supply_pins"]:
            rows.append((level, net, layer, count))
    return rows


def bumps(config_path):
    config = tomllib.loads(need(config_path).read_text())
    sources = config.get("power", {}).get("sources", {})
    found = {}
    for rail in ("VDD", "VSS"):
        points = sources.get(rail)
        if not points:
            raise Refused(f"{config_path} names no {rail} feed point")
        clusters = []
        for _, x, y in points:
            for cluster in clusters:
                if abs(cluster[0][0] - x) <= 16 and abs(cluster[0][1] - y) <= 16:
                    cluster.append((x, y))
                    break
            else:
                clusters.append([(x, y)])
        found[rail] = [(statistics.mean(p[0] for p in cluster), statistics.mean(p[1] for p in cluster))
                       for cluster in clusters]
        found[rail + "_points"] = len(points)
        found[rail + "_straps"] = sorted({len({p[0] for p in cluster}) for cluster in clusters})
    centres = found["VDD"] + found["VSS"]
    rows_y = sorted({round(y, 1) for _, y in centres})
    row_pitch = statistics.median(high - low for low, high in zip(rows_y, rows_y[1:]))
    same_rail = []
    for rail in ("VDD", "VSS"):
        for row in rows_y:
            xs = sorted(x for x, y in found[rail] if round(y, 1) == row)
            same_rail.extend(high - low for low, high in zip(xs, xs[1:]))
    return found, row_pitch, statistics.median(same_rail)


def ir_limits(folder):
    shares = {}
    for level in LEVELS:
        config = tomllib.loads(need(Path(folder) / f"{level}.limits.toml").read_text())
        share = config.get("limits", {}).get("ir_drop_pct")
        if share is None:
            raise Refused(f"{level}.limits.toml sets no ir_drop_pct")
        shares[level] = share
    return shares


# ----------------------------------------------------------------------------
# Page
# ----------------------------------------------------------------------------
def part(name, *blocks):
    return [f".. begin {name}", "", *("\n\n".join(blocks).splitlines()), "", f".. end {name}", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", help="folder of the top's routed files, the build's lmon unless given")
    parser.add_argument("--run", required=True)
    parser.add_argument("--measured", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--figure-run", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run, figure_run = args.run, args.figure_run
    if not run or not figure_run:
        raise Refused("the run names are empty")

    build = Path(args.build)
    folders = {level: build / level for level in LEVELS}
    if args.top:
        folders["lmon"] = Path(args.top)
    layouts = {level: read_def(folders[level] / "final.def") for level in LEVELS}
    port_size = lef_size(build / "lmon_port" / "lmon_port.lef", "lmon_port")
    sram_size = lef_size(Path(args.platform) / "lef" / "fakeram_256x64.lef", "fakeram_256x64")
    sessions = read_sessions(args.measured)
    model = sram_model(Path(args.platform) / "lib" / "NLDM" / "fakeram_256x64.lib")
    port_chains = read_chains(build / "lmon_port" / "scan_chains.rpt")
    top_chains = read_chains(folders["lmon"] / "scan_chains.rpt")
    figures = figure_rows(args.figures, figure_run)
    same_layouts = figure_layouts(args.figures, folders)
    bump_sites, row_pitch, column_pitch = bumps(Path(args.signoff) / "lmon.toml")
    shares = ir_limits(args.signoff)

    page = [f".. Generated by scripts/integration_tables.py from run {run} (figures from {figure_run}). "
            "Do not edit: regenerate with make integration-tables.", ""]

    # Outline
    rows = []
    for level in LEVELS:
        x_low, y_low, x_high, y_high = layouts[level]["die"]
        width, height = x_high - x_low, y_high - y_low
        rows.append((level, um(width), um(height), f"{width * height:,.0f}", f"{width / height:.2f}"))
    top = layouts["lmon"]
    partitions = sorted((macro for macro in top["macros"] if macro["master"] == "lmon_port"), key=lambda m: m["x"])
    srams = [macro for macro in top["macros"] if macro["master"] == "fakeram_256x64"]
    if len(partitions) != 4 or len(srams) != 16:
        raise Refused(f"the top DEF places {len(partitions)} partitions and {len(srams)} SRAMs, not 4 and 16")
    x_low, y_low, x_high, y_high = layouts["lmon_port"]["die"]
    if not (math.isclose(port_size[0], x_high - x_low, abs_tol=0.01)
            and math.isclose(port_size[1], y_high - y_low, abs_tol=0.01)):
        raise Refused(f"the partition's LEF size {port_size} differs from its DEF")
    placed = [(macro["name"], "lmon_port", f"{macro['x']:.3f}, {macro['y']:.3f}", macro["orient"],
               f"{um(port_size[0])} x {um(port_size[1])}") for macro in partitions]
    sram_rows = sorted({round(macro["y"], 3) for macro in srams})
    sram_x = sorted(macro["x"] for macro in srams)
    placed.append((f"{len(srams)} SRAMs", "fakeram_256x64",
                   f"x {sram_x[0]:.3f} to {sram_x[-1]:.3f}, y {', '.join(f'{y:.3f}' for y in sram_rows)}",
                   "/".join(sorted({macro["orient"] for macro in srams})), f"{um(sram_size[0])} x {um(sram_size[1])}"))
    page += part("outline",
                 f"The outlines of both levels are read from the routed DEFs of run {run} (um).",
                 table(("Level", "Width", "Height", "Area (um2)", "Aspect"), rows),
                 f"The top places its macros as below (run {run}, lower left corner in um).",
                 table(("Instance", "Master", "Origin", "Orient", "Size (um)"), placed))

    # Pins
    page += part("pin-sides",
                 f"The signal pins of each side are summed up below (run {run}). The pitch is the "
                 "closest spacing of two pins on that side, in um.",
                 table(("Level", "Side", "Pins", "Layers", "Pitch"),
                       side_summary("lmon", layouts["lmon"]) + side_summary("lmon_port", layouts["lmon_port"])))
    page += part("pins-top",
                 f"The top's pin groups are listed below in order along each side (run {run}). N is the port "
                 "and L the lane. Positions run west to east on the north and south sides and south to north "
                 "on the others, in um from the die corner, and the pitch is the closest spacing within the group.",
                 table(("Side", "Group", "Pins", "Layer", "Pitch", "Position"), pin_groups("lmon", layouts["lmon"])))
    page += part("pins-partition",
                 f"The partition's pin groups are listed below in the same way (run {run}). L is the lane.",
                 table(("Side", "Group", "Pins", "Layer", "Pitch", "Position"),
                       pin_groups("lmon_port", layouts["lmon_port"])))

    clock_pins = []
    for name in ("core_clk", "reg_clk", "scan_clk"):
        pin = top["pins"].get(name)
        if not pin:
            raise Refused(f"the top DEF has no pin {name}")
        clock_pins.append((name, side_of(pin, top["die"]), pin["layer"], f"{pin['x']:.3f}, {pin['y']:.3f}"))
    lanes = [pin for name, pin in top["pins"].items() if re.fullmatch(r"p\d_rx_clk_\d", name)]
    if len(lanes) != 32:
        raise Refused(f"the top DEF has {len(lanes)} lane clock pins, not 32")
    clock_pins.append(("pN_rx_clk_L (32)", "/".join(sorted({side_of(pin, top["die"]) for pin in lanes})),
                       "/".join(sorted({pin["layer"] for pin in lanes})),
                       f"{min(p['x'] for p in lanes):.3f} to {max(p['x'] for p in lanes):.3f}, "
                       f"{min(p['y'] for p in lanes):.3f}"))
    page += part("clock-pins",
                 f"The clock pins of the top are placed as below (run {run}, pin centre in um).",
                 table(("Clock", "Side", "Layer", "Position"), clock_pins))

    # Clocks
    page += part("clock-insertion",
                 f"The insertion of each clock from its top-level pin is given below at each corner, in ps, "
                 f"from the routed layouts and parasitics of run {run} with the constraints' derates. A mean is "
                 "taken midway between the early and late arrival of every rising-edge register of the clock, "
                 "as the port budgets take it, and a late figure is the late arrival. Figures marked as "
                 "estimates rest on the partition's timing view or on the SRAM model.",
                 table(("Clock", "Figure", "SS", "TT", "FF", "Basis"), clock_rows(sessions)))
    page += part("clock-partition",
                 f"Inside the partition the registers sit behind its clock pins as below (run {run}, "
                 "partition alone on its own parasitics). Each entry is the mean, with the late range in "
                 "parentheses, in ps.",
                 table(("Clock", "Registers", "SS", "TT", "FF"), partition_clock_rows(sessions)))

    # Supply
    page += part("grid",
                 f"The supply straps of both levels are read from the routed layouts of run {run}. Counts are "
                 "given per rail (VDD/VSS), widths and pitches in um, and the pitch is the most common one, "
                 "which over the top's band may be wider.",
                 table(("Level", "Layer", "Direction", "Width", "Pitch", "Straps"), grid_rows(sessions)),
                 f"The supply pins are these (run {run}).",
                 table(("Level", "Net", "Layer", "Shapes"), supply_pin_rows(sessions)))
    rows = [(rail, len(bump_sites[rail]), "/".join(str(count) for count in bump_sites[rail + "_straps"]),
             bump_sites[rail + "_points"]) for rail in ("VDD", "VSS")]
    page += part("bumps",
                 f"The top's sign-off configuration feeds the grid at the supply bumps below. The rows stand "
                 f"{row_pitch:.1f} um apart. Along a row the bumps of one rail stand {column_pitch:.1f} um apart "
                 f"with one of the other rail between them, {column_pitch / 2:.1f} um on average. Each bump "
                 "feeds the M9 straps of its rail under its pad.",
                 table(("Rail", "Bumps", "M9 straps per bump", "Feed points"), rows),
                 "The static IR drop is shared out between the levels as below, at a nominal "
                 f"{NOMINAL_VDD:.2f} V.",
                 table(("Level", "Share of the drop", "At nominal"),
                       [(level, f"{shares[level]:g} %", f"{shares[level] * NOMINAL_VDD * 10:.0f} mV")
                        for level in ("lmon", "lmon_port")]))

    # SRAM
    rows = [
        ("clock to rd_out", ps(model["clock_to_output"]), ps(model["clock_to_output"] * (1 - SRAM_DERATE)),
         ps(model["clock_to_output"] * (1 + SRAM_DERATE))),
        ("setup, addr_in, wd_in, we_in, ce_in", ps(model["setup"]), ps(model["setup"]), ps(model["setup"])),
        ("hold, addr_in, wd_in, we_in, ce_in", ps(model["hold"]), ps(model["hold"]), ps(model["hold"])),
        ("minimum clock period", ps(model["min_period"]), "--", "--"),
        ("clk pin capacitance (fF)", ps(model["clock_capacitance"]), "--", "--"),
    ]
    sram_paths = []
    for label, key in (("setup into the SRAMs", ("into", "max")), ("hold into the SRAMs", ("into", "min")),
                       ("setup out of the SRAMs", ("out_of", "max")), ("hold out of the SRAMs", ("out_of", "min"))):
        slacks = []
        for corner in CORNERS:
            found = sessions[("lmon", corner, "func")]["sram_paths"]
            if key not in found:
                raise Refused(f"no SRAM path {' '.join(key)} in the top's {corner} session")
            slacks.append(ps(found[key]))
        sram_paths.append((label, *slacks))
    page += part("sram",
                 f"The SRAM's timing view holds one corner ({model['corner']}) and serves every corner. Its "
                 f"figures are given below in ps, with the early and late values of the {SRAM_DERATE:.0%} "
                 "derate. The constraints derate cell delays only, so the checks keep their typical values.",
                 table(("Figure", "Typical", "Early", "Late"), rows),
                 f"The worst slack of the paths into and out of the SRAMs is given below in ps (run {run}). "
                 "Every figure is an estimate, since it rests on the SRAM model.",
                 table(("Path", "SS", "TT", "FF"), sram_paths))

    # Scan
    page += part("scan",
                 f"The chains of run {run} are read from the chain reports of both levels. Partition chain c "
                 "of port N reaches scan_in and scan_out bit 32N+c at the top.",
                 table(("Level", "Domain", "Chains", "Top ports", "Length", "Output"),
                       scan_rows(port_chains, top_chains)))

    # Figures
    note = ("" if same_layouts else
            f" These figures were taken on other layouts than the tables of run {run}, as the routed DEFs "
            "that the figure run lists differ from this build's in size or time.")
    page += part("figures",
                 f"The figure scripts' results of run {figure_run} are given below, at SS with the "
                 f"constraints' derates.{note}",
                 table(("Figure", "Target", "Value", "Run"), figures))

    Path(args.out).write_text("\n".join(page))
    print(f"PASS integration_tables: {args.out} written from run {run} (figures {figure_run})")


if __name__ == "__main__":
    try:
        main()
    except Refused as error:
        print(f"FAIL integration_tables: {error}")
        sys.exit(1)
