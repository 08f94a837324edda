#!/usr/bin/env python3
# Physical flow stages, each rerun only when the content of its inputs changed

# A stage's stamp hashes its scripts, sources and settings together with the
# stamp of the stage before it. File dates are not used, because every
# session lays the checkout anew.

import argparse
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(ROOT, "flow")
BUILD = os.path.join(ROOT, "build")
KIT_DIR = os.path.join(BUILD, "kit", "ihp-sg13g2")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SCRIPTS = os.path.join(FLOW, "scripts")
COMMON = [os.path.join(SCRIPTS, "common.tcl"), os.path.join(SCRIPTS, "checks.tcl")]
READINGS = ["readings.tcl", "mode_reading.tcl"]


def words(name, default):
    value = os.environ.get(name, "")
    return value.split() if value.strip() else default


def rtl_files():
    return sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))


# The partition's sources are those that its design file lists, so a change
# to the top's RTL leaves the partition's stages up to date.
def quad_rtl_files():
    with open(os.path.join(ROOT, "designs", "bcr_quad.json")) as handle:
        listed = {os.path.join(ROOT, name) for name in json.load(handle)["files"]}
    return [path for path in rtl_files() if path in listed]


def quad_settings():
    return {
        "verilog": words("QUAD_VERILOG", quad_rtl_files()),
        "sdc": os.environ.get("QUAD_SDC") or os.path.join(ROOT, "constraints", "bcr_quad.sdc"),
    }


def top_settings():
    return {
        "verilog": words("TOP_VERILOG", rtl_files()),
        "sdc": os.environ.get("TOP_SDC") or os.path.join(ROOT, "constraints", "skathi_bcr.sdc"),
    }


# Release 1.1 is an ECO on release 1.0's routed top. Its RTL is the patched
# copy that make eco-source writes; its layout starts from the top's final
# database, whose stamp stands in for the stages before it.
ECO_SOURCE = os.path.join(BUILD, "eco", "src")
ECO_START = "skathi_bcr/final"


def eco_settings():
    files = sorted(glob.glob(os.path.join(ECO_SOURCE, "rtl", "*.sv")))
    if not files:
        sys.exit("run: no patched RTL in build/eco/src (make eco-source)")
    return {"verilog": files, "sdc": os.path.join(ROOT, "constraints", "skathi_bcr.sdc")}


def design_of(level):
    return "skathi_bcr" if level == "skathi_bcr_eco" else level


def openroad_stage(level, script, design_scripts=(), shared_scripts=()):
    own = [os.path.join(FLOW, level, name) for name in design_scripts]
    shared = [os.path.join(SCRIPTS, name) for name in shared_scripts]
    return {"kind": "openroad", "script": os.path.join(SCRIPTS, script),
            "files": COMMON + [os.path.join(SCRIPTS, script), os.path.join(FLOW, level, "plan.tcl")] + own + shared}


def own_scripts(level, *names):
    """Those of the named scripts that the level has."""
    return [name for name in names if os.path.exists(os.path.join(FLOW, level, name))]


def eco_stages():
    level = "skathi_bcr"
    reset_eco = openroad_stage(level, "reset_eco.tcl", own_scripts(level, "route_preparation.tcl"))
    reset_eco["start"] = os.path.join(BUILD, "skathi_bcr", "final.odb")
    return [("synth", None, {"kind": "synth", "files": [os.path.join(FLOW, level, "config.mk")]}),
            ("reset_eco", ECO_START, reset_eco),
            ("eco", "reset_eco", openroad_stage(level, "eco.tcl", shared_scripts=READINGS + ["scale_spef.py"])),
            ("final", "eco", openroad_stage(level, "final.tcl", shared_scripts=READINGS)),
            ("final_report", "final", openroad_stage(level, "final_report.tcl", shared_scripts=READINGS + ["scale_spef.py"])),
            ("gds", "final", {"kind": "gds", "files": [os.path.join(SCRIPTS, "gds.sh")]})]


