#!/usr/bin/env python3
"""Endpoint slack of the flow's final stage against sign-off's timer on the same layout, corner by corner."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rc_tables import fail, read_signoff_run, read_slacks  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="endpoint slack of the final stage (endpoint_slack.tcl)")
    parser.add_argument("--signoff-run", required=True, help="a sign-off run's folder that timed --layout")
    parser.add_argument("--layout", required=True, help="the final DEF")
    parser.add_argument("--pair", action="append", required=True, metavar="SCENE=MODE/CORNER",
                        help="a scene of the flow and the sign-off mode and corner that it stands for")
    parser.add_argument("--bound", type=float, required=True, help="difference in ps beyond which an endpoint is listed")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flow = read_slacks(args.flow)
    signoff = read_signoff_run(args.signoff_run, args.layout)
    report = [f"final stage ({args.flow}) less sign-off's timer ({args.signoff_run}), bound {args.bound:g} ps:"]
    beyond = 0
    for pair in args.pair:
        scene, _, reference = pair.partition("=")
        if not reference:
            fail(f"--pair {pair}: not SCENE=MODE/CORNER")
        for check in ("setup", "hold"):
            ours = flow.get((check, scene))
            theirs = signoff.get((check, reference))
            if not ours:
                fail(f"{args.flow}: no {check} endpoint in scene {scene}")
            if not theirs:
                fail(f"{args.signoff_run}: no {check} endpoint in {reference}")
            common = sorted(set(ours) & set(theirs))
            if not common:
                fail(f"no {check} endpoint in both {scene} and {reference}")
            rows = sorted((ours[endpoint] - theirs[endpoint], endpoint) for endpoint in common)
            outside = [row for row in rows if abs(row[0]) > args.bound]
            beyond += len(outside)
            report.append(f"{check} {scene} against {reference}: {len(common)} endpoints "
                          f"({len(ours) - len(common)} in the flow only, {len(theirs) - len(common)} at sign-off only); "
                          f"difference least {rows[0][0]:+.2f}, most {rows[-1][0]:+.2f}, "
                          f"mean {sum(row[0] for row in rows) / len(rows):+.3f} ps; worst slack flow "
                          f"{min(ours[endpoint] for endpoint in common):.2f}, sign-off "
                          f"{min(theirs[endpoint] for endpoint in common):.2f} ps; beyond the bound {len(outside)}")
            for difference, endpoint in outside[:5] + outside[-5:] if len(outside) > 10 else outside:
                report.append(f"  {difference:+8.2f} ps  {endpoint}  (flow {ours[endpoint]:.2f}, "
                              f"sign-off {theirs[endpoint]:.2f})")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if beyond == 0 else 1)


if __name__ == "__main__":
    main()
