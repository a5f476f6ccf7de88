#!/usr/bin/env python3
"""Judges the OUTPUT lines of reset_tb: control outputs never X, data buses only as documented."""

import argparse
import sys

CONTROL = ["hitp_ready", "vtxp_valid", "l2_req_valid", "ahb_hreadyout", "ahb_hresp", "scan_out"]
DATA = ["vtxp_beat", "vtxp_data", "l2_req_addr", "l2_req_id", "ahb_hrdata"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--dont-care", default="", help="data buses that may be X while their valid is low")
    args = parser.parse_args()
    dont_care = set(args.dont_care.split())

    results = {}
    done = False
    with open(args.log) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["OUTPUT"]:
                if len(fields) != 6:
                    sys.exit(f"reset_verdict: cannot read {line.strip()!r}")
                results[fields[1]] = (int(fields[2]), int(fields[3]), int(fields[4]), float(fields[5]))
            elif line.startswith("RESET WINDOW DONE"):
                done = True
    missing = [name for name in CONTROL + DATA if name not in results]
    if not done or missing:
        sys.exit(f"reset_verdict: {args.log} is incomplete (missing {', '.join(missing) or 'the end of the window'})")

    failed = False
    print(f"{'view':<6} {'output':<14} {'kind':<8} {'edges':>5} {'X':>5} {'X, valid':>8}  result")
    for name in CONTROL + DATA:
        edges, unknown, unknown_valid, first = results[name]
        kind = "control" if name in CONTROL else "data"
        if edges == 0:
            verdict = "FAIL, never sampled"
        elif kind == "data" and name in dont_care:
            verdict = "PASS" if unknown_valid == 0 else f"FAIL, X with valid high from {first:.2f} ns"
            if unknown and unknown_valid == 0:
                verdict += ", X only while not valid"
        else:
            verdict = "PASS" if unknown == 0 else f"FAIL, X from {first:.2f} ns"
        failed |= verdict.startswith("FAIL")
        print(f"{args.view:<6} {name:<14} {kind:<8} {edges:>5} {unknown:>5} {unknown_valid:>8}  {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
