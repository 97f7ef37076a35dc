"""Kit cell models for the own simulations, read where the kit keeps them."""

import os
import re
import subprocess

MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]


class CannotRun(Exception):
    pass


def model_paths():
    flow_home = os.environ.get("FLOW_HOME", "")
    folder = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    paths = [os.path.join(folder, name) for name in MODEL_FILES]
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"no kit model {path} (FLOW_HOME '{flow_home}')")
    return paths


def rename_cells(text):
    """Cells of every flavour to the RVT models, which have the same functions.

    Flip-flops go to the delayed wrappers of flop_cells.v instead.
    """
    def replace(match):
        indent, base, space = match.group(1), match.group(2), match.group(4)
        if re.match(r"(SDFHx[1-4]|DFFHQNx[1-3])$", base):
            return f"{indent}delayed_{base}{space}"
        return f"{indent}{base}_ASAP7_75t_R{space}"
    return re.sub(r"(?m)^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)(\s)", replace, text)


def run(command, log, timeout):
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
        except OSError as error:
            raise CannotRun(f"{command[0]}: {error}")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")
