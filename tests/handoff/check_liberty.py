#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_liberty.py: clock pins and port arcs of the timing views
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

from views import CheckError, netlist_ports, report

DESIGN = "drizzly_ptd"
CLOCKS = ("clk_core", "hclk")
CHECK_TYPES = ("setup_rising", "hold_rising", "recovery_rising", "removal_rising",
               "setup_falling", "hold_falling", "recovery_falling", "removal_falling")

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"unreadable Liberty at offset {position}")
            return
        position = match.end()
        comment, string, punctuation, _, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif punctuation is not None:
            yield punctuation
        elif word is not None:
            yield word


def parse(text):
    """Groups as (type, [arguments], {attribute: value}, [groups])."""
    stream = list(tokens(text))
    index = 0

    def group_body():
        nonlocal index
        attributes = {}
        children = []
        while stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                values = []
                index += 1
                while stream[index] not in (";", "}"):
                    values.append(stream[index])
                    index += 1
                if stream[index] == ";":
                    index += 1
                attributes[name] = " ".join(values)
            elif stream[index] == "(":
                arguments = []
                index += 1
                while stream[index] != ")":
                    if stream[index] != ",":
                        arguments.append(stream[index])
                    index += 1
                index += 1
                if stream[index] == "{":
                    index += 1
                    child_attributes, grandchildren = group_body()
                    index += 1
                    children.append((name, arguments, child_attributes, grandchildren))
                elif stream[index] == ";":
                    index += 1
            else:
                raise CheckError(f"unexpected {stream[index]!r} after {name}")
        return attributes, children

    if stream[0] != "library":
        raise CheckError("no library group")
    index = 1
    while stream[index] != "{":
        index += 1
    index += 1
    attributes, children = group_body()
    return ("library", [], attributes, children)


def pins_of(cell):
    """{pin name: pin group}, bus members flattened."""
    pins = {}
    for kind, arguments, attributes, children in cell[3]:
        if kind == "pin":
            pins[arguments[0]] = (kind, arguments, attributes, children)
        elif kind == "bus":
            for child in children:
                if child[0] == "pin":
                    pins[child[1][0]] = child
    return pins


def held_ports(sdc_path):
    held = set()
    with open(sdc_path) as sdc:
        for line in sdc:
            match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
            if match:
                held.update(match.group(1).split())
    return held


def unread_inputs(toml_path):
    with open(toml_path, "rb") as toml_file:
        configuration = tomllib.load(toml_file)
    unread = set()
    for entry in configuration.get("allow", []):
        if entry.get("what") == "unread_input":
            unread.update(entry["names"])
    return unread


def check_view(path, ports, exempt):
    failures = []
    passes = []
    with open(path) as view:
        library = parse(view.read())
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [DESIGN]]
    if len(cells) != 1:
        return [f"cell {path} {DESIGN} found {len(cells)} times"], passes
    pins = pins_of(cells[0])
    short = path.rsplit("/", 1)[-1]

    missing = sorted(set(ports) - set(pins))
    for name in missing:
        failures.append(f"pin {short} {name} missing")

    for clock in CLOCKS:
        if pins.get(clock, (0, 0, {}, 0))[2].get("clock") != "true":
            failures.append(f"clock {short} {clock} is not a clock pin")
    if not any(failure.startswith(f"clock {short}") for failure in failures):
        passes.append(f"clock {short} {' '.join(CLOCKS)}")

    # Ports that some arc starts from or ends at
    timed = set()
    for name, pin in pins.items():
        for child in pin[3]:
            if child[0] != "timing":
                continue
            related = child[2].get("related_pin", "").split()
            kind = child[2].get("timing_type", "combinational")
            if pin[2].get("direction") == "output" and related:
                timed.add(name)
                timed.update(related)
            elif kind in CHECK_TYPES and related:
                timed.add(name)

    signal_ports = sorted(port for port in ports if port not in CLOCKS and port in pins)
    untimed = [port for port in signal_ports if port not in timed and port not in exempt]
    for port in untimed:
        failures.append(f"arc {short} {port} has no timing arc")
    exempt_seen = sorted(port for port in signal_ports if port in exempt and port not in timed)
    if not untimed:
        passes.append(f"arc {short} on {len(signal_ports) - len(exempt_seen)} signal ports, "
                      f"{len(exempt_seen)} exempt ports without: {' '.join(exempt_seen) or 'none'}")
    return failures, passes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints, for the ports held by case analysis")
    parser.add_argument("--signoff", required=True, help="sign-off configuration, for the unread inputs")
    parser.add_argument("views", nargs="+")
    options = parser.parse_args()

    failures = []
    passes = []
    try:
        ports = netlist_ports(options.netlist, DESIGN)
        exempt = held_ports(options.sdc) | unread_inputs(options.signoff)
        if not exempt:
            raise CheckError("no held or unread port found")
        for path in options.views:
            view_failures, view_passes = check_view(path, ports, exempt)
            failures += view_failures
            passes += view_passes
    except (CheckError, OSError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input {error}")
        sys.exit(1)
    report(failures, passes, "check_liberty")


if __name__ == "__main__":
    main()