def stages(level):
    """Each stage as (name, after, settings); a stage starts from the database of the one after which it runs."""
    if level == "skathi_bcr_eco":
        return eco_stages()
    plan = [("synth", None, {"kind": "synth", "files": [os.path.join(FLOW, level, "config.mk")]}),
            ("floorplan", "synth", openroad_stage(level, "floorplan.tcl", ["floorplan.tcl"])),
            ("pins", "floorplan", openroad_stage(level, "pins.tcl", ["pins.tcl"])),
            ("pdn", "pins", openroad_stage(level, "pdn.tcl", ["pdn.tcl"])),
            ("global_place", "pdn", openroad_stage(level, "global_place.tcl")),
            ("scan", "global_place", openroad_stage(level, "scan.tcl")),
            ("repair", "scan", openroad_stage(level, "repair.tcl", shared_scripts=["feedthrough.tcl"])),
            ("detail_place", "repair", openroad_stage(level, "detail_place.tcl")),
            ("report", "detail_place", openroad_stage(level, "report.tcl")),
            ("cts", "detail_place", openroad_stage(level, "cts.tcl", own_scripts(level, "clock_branches.tcl", "channels.tcl"))),
            ("global_route", "cts", openroad_stage(level, "global_route.tcl", own_scripts(level, "route_preparation.tcl", "channels.tcl"))),
            ("detail_route", "global_route", openroad_stage(level, "detail_route.tcl")),
            ("eco", "detail_route", openroad_stage(level, "eco.tcl", shared_scripts=READINGS + ["scale_spef.py"])),
            ("final", "eco", openroad_stage(level, "final.tcl", shared_scripts=READINGS)),
            ("final_report", "final", openroad_stage(level, "final_report.tcl", shared_scripts=READINGS + ["scale_spef.py"]))]
    gds = {"kind": "gds", "files": [os.path.join(SCRIPTS, "gds.sh")]}
    plan.append(("gds", "final", gds))
    if level == "bcr_quad":
        # The hand-off views come from the routed partition. CI, which stops
        # at placement, takes them from the placed one (ABSTRACT_SOURCE).
        source = os.environ.get("ABSTRACT_SOURCE", "final")
        abstract = openroad_stage(level, "abstract.tcl")
        abstract["files"] += [os.path.join(SCRIPTS, name) for name in ("abstract_lib.tcl", "scale_spef.py", "pin_views.py", "readings.tcl",
                                                                       "calibrate.tcl", "calibrate_view.py", "views.tcl")]
        abstract["files"] += [os.path.join(ROOT, "scripts", name) for name in ("check_views.tcl", "sessions.tcl")]
        abstract["source"] = source
        plan.append(("abstract", source, abstract))
    return plan


def chain_to(plan, target):
    """The stages that lead to target, first to last."""
    by_name = {name: (after, stage) for name, after, stage in plan}
    chain = []
    name = target
    while name is not None and name != ECO_START:
        after, stage = by_name[name]
        chain.insert(0, (name, after, stage))
        name = after
    return chain


def file_digest(path, digest):
    digest.update(path.replace(ROOT, "").encode())
    if not os.path.exists(path):
        sys.exit(f"run: missing input {path}")
    with open(path, "rb") as handle:
        digest.update(handle.read())


def stamp_of(level, name, stage, upstream, settings):
    digest = hashlib.sha256()
    digest.update(f"{level}/{name}/{upstream}".encode())
    if "source" in stage:
        digest.update(f"/{stage['source']}".encode())
    for path in stage["files"] + settings["verilog"] + [settings["sdc"]]:
        file_digest(path, digest)
    with open(os.path.join(KIT_DIR, "kit.stamp"), "rb") as handle:
        digest.update(handle.read())
    if design_of(level) == "skathi_bcr" and name == "synth":
        abstract = os.path.join(BUILD, "bcr_quad", "abstract.stamp")
        if not os.path.exists(abstract):
            sys.exit("run: bcr_quad has no abstract yet (make quad-abstract)")
        with open(abstract) as handle:
            digest.update(handle.read().encode())
    return digest.hexdigest()


