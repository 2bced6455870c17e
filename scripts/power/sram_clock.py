#!/usr/bin/env python3
import argparse
import re
import sys

CAP_UNITS = {"ff": 1e-15, "pf": 1e-12}
VOLT_UNITS = {"V": 1.0, "mV": 1e-3}
SCALAR = r'{kind}\s*\(\s*"?scalar"?\s*\)\s*\{{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)'


class Unreadable(Exception):
    pass


def block(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return opening + 1, position
    raise Unreadable("unbalanced braces")


def clock_energies(path):
    """Energy in joules of one rising A_CLK edge, by state index {enable, write, read}."""
    text = open(path).read()
    cap = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"1(\w+)"', text)
    if not cap or cap.group(1).lower() not in CAP_UNITS or not volt or volt.group(1) not in VOLT_UNITS:
        raise Unreadable("no capacitance or voltage unit")
    unit = CAP_UNITS[cap.group(1).lower()] * VOLT_UNITS[volt.group(1)] ** 2

    clock = re.search(r"pin\s*\(\s*A_CLK\s*\)", text)
    if not clock:
        raise Unreadable("no pin A_CLK")
    clock_from, clock_to = block(text, clock.start())

    energies = [None] * 8
    for group in re.finditer(r"internal_power\s*\(\s*\)", text[clock_from:clock_to]):
        group_from, group_to = block(text, clock_from + group.start())
        content = text[group_from:group_to]
        when = re.search(r'when\s*:\s*"([^"]*)"', content)
        rise = re.search(SCALAR.format(kind="rise_power"), content)
        fall = re.search(SCALAR.format(kind="fall_power"), content)
        if not when or not re.fullmatch(r"[A-Z_!&|() ]+", when.group(1)) or not rise or not fall:
            raise Unreadable("an A_CLK internal_power group without a when condition or scalar energies")
        # Falling edges are not counted, so the view must put all the energy on the rising edge.
        if float(fall.group(1)) != 0.0:
            raise Unreadable("A_CLK energy on the falling edge")
        for state in range(8):
            values = {"A_MEN": state >> 2 & 1, "A_WEN": state >> 1 & 1, "A_REN": state & 1}
            try:
                expression = re.sub(r"A_[A-Z]+", lambda name: str(values[name.group(0)]), when.group(1))
            except KeyError as error:
                raise Unreadable(f"unknown pin {error} in a when condition")
            expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
            if eval(expression, {"__builtins__": {}}):
                if energies[state] is not None:
                    raise Unreadable(f"two A_CLK energies for state {state:03b}")
                energies[state] = float(rise.group(1)) * unit
    return energies


def main():
    parser = argparse.ArgumentParser(description="SRAM clock power from the edges counted in each state of the enables.")
    parser.add_argument("liberty", help="the SRAM view of the corner")
    parser.add_argument("log", help="gate-level run with POWER sram_edges lines")
    parser.add_argument("window_ns", type=float)
    arguments = parser.parse_args()

    try:
        energies = clock_energies(arguments.liberty)
    except (OSError, ValueError, Unreadable) as error:
        print(f"SRAM CLOCK FAIL {arguments.liberty}: {error}")
        return 1

    counts = re.findall(r"^POWER sram_edges \S+((?: \d+){8})$", open(arguments.log).read(), re.M)
    if not counts or arguments.window_ns <= 0:
        print(f"SRAM CLOCK FAIL no edge counts in {arguments.log}")
        return 1
    joules = 0.0
    for line in counts:
        for state, count in enumerate(int(value) for value in line.split()):
            if count and energies[state] is None:
                print(f"SRAM CLOCK FAIL {count} edges in state {state:03b}, which {arguments.liberty} gives no energy")
                return 1
            joules += count * (energies[state] or 0.0)
    print(f"{1e3 * joules / (arguments.window_ns * 1e-9):.6f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
