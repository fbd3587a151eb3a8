#!/usr/bin/env python3
# Flat timing and clock targets

import argparse
import os
import re
import sys

SESSIONS = [("func", "ss", "setup"), ("shift", "ss", "setup"), ("func", "ss", "hold"), ("shift", "ss", "hold"),
            ("func", "ff", "setup"), ("shift", "ff", "setup"), ("func", "ff", "hold"), ("shift", "ff", "hold")]
INSERTION_LIMIT = {"clk": 595.0, "clk_axil": 714.0}
SKEW_LIMIT = 100.0
PORT_LIMIT = 300.0
PARTITION_LIMIT = {"u_bank0": 240.0, "u_bank1": 240.0, "u_bank2": 240.0, "u_bank3": 240.0, "u_ctrl": 200.0}
CORNER_NAMES = {"ss": "SS", "ff": "FF"}


class SummaryError(Exception):
    pass


def read_summary(path):
    if not os.path.exists(path):
        raise SummaryError(f"no summary {path}")
    values = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if ended:
                raise SummaryError(f"{path} line {number}: text after the end")
            if words == ["end"]:
                ended = True
                continue
            if len(words) < 2:
                raise SummaryError(f"{path} line {number}: cannot parse '{line.strip()}'")
            values[words[0]] = words[1:]
    if not ended:
        raise SummaryError(f"{path}: cut short, the session did not finish")
    return values


def number(values, key, path):
    if key not in values:
        raise SummaryError(f"{path}: no {key}")
    try:
        return float(values[key][0])
    except ValueError:
        raise SummaryError(f"{path}: {key} is not a number")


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


