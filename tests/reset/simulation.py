import os
import re
import signal
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_FILES = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
             "SIMPLE_RVT_TT_201020")


class CheckError(Exception):
    pass


def model_dir():
    if "CELL_MODEL_DIR" in os.environ:
        return Path(os.environ["CELL_MODEL_DIR"])
    if "FLOW_HOME" in os.environ:
        return Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    raise CheckError("neither CELL_MODEL_DIR nor FLOW_HOME is set, so the cell models cannot be found")


def cell_models(work):
    """Kit cell models for every threshold, with tap and filler stubs.

    The kit ships RVT models only. LVT and SLVT cells have the same function, so the RVT files are
    copied into the work folder under the other names.
    """
    source = model_dir()
    files = []
    copies = Path(work) / "cells"
    copies.mkdir(parents=True, exist_ok=True)
    for name in KIT_FILES:
        path = source / f"asap7sc7p5t_{name}.v"
        if not path.is_file():
            raise CheckError(f"cell model {path} is missing")
        files.append(path)
        text = path.read_text()
        for vt in ("L", "SL"):
            copy = copies / f"{name}_{vt}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(copy)
    stubs = source / "empty.v"
    if not stubs.is_file():
        raise CheckError(f"cell model {stubs} is missing")
    files.append(stubs)
    return files


def macro_models():
    """SRAM and clock-gate models: the project's own where they exist, else the kit's."""
    own = ROOT / "tb/models"
    fakerams = sorted(own.glob("fakeram_*.sv"))
    icg = own / "ICGx1_ASAP7_75t_R.sv"
    if not fakerams:
        kit = model_dir().parent
        fakerams = [kit / "fakeram_256x64.v", kit / "fakeram_256x128.v"]
    for path in fakerams:
        if not path.is_file():
            raise CheckError(f"macro model {path} is missing")
    return fakerams, (icg if icg.is_file() else None)


def rtl_sources():
    package = ROOT / "rtl/upb_pkg.sv"
    others = sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)
    if not package.is_file() or not others:
        raise CheckError("rtl/ holds no sources")
    return [package] + others


def write_list(path, files):
    Path(path).write_text("".join(f"{file}\n" for file in files))


def simulate(variable, files, top, work, timeout, plusargs=()):
    """Runs the simulator command held in an environment variable and returns its log.

    The command reads its file list from SIM_FILES, the top from SIM_TOP and extra arguments from
    SIM_ARGS. Any exit but 0, or a run past the time limit, is an error.
    """
    command = os.environ.get(variable, "").strip()
    if not command:
        raise CheckError(f"{variable} is not set, so there is no simulator to run")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    write_list(file_list, files)
    log = work / "sim.log"
    environment = dict(os.environ, SIM_FILES=str(file_list), SIM_TOP=top, SIM_ARGS=" ".join(plusargs))
    with open(log, "w") as output:
        process = subprocess.Popen(["sh", "-c", command], cwd=work, env=environment, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation of {top} ran past {timeout} s (log {log})")
    text = log.read_text(errors="replace")
    if status != 0:
        tail = "\n".join(text.splitlines()[-25:])
        raise CheckError(f"simulation of {top} exited with {status} (log {log}):\n{tail}")
    return text
