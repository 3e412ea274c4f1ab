#!/usr/bin/env python3
"""Static IR drop of each level with its own feed points, and the sum of the top's drop and each partition's."""

import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETS = ("VDD", "VSS")
SHARE_PCT = {"cipher_lane": 1.0, "slot_cache": 1.0, "epv_top": 2.0}
TOTAL_PCT = 3.0
SUPPLY_V = 0.7
SRAM_FLOOR_W = 2e-3
# the top's M8 straps are 1.6 um wide, and their via arrays land across the whole width
LANDING_UM = 1.6


class Failure(Exception):
    pass


def openroad(env, log, timeout):
    command = ["openroad", "-exit", "-no_init", "-threads", "2", f"{ROOT}/scripts/ir_hier.tcl"]
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=dict(os.environ, **env))
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad ran out of its {timeout} s; see {log}")
    except FileNotFoundError:
        raise Failure("openroad is not installed")
    text = open(log).read()
    if done.returncode != 0 or "\nEND" not in text:
        raise Failure(f"openroad stopped (exit {done.returncode}); see {log}")
    # the solver drops a source that covers none of its nodes and makes up its own
    made_up = re.findall(r"\[(?:WARNING|ERROR) PSM-007[0-9]\].*", text)
    if made_up:
        raise Failure(f"{made_up[0]}; see {log}")
    return text


