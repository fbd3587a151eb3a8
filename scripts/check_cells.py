#!/usr/bin/env python3
# Hold buffer and SLVT cell counts

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef  # noqa: E402

PARTITIONS = ("l2s_bank", "l2s_ctrl")
TOP = "l2s_slice"

HOLD_AREA_LIMIT = 10.0
SLVT_LIMIT = 35.0

# Cells counted
# Fill, tap and decap cells carry no logic and are left out of every count. Hold cells are found by name: hold repair
# names its buffers and delay cells hold<N>, and the clock tree stage names the SRAM input delay cells sram_hold_<N>.
# HB delay cells are not counted by type, because setup repair also uses them as buffers (rebuffer<N>).
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
HOLD_NAME = re.compile(r"^(hold\d+|sram_hold_\S+)$")
DELAY_MASTER = re.compile(r"^HB\d")
SLVT_MASTER = re.compile(r"_ASAP7_75t_SL$")


class CountError(Exception):
    pass


def read_components(path):
    components = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise CountError(f"{path}: cannot parse component '{' '.join(words)[:60]}'")
            components.append((words[1], words[2]))
        else:
            raise CountError(f"{path}: no complete COMPONENTS section")
    return components


def layout_of(build, level):
    final = os.path.join(build, level, "final.def")
    if os.path.exists(final):
        return final, True
    placed = os.path.join(build, level, "6_place.def")
    if level == TOP and os.path.exists(placed):
        return placed, False
    raise CountError(f"no {final}")


def count_level(path, masters):
    counts = {"cells": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "delay": 0, "slvt": 0, "partitions": {}}
    for name, master_name in read_components(path):
        master = masters.get(master_name)
        if master is None:
            raise CountError(f"{path}: no view of {master_name}")
        if master_name in PARTITIONS:
            counts["partitions"][master_name] = counts["partitions"].get(master_name, 0) + 1
            continue
        if master.kind == "BLOCK" or PHYSICAL_ONLY.match(master_name):
            continue
        area = master.width * master.height
        counts["cells"] += 1
        counts["area"] += area
        if HOLD_NAME.match(name):
            counts["hold"] += 1
            counts["hold_area"] += area
        elif DELAY_MASTER.match(master_name):
            counts["delay"] += 1
        if SLVT_MASTER.search(master_name):
            counts["slvt"] += 1
    if counts["cells"] == 0:
        raise CountError(f"{path}: no standard cells")
    return counts


class Verdict:
    def __init__(self, quiet=False):
        self.failed = []
        self.checked = 0
        self.quiet = quiet

    def line(self, key, passed, figure):
        self.checked += 1
        if not self.quiet:
            print(f"check: {key} {figure} {'PASS' if passed else 'FAIL'}", flush=True)
        if not passed:
            self.failed.append((key, figure))


def run(levels, build, lefs, overrides, quiet=False):
    masters = {}
    sites = {}
    for path in lefs:
        read_lef(path, masters, sites)
    verdict = Verdict(quiet)
    found = {}
    for level in levels:
        try:
            path, routed = (overrides[level], True) if level in overrides else layout_of(build, level)
            if not quiet:
                print(f"check: reading {path}", flush=True)
            if level == TOP:
                for partition in PARTITIONS:
                    read_lef(os.path.join(build, partition, f"{partition}_final.lef"), masters, sites)
            counts = count_level(path, masters)
        except (CountError, OSError) as error:
            verdict.line(f"hold-buffers/{level}", False, f"cannot check ({error})")
            verdict.line(f"slvt-share/{level}", False, f"cannot check ({error})")
            continue
        found[level] = counts
        note = "" if routed else f", {level} not routed yet, placed layout counted"
        hold_share = 100.0 * counts["hold_area"] / counts["area"]
        verdict.line(f"hold-buffers/{level}", hold_share < HOLD_AREA_LIMIT and routed,
                     f"{hold_share:.1f}% of cell area ({counts['hold']} cells, {counts['hold_area']:.1f} of "
                     f"{counts['area']:.1f} um2; {counts['delay']} HB cells of other repairs), limit under "
                     f"{HOLD_AREA_LIMIT:.0f}%{note}")
        slvt_share = 100.0 * counts["slvt"] / counts["cells"]
        verdict.line(f"slvt-share/{level}", slvt_share <= SLVT_LIMIT and routed,
                     f"{slvt_share:.1f}% of cells ({counts['slvt']} of {counts['cells']}), limit "
                     f"{SLVT_LIMIT:.0f}%{note}")

    # Whole slice, each partition counted once a copy
    if TOP in levels:
        if all(level in found for level in (TOP,) + PARTITIONS):
            copies = found[TOP]["partitions"]
            cells = found[TOP]["cells"] + sum(found[p]["cells"] * copies.get(p, 0) for p in PARTITIONS)
            slvt = found[TOP]["slvt"] + sum(found[p]["slvt"] * copies.get(p, 0) for p in PARTITIONS)
            expected = {"l2s_bank": 4, "l2s_ctrl": 1}
            share = 100.0 * slvt / cells
            routed = os.path.exists(os.path.join(build, TOP, "final.def")) or TOP in overrides
            note = "" if routed else f", {TOP} not routed yet, placed layout counted"
            verdict.line("slvt-share/flat", share <= SLVT_LIMIT and copies == expected and routed,
                         f"{share:.1f}% of cells ({slvt} of {cells}, copies {copies}), limit {SLVT_LIMIT:.0f}%{note}")
        else:
            verdict.line("slvt-share/flat", False, "cannot check (a level has no count)")
    return verdict


