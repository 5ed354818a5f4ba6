#!/usr/bin/env python3
"""Table of each flow stage's elapsed time and peak memory, from the GNU time files that
every stage of flow/slice.mk and flow/top.mk writes beside its log (build/LEVEL/logs/*.time).

    python3 scripts/stage_times.py build/ppe_slice/logs build/comber_ppe/logs

Prints an reStructuredText table in the order in which the stages ended. Exits 1 if a folder
holds no .time file, or if a file lacks its elapsed time, peak memory or exit status, or
records a non-zero exit status.
"""
import os
import re
import sys


def parse_elapsed(text):
    parts = [float(p) for p in text.split(":")]
    seconds = 0.0
    for p in parts:
        seconds = seconds * 60 + p
    return seconds


def read_time(path):
    fields = {}
    with open(path) as f:
        for line in f:
            m = re.match(r"\s*(Elapsed \(wall clock\) time \(h:mm:ss or m:ss\)|Maximum resident set size \(kbytes\)|Exit status): (.+)", line)
            if m:
                fields[m.group(1).split(" ")[0]] = m.group(2).strip()
    missing = [k for k in ("Elapsed", "Maximum", "Exit") if k not in fields]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line")
    if fields["Exit"] != "0":
        raise ValueError(f"{path}: exit status {fields['Exit']}")
    return parse_elapsed(fields["Elapsed"]), int(fields["Maximum"]) / 1024 / 1024


def main(folders):
    if not folders:
        print("usage: stage_times.py LOGDIR...", file=sys.stderr)
        return 2
    rows = []
    for folder in folders:
        level = os.path.basename(os.path.dirname(os.path.normpath(folder)))
        names = sorted(n for n in os.listdir(folder) if n.endswith(".time")) if os.path.isdir(folder) else []
        if not names:
            print(f"FAIL stage_times: no .time file in {folder}", file=sys.stderr)
            return 1
        for name in names:
            path = os.path.join(folder, name)
            try:
                seconds, gib = read_time(path)
            except ValueError as e:
                print(f"FAIL stage_times: {e}", file=sys.stderr)
                return 1
            stage = name[:-5]
            if stage.startswith(level + "_"):
                stage = stage[len(level) + 1:]
            rows.append((os.path.getmtime(path), level, stage, seconds, gib))
    rows.sort()
    total = sum(r[3] for r in rows)
    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    print("   * - level")
    print("     - stage")
    print("     - elapsed (min)")
    print("     - peak memory (GiB)")
    for _, level, stage, seconds, gib in rows:
        print(f"   * - {level}")
        print(f"     - {stage}")
        print(f"     - {seconds / 60:.1f}")
        print(f"     - {gib:.1f}")
    print("")
    print(f"{len(rows)} stages, {total / 60:.1f} min in all.")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
