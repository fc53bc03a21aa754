# ------------------------------------------------------------------------------
# netlist_sim.py : netlist, cell models and Verilator builds for simulation
# ------------------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys
import time

# ------------------------------------------------------------------------------
# Locations
# ------------------------------------------------------------------------------
STAGES = ["6_final", "5_3_eco", "5_2_route", "5_route", "4_cts", "3_place"]
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(os.environ["STDCELL_LIB_DIR"], "sg13g2_stdcell_typ_1p20V_25C.lib")
PAD_LIBERTY = os.path.join(KIT, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
PAD_MODELS = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM_FOLDER = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_MODELS = [os.path.join(SRAM_FOLDER, name) for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x16_c2_bm_bist.v")]
OWN_MODELS = "tests/netlist/cell_models.v"

# Cells that tests/netlist/cell_models.v defines in place of Liberty's. The
# clock gates are among them because Liberty gives a gate's latch no
# function, so the models read from it leave every gate cell out.
OWN_CELLS = ["sg13g2_lgcp_1", "sg13g2_slgcp_1", "sg13g2_dlygate4sd3_1"]
CLOCK_GATE_CELL = re.compile(r"^\s*(sg13g2_\w*lgcp_\d+)\s", re.M)


class SimulationError(Exception):
    pass


def require(paths):
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise SimulationError("missing " + ", ".join(missing))


def require_tool(name):
    if shutil.which(name) is None:
        raise SimulationError(f"{name} is not on PATH")


# ------------------------------------------------------------------------------
# Flow folder
# ------------------------------------------------------------------------------
def latest_stage(flow_dir, suffix, stage=None):
    """The named stage's file, else the latest stage that the folder holds."""
    names = [stage] if stage else STAGES
    found = [os.path.join(flow_dir, f"{name}.{suffix}") for name in names]
    found = [path for path in found if os.path.exists(path)]
    if not found:
        raise SimulationError(f"no {' or '.join(n + '.' + suffix for n in names)} in {flow_dir}")

    # A later stage left from an earlier run would hide the current one
    newer = [path for path in found[1:] if os.path.getmtime(path) > os.path.getmtime(found[0])]
    if newer:
        raise SimulationError(f"{found[0]} is older than {newer[0]}: name the stage with --stage")
    return found[0]


def verilog_name(name):
    """An instance name as the netlist writes it: escaped when not plain."""
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ------------------------------------------------------------------------------
# Scan chain description
# ------------------------------------------------------------------------------
def read_chains(path):
    """Chains of the description: number, group, length, lockups and members.

    Each member is ("flop", name) or ("lockup", name), scan-in side first.
    """
    require([path])
    chains = {}
    current = None
    with open(path) as description:
        for line in description:
            words = line.split()
            if len(words) == 6 and words[0].isdigit():
                chains[int(words[0])] = {"group": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                                         "length": int(words[4]), "lockups": int(words[5]), "members": []}
            elif len(words) == 2 and words[0] == "chain":
                current = chains.get(int(words[1]))
                if current is None:
                    raise SimulationError(f"{path}: chain {words[1]} lists members but has no summary row")
            elif current is not None and words:
                if words[0] == "lockup" and len(words) == 2:
                    current["members"].append(("lockup", words[1]))
                else:
                    current["members"].append(("flop", words[0]))
    for number, chain in chains.items():
        flops = [m for m in chain["members"] if m[0] == "flop"]
        if len(flops) != chain["length"]:
            raise SimulationError(f"{path}: chain {number} lists {len(flops)} flip-flops, its row says {chain['length']}")
    if not chains:
        raise SimulationError(f"{path}: no chains")
    return chains


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
def liberty_cells(build_dir):
    """Standard cells and pads from Liberty, without the ones that have own models."""
    require_tool("yosys")
    require([CELL_LIBERTY, PAD_LIBERTY])
    os.makedirs(build_dir, exist_ok=True)
    output = os.path.join(build_dir, "liberty_cells.v")
    if os.path.exists(output) and os.path.getmtime(output) > os.path.getmtime(CELL_LIBERTY):
        return output
    script = (f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; "
              f"read_liberty -ignore_miss_func -ignore_miss_dir {PAD_LIBERTY}; "
              f"delete {' '.join(OWN_CELLS)}; write_verilog -noattr {output}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(output):
        raise SimulationError("read_liberty failed: " + result.stderr[-2000:])
    return output


def require_gate_models(text):
    """Every clock gate cell of a netlist has an own model."""
    unknown = sorted(set(CLOCK_GATE_CELL.findall(text)) - set(OWN_CELLS))
    if unknown:
        raise SimulationError(f"clock gate cells without a model in {OWN_MODELS}: {', '.join(unknown)}")


def rename_clashing_instances(text):
    """Renames instances that share a net's name, which Verilog forbids."""
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M))
    clashes = []

    def rename(match):
        if match.group(3) in nets:
            clashes.append(match.group(3))
            return f"{match.group(1)}{match.group(2)}{match.group(3)}_instance{match.group(4)}"
        return match.group(0)

    text = re.sub(r"^(\s*)(\w+\s+)(\w+)(\s*\()", rename, text, flags=re.M)
    require_gate_models(text)
    return text, clashes


def stub_physical_cells(netlist, build_dir, pad_ring=True):
    """Modules without function for cells that only the layout needs: bond
    pads, and the pad ring's corners and fillers unless the models have them."""
    text = open(netlist).read()
    pads = set(re.findall(r"^\s*(bondpad_\w+)\s", text, re.M))
    others = set(re.findall(r"^\s*(sg13g2_Corner|sg13g2_Filler\d+)\s", text, re.M)) if pad_ring else set()
    path = os.path.join(build_dir, "physical_cells.v")
    with open(path, "w") as out:
        out.write("// physical_cells.v : generated by scripts/netlist_sim.py, cells without function\n")
        for name in sorted(pads):
            out.write(f"module {name} (input pad);\nendmodule\n")
        for name in sorted(others):
            out.write(f"module {name} ();\nendmodule\n")
    return path


# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------
def verilator_build(build_dir, top, sources, threads=2, defines=(), log_name="build.log", options=()):
    require_tool("verilator")
    require([source for source in sources if not source.startswith("-")])
    obj_dir = os.path.join(build_dir, "obj_dir")
    command = ["verilator", "--binary", "--timing", "--top-module", top, "-Mdir", obj_dir,
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "-Wno-PINMISSING", "-Wno-IMPLICIT", "-Wno-CASEINCOMPLETE",
               "-j", str(threads), "--build-jobs", str(threads), "-O1"]
    command += [f"-D{d}" for d in defines]
    command += list(options)
    command += sources
    log = os.path.join(build_dir, log_name)
    start = time.time()
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    binary = os.path.join(obj_dir, f"V{top}")
    if result.returncode != 0 or not os.path.exists(binary):
        tail = open(log).read()[-3000:]
        raise SimulationError(f"Verilator build failed (see {log}):\n{tail}")
    return binary, seconds


def run_binary(binary, plusargs, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run([binary] + plusargs, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"simulation ran past {timeout} s (see {log})")
    return result.returncode, open(log).read(), time.time() - start


def banner(tool, text):
    print(f"{tool}: {text}")
    sys.stdout.flush()