# Self-test on damaged copies

def components_only(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    return text[:start + 1], text[start + 1:end], text[end:text.index("\n", end) + 1] + "END DESIGN\n"


def damage_hold(section):
    count = [0]

    def rename(match):
        count[0] += 1
        return f"{match.group(1)}hold{900000 + count[0]}" if count[0] % 3 == 0 else match.group(0)
    return re.sub(r"^(\s+- )(\S+)(?= [A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL) )", rename, section, flags=re.M)


def damage_slvt(section):
    return re.sub(r"_ASAP7_75t_(?:R|L) ", "_ASAP7_75t_SL ", section)


def damage_unparsed(section):
    return section.replace(" ;\n", " \n- ;\n", 1)


SELFTEST_CASES = [
    ("a third of the cells named as hold buffers", damage_hold, "hold-buffers"),
    ("every cell made SLVT", damage_slvt, "slvt-share"),
    ("component cut short", damage_unparsed, "hold-buffers"),
]


def selftest(level, build, lefs, work):
    os.makedirs(work, exist_ok=True)
    path, routed = layout_of(build, level)
    print(f"selftest: damaging copies of {path}", flush=True)
    head, section, tail = components_only(path)
    baseline = run([level], build, lefs, {level: path}, quiet=True)
    if baseline.failed:
        print(f"selftest: {level} undamaged layout fails first ({baseline.failed[0][1]}), so no case can show a catch "
              "FAIL")
        return False
    failures = 0
    for description, damage, check in SELFTEST_CASES:
        damaged = damage(section)
        if damaged == section:
            print(f"selftest: {level} {description}: could not damage the copy FAIL", flush=True)
            failures += 1
            continue
        copy = os.path.join(work, re.sub(r"\W+", "_", description) + ".def")
        with open(copy, "w") as out:
            out.write(head + damaged + tail)
        verdict = run([level], build, lefs, {level: copy}, quiet=True)
        caught = any(key == f"{check}/{level}" for key, figure in verdict.failed)
        print(f"selftest: {level} {description}: {check} {'FAIL as required' if caught else 'not caught'} "
              f"{'PASS' if caught else 'FAIL'}", flush=True)
        failures += 0 if caught else 1
    print(f"selftest: {len(SELFTEST_CASES) - failures} of {len(SELFTEST_CASES)} cases caught "
          f"{'PASS' if not failures else 'FAIL'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Count hold cells and SLVT cells of the final layouts.")
    parser.add_argument("levels", nargs="+", choices=PARTITIONS + (TOP,))
    parser.add_argument("--build", default="build")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro views")
    parser.add_argument("--def", dest="layouts", action="append", default=[], metavar="LEVEL=FILE",
                        help="count this layout instead of the level's final one")
    parser.add_argument("--selftest", metavar="DIR", help="count damaged copies in DIR instead")
    args = parser.parse_args()
    if args.selftest:
        try:
            return 0 if selftest(args.levels[0], args.build, args.lef, args.selftest) else 1
        except (CountError, OSError, ValueError) as error:
            print(f"selftest: cannot run ({error}) FAIL")
            return 1
    overrides = dict(item.split("=", 1) for item in args.layouts)
    verdict = run(args.levels, args.build, args.lef, overrides)
    if verdict.failed:
        print("pending rows:")
        for key, figure in verdict.failed:
            print(f"{key:<34} {figure}")
    passed = verdict.checked - len(verdict.failed)
    print(f"check: cell counts {passed} of {verdict.checked} checks pass {'PASS' if not verdict.failed else 'FAIL'}")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
