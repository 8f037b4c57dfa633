import os
import subprocess
import sys

OPENROAD = ["openroad", "-no_init", "-threads", "4"]
MACRO_MODELS = ["tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_256x128.sv",
                "tb/macros/fakeregfile_32x46.sv", "tb/macros/fakeregfile_64x64.sv"]
VERILATOR = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-assign", "unique", "--x-initial", "unique"]


def run(command, log, env=None):
    """Run a command with its output in a log; give the exit code and the log's text."""
    with open(log, "w") as fh:
        result = subprocess.run(command, stdout=fh, stderr=subprocess.STDOUT, env=env)
    return result.returncode, open(log).read()


def netlist_and_models(database, out, who):
    """Write the database's netlist and the run-time cell models beside it."""
    if not os.path.isfile(database):
        sys.exit(f"{who}: FAIL no database {database}")
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(out, "hle.v")
    env = dict(os.environ, NETLIST_DB=database, NETLIST_OUT=netlist,
               NETLIST_PHYSICAL_OUT=os.path.join(out, "hle_physical.v"))
    if os.path.exists(netlist):
        os.remove(netlist)
    code, text = run(OPENROAD + ["-exit", "scripts/write_netlist.tcl"], os.path.join(out, "netlist.log"), env)
    if code != 0 or not os.path.isfile(netlist):
        sys.exit(f"{who}: FAIL netlist not written from {database}\n{text[-2000:]}")
    cells = os.path.join(out, "cells.v")
    code, text = run([sys.executable, "scripts/asap7_sim_models.py", netlist, cells], os.path.join(out, "cells.log"))
    if code != 0:
        sys.exit(f"{who}: FAIL cell models\n{text}")
    return netlist, cells


def build_bench(top, bench, netlist, cells, out, who, options=()):
    """Build a Verilator bench of the netlist; give the binary."""
    binary_dir = os.path.join(out, "obj")
    code, text = run(VERILATOR + list(options) + ["--top-module", top, "-Mdir", binary_dir, "-o", top,
                                                  cells, *MACRO_MODELS, netlist, bench],
                     os.path.join(out, "build.log"))
    if code != 0:
        sys.exit(f"{who}: FAIL bench does not build\n{text[-3000:]}")
    return os.path.join(binary_dir, top)
