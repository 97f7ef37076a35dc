#!/usr/bin/env python3
"""Four-state simulation of the control outputs after both resets, on the RTL and on netlists."""

import argparse
import json
import os
import re
import sys
import time

from kit_models import CannotRun, model_paths, rename_cells, run

CONTROL = ("s_axis_tready, m_axis_tvalid (core); s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, "
           "s_axil_arready, s_axil_rvalid, s_axil_rresp (cfg)")
PAYLOAD = "m_axis_tdata, m_axis_tlast, s_axil_rdata and scan_out carry data, are read only with their valid, and have no reset"


def simulate(name, sources, arguments, work):
    os.makedirs(work, exist_ok=True)
    program = os.path.join(work, "reset_state.vvp")
    run(["iverilog", "-g2012", "-o", program, "-s", "reset_state_tb", arguments.bench] + sources,
        os.path.join(work, "compile.log"), arguments.timeout)
    log = os.path.join(work, "simulation.log")
    run(["vvp", "-n", program], log, arguments.timeout)
    with open(log) as file:
        lines = [line.rstrip() for line in file if line.startswith("reset_state_tb:")]
    for line in lines:
        print(line.replace("reset_state_tb:", f"reset_state: {name}:", 1))
    if not lines or lines[-1] != "reset_state_tb: pass":
        if not any("unknown" in line for line in lines):
            raise CannotRun(f"{name}: the bench gave no verdict, see {log}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--rtl-cells", required=True)
    parser.add_argument("--flop-cells", required=True)
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    start = time.time()

    print(f"reset_state: control outputs judged: {CONTROL}")
    print(f"reset_state: left out: {PAYLOAD}")
    print("reset_state: both resets low from an unknown start for four rising edges of their own clock, "
          "then 400 idle core cycles; outputs judged at every falling edge of core_clk from the fourth edge on")
    results = []
    try:
        models = model_paths()
        for path in [arguments.design, arguments.bench, arguments.rtl_cells, arguments.flop_cells, arguments.macro_model]:
            if not os.path.isfile(path):
                raise CannotRun(f"no file {path}")

        # RTL as design.json lists it
        with open(arguments.design) as file:
            design = json.load(file)
        root = os.path.dirname(os.path.abspath(arguments.design))
        rtl = [os.path.join(root, path) for path in design["files"]]
        for path in rtl:
            if not os.path.isfile(path):
                raise CannotRun(f"no RTL file {path}")
        results.append(("RTL", simulate("RTL", [arguments.rtl_cells, arguments.macro_model] + models + rtl,
                                        arguments, os.path.join(arguments.work, "rtl"))))

        # Netlists on the kit's models
        for netlist in arguments.netlist:
            if not os.path.isfile(netlist):
                raise CannotRun(f"no netlist {netlist}")
            name = os.path.basename(netlist)
            work = os.path.join(arguments.work, re.sub(r"\W", "_", name))
            os.makedirs(work, exist_ok=True)
            renamed = os.path.join(work, "netlist.v")
            with open(netlist) as source, open(renamed, "w") as target:
                target.write(rename_cells(source.read()))
            results.append((name, simulate(name, [arguments.flop_cells, arguments.macro_model] + models + [renamed],
                                           arguments, work)))
    except CannotRun as error:
        print(f"reset_state: FAIL: cannot run: {error}")
        return 1

    seconds = time.time() - start
    failed = [name for name, passed in results if not passed]
    names = ", ".join(name for name, _ in results)
    if failed:
        print(f"reset_state: FAIL: a control output is unknown after reset in {', '.join(failed)} ({seconds:.0f} s)")
        return 1
    print(f"reset_state: PASS: every control output is 0 or 1 after reset in {names} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
