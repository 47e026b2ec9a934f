# ----------------------------------------------------------------------------
# views.py: readers shared by the view checks
# ----------------------------------------------------------------------------

import re
import sys


class CheckError(Exception):
    pass


def netlist_ports(path, module):
    """{port bit: direction} from the module header of a flat netlist."""
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.DOTALL)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    body = match.group(1)
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: module {module} declares no port")
    return ports


def tcl_value(text, name):
    """Body of 'set NAME {...}' in a Tcl settings file, braces matched."""
    match = re.search(r"^set\s+" + re.escape(name) + r"\s+\{", text, re.MULTILINE)
    if not match:
        raise CheckError(f"no {name} in the settings")
    depth = 1
    index = match.end()
    while depth:
        if index >= len(text):
            raise CheckError(f"unbalanced braces in {name}")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[match.end():index - 1]


def tcl_scalar(text, name):
    match = re.search(r"^set\s+" + re.escape(name) + r"\s+(\S+)\s*$", text, re.MULTILINE)
    if not match:
        raise CheckError(f"no {name} in the settings")
    return match.group(1)


def tcl_list(text):
    """Words of a Tcl list, braced words kept whole and unbraced."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def report(failures, passes, name):
    for line in passes:
        print(f"PASS {line}")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"{name}: {len(failures)} failed")
        sys.exit(1)
    print(f"{name}: all {len(passes)} passed")
