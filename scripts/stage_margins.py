#!/usr/bin/env python3
"""Slack lost by every endpoint from each stage of the flow to the extracted sign-off timing, and the stage margins."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rc_tables import fail, read_signoff_run, read_slacks, worst_by_endpoint  # noqa: E402


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def kind(endpoint):
    """The class of an endpoint, from the pin that ends it."""
    if "/" not in endpoint:
        return "port"
    pin = endpoint.rsplit("/", 1)[1]
    return {"D": "register data", "SI": "scan input", "SE": "scan enable", "ENA": "clock gate"}.get(pin, "macro")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=FILE",
                        help="endpoint slack of a stage, in the flow's order")
    parser.add_argument("--signoff", action="append", default=[], metavar="FILE",
                        help="endpoint slack of a sign-off mode, on the extracted layout")
    parser.add_argument("--signoff-run", metavar="FOLDER", help="a sign-off run's folder, in place of --signoff")
    parser.add_argument("--layout", help="the final DEF, which the sign-off run must have timed")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if bool(args.signoff) == bool(args.signoff_run):
        fail("give either --signoff tables or one --signoff-run")
    if args.signoff_run:
        if not args.layout:
            fail("--signoff-run needs --layout")
        signoff_tables = [read_signoff_run(args.signoff_run, args.layout)]
    else:
        signoff_tables = [read_slacks(path) for path in args.signoff]
    report = []
    summary = []
    for check in ("setup", "hold"):
        # an endpoint's sign-off slack is its least over the modes and corners
        signoff = {}
        for table in signoff_tables:
            for endpoint, slack in worst_by_endpoint(table, check).items():
                signoff[endpoint] = min(slack, signoff.get(endpoint, slack))
        if not signoff:
            fail(f"no {check} endpoint in the sign-off tables")
        failing = {endpoint: slack for endpoint, slack in signoff.items() if slack < 0}

        report.append(f"{check}: {len(signoff)} endpoints at sign-off, worst slack {min(signoff.values()):.2f} ps, "
                      f"{len(failing)} failing")
        for entry in args.stage:
            name, _, path = entry.partition("=")
            if not path:
                fail(f"--stage {entry}: not NAME=FILE")
            stage = worst_by_endpoint(read_slacks(path), check)
            common = [endpoint for endpoint in stage if endpoint in signoff]
            if not common:
                fail(f"{path}: no {check} endpoint in common with sign-off")
            loss = {endpoint: stage[endpoint] - signoff[endpoint] for endpoint in common}

            # Kept at every endpoint, a margin of the worst loss keeps its
            # sign-off slack at 0 or more. A stage that loses nothing needs none.
            worst = max(loss.values())
            margin = max(0, math.ceil(worst))
            escaped = [endpoint for endpoint in common if stage[endpoint] >= margin and signoff[endpoint] < 0]
            caught = [endpoint for endpoint in failing if endpoint in stage and stage[endpoint] < margin]
            failing_there = [stage[endpoint] for endpoint in failing if endpoint in stage]
            if failing_there:
                report.append(f"  {name}: the endpoints failing at sign-off had up to {max(failing_there):.2f} ps here")
            report.append(f"  {name}: {len(common)} endpoints in common ({len(stage) - len(common)} at the stage only, "
                          f"{len(signoff) - len(common)} at sign-off only); loss median {percentile(loss.values(), 0.5):+.2f}, "
                          f"99th percentile {percentile(loss.values(), 0.99):+.2f}, worst {worst:+.2f} ps; "
                          f"margin {margin} ps; failing at sign-off and under the margin {len(caught)} of {len(failing)}, "
                          f"meeting the margin and failing at sign-off {len(escaped)}")
            for group in sorted({kind(endpoint) for endpoint in common}):
                members = [endpoint for endpoint in common if kind(endpoint) == group]
                endpoint = max(members, key=loss.get)
                report.append(f"    {group}: {len(members)}, worst loss {loss[endpoint]:+.2f} ps at {endpoint} "
                              f"(stage {stage[endpoint]:.2f}, sign-off {signoff[endpoint]:.2f})")
            if escaped:
                fail(f"{name} {check}: {len(escaped)} endpoints meet the margin and fail at sign-off")
            driver = kind(max(common, key=loss.get))
            summary.append((name, check, worst, margin, driver))

    report.append("")
    report.append("stage       check  worst loss ps  margin ps  set by")
    for name, check, worst, margin, driver in summary:
        report.append(f"{name:10}  {check:5}  {worst:13.2f}  {margin:9d}  {driver}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
