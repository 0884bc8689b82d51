# -----------------------------------------------------------------------------
# cell_models.py  Run-time copies of the kit's simulation models
# -----------------------------------------------------------------------------

import os
import re
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
STDCELL = PLATFORM / "verilog/stdcell"
ROOT = Path(__file__).resolve().parent.parent

# Sequential outputs get a 20 ps delay. Without it a register behind a deeper
# branch of a zero-delay clock tree samples its neighbour's new value.
DELAYED_CELLS = re.compile(r"^module (DFF|SDF|DLL|DHL|ASYNC)")


def flavours_in(netlist_text):
    return sorted(set(re.findall(r"_ASAP7_75t_(SL|L|R)\b", netlist_text)))


def write_models(work, netlist_text):
    """Writes the kit's RVT models once for each flavour in the netlist and
    returns the files for the simulator."""
    work.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in flavours_in(netlist_text):
        for source in sorted(STDCELL.glob("asap7sc7p5t_*_RVT_TT_*.v")):
            text = source.read_text()
            if flavour != "R":
                text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
            lines = []
            delayed = False
            for line in text.splitlines():
                if line.startswith("module "):
                    delayed = bool(DELAYED_CELLS.match(line))
                if delayed and re.match(r"\s*buf \((Q|QN),", line):
                    line = line.replace("buf (", "buf #0.02 (", 1)
                lines.append(line)
            target = work / f"{source.stem}_{flavour}.v"
            target.write_text("\n".join(lines) + "\n")
            files.append(target)

    # The kit's SRAM model has a specify path that Icarus rejects.
    sram = (PLATFORM / "verilog/fakeram_256x128.v").read_text()
    sram = re.sub(r"specify.*?endspecify", "", sram, flags=re.S)
    target = work / "fakeram_256x128.v"
    target.write_text(sram)
    files.append(target)
    files.append(ROOT / "model/fakeregfile_128x64.v")
    return files


def module_ports(netlist_text, top):
    """Returns (direction, name, width) for each port of the top module."""
    match = re.search(rf"module {top}\s*\((.*?)\);(.*?)endmodule", netlist_text, re.S)
    if not match:
        raise SystemExit(f"error: module {top} not found")
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(2), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    return ports
