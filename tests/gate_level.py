# ----------------------------------------------------------------------------
# gate_level.py: kit models and simulator runs for netlist tests
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SIMULATOR = os.path.join(ROOT, "tools", "netlist_sim.sh")


def fail(test, message):
    print("{}: FAIL {}".format(test, message))
    sys.exit(1)


# The UDP file goes first, since the cell models instantiate its primitives
def kit_models():
    libs = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(libs, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(libs, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(libs, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(libs, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
    ]


def require(test, paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(test, "missing input " + path)


def simulate(test, out_dir, sources, top, simulator=SIMULATOR):
    """Run the bench and return the log lines, the exit code and the seconds."""
    require(test, kit_models() + sources + [simulator])
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as files:
        files.write("+incdir+{}\n".format(os.path.abspath(out_dir)))
        for path in kit_models() + sources:
            files.write(os.path.abspath(path) + "\n")

    log = os.path.join(out_dir, top + ".log")
    if os.path.exists(log):
        os.remove(log)
    start = time.time()
    result = subprocess.run([simulator, file_list, top, log])
    seconds = time.time() - start
    if not os.path.isfile(log):
        fail(test, "the simulator wrote no log")
    with open(log) as text:
        return text.read().splitlines(), result.returncode, seconds
