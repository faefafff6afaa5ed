#!/usr/bin/env python3
"""Static drop of the engine at 1.25 times the heavier of the functional and scan shift loads."""

import argparse
import csv
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import tomllib

SCALE = 1.25
BANK_W = 5e-3
LIMIT_PCT = 3.0
TOP_SHARE_PCT = 1.9 * SCALE
TILE_SHARE_PCT = 0.5 * SCALE
TILES = 8
LOADS = ("func", "shift")
RAILS = ("VDD", "VSS")
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    print(f"ir-heavy: FAIL, {message}")
    sys.exit(1)


def need(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} is missing: {path or '(none)'}")
    return path


def supply_voltage(corner):
    pattern = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM",
                           f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_2*.lib*")
    files = sorted(glob.glob(pattern))
    if not files:
        fail(f"no Liberty for the corner {corner}")
    opener = gzip.open if files[0].endswith(".gz") else open
    with opener(files[0], "rt") as lib:
        for line in lib:
            found = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)", line)
            if found:
                return float(found.group(1))
    fail(f"no VDD voltage in {files[0]}")


def run(command, log, env):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env={**os.environ, **env}).returncode
    if status:
        with open(log) as out:
            print("".join(out.readlines()[-15:]), end="")
        fail(f"{' '.join(command)} stopped with status {status}, log in {log}")


def instance_power(args, level, database, load, spef, sdc, tile_lib, work):
    out = os.path.join(work, f"{level}_{load}.power.tsv")
    run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/ir_power.tcl"], out.replace(".tsv", ".log"),
        {"IR_CORNER": args.corner, "IR_LOAD": load, "IR_POWER_OUT": out, "IR_DATABASE": database,
         "IR_SPEF": spef or "", "IR_SDC": sdc, "IR_TILE_LIB": tile_lib or "", "THREADS": str(args.threads)})
    return read_power(out, "power_w")


def read_power(path, column):
    """Instance powers of a table; fill, decap and tap cells are left out, as they have no Liberty view."""
    with open(path) as table:
        return {row["instance"]: (row["cell"], float(row[column])) for row in csv.DictReader(table, delimiter="\t")
                if not row["cell"].startswith(PHYSICAL_CELLS)}


def plain(name):
    return name.replace("\\", "")


def from_report(report, database_names, what):
    """Instance powers of a sign-off report under the database's names, or None where the names differ."""
    by_plain = {plain(name): name for name in database_names}
    unknown = [name for name in report if plain(name) not in by_plain]
    powers = {by_plain[plain(name)]: value for name, value in report.items() if plain(name) in by_plain}
    missing = [name for name in database_names if name not in powers]
    if unknown or missing:
        print(f"ir-heavy: {what} is stale: {len(unknown)} of its instances are not in the database, "
              f"{len(missing)} of the database's are not in it")
        return None
    return powers


def write_power(path, powers):
    with open(path, "w") as table:
        table.write("instance\tpower_w\n")
        for name, power in sorted(powers.items()):
            table.write(f"{name}\t{power:.6e}\n")


def write_sources(sources_toml, voltage, work):
    with open(sources_toml, "rb") as file:
        power = tomllib.load(file).get("power", {})
    sources = power.get("sources", {})
    paths = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            fail(f"{sources_toml} gives no [power] sources for {rail}")
        # Each feed point becomes a 1 um square, which takes the grid nodes of the top layer under it, or the
        # nearest one.
        paths[rail] = os.path.join(work, f"{rail}.vsrc")
        with open(paths[rail], "w") as vsrc:
            for layer, x, y in points:
                vsrc.write(f"{x}, {y}, 1.0, {voltage if rail == 'VDD' else 0.0}\n")
    return paths


