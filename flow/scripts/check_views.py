#!/usr/bin/env python3
import re
import sys
from pathlib import Path

TOLERANCE = 0.01
FIELDS = {
    ("min_clock_tree_path", "cell_rise"): "tree_min_rise",
    ("min_clock_tree_path", "cell_fall"): "tree_min_fall",
    ("max_clock_tree_path", "cell_rise"): "tree_max_rise",
    ("max_clock_tree_path", "cell_fall"): "tree_max_fall",
}


# the body of the group that opens at or after position start
def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unclosed group")


def tree_paths(text):
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) != "1ps":
        raise ValueError("time unit is not 1ps")
    pin = re.search(r'\bpin\s*\(\s*"?clk"?\s*\)', text)
    if not pin:
        raise ValueError('no pin("clk") group')
    body = group_body(text, pin.end())
    paths = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        group = group_body(body, timing.end())
        kind = re.search(r"timing_type\s*:\s*((min|max)_clock_tree_path)", group)
        if not kind:
            continue
        for edge in ("cell_rise", "cell_fall"):
            key = (kind.group(1), edge)
            if key in paths:
                raise ValueError(f"clk has more than one {kind.group(1)} {edge}")
            value = re.search(edge + r'\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"', group)
            if value:
                paths[key] = float(value.group(1))
    for key in FIELDS:
        if key not in paths:
            raise ValueError(f"clk has no {key[0]} {key[1]}")
    return paths


def latency_fields(path):
    words = path.read_text().split()
    if len(words) % 2:
        raise ValueError(f"{path.name} is not a list of names and values")
    return dict(zip(words[0::2], words[1::2]))


def check(view):
    corner = view.stem.rsplit("_", 1)[-1]
    latency = view.with_suffix(".clock")
    if not view.is_file():
        return [f"{view} is missing"]
    if not latency.is_file():
        return [f"{latency} is missing"]
    try:
        paths = tree_paths(view.read_text())
        fields = latency_fields(latency)
    except ValueError as error:
        return [f"{view.name}: {error}"]
    if fields.get("corner") != corner:
        return [f"{latency.name} is for corner {fields.get('corner')}, not {corner}"]
    failures = []
    for key, field in FIELDS.items():
        if field not in fields:
            failures.append(f"{latency.name} has no {field}")
            continue
        expected = float(fields[field])
        difference = paths[key] - expected
        print(f"{view.name} {key[0]} {key[1]} {paths[key]:.2f} ps, {field} {expected:.2f} ps")
        if abs(difference) > TOLERANCE:
            failures.append(f"{view.name} {key[0]} {key[1]} is {paths[key]:.2f} ps against {field} {expected:.2f} ps")
    return failures


failures = []
if len(sys.argv) < 2:
    failures.append("no view given")
for name in sys.argv[1:]:
    failures += check(Path(name))
for failure in failures:
    print(f"check_views FAIL: {failure}")
print("check_views FAIL" if failures else f"check_views PASS: {len(sys.argv) - 1} views")
sys.exit(1 if failures else 0)
