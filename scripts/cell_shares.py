# Cells of one level's netlist, by master

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_cells  # noqa: E402
import netlist  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def level_cells(path, top, lib_dir, corner="SS"):
    """Standard cells of the level itself, with their Liberty cells; macros and physical cells left out."""
    modules = netlist.read_netlist([path])
    if top not in modules:
        raise ValueError(f"no module {top} in {path}")
    instances = modules[top].instances
    masters = {master for master, _, _ in instances}
    libs = sorted(str(found) for found in Path(lib_dir).glob(f"asap7sc7p5t_*_{corner}_nldm_*.lib*")
                  if "FAKE" not in found.name)
    cells = liberty_cells.read_cells(libs, masters)
    standard, macros = [], []
    for master, name, pins in instances:
        if PHYSICAL.match(master):
            continue
        if master in cells:
            standard.append((master, name))
        else:
            macros.append((master, name))
    return standard, macros, cells
