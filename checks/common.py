# Shared steps of the checks

import hashlib
import json
import os
import shutil
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

# The first configuration keeps the plain names: design.json, build/flow, tests/cases. The make variable DESIGN,
# exported as FLOW_DESIGN, names the one that the checks read.
BASE = "jabbah_irc"
DESIGN = os.environ.get("FLOW_DESIGN") or BASE
SRAM_CORES = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def design_file(name=DESIGN):
    """Return the design file of a configuration: design.json for jabbah_irc, designs/NAME.json for another."""
    if name == BASE:
        return os.path.join(ROOT, "design.json")
    return os.path.join(ROOT, "designs", name + ".json")


def design(name=DESIGN):
    with open(need(design_file(name), "design file")) as handle:
        return json.load(handle)


def sram_models(macros=None):
    """Return the kit's SRAM models: the behavioural cores, then the macros given, or the configuration's."""
    macros = design()["macros"] if macros is None else macros
    names = SRAM_CORES + [macro + ".v" for macro in macros]
    return [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in names]


def bench(name=DESIGN):
    """Return the top and the files of the configuration's top-level testbench."""
    given = design(name)["bench"]
    return given["top"], [os.path.join(ROOT, path) for path in given["files"]]


def rtl_files(root=ROOT, name=DESIGN):
    return [os.path.join(root, path) for path in design(name)["files"]]


def defines(name=DESIGN):
    """Return the design's defines as NAME=VALUE words, from a list of words or a table."""
    given = design(name).get("defines") or []
    if isinstance(given, dict):
        return ["%s=%s" % item for item in given.items()]
    return list(given)


def tool(variable):
    """Return the command line that the make include gives a step, split into words, and the settings before it."""
    words = shlex.split(os.environ.get(variable, ""))
    settings = {}
    while words and "=" in words[0] and not words[0].startswith("-"):
        name, value = words.pop(0).split("=", 1)
        settings[name] = value
    if not words:
        fail_to_run("%s is not set; run the checks through make" % variable)
    return words, settings


def fail_to_run(reason, name=None):
    name = name or os.path.basename(sys.argv[0])
    print("FAIL %s: cannot run: %s" % (name, reason), flush=True)
    sys.exit(2)


def need(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail_to_run("no %s at %s" % (what, path))
    return path


def run(command, log, timeout, name=None, env=None, echo=None):
    """Run a command into a log within a time limit, and echo the lines that match one of the given prefixes."""
    start = time.time()
    print("%s: running %s (log %s)" % (name or os.path.basename(sys.argv[0]), " ".join(command)[:300], log),
          flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT,
                                    env=dict(os.environ, **(env or {})))
        except subprocess.TimeoutExpired:
            fail_to_run("%s timed out after %d s" % (command[0], timeout), name)
        except OSError as error:
            fail_to_run("%s: %s" % (command[0], error), name)
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    if echo:
        for line in lines:
            if line.startswith(echo):
                print(line, flush=True)
    return result.returncode, lines, time.time() - start


def stage_folder(results, stage):
    """Return the layout stage to check: the one named, else the final layout, else the placed one."""
    if stage:
        return stage, os.path.join(results, stage)
    for name in ("final", "place"):
        if os.path.isfile(os.path.join(results, name, DESIGN + ".def")):
            return name, os.path.join(results, name)
    fail_to_run("no final or placed layout under %s" % results)


def cell_models(folder):
    """Write Verilog models of the standard cells from the typical Liberty, once for each Liberty date."""
    liberty = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    models = os.path.join(folder, "cells.v")
    if os.path.isfile(models) and os.path.getmtime(models) > os.path.getmtime(liberty):
        return models
    os.makedirs(folder, exist_ok=True)

    # The clock gates have a state table that yosys can't read; checks/clock_gate_cells.v models them.
    script = "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (liberty, models + ".new")
    code, lines, seconds = run(["yosys", "-q", "-p", script], os.path.join(folder, "cells.log"), 300)
    if code != 0:
        fail_to_run("cell models from %s: yosys exit %d" % (liberty, code))
    os.replace(models + ".new", models)
    return models


def fingerprint(path):
    """Return the start of a file's MD5 and its time, to name the database that a check read."""
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return "md5 %s, %s" % (digest.hexdigest()[:12], time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path))))


def snapshot(paths, folder):
    """Copy a layout's files into the check's own folder, so that a flow run meanwhile can't mix two layouts."""
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in paths:
        copy = os.path.join(folder, os.path.basename(path))
        shutil.copy2(path, copy)
        copies.append(copy)
    return copies
