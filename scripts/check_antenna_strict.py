#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
LAST_RULE = "Executing rule Ant.i"

# The kit's deck takes a gate as protected once any diffusion larger than
# 0.16 um2 is on its net, on whatever layer that diffusion joins. These edits
# count a diffusion (a driver or a diode) only from the layer at which it
# joins the gate, as the process does, so metal that a hardened block or an
# SRAM adds above its pins is judged together with the gate inside it.
DECK_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# Cumulative ratio that each rule reads
METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}

# A cumulative metal ratio up to 220 against the limit of 200 may stand with
# this deck (sign-off command, closing notes, ihp-sg13g2). Every other marker
# fails.
METAL_ALLOWANCE = 1.1


def fail(message):
    print(f"check_antenna_strict: {message}", file=sys.stderr)
    sys.exit(2)


def write_deck(path):
    kit_dir = os.path.join(os.environ.get("PDK_ROOT", ""), DECK_DIR)
    source = os.path.join(kit_dir, "antenna.drc")
    if not os.path.exists(source):
        fail(f"no kit deck at {source}")
    with open(source) as handle:
        text = handle.read()
    for old, new in DECK_EDITS:
        if text.count(old) != 1:
            fail(f"the kit deck holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{kit_dir}'", text)
    if count != 1:
        fail(f"the kit deck sets script_dir {count} times, not once")
    with open(path, "w") as handle:
        handle.write(text)


def rule_of(category):
    match = re.fullmatch(r"Ant\.([bdef])_(\w+)", category)
    if match is None:
        return None, None
    kind, layer = match.groups()
    sums = METAL_SUMS if kind in "be" else VIA_SUMS
    if layer not in sums:
        fail(f"no ratio is known for category {category}")
    return kind, sums[layer]


def read_report(path):
    root = ElementTree.parse(path).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        match = re.search(r"[=:] *([0-9.]+?)\.?$", description.strip())
        if name and match:
            limits[name] = float(match.group(1))
    items = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith(("polygon:", "box:")):
                polygon = text
            else:
                fail(f"unread value '{text}' in a {category} marker")
        if category not in limits:
            fail(f"no limit was read for category {category}")
        if polygon is None:
            fail(f"a {category} marker has no shape")
        items.append((category, polygon, values))
    return limits, items


def corner_of(polygon):
    numbers = [float(number) for number in re.findall(r"-?[0-9.]+", polygon)]
    return numbers[0], numbers[1]


def main():
    parser = argparse.ArgumentParser(description="antenna ratios across macro edges, kit deck made stricter")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the deck, its log and its report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=4 * 3600, help="seconds")
    args = parser.parse_args()

    if not os.path.exists(args.gds):
        fail(f"no such file: {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    log = os.path.join(args.out, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    write_deck(deck)

    # RUN
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"klayout did not end within {args.timeout:.0f} s, see {log}")
    with open(log) as handle:
        log_text = handle.read()
    if result.returncode != 0:
        fail(f"klayout ended with {result.returncode}, see {log}")
    if LAST_RULE not in log_text or not os.path.exists(report):
        fail(f"the deck did not reach its last rule or wrote no report, see {log}")

    # MARKERS
    # The deck marks each gate, so the gates of one net carry the same ratios
    # and are reported together.
    limits, items = read_report(report)
    nets = {}
    for category, polygon, values in items:
        kind, ratio_name = rule_of(category)
        limit = limits[category]
        if kind is None:
            ratio = None
        elif ratio_name not in values:
            fail(f"a {category} marker has no {ratio_name}")
        else:
            ratio = values[ratio_name]
        key = tuple(sorted((name, round(value, 6)) for name, value in values.items()
                           if re.fullmatch(r"(m|v|tm|tv)[0-9]_ratio", name)))
        net = nets.setdefault(key, {"gates": set(), "rules": []})
        net["gates"].add(polygon)
        net["rules"].append((category, ratio, limit))

    failed = 0
    standing = 0
    lines = []
    for net in nets.values():
        worst = max(net["rules"], key=lambda rule: -1 if rule[1] is None else rule[1] / rule[2])
        first = min(net["rules"], key=lambda rule: list(METAL_SUMS).index(rule[0].split("_", 1)[1])
                    if rule[0].startswith("Ant.b_") else 99)
        allowed = all(category.startswith("Ant.b_") and ratio <= limit * METAL_ALLOWANCE
                      for category, ratio, limit in net["rules"])
        x, y = corner_of(sorted(net["gates"])[0])
        if first[1] is None:
            text = first[0]
        else:
            text = f"{first[0]} ratio {first[1]:.1f} against {first[2]:g}"
        if worst is not first and worst[1] is not None:
            text += f" (up to {worst[1]:.1f} at {worst[0]})"
        verdict = "STANDS" if allowed else "FAIL"
        lines.append(f"{verdict} {text}, {len(net['gates'])} gates, at ({x:.3f}, {y:.3f})")
        if allowed:
            standing += 1
        else:
            failed += 1

    lines.sort(key=lambda line: (not line.startswith("FAIL"), line))
    with open(os.path.join(args.out, "antenna_strict.rpt"), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"check_antenna_strict: {args.gds}: {len(items)} markers on {len(nets)} nets, "
          f"{failed} failing, {standing} up to {METAL_ALLOWANCE:g} times the metal limit")
    for line in lines[:40]:
        print(line)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
