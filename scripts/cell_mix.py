#!/usr/bin/env python3
# ============================================================================
# cell_mix.py : SLVT share and utilization of the routed levels
# ============================================================================

import argparse
import re
import sys

SLVT_LIMIT = 35.0
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class Unmeasured(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise Unmeasured("no cell sizes in the LEF files")
    return sizes


def read_def(path, sizes):
    units = None
    row_area = 0.0
    masters = {}
    with open(path) as deffile:
        in_components = False
        pending = ""
        for line in deffile:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                # ROW name site x y orient DO nx BY ny STEP sx sy
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY":
                    raise Unmeasured(f"{path}: unparsed row: {line.strip()}")
                site = words[2]
                if site not in sizes:
                    raise Unmeasured(f"{path}: no size for site {site}")
                row_area += int(words[7]) * int(words[9]) * sizes[site]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += line
                if ";" not in line:
                    continue
                words = pending.split()
                pending = ""
                if len(words) < 3 or words[0] != "-":
                    raise Unmeasured(f"{path}: unparsed component: {' '.join(words)}")
                masters[words[2]] = masters.get(words[2], 0) + 1
    if units is None or not masters or row_area == 0.0:
        raise Unmeasured(f"{path}: no units, rows or components")
    return masters, row_area


def sites(paths):
    found = {}
    for path in paths:
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                # A macro names its site on a line that ends with ';'.
                if len(words) == 2 and words[0] == "SITE":
                    site = words[1]
                elif site and len(words) >= 4 and words[0] == "SIZE":
                    found[site] = float(words[1]) * float(words[3])
                elif site and words[:2] == ["END", site]:
                    site = None
    return found


def level_mix(masters, sizes, blocks):
    counts = {"SL": 0, "L": 0, "R": 0}
    area = 0.0
    block_count = {}
    for master, count in masters.items():
        if master in blocks:
            block_count[master] = count
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        match = THRESHOLD.search(master)
        if not match:
            if master.startswith("fakeram"):
                continue
            raise Unmeasured(f"cell {master} has no threshold flavour")
        if master not in sizes:
            raise Unmeasured(f"no LEF size for {master}")
        counts[match.group(1)] += count
        area += count * sizes[master]
    return counts, area, block_count


def figure(name, value, unit):
    print(f"FIGURE {name:<44} {value:10.1f} {unit}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=DEF, partition first")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        sizes.update(sites(arguments.lef))
        levels = []
        for entry in arguments.level:
            name, _, path = entry.partition("=")
            if not path:
                raise Unmeasured(f"level {entry} is not NAME=DEF")
            levels.append((name, path))
        names = [name for name, _ in levels]

        whole = {"SL": 0, "L": 0, "R": 0}
        per_level = {}
        for name, path in levels:
            masters, row_area = read_def(path, sizes)
            counts, area, blocks = level_mix(masters, sizes, set(names))
            per_level[name] = (counts, area, row_area, blocks)

        # Each level counts once for every copy placed in the levels above it.
        copies = {name: 0 for name in names}
        copies[names[-1]] = 1
        for name in reversed(names):
            for block, count in per_level[name][3].items():
                copies[block] += count * copies[name]
        for name in names:
            counts = per_level[name][0]
            for flavour in whole:
                whole[flavour] += counts[flavour] * copies[name]
    except (OSError, Unmeasured) as error:
        print(f"FAIL slvt_share: could not be measured ({error})")
        return 1

    failures = []
    for name in names:
        counts, area, row_area, _ = per_level[name]
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL slvt_share: level {name} has no standard cells")
            return 1
        share = 100.0 * counts["SL"] / total
        figure(f"cells_{name}", total, "cells")
        figure(f"slvt_share_{name}", share, "%")
        figure(f"utilization_{name}", 100.0 * area / row_area, "%")
        if share > SLVT_LIMIT:
            failures.append(name)
    total = sum(whole.values())
    share = 100.0 * whole["SL"] / total
    figure("cells_whole", total, "cells")
    figure("slvt_share_whole", share, "%")
    if share > SLVT_LIMIT:
        failures.append("whole")

    if failures:
        print(f"FAIL slvt_share: above {SLVT_LIMIT:.0f} % at {' '.join(failures)}")
        return 1
    print(f"PASS slvt_share: every level and the whole within {SLVT_LIMIT:.0f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