def drop(args, level, database, powers, sources, voltage, work, legalize=False, connect=False):
    out = os.path.join(work, level)
    os.makedirs(out, exist_ok=True)
    power_file = os.path.join(out, "power.tsv")
    write_power(power_file, powers)
    log = os.path.join(out, "ir.log")
    run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/ir_drop.tcl"], log,
        {"IR_OUT": out, "IR_SUPPLY_V": str(voltage), "IR_DATABASE": database, "IR_POWER": power_file,
         "IR_SOURCES_VDD": sources.get("VDD", ""), "IR_SOURCES_VSS": sources.get("VSS", ""),
         "IR_LEGALIZE": "1" if legalize else "0", "IR_CONNECT": "1" if connect else "0",
         "THREADS": str(args.threads)})
    worst = {}
    with open(log) as text:
        net = None
        for line in text:
            found = re.match(r"Net\s*:\s*(\S+)", line)
            if found:
                net = found.group(1)
            found = re.match(r"Worstcase IR drop:\s*([-0-9.e+]+)\s*V", line)
            if found and net:
                worst[net] = float(found.group(1))
    for rail in RAILS:
        if rail not in worst:
            fail(f"no drop reported for {rail} in {log}")

        # A solved grid never rises above its source: a pin beyond that by more than 0.1% of the supply marks a
        # solution that can't be trusted.
        with open(os.path.join(out, f"{rail}.voltage.csv")) as table:
            volts = [float(row["Voltage"]) for row in csv.DictReader(table)]
        beyond = max(volts) - voltage if rail == "VDD" else -min(volts)
        if beyond > 1e-3 * voltage:
            fail(f"{level} {rail}: a pin lies {beyond * 1e3:.2f} mV beyond the source, the solution is not physical")
    return out, worst


