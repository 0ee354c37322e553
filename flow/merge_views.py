#!/usr/bin/env python3
# ============================================================================
# merge_views.py : join a block's functional and shift timing views
# ============================================================================
"""Usage: merge_views.py FUNC.lib SHIFT.lib OUT.lib

The shift view's timing groups are added to the pins of the functional
view, and its scan_clk pin replaces the functional one, which carries no
clock. The shift view's table templates are renamed so that both sets
stand side by side. Any pin or group that cannot be matched stops the
merge.
"""

import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise SystemExit(f"merge_views: unbalanced braces after offset {start}")


def groups(text, pattern):
    """(name, start, end) of every group whose header matches pattern."""
    found = []
    for match in re.finditer(pattern, text):
        found.append((match.group(1), match.start(), block_end(text, match.start())))
    return found


PIN = r'\n\s*pin\("([^"]+)"\)\s*\{'
TIMING = r'\n(\s*)timing\(\)\s*\{'
TEMPLATE = r'\n\s*lu_table_template\((\w+)\)\s*\{'


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    func_text = open(sys.argv[1]).read()
    shift_text = open(sys.argv[2]).read()

    # Templates of the shift view
    shift_text = re.sub(r"\btemplate_(\d+)\b", r"shift_template_\1", shift_text)
    templates = groups(shift_text, TEMPLATE)
    if not templates:
        raise SystemExit("merge_views: no table templates in the shift view")
    template_text = "".join(shift_text[start:end] for _, start, end in templates)

    # Timing groups and the scan clock pin of the shift view
    added = {}
    scan_clock = None
    for name, start, end in groups(shift_text, PIN):
        body = shift_text[start:end]
        if name == "scan_clk":
            scan_clock = body
            continue
        arcs = [body[arc_start:arc_end] for _, arc_start, arc_end in groups(body, TIMING)]
        if arcs:
            added[name] = arcs
    if scan_clock is None or "clock : true" not in scan_clock:
        raise SystemExit("merge_views: the shift view has no scan_clk clock pin")

    # Functional view with the shift groups
    pins = groups(func_text, PIN)
    names = {name for name, _, _ in pins}
    missing = sorted(set(added) - names)
    if missing or "scan_clk" not in names:
        raise SystemExit(f"merge_views: pins of the shift view missing in the functional view: {missing or ['scan_clk']}")
    merged = []
    last = 0
    arc_count = 0
    for name, start, end in pins:
        merged.append(func_text[last:start])
        body = func_text[start:end]
        if name == "scan_clk":
            body = scan_clock
        elif name in added:
            close = body.rindex("}")
            body = body[:close] + "".join(added[name]) + "\n    " + body[close:]
            arc_count += len(added[name])
        merged.append(body)
        last = end
    merged.append(func_text[last:])
    text = "".join(merged)

    # Templates after the functional ones
    anchor = [match.end() for match in re.finditer(TEMPLATE, text)]
    if not anchor:
        raise SystemExit("merge_views: no table templates in the functional view")
    last_template = block_end(text, anchor[-1] - 1)
    text = text[:last_template] + template_text + text[last_template:]

    text = "/* Functional and shift views joined by flow/merge_views.py */\n" + text
    open(sys.argv[3], "w").write(text)
    print(f"merge_views: {arc_count} shift timing groups on {len(added)} pins, {len(templates)} templates")


if __name__ == "__main__":
    main()