def judge(report_dir, quiet=False):
    verdict = Verdict(quiet)
    slow_func = None
    summaries = {}
    for mode, corner, check in SESSIONS:
        key = f"flat-timing/{check}/{mode}/{CORNER_NAMES[corner]}"
        path = os.path.join(report_dir, f"{mode}_{corner}.txt")
        try:
            if (mode, corner) not in summaries:
                try:
                    summaries[(mode, corner)] = read_summary(path)
                except SummaryError as error:
                    summaries[(mode, corner)] = error
            values = summaries[(mode, corner)]
            if isinstance(values, SummaryError):
                raise values
            wns = number(values, f"{check}_wns", path)
            tns = number(values, f"{check}_tns", path)
            prefix = f"crossing_{check}_"
            crossings = {name[len(prefix):]: words for name, words in values.items() if name.startswith(prefix)}
            if len(crossings) != 6:
                raise SummaryError(f"{path}: {len(crossings)} owners with {check} crossing paths, 6 expected")
        except SummaryError as error:
            verdict.line(key, False, f"cannot check ({error})")
            continue
        if mode == "func" and corner == "ss":
            slow_func = (values, path)
        placed_only = values.get("top_spef") == ["none"]
        timed = [(float(words[0]), owner, words[1], words[2]) for owner, words in crossings.items() if words != ["none"]]
        worst = min(timed) if timed else None
        figure = f"WNS {wns:.1f} ps, TNS {tns:.1f} ps"
        if worst:
            figure += f", worst crossing {worst[0]:.1f} ps from {worst[1]} ({worst[2]} to {worst[3]})"
        prefix = f"inside_{check}_"
        inside = [(float(words[0]), name[len(prefix):]) for name, words in values.items()
                  if name.startswith(prefix) and words != ["none"]]
        if inside:
            figure += f", worst inside a copy {min(inside)[0]:.1f} ps in {min(inside)[1]}"
        if placed_only:
            figure += f", top only placed ({values['top_netlist'][0]}, no top parasitics)"
        verdict.line(key, wns >= 0.0 and not placed_only, figure)

    # Clock targets at the slow corner
    clock_keys = ["flat-clock/insertion/clk", "flat-clock/insertion/clk_axil", "flat-clock/skew",
                  "flat-clock/partition-ports", "flat-clock/partition-insertion"]
    if slow_func is None:
        for key in clock_keys:
            verdict.line(key, False, "cannot check (no func/ss session)")
        return verdict
    values, path = slow_func
    placed_only = values.get("top_spef") == ["none"]
    note = ", top only placed" if placed_only else ""
    for clock, limit in INSERTION_LIMIT.items():
        key = f"flat-clock/insertion/{clock}"
        try:
            latest = number(values, f"insertion_{clock}", path)
            sinks = values.get(f"sinks_{clock}", ["0", "0"])
        except SummaryError as error:
            verdict.line(key, False, f"cannot check ({error})")
            continue
        pin = values[f"insertion_{clock}"][1]
        verdict.line(key, latest <= limit and not placed_only,
                     f"{latest:.1f} ps at {pin}, limit {limit:.0f}, {sinks[0]} sinks with {sinks[1]} macro pins{note}")
    try:
        skew = number(values, "skew_clk", path)
        means = {name[len("mean_clk_"):]: float(words[0]) for name, words in values.items()
                 if name.startswith("mean_clk_") and not name.startswith("mean_clk_axil")}
        spread = ", ".join(f"{owner} {mean:.1f}" for owner, mean in sorted(means.items()))
        verdict.line("flat-clock/skew", skew <= SKEW_LIMIT and not placed_only,
                     f"{skew:.1f} ps latest late less earliest early, limit {SKEW_LIMIT:.0f}; mean arrivals {spread}{note}")
    except SummaryError as error:
        verdict.line("flat-clock/skew", False, f"cannot check ({error})")

    # Partition budgets: the corner pin to each clock port, and each port to the sinks behind it
    ports = {name[len("port_clk_"):]: words for name, words in values.items() if name.startswith("port_clk_")}
    if sorted(ports) != sorted(PARTITION_LIMIT):
        for key in ("flat-clock/partition-ports", "flat-clock/partition-insertion"):
            verdict.line(key, False, f"cannot check ({path}: ports of {', '.join(sorted(ports)) or 'no partition'})")
        return verdict
    try:
        timed = {owner: [float(word) for word in words[:3]] for owner, words in ports.items()}
    except ValueError:
        for key in ("flat-clock/partition-ports", "flat-clock/partition-insertion"):
            verdict.line(key, False, f"cannot check ({path}: a port arrival is not a number)")
        return verdict
    arrivals = ", ".join(f"{owner} {times[0]:.1f}" for owner, times in sorted(timed.items()))
    verdict.line("flat-clock/partition-ports",
                 max(times[0] for times in timed.values()) <= PORT_LIMIT and not placed_only,
                 f"clock port arrivals {arrivals} ps, limit {PORT_LIMIT:.0f}{note}")
    behind = ", ".join(f"{owner} {times[2]:.1f} (mean {times[1]:.1f}, limit {PARTITION_LIMIT[owner]:.0f})"
                       for owner, times in sorted(timed.items()))
    verdict.line("flat-clock/partition-insertion",
                 all(times[2] <= PARTITION_LIMIT[owner] for owner, times in timed.items()) and not placed_only,
                 f"latest sink behind each port {behind} ps{note}")
    return verdict


# Self-test on made-up summaries

def good_summary(mode, corner):
    lines = [f"session {mode} {corner}", "top_netlist build/l2s_slice/final.v", "top_spef build/l2s_slice/final.spef"]
    for check in ("setup", "hold"):
        lines += [f"{check}_wns 12.0", f"{check}_tns 0.0"]
        for owner in ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_ctrl", "top"):
            lines.append(f"crossing_{check}_{owner} 30.0 {owner}/a/QN b/D")
    lines += ["insertion_clk 580.0 u_bank3/r/CLK", "earliest_clk 500.0 top/r/CLK", "skew_clk 80.0",
              "sinks_clk 48000 52", "mean_clk_u_bank0 545.0 4373", "insertion_clk_axil 600.0 a/CLK",
              "earliest_clk_axil 560.0 b/CLK", "skew_clk_axil 40.0", "sinks_clk_axil 167 0"]
    for owner, budget in PARTITION_LIMIT.items():
        lines.append(f"port_clk_{owner} 290.0 {budget - 30.0:.1f} {budget - 10.0:.1f}")
    lines.append("end")
    return lines


def replace(pattern, text):
    return lambda lines: [re.sub(pattern, text, line) for line in lines]


CLOCK_KEYS = {"flat-clock/insertion/clk", "flat-clock/insertion/clk_axil", "flat-clock/skew",
              "flat-clock/partition-ports", "flat-clock/partition-insertion"}
PORT_KEYS = {"flat-clock/partition-ports", "flat-clock/partition-insertion"}