def toml_sources(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    sources = config.get("power", {}).get("sources", {})
    return {net: [(layer, float(x), float(y)) for layer, x, y in points] for net, points in sources.items()}


def landings(top_odb, work):
    """Where the top's M5 vias land on each partition, in the partition's own coordinates (um)."""
    text = openroad({"LEVEL_TASK": "feeds", "LEVEL_ODB": os.path.abspath(top_odb)}, f"{work}/feeds.log", 900)
    units = float(re.search(r"^UNITS (\S+)", text, re.M).group(1))
    partitions, found = {}, {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PARTITION"]:
            partitions[words[1]] = {"master": words[2], "orient": words[3],
                                    "box": [int(value) / units for value in words[4:8]]}
        elif words[:1] == ["LANDING"]:
            part = partitions[words[1]]
            x, y = int(words[3]) / units, int(words[4]) / units
            x0, y0, x1, y1 = part["box"]
            local = {"R0": (x - x0, y - y0), "MX": (x - x0, y1 - y), "MY": (x1 - x, y - y0),
                     "R180": (x1 - x, y1 - y)}.get(part["orient"])
            if local is None:
                raise Failure(f"{words[1]} is placed in {part['orient']}, which the script does not map")
            found.setdefault(words[1], {}).setdefault(words[2], set()).add((round(local[0], 3), round(local[1], 3)))
    if not partitions:
        raise Failure(f"{top_odb} holds no partition")
    return partitions, found


def write_sources(points, strap_um, path, units=1000):
    with open(path, "w") as stream:
        for net, items in points.items():
            for layer, x, y in items:
                box = (x - strap_um / 2, y - LANDING_UM / 2, x + strap_um / 2, y + LANDING_UM / 2)
                stream.write(f"{net} {layer} " + " ".join(str(round(value * units)) for value in box) + "\n")


def read_drops(path, nominal):
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            rows.append((abs(float(row["Voltage"]) - nominal), row["Instance"].replace("\\", ""),
                         float(row["X location"]), float(row["Y location"])))
    return rows


def analyze(level, odb, sources, powers, work, landings=False, workload=None):
    if not os.path.isfile(odb):
        raise Failure(f"{odb} does not exist")
    env = {"LEVEL_TASK": "analyze", "LEVEL_ODB": os.path.abspath(odb), "LEVEL_OUT": work,
           "LEVEL_SOURCES": sources or "", "LEVEL_POWERS": powers or "",
           "SRAM_FLOOR_W": str(SRAM_FLOOR_W), "SUPPLY_V": str(SUPPLY_V)}
    if workload:
        if not os.path.isfile(workload):
            raise Failure(f"{workload} does not exist")
        env["LEVEL_WORKLOAD"] = os.path.abspath(workload)
    if landings:
        env["LEVEL_LANDINGS"] = "1"
    try:
        text = openroad(env, f"{work}/analyze.log", 3600)
    except Failure:
        off = re.findall(r"^OFF (\S+) (\S+) (\S+) (\S+)", open(f"{work}/analyze.log").read(), re.M)
        if off:
            net, layer, x, y = off[0]
            raise Failure(f"{len(off)} feed points of {level} lie on no {layer} strap, "
                          f"e.g. {net} at ({float(x):g}, {float(y):g}); see {work}/analyze.log")
        raise
    block = re.search(r"^BLOCK (\S+)", text, re.M).group(1)
    if block != level:
        raise Failure(f"{odb} holds {block}, not {level}")
    power = float(re.search(r"^POWER (\S+)", text, re.M).group(1))
    # the workload report lists every instance of the final netlist, so a missing one means another database
    unlisted = int(re.search(r"^UNLISTED (\S+)", text, re.M).group(1))
    if workload and unlisted:
        raise Failure(f"{unlisted} instances of {odb} are not in {workload}")
    srams = [(name, float(watts)) for name, watts in re.findall(r"^SRAM (\S+) (\S+)", text, re.M)]
    fed = dict(re.findall(r"^SOURCES (\S+) (.+)$", text, re.M))
    result = {"power": power, "srams": srams, "fed": fed, "nets": {}}
    for net in NETS:
        nominal = SUPPLY_V if net == "VDD" else 0.0
        rows = read_drops(f"{work}/{net}.voltage.csv", nominal)
        # a block's row is read at the landings, and its straps count in its own analysis
        blocks = set(re.findall(r"^GIVEN (\S+)", text, re.M))
        own = [row for row in rows if row[1] not in blocks]
        if not own:
            raise Failure(f"no voltages for {net}; see {work}/analyze.log")
        at_blocks = {}
        if landings:
            for drop, instance, _, _ in read_drops(f"{work}/{net}.landings.voltage.csv", nominal):
                if instance in blocks:
                    at_blocks[instance] = max(drop, at_blocks.get(instance, 0.0))
        result["nets"][net] = {"worst": max(own), "instances": at_blocks}
    return result


def percent(volts):
    return 100.0 * volts / SUPPLY_V


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", help="cipher_lane database")
    parser.add_argument("--slot", help="slot_cache database")
    parser.add_argument("--top", required=True, help="epv_top database")
    parser.add_argument("--lane-config", default="signoff/cipher_lane.toml")
    parser.add_argument("--slot-config", default="signoff/slot_cache.toml")
    parser.add_argument("--top-config", default="signoff/epv_top.toml")
    parser.add_argument("--feeds", choices=("config", "landings"), default="config",
                        help="feed the partitions at their configurations' sources or at the top's via landings")
    parser.add_argument("--strap-um", type=float, default=0.12, help="width of the partitions' M5 straps")
    parser.add_argument("--out", default="build/scripts/ir_hier")
    parser.add_argument("--workload", help="folder of sign-off runs (LEVEL/power/instances.tsv), whose workload "
                        "power replaces the vectorless figure")
    parser.add_argument("--sources", action="store_true",
                        help="print each partition's [power] sources at the top's via landings on its first copy, and stop")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    if args.sources:
        try:
            partitions, landed = landings(args.top, out)
        except (Failure, OSError, KeyError, ValueError, AttributeError) as error:
            print(f"error: {error}")
            return 1
        for level in ("cipher_lane", "slot_cache"):
            first = sorted(name for name, part in partitions.items() if part["master"] == level)[0]
            print(f"# {level}, from the landings on {first}")
            for net in NETS:
                points = ", ".join(f'["M5", {x:g}, {y:g}]' for x, y in sorted(landed.get(first, {}).get(net, ())))
                print(f"sources.{net} = [{points}]")
        return 0

    def workload(level):
        return f"{args.workload}/{level}/power/instances.tsv" if args.workload else None

    failed = False
    try:
        for odb in (args.lane, args.slot, args.top):
            if odb is None:
                raise Failure("--lane, --slot and --top are all needed")
            if not os.path.isfile(odb):
                raise Failure(f"{odb} does not exist")
        partitions, landed = landings(args.top, out)
        levels = {}
        for level, odb, config in (("cipher_lane", args.lane, args.lane_config),
                                   ("slot_cache", args.slot, args.slot_config)):
            work = f"{out}/{level}"
            os.makedirs(work, exist_ok=True)
            points = toml_sources(config)
            origin = f"[power] sources of {config}"
            instances = [name for name, part in partitions.items() if part["master"] == level]
            if not instances:
                raise Failure(f"the top holds no {level}")
            if set(points) != set(NETS) or args.feeds == "landings":
                # the landings are the same on every copy of a partition, so the first copy's serve
                first = landed.get(sorted(instances)[0], {})
                points = {net: [("M5", x, y) for x, y in sorted(first.get(net, ()))] for net in NETS}
                origin = f"the top's M5 via landings on {sorted(instances)[0]}"
                if args.feeds != "landings":
                    origin += f" ({config} gives no sources)"
                if not all(points.values()):
                    raise Failure(f"no feed points for {level}: {config} gives none and no top via lands on it")
            write_sources(points, args.strap_um, f"{work}/sources.txt")
            print(f"{level}: fed at {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points, from {origin}")
            first = landed.get(sorted(instances)[0], {})
            on = sum(any(abs(x - lx) <= args.strap_um and abs(y - ly) <= LANDING_UM / 2 for lx, ly in first.get(net, ()))
                     for net in NETS for _, x, y in points[net])
            print(f"  {on} of {sum(len(points[net]) for net in NETS)} feed points lie on one of the "
                  f"{sum(len(first.get(net, ())) for net in NETS)} via landings of the top on {sorted(instances)[0]}")
            levels[level] = analyze(level, odb, f"{work}/sources.txt", None, work, workload=workload(level))

        work = f"{out}/epv_top"
        os.makedirs(work, exist_ok=True)
        with open(f"{work}/powers.txt", "w") as stream:
            for name, part in sorted(partitions.items()):
                stream.write(f"{name} {levels[part['master']]['power']}\n")
        points = toml_sources(args.top_config)
        sources = None
        if set(points) == set(NETS):
            write_sources(points, LANDING_UM, f"{work}/sources.txt")
            sources = f"{work}/sources.txt"
            print(f"epv_top: fed at the [power] sources of {args.top_config}")
        else:
            print(f"epv_top: fed over its M9 supply pins ({args.top_config} gives no sources)")
        levels["epv_top"] = analyze("epv_top", args.top, sources, f"{work}/powers.txt", work, landings=True,
                                    workload=workload("epv_top"))
    except (Failure, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"error: {error}")
        print("IR-HIER FAIL")
        return 1

    print()
    activity = "the sign-off runs' workload power" if args.workload else "vectorless power"
    print(f"supply {SUPPLY_V} V at the typical corner; {activity}, each SRAM at least {SRAM_FLOOR_W * 1e3:g} mW")
    print(f"{'level':<12} {'power mW':>9} {'net':>4} {'drop mV':>8} {'drop':>7} {'share':>6}  worst at")
    for level, result in levels.items():
        for net in NETS:
            drop, instance, x, y = result["nets"][net]["worst"]
            ok = percent(drop) <= SHARE_PCT[level]
            failed |= not ok
            print(f"{level:<12} {result['power'] * 1e3:>9.2f} {net:>4} {drop * 1e3:>8.2f} {percent(drop):>6.2f}% "
                  f"{SHARE_PCT[level]:>5.1f}%  {instance} ({x:g}, {y:g}) {'' if ok else 'FAIL'}")
    for name, watts in levels["slot_cache"]["srams"]:
        if watts < SRAM_FLOOR_W:
            print(f"  {name}: {watts * 1e3:.2f} mW from Liberty, counted at {SRAM_FLOOR_W * 1e3:g} mW")
            break

    print()
    print(f"{'partition':<14} {'net':>4} {'top mV':>7} {'own mV':>7} {'sum mV':>7} {'sum':>7}  limit {TOTAL_PCT:g}%")
    for name, part in sorted(partitions.items()):
        for net in NETS:
            top = levels["epv_top"]["nets"][net]["instances"].get(name)
            if top is None:
                print(f"{name:<14} {net:>4} no voltage at the partition in the top's analysis  FAIL")
                failed = True
                continue
            own = levels[part["master"]]["nets"][net]["worst"][0]
            total = top + own
            ok = percent(total) <= TOTAL_PCT
            failed |= not ok
            print(f"{name:<14} {net:>4} {top * 1e3:>7.2f} {own * 1e3:>7.2f} {total * 1e3:>7.2f} {percent(total):>6.2f}%"
                  f"  {'pass' if ok else 'FAIL'}")
    print("IR-HIER FAIL" if failed else "IR-HIER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
