#!/usr/bin/env python3
"""Views of both levels and the sensor for chip integration, with their MANIFEST."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
HELPER = "/opt/signoff/sdc.tcl"
HELPER_LINE = "source /opt/signoff/sdc.tcl"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_files(name, build, signoff):
    """{handed-off name: source} of one level"""
    files = {
        name + ".gds": os.path.join(build, "final.gds"),
        name + ".lef": os.path.join(build, "views", name + ".lef"),
        name + ".v": os.path.join(build, "final.v"),
    }
    for corner in CORNERS:
        files["%s_%s.lib" % (name, corner)] = os.path.join(build, "views", "%s_%s.lib" % (name, corner))
    for corner in CORNERS:
        files["%s_%s.spef" % (name, corner)] = os.path.join(signoff, "parasitics", corner.upper() + ".spef")
    for mode in MODES:
        for corner in CORNERS:
            files["%s_%s_%s_effective.sdc" % (name, mode, corner)] = os.path.join(
                signoff, "timing", mode, corner.upper(), "effective.sdc")
    return files


def without_reference(path):
    """The SDC's lines, sorted, with the reference register of every port delay left out"""
    with open(path) as handle:
        text = handle.read()
    return sorted(re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin REGISTER", text).splitlines())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--slice-build", default="build/ppe_slice")
    parser.add_argument("--top-build", default="build/comber_ppe")
    parser.add_argument("--slice-signoff", default="build/signoff/ppe_slice")
    parser.add_argument("--top-signoff", default="build/signoff/comber_ppe")
    args = parser.parse_args()

    # A failed run leaves no hand-off behind, not even an older one.
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.rmtree(args.out + ".partial", ignore_errors=True)

    levels = (
        ("ppe_slice", args.slice_build, args.slice_signoff),
        ("comber_ppe", args.top_build, args.top_signoff),
    )
    plan = {}
    for name, build, signoff in levels:
        for target, source in level_files(name, build, signoff).items():
            plan[os.path.join(name, target)] = source
        plan[os.path.join(name, name + ".sdc")] = os.path.join("constraints", name + ".sdc")
        plan[os.path.join(name, "sdc.tcl")] = HELPER
    plan["ppe_slice/ppe_slice_ss.clock"] = os.path.join(args.slice_build, "views", "ppe_slice_ss.clock")
    plan["ppe_slice/ppe_slice_ff.clock"] = os.path.join(args.slice_build, "views", "ppe_slice_ff.clock")
    for target in ("tv_sensor.lef", "tv_sensor_ss.lib", "tv_sensor_tt.lib", "tv_sensor_ff.lib"):
        plan[os.path.join("tv_sensor", target)] = os.path.join("views", target)
    for target in ("tv_sensor.sv", "tv_sensor_stim_pkg.sv"):
        plan[os.path.join("tv_sensor", target)] = os.path.join("models", target)

    problems = ["missing %s (for %s)" % (source, target) for target, source in plan.items() if not os.path.isfile(source)]
    reports = {}
    for name, build, signoff in levels:
        report_path = os.path.join(signoff, "report.json")
        try:
            with open(report_path) as handle:
                reports[name] = json.load(handle)
        except (OSError, ValueError) as error:
            problems.append("no sign-off report %s: %s" % (report_path, error))
    if problems:
        for problem in problems:
            print("FAIL handoff: " + problem)
        print("FAIL handoff: no hand-off written (%d missing); make signoff writes them" % len(problems))
        return 1

    # The SPEF and SDC come from the sign-off runs, so each run must have judged the database handed off.
    for name, build, signoff in levels:
        inputs = reports[name].get("inputs", {})
        for stem in ("final.gds", "final.odb"):
            key = "build/%s/%s" % (name, stem)
            local = os.path.join(build, stem)
            if key not in inputs:
                problems.append("%s/report.json lists no input %s" % (signoff, key))
            elif not os.path.isfile(local):
                problems.append("missing %s" % local)
            elif inputs[key] != sha256(local):
                problems.append("%s was signed off from another %s than %s" % (signoff, stem, local))

    # the corners' files of one mode, compared
    notes = {}
    for name, build, signoff in levels:
        spefs = {sha256(plan["%s/%s_%s.spef" % (name, name, corner)]) for corner in CORNERS}
        notes[name, "spef"] = len(spefs) == 1
        for mode in MODES:
            paths = [plan["%s/%s_%s_%s_effective.sdc" % (name, name, mode, corner)] for corner in CORNERS]
            contents = [without_reference(path) for path in paths]
            notes[name, mode] = all(content == contents[0] for content in contents)

    for name, build, signoff in levels:
        with open(plan["%s/%s.sdc" % (name, name)]) as handle:
            count = handle.read().count(HELPER_LINE)
        if count != 1:
            problems.append("constraints/%s.sdc has %d lines '%s', not one" % (name, count, HELPER_LINE))
    if problems:
        for problem in problems:
            print("FAIL handoff: " + problem)
        print("FAIL handoff: no hand-off written (%d found)" % len(problems))
        return 1

    staging = args.out + ".partial"
    for target, source in plan.items():
        path = os.path.join(staging, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(source, path)

    # Each level's constraints read the helper beside them, not from the sign-off installation.
    for name, build, signoff in levels:
        path = os.path.join(staging, name, name + ".sdc")
        with open(path) as handle:
            text = handle.read()
        text = text.replace(HELPER_LINE, "source [file join [file dirname [info script]] sdc.tcl]")
        with open(path, "w") as handle:
            handle.write(text)
        for mode in MODES:
            with open(os.path.join(staging, name, "%s_%s.sdc" % (name, mode)), "w") as handle:
                handle.write(
                    "# %s constraints in %s mode, written by make handoff (flow/handoff.py)\n"
                    "# Read the netlist, its Liberty and its SPEF first: the port delays refer to the\n"
                    "# registers' mean clock arrival, which sdc.tcl measures on the propagated tree.\n"
                    "set ::env(SIGNOFF_MODE) %s\n"
                    "set ::SIGNOFF_MODE %s\n"
                    "set ::clock_tree_built 1\n"
                    "source [file join [file dirname [info script]] %s.sdc]\n" % (name, mode, mode, mode, name))

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True).stdout.strip()
    header = [
        "Comber-PPE hand-off, written by make handoff (flow/handoff.py) from commit %s%s." % (
            commit, " with uncommitted changes" if dirty else ""),
    ]
    for name, build, signoff in levels:
        header.append("%s: sign-off verdict %s in %s, on %s/final.odb." % (
            name, reports[name].get("verdict", "unknown"), signoff, build))
    with open(os.path.join(staging, "README"), "w") as handle:
        handle.write(readme(header, notes))

    entries = []
    for root, _, names in os.walk(staging):
        for file_name in names:
            path = os.path.join(root, file_name)
            entries.append((os.path.relpath(path, staging), sha256(path)))
    with open(os.path.join(staging, "MANIFEST"), "w") as handle:
        for line in header:
            handle.write("# %s\n" % line)
        handle.write("# sha256 and path of every file in this folder but this one; README says what each one is.\n")
        for path, digest in sorted(entries):
            handle.write("%s  %s\n" % (digest, path))

    os.rename(staging, args.out)
    print("handoff: %d files in %s" % (len(entries), args.out))
    return 0


