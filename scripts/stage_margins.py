#!/usr/bin/env python3
"""Slack lost by every endpoint from each stage of the flow to the extracted sign-off timing, and the stage margins."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rc_tables import fail, read_signoff_run, read_slacks, read_startpoints, worst_by_endpoint  # noqa: E402

REGISTER_PINS = {"D": "register data", "SI": "scan input", "SE": "scan enable", "ENA": "clock gate"}


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def kind(endpoint, startpoint=None):
    """The class of an endpoint, from the pin that ends it and, for register
    data, the start of its worst path."""
    if "/" not in endpoint:
        return "neighbor output" if endpoint.startswith("nb_") else "output port"
    instance, pin = endpoint.rsplit("/", 1)
    if pin == "D" and startpoint is not None and "/" not in startpoint:
        return "input port"
    if pin in REGISTER_PINS:
        return REGISTER_PINS[pin]
    if instance.startswith("u_part"):
        return "partition pin"
    return "SRAM pin"


def read_margins(path):
    """Margins in ps by stage, check and class."""
    margins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("setup", "hold"):
            fail(f"{path}:{number}: not a row of stage, check, class and margin")
        try:
            margins[(fields[0], fields[1], fields[2])] = float(fields[3])
        except ValueError:
            fail(f"{path}:{number}: '{fields[3]}' is not a number")
    if not margins:
        fail(f"{path}: no margins")
    return margins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME",
                        help="a run; the --stage, --signoff, --signoff-run and --layout that follow are its own")
    parser.add_argument("--stage", action="append", metavar="NAME=FILE",
                        help="endpoint slack of a stage, in the flow's order")
    parser.add_argument("--signoff", action="append", metavar="FILE",
                        help="endpoint slack of a sign-off mode, on the extracted layout")
    parser.add_argument("--signoff-run", action="append", metavar="FOLDER", help="a sign-off run's folder, in place of --signoff")
    parser.add_argument("--layout", action="append", help="the final DEF, which the sign-off run must have timed")
    parser.add_argument("--margins", help="margins to hold the runs to, by stage, check and class (written by --write)")
    parser.add_argument("--write", help="the margins of these runs, by stage, check and class")
    parser.add_argument("--window", type=float,
                        help="margins take the loss of the endpoints with less than this slack at the stage, in ps")
    parser.add_argument("--flow-margins", metavar="FILE",
                        help="the margins of the stages that repair, as the make variables of the flow")
    parser.add_argument("--report", required=True)
    runs = split_runs(parser)
    args = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])

    held = read_margins(args.margins) if args.margins else None
    report = []
    summary = []
    bounds = {}
    escapes = 0
    for run in runs:
        report.append(f"run {run['name']}:")
        signoff_tables = signoff_of(run)
        for check in ("setup", "hold"):
            # an endpoint's sign-off slack is its least over the modes and corners
            signoff = {}
            for table in signoff_tables:
                for endpoint, slack in worst_by_endpoint(table, check).items():
                    signoff[endpoint] = min(slack, signoff.get(endpoint, slack))
            if not signoff:
                fail(f"run {run['name']}: no {check} endpoint in the sign-off tables")
            failing = {endpoint: slack for endpoint, slack in signoff.items() if slack < 0}
            report.append(f"{check}: {len(signoff)} endpoints at sign-off, worst slack {min(signoff.values()):.2f} ps, "
                          f"{len(failing)} failing")
            for name, path in run["stages"]:
                stage = worst_by_endpoint(read_slacks(path), check)
                starts = read_startpoints(path)
                classes = {endpoint: kind(endpoint, starts.get((check, endpoint))) for endpoint in stage}
                common = [endpoint for endpoint in stage if endpoint in signoff]
                if not common:
                    fail(f"{path}: no {check} endpoint in common with sign-off")
                loss = {endpoint: stage[endpoint] - signoff[endpoint] for endpoint in common}

                # Kept at every endpoint, a margin of the worst loss keeps its
                # sign-off slack at 0 or more. A stage that loses nothing needs none.
                worst = max(loss.values())
                margin = max(0, math.ceil(worst))
                failing_there = [stage[endpoint] for endpoint in failing if endpoint in stage]
                if failing_there:
                    report.append(f"  {name}: the endpoints failing at sign-off had up to {max(failing_there):.2f} ps here")
                report.append(f"  {name}: {len(common)} endpoints in common ({len(stage) - len(common)} at the stage only, "
                              f"{len(signoff) - len(common)} at sign-off only); loss least {min(loss.values()):+.2f}, "
                              f"median {percentile(loss.values(), 0.5):+.2f}, 99th percentile "
                              f"{percentile(loss.values(), 0.99):+.2f}, worst {worst:+.2f} ps; margin {margin} ps")
                for group in sorted({classes[endpoint] for endpoint in common}):
                    members = [endpoint for endpoint in common if classes[endpoint] == group]
                    endpoint = max(members, key=loss.get)
                    line = (f"    {group}: {len(members)}, worst loss {loss[endpoint]:+.2f} ps at {endpoint} "
                            f"(stage {stage[endpoint]:.2f}, sign-off {signoff[endpoint]:.2f})")
                    # A margin matters to the endpoints that come near it, so
                    # with a window it takes the loss of those alone.
                    near = [member for member in members if args.window is None or stage[member] < args.window]
                    key = (name, check, group)
                    if near:
                        closest = max(near, key=loss.get)
                        bounds[key] = max(loss[closest], bounds.get(key, loss[closest]))
                        if args.window is not None:
                            line += (f"; under {args.window:g} ps here {len(near)}, worst loss {loss[closest]:+.2f} ps "
                                     f"at {closest} (stage {stage[closest]:.2f}, sign-off {signoff[closest]:.2f})")
                    else:
                        bounds.setdefault(key, 0.0)
                    if held is not None:
                        # A class that the measured runs did not show at this
                        # stage is held to the stage's largest margin.
                        stage_margins = [value for (stage_name, stage_check, _), value in held.items()
                                         if stage_name == name and stage_check == check]
                        if not stage_margins:
                            fail(f"{args.margins} has no {check} margin for stage {name}")
                        margin_held = held.get(key, max(stage_margins))
                        # an endpoint that meets its margin here must pass sign-off
                        escaped = [member for member in members if stage[member] >= margin_held and signoff[member] < 0]
                        escapes += len(escaped)
                        line += (f"; margin {margin_held:g} ps{'' if key in held else ' (the stage largest, class not measured)'}"
                                 f", met here and failing at sign-off {len(escaped)}")
                        for member in escaped[:5]:
                            line += f"\n      {member} (stage {stage[member]:.2f}, sign-off {signoff[member]:.2f})"
                    report.append(line)
                driver = classes[max(common, key=loss.get)]
                summary.append((run["name"], name, check, worst, margin, driver))

    report.append("")
    report.append("run   stage       check  worst loss ps  margin ps  set by")
    for run_name, name, check, worst, margin, driver in summary:
        report.append(f"{run_name:5} {name:10}  {check:5}  {worst:13.2f}  {margin:9d}  {driver}")
    if held is not None:
        report.append("")
        report.append(f"endpoints that meet their stage margin of {args.margins} and fail sign-off: {escapes}")
    # the worst loss of each class over the runs, rounded up, and never below 0
    margins = {key: max(0, math.ceil(worst)) for key, worst in bounds.items()}
    source = ", ".join(run["name"] for run in runs)
    scope = f"endpoints under {args.window:g} ps at the stage" if args.window is not None else "every endpoint"
    report.append("")
    report.append(f"margins over {source}, {scope}:")
    for (name, check, group), margin in sorted(margins.items()):
        report.append(f"  {name:10}  {check:5}  {group:16}  {margin:4d} ps")
    if args.write:
        with open(args.write, "w") as stream:
            stream.write(f"# generated by scripts/stage_margins.py from {source}, {scope}\n")
            for (name, check, group), margin in sorted(margins.items()):
                stream.write(f"{name}\t{check}\t{group}\t{margin}\n")
    if args.flow_margins:
        # Repair takes one margin a stage and check, that of the class that
        # needs most. Setup is repaired after the tree and after global
        # routing, hold after global routing and by the ECO on sign-off's
        # extraction. Hold after the tree keeps the level's own setting.
        variables = [("cts", "CTS", "setup"), ("grt", "GRT", "setup"), ("grt", "GRT", "hold"),
                     ("final", "ECO", "setup"), ("final", "ECO", "hold")]
        lines = [f"# generated by scripts/stage_margins.py from {source}, {scope} (correlation record)"]
        for name, prefix, check in variables:
            found = [margin for (stage, kind_of_check, _), margin in margins.items()
                     if stage == name and kind_of_check == check]
            if not found:
                fail(f"no {check} margin of stage {name} for {args.flow_margins}")
            lines.append(f"export {prefix}_{check.upper()}_MARGIN = {max(found)}")
        with open(args.flow_margins, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if escapes else 0)


def split_runs(parser):
    """The runs of the command line, each with the options that follow its --run."""
    runs = []
    words = sys.argv[1:]
    index = 0
    while index < len(words):
        word = words[index]
        value = words[index + 1] if index + 1 < len(words) else None
        if word == "--run":
            runs.append({"name": value, "stages": [], "signoff": [], "signoff_run": None, "layout": None})
        elif word in ("--stage", "--signoff", "--signoff-run", "--layout"):
            if not runs:
                fail(f"{word} before the first --run")
            if value is None:
                fail(f"{word} without a value")
            if word == "--stage":
                name, _, path = value.partition("=")
                if not path:
                    fail(f"--stage {value}: not NAME=FILE")
                runs[-1]["stages"].append((name, path))
            elif word == "--signoff":
                runs[-1]["signoff"].append(value)
            else:
                runs[-1][word[2:].replace("-", "_")] = value
        else:
            index += 1
            continue
        index += 2
    for run in runs:
        if not run["stages"]:
            fail(f"run {run['name']}: no --stage")
        if bool(run["signoff"]) == bool(run["signoff_run"]):
            fail(f"run {run['name']}: give either --signoff tables or one --signoff-run")
        if run["signoff_run"] and not run["layout"]:
            fail(f"run {run['name']}: --signoff-run needs --layout")
    return runs


def signoff_of(run):
    if run["signoff_run"]:
        return [read_signoff_run(run["signoff_run"], run["layout"])]
    return [read_slacks(path) for path in run["signoff"]]


if __name__ == "__main__":
    main()
