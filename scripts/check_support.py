"""Shared steps of the simulation checks."""

import os
import re
import subprocess
from pathlib import Path

# The kit ships RVT models only. The other flavours share their function, so
# the models are renamed at run time and never copied into the repository.
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)\b")


def shown(path):
    """Return a path relative to the working folder where it lies inside it."""
    try:
        return str(Path(path).relative_to(Path.cwd()))
    except ValueError:
        return str(path)


def model_directory():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    directory = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not directory.is_dir():
        raise RuntimeError(f"no ASAP7 cell models in {directory}")
    return directory


def flavours_used(paths):
    found = set()
    for path in paths:
        found.update(FLAVOUR.findall(Path(path).read_text(errors="replace")))
    return sorted(found)


def write_library(netlists, out_dir):
    """Write one model file covering every flavour the netlists use and return its path."""
    flavours = flavours_used(netlists)
    if not flavours:
        return None
    directory = model_directory()
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    library = out_dir / f"asap7_cells_{'_'.join(flavours)}.v"

    # Rename each kit file once per flavour
    # The primitives are guarded by `ifdef in the kit files, so the copies
    # may repeat them.
    parts = []
    for flavour in flavours:
        for name in MODEL_FILES:
            path = directory / name
            if not path.is_file():
                raise RuntimeError(f"missing ASAP7 cell model {path}")
            text = path.read_text(errors="replace")
            parts.append(f"// {name}, {flavour} flavour\n")
            parts.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            parts.append("\n")
    library.write_text("".join(parts))
    return library


def netlist_from_odb(odb, out_dir):
    """Write the Verilog netlist of a placed or routed database and return its path."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    # Name it after the database's design folder as well as its stage, since
    # both levels have a 6_final.odb and may share one output folder
    name = "_".join(Path(os.path.abspath(odb)).parts[-3:-1] + (Path(odb).stem,))
    netlist = out_dir / f"{name}.v"
    script = out_dir / f"{name}_write.tcl"
    script.write_text(f"read_db {os.path.abspath(odb)}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-exit", "-no_splash", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        raise RuntimeError(f"openroad could not write {netlist} from {odb}:\n"
                           + (result.stdout + result.stderr)[-2000:])
    return netlist
