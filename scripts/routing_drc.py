#!/usr/bin/env python3
# ============================================================================
# routing_drc.py : routing-layer rules over a whole GDS
# ============================================================================
# Runs signoff/decks/routing_layers.drc on every shape of a GDS and fails on
# any marker. Sign-off runs the same deck as an own deck; this script gives
# the deck its bad cases and a run outside sign-off.
#
#   routing_drc.py --gds FILE.gds --top CELL --work DIR [--deck DECK.drc]
#
# Exit 0 when every rule ran and found nothing, 1 otherwise or when the deck
# could not run or its report cannot be read.
import argparse
import os
import subprocess
import sys

RULES = ["M2.S.1", "M3.S.1", "M2.S.6", "M3.S.6", "M4.AUX.3", "M5.AUX.3", "M6.AUX.3", "M7.AUX.3"]
SHOWN = 5


class CheckError(Exception):
    pass


def run_deck(deck, gds, top, report, log, timeout):
    for path, what in ((deck, "deck"), (gds, "GDS")):
        if not os.path.isfile(path):
            raise CheckError(f"{what} {path} is missing")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"top_cell={top}",
               "-rd", f"report={report}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        raise CheckError("klayout is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the deck ran over {timeout} s")
    if status != 0:
        raise CheckError(f"klayout exited {status} (log {log})")
    if not os.path.isfile(report):
        raise CheckError(f"klayout wrote no report (log {log})")


def read_markers(report):
    try:
        import klayout.rdb as rdb
    except ImportError:
        raise CheckError("the klayout Python module is missing")
    database = rdb.ReportDatabase()
    database.load(report)
    markers = {}
    for category in database.each_category():
        places = []
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                shape = value.to_s()
                places.append(shape.split(":", 1)[-1].strip())
        markers[category.name()] = places
    missing = [rule for rule in RULES if rule not in markers]
    if missing:
        raise CheckError(f"the report has no category {', '.join(missing)}")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--deck", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "signoff", "decks", "routing_layers.drc"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        # KLayout takes a relative report path from the layout's folder
        report = os.path.abspath(os.path.join(args.work, "routing_layers.lyrdb"))
        run_deck(os.path.abspath(args.deck), os.path.abspath(args.gds), args.top, report, os.path.join(args.work, "routing_layers.log"),
                 args.timeout)
        markers = read_markers(report)
    except CheckError as error:
        print(f"routing_drc: FAIL ({error})")
        return 1

    total = 0
    for rule in RULES:
        places = markers[rule]
        total += len(places)
        if places:
            shown = "; ".join(places[:SHOWN]) + (" ..." if len(places) > SHOWN else "")
            print(f"FAIL {rule}: {len(places)} markers at {shown}")
        else:
            print(f"ok   {rule}")
    if total:
        print(f"routing_drc: FAIL ({total} markers in {args.gds})")
        return 1
    print(f"routing_drc: PASS ({len(RULES)} rules, no marker in {args.gds})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