def drop_at_tiles(out, voltage):
    """Worst drop at the tiles' supply pins, from the top's instance voltages."""
    worst = {}
    for rail in RAILS:
        values = []
        with open(os.path.join(out, f"{rail}.voltage.csv")) as table:
            for row in csv.DictReader(table):
                if re.match(r"u_tile\d+$", row["Instance"]):
                    volts = float(row["Voltage"])
                    values.append(voltage - volts if rail == "VDD" else volts)
        if not values:
            fail(f"no tile supply pin in {out}/{rail}.voltage.csv")
        worst[rail] = max(values)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--tile-db", required=True)
    parser.add_argument("--tile-lib", required=True, help="the tile's Liberty at the power corner")
    parser.add_argument("--tile-spef", help="the tile's parasitics at the power corner")
    parser.add_argument("--top-spef", help="the top's parasitics; placement estimates without")
    parser.add_argument("--tile-report", help="the tile's power report (instances.tsv) from its workload")
    parser.add_argument("--top-report", help="the top's power report (instances.tsv) from the engine workload")
    parser.add_argument("--sources-toml", default="signoff/cse.bumps.toml")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--dry-run", action="store_true")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path, what in ((args.top_db, "the top's database"), (args.tile_db, "the tile's database"),
                       (args.tile_lib, "the tile's Liberty"), (args.sources_toml, "the top's bump feed points")):
        need(path, what)
    for path, what in ((args.tile_spef, "the tile's parasitics"), (args.top_spef, "the top's parasitics")):
        if path:
            need(path, what)
    if not args.dry_run:
        need(args.tile_report, "the tile's power report")
        need(args.top_report, "the top's power report")
        need(args.top_spef, "the top's parasitics")
    os.makedirs(args.work, exist_ok=True)
    voltage = supply_voltage(args.corner)

    # Copies of the layouts, since other flows may rewrite them while the analysis runs
    inputs = os.path.join(args.work, "inputs")
    os.makedirs(inputs, exist_ok=True)
    for name in ("top_db", "tile_db", "tile_lib", "tile_spef", "top_spef"):
        path = getattr(args, name)
        if path:
            copy = os.path.join(inputs, f"{name}_{os.path.basename(path)}")
            shutil.copyfile(path, copy)
            setattr(args, name, copy)
    estimates = []

    # Tile loads: its own workload, and every flop toggling in shift
    tile_shift = instance_power(args, "tile", args.tile_db, "shift", args.tile_spef, "constraints/cse_tile.sdc",
                                None, args.work)
    tile_func = None
    if args.tile_report and os.path.isfile(args.tile_report):
        tile_func = from_report(read_power(args.tile_report, "total_w"), list(tile_shift), "the tile's power report")
    if tile_func is None:
        if not args.dry_run:
            fail("the tile's power report does not match its database")
        tile_func = instance_power(args, "tile", args.tile_db, "func", args.tile_spef, "constraints/cse_tile.sdc",
                                   None, args.work)
        estimates.append("the tile's functional load is vectorless")
    tile_loads = {"func": tile_func, "shift": tile_shift}

    # Top loads; without the top's report the functional load is vectorless (sta's default activities)
    top_shift = instance_power(args, "top", args.top_db, "shift", args.top_spef, "constraints/cse.sdc",
                               args.tile_lib, args.work)
    top_func = None
    if args.top_report and os.path.isfile(args.top_report):
        top_func = from_report(read_power(args.top_report, "total_w"), list(top_shift), "the top's power report")
        if top_func is None and not args.dry_run:
            fail("the top's power report does not match its database")
    if top_func is None:
        top_func = instance_power(args, "top", args.top_db, "func", args.top_spef, "constraints/cse.sdc",
                                  args.tile_lib, args.work)
        estimates.append("the top's functional load is vectorless")
    top_loads = {"func": top_func, "shift": top_shift}

    # Each load scaled, with every bank at 5 mW and every tile at its own total
    totals = {}
    scaled = {}
    for load in LOADS:
        tile_total = sum(power for cell, power in tile_loads[load].values())
        top = {}
        banks = tiles = 0
        for name, (cell, power) in top_loads[load].items():
            if cell == "cse_tile":
                top[name] = tile_total
                tiles += 1
            elif cell.startswith("fakeram"):
                top[name] = BANK_W
                banks += 1
            else:
                top[name] = power
        if tiles != TILES or banks != TILES:
            fail(f"the top holds {tiles} tiles and {banks} banks, expected {TILES} of each")
        totals[load] = (sum(top.values()), tile_total)
        scaled[load] = ({name: power * SCALE for name, power in top.items()},
                        {name: power * SCALE for name, (cell, power) in tile_loads[load].items()})
        print(f"ir-heavy: {load} load {totals[load][0] * 1e3:.2f} mW for the engine "
              f"({tile_total * 1e3:.2f} mW a tile, {BANK_W * 1e3:.0f} mW a bank), x{SCALE} in the analysis")
    heavier = max(LOADS, key=lambda load: totals[load][0])
    print(f"ir-heavy: the heavier load is {heavier}; both are analysed")

    # Drops per load and rail
    sources = write_sources(args.sources_toml, voltage, args.work)
    results = {}
    for load in LOADS:
        top_out, top_worst = drop(args, f"top_{load}", args.top_db, scaled[load][0], sources, voltage, args.work,
                                  legalize=args.dry_run and args.top_db.endswith("4_place.odb"),
                                  connect=args.dry_run)
        _, tile_worst = drop(args, f"tile_{load}", args.tile_db, scaled[load][1], {}, voltage, args.work)
        results[load] = (top_worst, drop_at_tiles(top_out, voltage), tile_worst)
        with open(os.path.join(top_out, "ir.log")) as log:
            for line in log:
                if line.startswith("ir_drop: dry run"):
                    print(f"ir-heavy: {load}: {line[9:].strip()}")

    # Report
    def pct(volts):
        return 100.0 * volts / voltage

    print(f"\nStatic drop at {SCALE} times each load, {args.corner} ({voltage} V), percent of the supply")
    print(f"{'load':6} {'rail':4} {'top worst':>10} {'top at tiles':>13} {'tile':>7} {'sum':>7} {'limit':>6}")
    misses = []
    for load in LOADS:
        top_worst, at_tiles, tile_worst = results[load]
        for rail in RAILS:
            total = pct(at_tiles[rail]) + pct(tile_worst[rail])
            print(f"{load:6} {rail:4} {pct(top_worst[rail]):10.3f} {pct(at_tiles[rail]):13.3f} "
                  f"{pct(tile_worst[rail]):7.3f} {total:7.3f} {LIMIT_PCT:6.1f}")
            if total > LIMIT_PCT:
                misses.append(f"{load} {rail}: top at the tiles' pins plus tile {total:.3f}% > {LIMIT_PCT}%")
            if pct(top_worst[rail]) > LIMIT_PCT:
                misses.append(f"{load} {rail}: top {pct(top_worst[rail]):.3f}% > {LIMIT_PCT}%")
            if pct(at_tiles[rail]) > TOP_SHARE_PCT or pct(tile_worst[rail]) > TILE_SHARE_PCT:
                print(f"  note: over the split of {TOP_SHARE_PCT:.3f}% top and {TILE_SHARE_PCT:.3f}% tile")
    for note in estimates:
        print(f"ir-heavy: estimate, {note}")
    for miss in misses:
        print(f"ir-heavy: FAIL, {miss}")
    if args.dry_run:
        print("ir-heavy: DRY RUN on the top's unrouted database, never a pass")
        sys.exit(1)
    if misses:
        sys.exit(1)
    print("ir-heavy: PASS")


if __name__ == "__main__":
    main()
