#!/usr/bin/env python3
"""Test of the flow's content stamps (scripts/flow_stamp.py) on a copy of the checkout and an
empty stand-in of a slice's saved files: a stage whose scripts are unchanged is kept across a new
checkout, a changed script reruns its stage and every later one, a stage asked at another thread
count reruns, and a stamp is never written for a stage without its database."""

import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SAVED = ["1_synth.odb", "1_2_yosys.v", "2_floorplan.odb", "3_place.odb", "4_cts.odb",
         "5_1_grt.odb", "5_2_route.odb", "5_route.odb", "6_final.odb", "clock_period.txt"]


def stamp(root, work, *args, check=True):
    command = [sys.executable, os.path.join(root, "scripts", "flow_stamp.py"), *args,
               "--root", root, "--work", work]
    result = subprocess.run(command, capture_output=True, text=True)
    if check and result.returncode != 0:
        raise SystemExit(f"test_flow_stamp: {' '.join(args)} failed: {result.stderr.strip()}")
    return result


def dates(work):
    folder = os.path.join(work, "results", "asap7", "ctrc_slice", "base")
    return {name: os.path.getmtime(os.path.join(folder, name)) for name in SAVED}


def new_checkout(root):
    for folder, _, names in os.walk(root):
        for name in names:
            os.utime(os.path.join(folder, name))


def main():
    failures = []

    def expect(condition, what):
        print(("pass: " if condition else "FAIL: ") + what)
        if not condition:
            failures.append(what)

    with tempfile.TemporaryDirectory() as scratch:
        root = os.path.join(scratch, "checkout")
        files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                               check=True).stdout.split()
        for name in files + ["scripts/flow_stamp.py"]:
            if os.path.isfile(os.path.join(ROOT, name)):
                os.makedirs(os.path.dirname(os.path.join(root, name)), exist_ok=True)
                shutil.copy(os.path.join(ROOT, name), os.path.join(root, name))
        work = os.path.join(scratch, "flow", "ctrc_slice")
        folder = os.path.join(work, "results", "asap7", "ctrc_slice", "base")
        os.makedirs(folder)
        for name in SAVED:
            open(os.path.join(folder, name), "w").close()
            os.utime(os.path.join(folder, name), (1000, 1000))

        # No stamp yet: every stage runs, whatever the dates
        state = stamp(root, work, "show", "ctrc_slice", "finish", "--cores", "8").stdout
        expect(state.count("runs again") == 7, "no stamp: all seven stages run")
        stamp(root, work, "record", "ctrc_slice", "finish", "--cores", "8")

        # A new checkout: every stage kept, dated in stage order and after the sources
        new_checkout(root)
        stamp(root, work, "restore", "ctrc_slice", "finish", "--cores", "8")
        kept = dates(work)
        rtl = os.path.getmtime(os.path.join(root, "rtl", "ctrc_pkg.sv"))
        order = ["1_synth.odb", "2_floorplan.odb", "3_place.odb", "4_cts.odb", "5_1_grt.odb",
                 "5_route.odb", "6_final.odb"]
        expect(all(kept[a] < kept[b] for a, b in zip(order, order[1:])),
               "kept stages dated in stage order")
        expect(kept["1_2_yosys.v"] >= rtl and kept["clock_period.txt"] <= kept["1_synth.odb"],
               "synthesis dated after the RTL, its period file before it")

        # A changed clock script: synthesis to placement kept, the tree and later stages run
        with open(os.path.join(root, "flow", "ctrc_slice", "clock.tcl"), "a") as handle:
            handle.write("# changed\n")
        result = stamp(root, work, "restore", "ctrc_slice", "finish", "--cores", "8").stdout
        changed = dates(work)
        expect("to run: cts grt route finish" in result, "changed tree script: cts onwards run")
        expect(changed["4_cts.odb"] < changed["3_place.odb"] and
               changed["6_final.odb"] < changed["3_place.odb"],
               "stale stages dated before the kept ones")
        expect(not os.path.exists(os.path.join(work, "stamps", "route.sha256")),
               "later stamps removed")

        # The flow ran them: recorded, and the route asked at another thread count runs again
        stamp(root, work, "record", "ctrc_slice", "finish", "--cores", "8")
        result = stamp(root, work, "restore", "ctrc_slice", "route", "--cores", "14").stdout
        expect("to run: route" in result, "route at another thread count runs again")
        held = stamp(root, work, "holds", "ctrc_slice", "grt", "--cores", "8", check=False)
        expect(held.returncode == 0, "global route at its own thread count holds")

        # No stamp without a database
        os.remove(os.path.join(folder, "5_route.odb"))
        result = stamp(root, work, "record", "ctrc_slice", "route", "--cores", "14", check=False)
        expect(result.returncode != 0, "no stamp written for a stage without its database")

    if failures:
        raise SystemExit(f"test_flow_stamp: {len(failures)} failed")
    print("test_flow_stamp: all passed")


if __name__ == "__main__":
    main()