# Each case damages the summary of one session and names exactly the checks that must fail
SELFTEST_CASES = [
    ("undamaged", None, None, set()),
    ("insertion of 600 ps", ("func", "ss"), replace(r"^insertion_clk \S+", "insertion_clk 600.0"),
     {"flat-clock/insertion/clk"}),
    ("shift setup missed at SS", ("shift", "ss"), replace(r"^setup_wns 12.0", "setup_wns -5.0"),
     {"flat-timing/setup/shift/SS"}),
    ("func hold missed at SS", ("func", "ss"), replace(r"^hold_wns 12.0", "hold_wns -2.0"),
     {"flat-timing/hold/func/SS"}),
    ("shift hold missed at SS", ("shift", "ss"), replace(r"^hold_wns 12.0", "hold_wns -0.4"),
     {"flat-timing/hold/shift/SS"}),
    ("func setup missed at FF", ("func", "ff"), replace(r"^setup_wns 12.0", "setup_wns -1.5"),
     {"flat-timing/setup/func/FF"}),
    ("shift setup at FF without crossings", ("shift", "ff"),
     lambda lines: [line for line in lines if not line.startswith("crossing_setup_")],
     {"flat-timing/setup/shift/FF"}),
    ("FF session cut short", ("func", "ff"), lambda lines: lines[:-3],
     {"flat-timing/setup/func/FF", "flat-timing/hold/func/FF"}),
    ("top without parasitics", ("shift", "ff"),
     replace(r"^top_spef build/l2s_slice/final.spef", "top_spef none"),
     {"flat-timing/setup/shift/FF", "flat-timing/hold/shift/FF"}),
    ("unparsed line", ("func", "ss"), lambda lines: lines[:4] + ["skew_clk"] + lines[4:],
     {"flat-timing/setup/func/SS", "flat-timing/hold/func/SS"} | CLOCK_KEYS),
    ("controller insertion of 210 ps", ("func", "ss"),
     replace(r"^port_clk_u_ctrl .*", "port_clk_u_ctrl 290.0 195.0 210.0"), {"flat-clock/partition-insertion"}),
    ("bank port reached at 310 ps", ("func", "ss"),
     replace(r"^port_clk_u_bank2 \S+", "port_clk_u_bank2 310.0"), {"flat-clock/partition-ports"}),
    ("a partition port missing", ("func", "ss"),
     lambda lines: [line for line in lines if not line.startswith("port_clk_u_bank1 ")], PORT_KEYS),
]


def selftest(work):
    failures = 0
    for description, target, damage, expected in SELFTEST_CASES:
        folder = os.path.join(work, re.sub(r"\W+", "_", description))
        os.makedirs(folder, exist_ok=True)
        for mode, corner in sorted({(mode, corner) for mode, corner, check in SESSIONS}):
            lines = good_summary(mode, corner)
            if target == (mode, corner):
                lines = damage(lines)
            with open(os.path.join(folder, f"{mode}_{corner}.txt"), "w") as out:
                out.write("\n".join(lines) + "\n")
        verdict = judge(folder, quiet=True)
        failed = {key for key, figure in verdict.failed}
        correct = failed == expected and verdict.checked == len(SESSIONS) + len(CLOCK_KEYS)
        result = f"fails {', '.join(sorted(failed))}" if failed else "every check passes"
        if not correct:
            result += f"; expected {', '.join(sorted(expected)) or 'no failure'}"
        print(f"selftest: flat timing {description}: {result} {'PASS' if correct else 'FAIL'}", flush=True)
        failures += 0 if correct else 1
    print(f"selftest: {len(SELFTEST_CASES) - failures} of {len(SELFTEST_CASES)} cases judged right "
          f"{'PASS' if not failures else 'FAIL'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of the slice.")
    parser.add_argument("reports", help="folder with one summary a session")
    parser.add_argument("--selftest", action="store_true", help="judge made-up summaries written to the folder")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest(args.reports) else 1
    verdict = judge(args.reports)
    if verdict.failed:
        print("pending rows:")
        for key, figure in verdict.failed:
            print(f"{key:<34} {figure}")
    passed = verdict.checked - len(verdict.failed)
    print(f"check: flat timing {passed} of {verdict.checked} checks pass {'PASS' if not verdict.failed else 'FAIL'}")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
