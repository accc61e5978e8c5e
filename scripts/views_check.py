#!/usr/bin/env python3
"""Read-back of the hand-off views"""

import filecmp
import os
import subprocess
import sys
from pathlib import Path

views = Path(os.environ["VIEWS"])
top = os.environ["TOP"]
odb = Path(os.environ["VIEW_ODB"])
gds = odb.with_suffix(".gds")
out = Path(os.environ.get("CHECK_OUT", views / "check"))
threads = os.environ.get("THREADS", "4")
corners = ["slow", "typ", "fast"]
modes = ["func", "shift"]
out.mkdir(parents=True, exist_ok=True)
results = []


def record(line):
    print(line, flush=True)
    results.append(line)


def run(name, command, env=None, verdict=True):
    """Run one reader, keep its log and take its PASS and FAIL lines"""
    print(f"views-check: {name}", flush=True)
    log = out / f"{name}.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **(env or {})}).returncode
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    for line in verdicts:
        record(line)
    if status != 0 and not any(line.startswith("FAIL") for line in verdicts):
        record(f"FAIL {name}: exit {status}, see {log}")
    elif status == 0 and verdict and not verdicts:
        record(f"FAIL {name}: no verdict in {log}")
    return status, lines


# Check that every view is there
expected = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_power.v"]
expected += [f"{top}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
expected += [f"{top}_{mode}.sdc" for mode in modes]
missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
for name in missing:
    record(f"FAIL views: {name} is missing or empty")
if not missing:
    record(f"PASS views: all {len(expected)} views in {views}")

# Compare the GDS with the one that sign-off read
if (views / f"{top}.gds").is_file():
    if gds.is_file() and filecmp.cmp(views / f"{top}.gds", gds, shallow=False):
        record(f"PASS gds: equal to {gds}")
    else:
        record(f"FAIL gds: differs from {gds}")

openroad = ["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit"]
sta = ["sta", "-no_splash", "-threads", threads, "-exit"]

# Place the abstract, and link the netlist with supply pins
if (views / f"{top}.lef").is_file():
    run("lef", openroad + ["scripts/views_check_lef.tcl"], {"CHECK_LEF": str(views / f"{top}.lef")})
if (views / f"{top}_power.v").is_file():
    run("power_netlist", openroad + ["scripts/views_check_power.tcl"])

# Read the netlist in Yosys against the kit's libraries
if (views / f"{top}.v").is_file():
    libraries = [os.environ["STDCELL_SLOW_LIB"]] + os.environ["MACRO_SLOW_LIBS"].split()
    script = "".join(f"read_liberty -lib {lib}; " for lib in libraries)
    script += f"read_verilog {views / f'{top}.v'}; hierarchy -check -top {top}; stat"
    status, lines = run("netlist_yosys", ["yosys", "-p", script], verdict=False)
    cells = [line.split()[0] for line in lines if line.strip().endswith(" cells")]
    if status == 0:
        record(f"PASS netlist yosys: {top} links with {cells[-1] if cells else 'an unknown number of'} cells")

# Time each model against the port budgets
for corner in corners:
    model = views / f"{top}_{corner}.lib"
    if model.is_file():
        run(f"model_{corner}", sta + ["scripts/views_check_model.tcl"],
            {"MODEL_LIB": str(model), "CHECK_DIR": str(out / f"model_{corner}"), "CHECK_CORNER": corner})

# Read each SPEF and SDC with the netlist
for corner, mode in [("slow", "func"), ("typ", "func"), ("fast", "func"), ("slow", "shift")]:
    needed = [views / f"{top}.v", views / f"{top}_{corner}.spef", views / f"{top}_{mode}.sdc"]
    if all(path.is_file() for path in needed):
        status, lines = run(f"netlist_{mode}_{corner}", sta + ["scripts/views_check_netlist.tcl"],
                    {"CHECK_CORNER": corner, "CHECK_MODE": mode})
        results.extend(line for line in lines if line.startswith(("sdc ", "spef ")))

failed = [line for line in results if line.startswith("FAIL")]
passed = [line for line in results if line.startswith("PASS")]
summary = f"views-check: {len(passed)} passed, {len(failed)} failed"
(out / "report.txt").write_text("\n".join(results + [summary]) + "\n")
print(summary)
sys.exit(1 if failed else 0)