def run_logged(command, log, env):
    print(f"run: {' '.join(command)} > {os.path.relpath(log, ROOT)}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    elapsed = time.time() - start
    return result.returncode, elapsed


def run_synth(level, settings, env):
    work = os.path.join(BUILD, level, "orfs")
    results = os.path.join(work, "results", "ihp-sg13g2", design_of(level), "base")
    make = ["make", "-f", os.path.join(FLOW_HOME, "Makefile"),
            f"DESIGN_CONFIG={os.path.join(FLOW, design_of(level), 'config.mk')}",
            f"WORK_HOME={work}", f"KIT_DIR={KIT_DIR}", f"BUILD_DIR={BUILD}",
            f"NUM_CORES={env['NUM_CORES']}"]
    if level == "bcr_quad":
        make += [f"QUAD_VERILOG={' '.join(settings['verilog'])}", f"QUAD_SDC={settings['sdc']}"]
    else:
        make += [f"TOP_VERILOG={' '.join(settings['verilog'])}", f"TOP_SDC={settings['sdc']}"]
    log = os.path.join(BUILD, level, "synth.log")
    code, elapsed = run_logged(make + ["clean_synth", "synth"], log, env)
    if code == 0:
        shutil.copy(os.path.join(results, "1_synth.odb"), os.path.join(BUILD, level, "synth.odb"))
        shutil.copy(os.path.join(results, "1_2_yosys.v"), os.path.join(BUILD, level, "synth.v"))
        shutil.copy(os.path.join(work, "reports", "ihp-sg13g2", design_of(level), "base", "synth_stat.txt"),
                    os.path.join(BUILD, level, "synth_stat.txt"))
    return code, elapsed


def run_stage(level, name, stage, settings, env):
    if stage["kind"] == "synth":
        return run_synth(level, settings, env)
    if stage["kind"] == "gds":
        log = os.path.join(BUILD, level, f"{name}.log")
        return run_logged([stage["files"][0]], log, env)
    env = dict(env, STAGE=name, SDC_PATH=settings["sdc"])
    if "start" in stage:
        env["START_ODB"] = stage["start"]
    log = os.path.join(BUILD, level, f"{name}.log")
    return run_logged(["openroad", "-exit", "-no_init", "-threads", env["NUM_CORES"], stage["script"]], log, env)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["bcr_quad", "skathi_bcr", "skathi_bcr_eco"])
    parser.add_argument("stage")
    parser.add_argument("--force", action="store_true", help="rerun the named stage")
    args = parser.parse_args()

    if not os.path.exists(os.path.join(KIT_DIR, "kit.stamp")):
        subprocess.run([os.path.join(FLOW, "setup_kit.sh")], check=True)

    plan = stages(args.level)
    names = [name for name, _, _ in plan]
    if args.stage not in names:
        sys.exit(f"run: {args.level} has no stage {args.stage} ({' '.join(names)})")
    settings = {"bcr_quad": quad_settings, "skathi_bcr": top_settings, "skathi_bcr_eco": eco_settings}[args.level]()
    level_dir = os.path.join(BUILD, args.level)
    os.makedirs(level_dir, exist_ok=True)
    env = dict(os.environ, LEVEL=design_of(args.level), FLOW_DIR=FLOW, BUILD_DIR=BUILD, LEVEL_DIR=level_dir,
               KIT_DIR=KIT_DIR, NUM_CORES=os.environ.get("NUM_CORES", "4"), TMPDIR="/tmp",
               QT_QPA_PLATFORM="offscreen")

    stamps = {None: ""}
    if args.level == "skathi_bcr_eco" and args.stage != "synth":
        start = os.path.join(BUILD, f"{ECO_START}.stamp")
        if not os.path.exists(start):
            sys.exit("run: release 1.0's top is not routed yet (make top-final)")
        stamps[ECO_START] = open(start).read()
    for name, after, stage in chain_to(plan, args.stage):
        stamp = stamp_of(args.level, name, stage, stamps[after], settings)
        stamp_path = os.path.join(level_dir, f"{name}.stamp")
        done = os.path.exists(stamp_path) and open(stamp_path).read() == stamp
        if done and not (args.force and name == args.stage):
            print(f"run: {args.level} {name} is up to date")
        else:
            if os.path.exists(stamp_path):
                os.remove(stamp_path)
            code, elapsed = run_stage(args.level, name, stage, settings, dict(env, PREVIOUS_STAGE=after or ""))
            print(f"run: {args.level} {name} {'failed' if code else 'done'} in {elapsed:.0f} s", flush=True)
            if code:
                sys.exit(code)
            with open(stamp_path, "w") as handle:
                handle.write(stamp)
        stamps[name] = stamp


if __name__ == "__main__":
    main()
