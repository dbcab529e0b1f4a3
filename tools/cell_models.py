import os
import re
import subprocess

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_GATES = os.path.join(PROJECT_DIR, "tb", "asap7_icg.v")


def liberty_files():
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        files += [
            f"asap7sc7p5t_AO_{flavour}_TT_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{flavour}_TT_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{flavour}_TT_nldm_211120.lib.gz",
            f"asap7sc7p5t_SIMPLE_{flavour}_TT_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib",
        ]
    paths = [os.path.join(LIBRARY_DIR, name) for name in files]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"kit Liberty not found: {missing[0]}")
    return paths


def kit_models(work):
    """Write the cells' functions from the kit's Liberty into work, once."""
    models = os.path.join(work, "asap7_cells.v")
    if not os.path.exists(models):
        os.makedirs(work, exist_ok=True)
        script = f"read_liberty -ignore_miss_func {' '.join(liberty_files())}; write_verilog -noattr {models}.tmp"
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        os.replace(models + ".tmp", models)
    return [models, CLOCK_GATES]


def port_directions(paths):
    """Map each module in the model files to its ports and their directions."""
    directions = {}
    for path in paths:
        module = None
        with open(path) as models:
            for line in models:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    directions[module] = {}
                    continue
                found = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
                if found and module:
                    directions[module][found.group(2)] = found.group(1)
    return directions
