#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_fault.py: faulty copies of the hand-off views
# ----------------------------------------------------------------------------

import re
import sys


def replace_once(text, pattern, replacement, fault):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE | re.DOTALL)
    if count != 1:
        sys.exit(f"plant_fault: {fault} found nothing to change")
    return changed


# seg_frame moved from the notch's west edge to the south edge
def pin_edge(text):
    return replace_once(text, r"(PIN seg_frame\n.*?RECT\s+)[-0-9. ]+;",
                        r"\g<1>1500 0 1500.2 1 ;", "pin_edge")


# scan_out[3] left out of the abstract
def pin_missing(text):
    return replace_once(text, r"  PIN scan_out\[3\]\n.*?  END scan_out\[3\]\n", "", "pin_missing")


# A Metal4 obstruction reaching into the notch
def notch_obstruction(text):
    return replace_once(text, r"(  OBS\n)", r"\g<1>    LAYER Metal4 ;\n     RECT  2200 1500 2300 1600 ;\n",
                        "notch_obstruction")


# The bounding box obstructed on TopMetal2, as the abstract comes from the router
def topmetal2(text):
    return replace_once(text, r"(  OBS\n)", r"\g<1>    LAYER TopMetal2 ;\n     RECT  0 0 3374.4 2529 ;\n",
                        "topmetal2")


# trk_valid without its clock-to-output arcs
def no_arc(text):
    start = text.index('pin("trk_valid")')
    end = text.index("\n    pin(", start)
    body = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", text[start:end], flags=re.DOTALL)
    if body == text[start:end]:
        sys.exit("plant_fault: no_arc found no timing group")
    return text[:start] + body + text[end:]


# hclk no longer a clock pin
def no_clock(text):
    return replace_once(text, r'(pin\("hclk"\) \{\n\s*direction : input;\n)\s*clock : true;\n', r"\g<1>", "no_clock")


# A port name that matches nothing
def unmatched(text):
    return replace_once(text, r"get_ports \{seg_frame seg_data\[\*\]\}", "get_ports {seg_frame seg_data[*] seg_strobe}",
                        "unmatched")


# Setup uncertainty of clk_core 0.1 ns higher than the flow's
def uncertainty(text):
    return replace_once(text, r"set_clock_uncertainty -setup 0\.24 \[get_clocks clk_core\]",
                        "set_clock_uncertainty -setup 0.34 [get_clocks clk_core]", "uncertainty")


# Late arrival of clk_core at the slow corner 0.1 ns early, so input
# budgets read 0.1 ns better than in the flow
def offset(text):
    match = re.search(r"(    slow \{.*?set clk_core_late\s+)([0-9.]+)", text, re.DOTALL)
    if not match:
        sys.exit("plant_fault: offset found no slow clk_core_late")
    return text[:match.start(2)] + f"{float(match.group(2)) - 0.1:.6f}" + text[match.end(2):]


FAULTS = {function.__name__: function for function in
          (pin_edge, pin_missing, notch_obstruction, topmetal2, no_arc, no_clock, unmatched, uncertainty, offset)}

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: plant_fault.py {{{'|'.join(FAULTS)}}} VIEW COPY")
    with open(sys.argv[2]) as view:
        planted = FAULTS[sys.argv[1]](view.read())
    with open(sys.argv[3], "w") as copy:
        copy.write(planted)
