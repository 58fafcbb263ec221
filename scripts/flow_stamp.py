#!/usr/bin/env python3
"""Content stamps for the flow's stages, so that a stopped build resumes where its inputs held.

The flow (OpenROAD-flow-scripts) decides what to run by file dates. A new checkout dates every
source anew, which would rebuild both levels from synthesis, and a date alone does not say that a
saved database was built from the sources at hand. Each stage therefore gets a stamp: the SHA-256
of the files that it reads (its scripts, and for synthesis the RTL, the configuration, the
constraints and the tools' versions), of its thread count and of the stamp of the stage before it.

  restore  before the flow runs a stage: the stages up to it whose stamps hold, in order from
           synthesis, get their saved files dated now, one second apart in stage order, so that
           the flow skips them. From the first stage whose stamp does not hold on, every stamp is
           removed and every saved file dated long ago, so that the flow runs those stages again.
  record   after the flow has run a stage without error: writes the stamp of each stage up to it
           whose stored stamp did not hold, at the thread count given, since the flow ran it.
  holds    exits 0 when the stamps of the given stage and of every stage before it hold.
  show     prints each stage's stamp and whether it holds.

A stage before the one given is judged at the thread count that it ran at; the detailed route's
result depends on it. A file of the level's folders that no stage names counts as read by
synthesis, so that an unlisted script reruns everything rather than nothing.

Usage: flow_stamp.py {restore|record|show|holds} LEVEL STAGE --root ROOT --work WORK --cores N
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time

ALL_STAGES = ["synth", "floorplan", "place", "cts", "grt", "grt_repair", "route", "finish",
              "eco_edit", "eco_route", "eco_final"]
# The slice has no repair step on its global routes and no ECO round in the build
LEVEL_STAGES = {"ctrc_top": ALL_STAGES,
                "ctrc_slice": ["synth", "floorplan", "place", "cts", "grt", "route", "finish"]}

# Scripts that a stage reads first, by level, relative to the checkout. Every other file of
# flow/common and of the level's flow folder counts as read by synthesis.
STAGE_FILES = {
    "ctrc_top": {
        "floorplan": ["flow/ctrc_top/outline.tcl", "flow/ctrc_top/floorplan.tcl",
                      "flow/ctrc_top/keepout.tcl", "flow/ctrc_top/stages.tcl",
                      "flow/ctrc_top/pdn.tcl", "flow/common/scan_swap.tcl",
                      "flow/common/geometry.tcl"],
        "place": ["flow/ctrc_top/pins.tcl", "flow/ctrc_top/into_strip.tcl",
                  "flow/ctrc_top/place_repair.tcl", "flow/common/place_repair.tcl",
                  "flow/common/scan_stitch.tcl"],
        "cts": ["flow/ctrc_top/clock.tcl", "flow/ctrc_top/clock_balance.tcl",
                "flow/ctrc_top/clock_ports.tcl", "flow/ctrc_top/slice_insertion.tcl",
                "flow/common/clock_tree.tcl", "constraints/ctrc_slice/func.sdc",
                "/opt/signoff/sdc.tcl"],
        # The repair step writes the global route's database anew, so that a change of its
        # script runs the global route again too, and the repair never runs twice on one route
        "grt": ["flow/ctrc_top/route.tcl", "flow/ctrc_top/fastroute.tcl",
                "flow/ctrc_top/route_end.tcl", "flow/ctrc_top/tracks.tcl",
                "flow/ctrc_top/grt_repair.tcl", "flow/ctrc_top/power_layers.tcl"],
        "route": ["flow/ctrc_top/route_done.tcl"],
        "finish": ["flow/ctrc_top/final.tcl"],
        "eco_edit": ["flow/ctrc_top/eco.tcl", "flow/ctrc_top/eco_edits.tcl",
                     "flow/common/eco_round.tcl"],
        "eco_route": ["flow/ctrc_top/eco_route.tcl"],
    },
    "ctrc_slice": {
        "floorplan": ["flow/ctrc_slice/outline.tcl", "flow/ctrc_slice/floorplan.tcl",
                      "flow/ctrc_slice/pdn.tcl", "flow/common/scan_swap.tcl",
                      "flow/common/geometry.tcl"],
        "place": ["flow/ctrc_slice/pins.tcl", "flow/common/place_repair.tcl",
                  "flow/common/scan_stitch.tcl"],
        "cts": ["flow/ctrc_slice/clock.tcl", "flow/common/clock_tree.tcl"],
    },
}

# Files that synthesis reads besides the level's own folders: the RTL, the build files and the
# slice's views for the top
SOURCE_GLOBS = {
    "ctrc_top": ["rtl/ctrc_pkg.sv", "rtl/common", "rtl/sram", "rtl/top"],
    "ctrc_slice": ["rtl/ctrc_pkg.sv", "rtl/common", "rtl/sram", "rtl/slice"],
}
BUILD_FILES = ["flow/flow.mk", "Makefile", "scripts/signoff.mk", "scripts/flow_stamp.py"]

# Tools whose version a stamp carries
TOOLS = [["openroad", "-version"], ["yosys", "-V"]]
ORFS = "/opt/orfs/flow"


def digest_file(digest, path):
    digest.update(path.encode() + b"\0")
    if not os.path.isfile(path):
        sys.exit(f"flow_stamp: {path} is missing")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    digest.update(b"\0")


def files_under(path):
    if os.path.isfile(path):
        return [path]
    found = []
    for folder, _, names in os.walk(path):
        found += [os.path.join(folder, name) for name in names if not name.endswith(".pyc")]
    return sorted(found)


def tool_versions():
    text = []
    for command in TOOLS:
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"flow_stamp: {command[0]} did not give its version: {error}")
        text.append(command[0] + " " + (result.stdout + result.stderr).strip())
    return "\n".join(text)


def stage_inputs(level, root, work):
    """The files that each stage reads first, as absolute paths."""
    own = STAGE_FILES[level]
    listed = {os.path.join(root, path) if not path.startswith("/") else path
              for paths in own.values() for path in paths}
    synth = []
    for folder in ["flow/common", f"flow/{level}", f"constraints/{level}"]:
        synth += [path for path in files_under(os.path.join(root, folder)) if path not in listed]
    for pattern in SOURCE_GLOBS[level] + BUILD_FILES:
        synth += files_under(os.path.join(root, pattern))
    for path in ["Makefile", "scripts/variables.mk"]:
        synth.append(os.path.join(ORFS, path))
    synth += files_under(os.path.join(ORFS, "scripts"))
    synth += files_under(os.path.join(ORFS, "platforms/asap7/config.mk"))
    if level == "ctrc_top":
        views = os.path.join(work, "..", "ctrc_slice", "abstract")
        synth += [os.path.join(views, name) for name in
                  ["ctrc_slice.lef", "ctrc_slice_slow.lib", "ctrc_slice_typical.lib",
                   "ctrc_slice_fast.lib"]]
    inputs = {"synth": sorted(set(synth))}
    for stage in ALL_STAGES[1:]:
        inputs[stage] = [os.path.join(root, path) if not path.startswith("/") else path
                         for path in own.get(stage, [])]
    if level == "ctrc_top":
        # The tree aims the slice pins at the routed slice's own insertion (slice_insertion.tcl)
        slice_results = os.path.join(work, "..", "ctrc_slice", "results", "asap7", "ctrc_slice",
                                     "base")
        inputs["cts"] += [os.path.join(slice_results, "6_final.odb"),
                          os.path.join(slice_results, "6_final.spef")]
    return inputs


def stage_hash(level, stage, cores, previous, inputs, versions):
    digest = hashlib.sha256()
    digest.update(f"{level}\0{stage}\0{cores}\0{previous}\0".encode())
    if stage == "synth":
        digest.update(versions.encode())
    for path in inputs[stage]:
        digest_file(digest, os.path.realpath(path))
    return digest.hexdigest()


def stage_of(variant, name):
    """The stage that writes a saved file, by its name; None for a file that no stage names."""
    if variant == "eco":
        if name.startswith(("6_0_eco_edit", "6_0_eco_start", "5_route.sdc")):
            return "eco_edit"
        if name.startswith(("6_0_eco_route", "6_1_fill")):
            return "eco_route"
        return "eco_final"
    if name.startswith(("5_1_grt.repaired", "5_1_grt_repair")):
        return "grt_repair"
    for prefix, stage in [("1_", "synth"), ("2_", "floorplan"), ("3_", "place"), ("4_", "cts"),
                          ("5_1", "grt"), ("5_", "route"), ("6_", "finish")]:
        if name.startswith(prefix):
            return stage
    return None


def saved_files(level, work):
    """Each saved file of the level with its stage (None for files that no stage names)."""
    found = []
    for kind in ["results", "logs", "reports", "objects"]:
        for variant in ["base", "eco"]:
            folder = os.path.join(work, kind, "asap7", level, variant)
            for path in files_under(folder) if os.path.isdir(folder) else []:
                found.append((path, stage_of(variant, os.path.basename(path))))
    return found


# The database that shows a stage to have ended
STAGE_END = {"synth": "base/1_synth.odb", "floorplan": "base/2_floorplan.odb",
             "place": "base/3_place.odb", "cts": "base/4_cts.odb", "grt": "base/5_1_grt.odb",
             "grt_repair": "base/5_1_grt.repaired", "route": "base/5_route.odb",
             "finish": "base/6_final.odb", "eco_edit": "eco/6_0_eco_edit.odb",
             "eco_route": "eco/6_1_fill.odb", "eco_final": "eco/6_final.odb"}


def ended(level, work, stage):
    return os.path.isfile(os.path.join(work, "results", "asap7", level, STAGE_END[stage]))


def stamp_path(work, stage):
    return os.path.join(work, "stamps", stage + ".sha256")


def read_stamp(work, stage):
    """The stored stamp of a stage and the thread count that it ran at, or (None, None)."""
    try:
        with open(stamp_path(work, stage)) as handle:
            fields = handle.read().split()
    except FileNotFoundError:
        return None, None
    if len(fields) != 2:
        sys.exit(f"flow_stamp: {stamp_path(work, stage)} does not read as a stamp")
    return fields[0], fields[1]


def check(level, root, work, cores, upto):
    """Each stage up to the given one with its stamp now and whether its stored stamp holds.
    A stage before the given one is judged at the thread count that it ran at, the given stage at
    the thread count asked for."""
    inputs = stage_inputs(level, root, work)
    versions = tool_versions()
    result = []
    previous = ""
    holds = True
    stages = LEVEL_STAGES[level]
    for stage in stages[:stages.index(upto) + 1]:
        stored, stored_cores = read_stamp(work, stage)
        ran_at = cores if stage == upto or stored_cores is None else stored_cores
        value = stage_hash(level, stage, ran_at, previous, inputs, versions)
        holds = holds and stored == value and ran_at == stored_cores and ended(level, work, stage)
        result.append((stage, value, ran_at, holds))
        previous = value
    return result


def restore(level, root, work, cores, upto):
    states = check(level, root, work, cores, upto)
    kept = [stage for stage, _, _, holds in states if holds]
    stages = LEVEL_STAGES[level]
    if len(kept) < len(states):
        # The first stage to run again makes every later stamp stale
        for stage in stages[len(kept):]:
            if os.path.exists(stamp_path(work, stage)):
                os.remove(stamp_path(work, stage))
    # Kept stages dated now, in stage order; the files of every stage from the first one to run
    # again dated long ago, so that the flow cannot take a date for a stamp
    now = time.time()
    stale = stages[len(kept):] if len(kept) < len(states) else []
    dated = 0
    for path, stage in saved_files(level, work):
        if stage is None and kept:
            os.utime(path, (now, now))
        elif stage in kept:
            when = now + 1 + kept.index(stage)
            os.utime(path, (when, when))
            dated += 1
        elif stage in stale:
            when = 86400 + stages.index(stage)
            os.utime(path, (when, when))
    later = [stage for stage, _, _, holds in states if not holds]
    print(f"flow_stamp: {level}: {len(kept)} stages kept ({' '.join(kept) or 'none'}), "
          f"{dated} files dated in stage order; to run: {' '.join(later) or 'none'}")


def record(level, root, work, cores, upto):
    """After the flow ran up to the given stage: the stages whose stamp did not hold ran now, at
    the thread count given."""
    stages = LEVEL_STAGES[level][:LEVEL_STAGES[level].index(upto) + 1]
    missing = [stage for stage in stages if not ended(level, work, stage)]
    if missing:
        sys.exit(f"flow_stamp: {level} has no saved database of {' '.join(missing)}, "
                 "so no stamp is written")
    os.makedirs(os.path.join(work, "stamps"), exist_ok=True)
    previous = ""
    inputs = stage_inputs(level, root, work)
    versions = tool_versions()
    written = []
    for stage in stages:
        stored, stored_cores = read_stamp(work, stage)
        if stored is not None and stored == stage_hash(level, stage, stored_cores, previous,
                                                       inputs, versions):
            previous = stored
            continue
        previous = stage_hash(level, stage, cores, previous, inputs, versions)
        with open(stamp_path(work, stage), "w") as handle:
            handle.write(f"{previous} {cores}\n")
        written.append(stage)
    print(f"flow_stamp: {level}: stamps written for {' '.join(written) or 'no stage'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["restore", "record", "show", "holds"])
    parser.add_argument("level", choices=sorted(STAGE_FILES))
    parser.add_argument("stage", choices=ALL_STAGES)
    parser.add_argument("--root", required=True, help="the checkout")
    parser.add_argument("--work", required=True, help="the level's flow folder (WORK_HOME)")
    parser.add_argument("--cores", required=True, help="the stage's thread count")
    args = parser.parse_args()
    if args.stage not in LEVEL_STAGES[args.level]:
        parser.error(f"{args.level} has no stage {args.stage}")
    root = os.path.abspath(args.root)
    work = os.path.abspath(args.work)
    if args.action == "restore":
        restore(args.level, root, work, args.cores, args.stage)
    elif args.action == "record":
        record(args.level, root, work, args.cores, args.stage)
    elif args.action == "holds":
        states = check(args.level, root, work, args.cores, args.stage)
        sys.exit(0 if states[-1][3] else 1)
    else:
        for stage, value, ran_at, holds in check(args.level, root, work, args.cores, args.stage):
            print(f"{stage} {value} at {ran_at} threads: {'holds' if holds else 'runs again'}")


if __name__ == "__main__":
    main()