def readme(header, notes):
    lines = header + [""]
    lines += [
        "Each level's folder holds its GDS, its LEF, its Liberty at SS, TT and FF, its netlist",
        "(NAME.v), its SPEF at each corner and its constraints for the func and shift modes. The",
        "sensor's folder holds the LEF, Liberty and behavioural model that the project wrote from",
        "the sensor's data sheet (tv_sensor_stim_pkg.sv sets the reading that the model returns).",
        "The slice's folder also holds its clock arrival at its registers at SS and FF",
        "(ppe_slice_CORNER.clock), which the top's tree was balanced against.",
        "",
        "Parasitics",
        "",
    ]
    for name in ("ppe_slice", "comber_ppe"):
        if notes[name, "spef"]:
            lines.append("%s: the three SPEF files are one extraction, identical byte for byte." % name)
        else:
            lines.append("%s: the three SPEF files differ between corners." % name)
    lines += [
        "The ASAP7 kit has a single set of extraction rules, so sign-off extracts every corner",
        "with the same rules and no minimum or maximum RC corner exists. The files are",
        "handed off one per corner because each corner's timing was run on its own.",
        "",
        "Constraints",
        "",
        "NAME_MODE.sdc is the constraint set of one mode. It sets the mode and reads NAME.sdc,",
        "the project's constraints, which read sdc.tcl beside them. sdc.tcl is the sign-off",
        "installation's helper that refers each port budget to the register nearest the mean",
        "clock arrival. It runs in OpenSTA or OpenROAD only, and it must see the design's",
        "propagated clock tree, so read the Liberty, the netlist and the SPEF before the SDC,",
        "and read the SPEF again after it, as sign-off does.",
        "",
        "NAME_MODE_CORNER_effective.sdc is the same constraint set as sign-off read it at that",
        "corner, written out as plain SDC for any timer. Each names the register nearest the",
        "mean arrival at its own corner, so time each corner with its own file.",
        "",
    ]
    for name in ("ppe_slice", "comber_ppe"):
        for mode in MODES:
            alike = notes[name, mode]
            if alike:
                lines.append("%s, %s: the corners' files differ only in that register and in line order." % (name, mode))
            else:
                lines.append("%s, %s: the corners' files differ in more than that register." % (name, mode))
    lines.append("")
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
