#!/usr/bin/env python3
"""Global-route parasitics against OpenRCX: capacitance by layer, and the slack of the worst setup endpoints."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rc_tables import fail, read_lengths, read_platform_rc, read_segments, read_slacks, worst_by_endpoint  # noqa: E402

# the bounds of the specification's flow bring-up
LAYER_BOUND_PCT = 5.0
ENDPOINTS = 1000
SLACK_BOUND_PS = 20.0

# nets that one layout alone may have, as a share of the extracted nets
UNMATCHED_SHARE = 0.005

# The estimate with the fitted values must be the sum of its layers within
# rounding, or the per-layer figures would not describe it.
SUM_TOLERANCE = 0.001


def layer_figures(args, report):
    layers, lengths = read_lengths(args.lengths)
    extracted, _ = read_segments(args.segments)
    values, _, _ = read_platform_rc(args.layer_rc)

    lowest, highest = args.routing_layers.split()
    if lowest not in layers or highest not in layers:
        fail(f"routing layers {lowest} to {highest} are not all in {args.lengths}")
    routing = layers[layers.index(lowest):layers.index(highest) + 1]
    missing = [layer for layer in layers if layer not in values and any(net["length"][layer] > 0 for net in lengths.values())]
    if missing:
        fail(f"{args.layer_rc} sets no value for {' '.join(missing)}")

    # The hold ECO adds a few nets that the global route never had, and the
    # port register ECO takes a few out. Those are left out on both sides; more
    # than UNMATCHED_SHARE of the nets means that the layouts are not one run's.
    only_estimated = [name for name in lengths if name not in extracted and sum(lengths[name]["length"].values()) > 0]
    only_extracted = [name for name in extracted if name not in lengths]
    unmatched = len(only_estimated) + len(only_extracted)
    if unmatched > UNMATCHED_SHARE * len(extracted):
        fail(f"the two layouts differ: {len(only_estimated)} nets routed globally only "
             f"({', '.join(sorted(only_estimated)[:3])}), {len(only_extracted)} extracted only "
             f"({', '.join(sorted(only_extracted)[:3])})")
    left_out = set(only_estimated) | set(only_extracted)
    lengths = {name: net for name, net in lengths.items() if name not in left_out}
    extracted = {name: net for name, net in extracted.items() if name not in left_out}
    report.append(f"nets left out as one layout's only: {len(only_estimated)} routed globally only, "
                  f"{len(only_extracted)} extracted only ({', '.join(sorted(left_out)[:5])})")

    estimate = {layer: values.get(layer, (0.0, 0.0))[1] * sum(net["length"][layer] for net in lengths.values())
                for layer in layers}
    extraction = {layer: sum(net["layer_cap_ff"].get(layer, 0.0) for net in extracted.values()) for layer in layers}
    estimate_total = sum(net["estimate_ff"] for net in lengths.values())
    if abs(sum(estimate.values()) / estimate_total - 1.0) > SUM_TOLERANCE:
        fail(f"the estimate ({estimate_total:.1f} fF) is not the sum of its layers ({sum(estimate.values()):.1f} fF) "
             f"at the values of {args.layer_rc}")

    failures = 0
    report.append(f"capacitance by layer, global route (values of {args.layer_rc}) against OpenRCX, "
                  f"bound {LAYER_BOUND_PCT:g}%:")
    report.append("layer  global route fF  extracted fF  error")
    for layer in routing:
        if extraction[layer] > 0:
            error = (estimate[layer] / extraction[layer] - 1.0) * 100.0
            verdict = "ok" if abs(error) <= LAYER_BOUND_PCT else "FAIL"
            report.append(f"{layer:5}  {estimate[layer]:15.1f}  {extraction[layer]:12.1f}  {error:+6.2f}%  {verdict}")
        elif estimate[layer] > 0:
            verdict = "FAIL"
            report.append(f"{layer:5}  {estimate[layer]:15.1f}  {0.0:12.1f}  no extracted wire  FAIL")
        else:
            verdict = "ok"
            report.append(f"{layer:5}  no wire")
        failures += verdict == "FAIL"
    for layer in layers:
        if layer in routing:
            continue
        if extraction[layer] > 0:
            failures += 1
            report.append(f"{layer:5}  {extraction[layer]:.1f} fF extracted above or below the routing layers  FAIL")
        elif estimate[layer] > 0:
            report.append(f"{layer:5}  {estimate[layer]:.1f} fF estimated outside the routing layers, no global route "
                          f"there ({estimate[layer] / estimate_total * 100:.3f}% of the estimate)")
    report.append(f"total  {estimate_total:15.1f}  {sum(extraction.values()):12.1f}  "
                  f"{(estimate_total / sum(extraction.values()) - 1.0) * 100:+6.2f}%")
    return failures


def slack_figures(args, report):
    estimated = worst_by_endpoint(read_slacks(args.grt_slack), "setup")
    extracted = worst_by_endpoint(read_slacks(args.rcx_slack), "setup")
    for path, table in ((args.grt_slack, estimated), (args.rcx_slack, extracted)):
        if len(table) < ENDPOINTS:
            fail(f"{path}: {len(table)} setup endpoints, fewer than {ENDPOINTS}")

    # the worst endpoints by either figure, so that neither an optimistic nor a
    # pessimistic estimate hides one
    chosen = set(sorted(extracted, key=extracted.get)[:ENDPOINTS]) | set(sorted(estimated, key=estimated.get)[:ENDPOINTS])
    missing = sorted(endpoint for endpoint in chosen if endpoint not in estimated or endpoint not in extracted)
    if missing:
        fail(f"{len(missing)} of the worst endpoints are timed on one side only ({', '.join(missing[:3])})")
    rows = sorted(((estimated[endpoint] - extracted[endpoint], endpoint) for endpoint in chosen))
    outside = [row for row in rows if abs(row[0]) > SLACK_BOUND_PS]

    report.append("")
    report.append(f"setup slack, global route ({args.grt_slack}) against extraction ({args.rcx_slack}), "
                  f"the {ENDPOINTS} worst endpoints by either ({len(chosen)}), bound {SLACK_BOUND_PS:g} ps:")
    report.append(f"worst slack: global route {min(estimated.values()):.2f} ps, extraction {min(extracted.values()):.2f} ps")
    report.append(f"difference: least {rows[0][0]:+.2f} ps, most {rows[-1][0]:+.2f} ps, "
                  f"mean {sum(row[0] for row in rows) / len(rows):+.2f} ps")
    report.append(f"endpoints outside the bound: {len(outside)}")
    for difference, endpoint in outside[:10] + (outside[-10:] if len(outside) > 20 else outside[10:]):
        report.append(f"  {difference:+8.2f} ps  {endpoint}  (global route {estimated[endpoint]:.2f}, "
                      f"extraction {extracted[endpoint]:.2f})")
    return len(outside)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lengths", required=True, help="global-route lengths and estimate at the fitted values")
    parser.add_argument("--segments", required=True, help="OpenRCX parasitics by net and layer")
    parser.add_argument("--layer-rc", required=True, help="the fitted values")
    parser.add_argument("--routing-layers", required=True, help="lowest and highest routing layer of the level")
    parser.add_argument("--grt-slack", required=True, help="endpoint slack with the global-route estimate")
    parser.add_argument("--rcx-slack", required=True, help="endpoint slack with the extraction")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []
    failures = layer_figures(args, report)
    failures += slack_figures(args, report)
    report.append("")
    report.append("correlation: " + ("PASS" if failures == 0 else f"FAIL ({failures} figures out of bound)"))
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
