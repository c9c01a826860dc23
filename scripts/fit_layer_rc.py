#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance of the global-route estimate, fitted to OpenRCX."""

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rc_tables import fail, read_lengths, read_segments, read_platform_rc  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lengths", action="append", required=True,
                        help="global-route length by net and layer (route_layers.tcl), once for each run")
    parser.add_argument("--segments", action="append", required=True,
                        help="OpenRCX parasitics by net and layer (rcx_segments.tcl), in the order of --lengths")
    parser.add_argument("--platform", required=True, help="the platform's set_layer_rc file")
    parser.add_argument("--source", required=True, help="the fitted run, named in the file's first line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if len(args.lengths) != len(args.segments):
        fail(f"{len(args.lengths)} --lengths against {len(args.segments)} --segments")
    platform_layers, platform_vias, _ = read_platform_rc(args.platform)

    # The runs are pooled: each net is keyed by its run, so that a layer's
    # value is the ratio of its totals over all of them.
    layers = []
    lengths = {}
    extracted = {}
    vias = {}
    runs = []
    for index, (length_path, segment_path) in enumerate(zip(args.lengths, args.segments)):
        run_layers, run_lengths = read_lengths(length_path)
        run_extracted, run_vias = read_segments(segment_path)
        for layer in run_layers:
            if layer not in layers:
                layers.append(layer)
        common = set(run_lengths) & set(run_extracted)
        if not common:
            fail(f"no net of {length_path} is also in {segment_path}")
        runs.append((length_path, len(common), len(set(run_lengths) - set(run_extracted)),
                     len(set(run_extracted) - set(run_lengths))))
        for name in run_lengths:
            lengths[(index, name)] = run_lengths[name]
        for name in run_extracted:
            extracted[(index, name)] = run_extracted[name]
        for via, (count, total) in run_vias.items():
            known_count, known_total = vias.get(via, (0, 0.0))
            vias[via] = (known_count + count, known_total + total)
    for net in lengths.values():
        for layer in layers:
            net["length"].setdefault(layer, 0.0)

    nets = sorted(set(lengths) & set(extracted))

    # Each layer's value is the least-squares slope of the extracted
    # capacitance (or wire resistance) on that layer against the global-route
    # length there, with a variance that grows with length, which is the ratio
    # of the totals. The detailed router moves wire between layers, and these
    # values carry that move, so that the estimate on each layer meets the
    # extraction on it.
    global_length = {layer: sum(lengths[name]["length"][layer] for name in nets) for layer in layers}
    routed_length = {layer: sum(extracted[name]["layer_length_um"].get(layer, 0.0) for name in nets) for layer in layers}
    layer_cap = {layer: sum(extracted[name]["layer_cap_ff"].get(layer, 0.0) for name in nets) for layer in layers}
    layer_res = {layer: sum(extracted[name]["layer_res_ohm"].get(layer, 0.0) for name in nets) for layer in layers}
    fitted = [layer for layer in layers if routed_length[layer] > 0]
    for layer in fitted:
        if global_length[layer] <= 0:
            fail(f"{layer} carries {routed_length[layer]:.1f} um of extracted wire and no global route")
    cap_per_um = {layer: layer_cap[layer] / global_length[layer] for layer in fitted}
    res_per_um = {layer: layer_res[layer] / global_length[layer] / 1000.0 for layer in fitted}

    # how well the values give each net's capacitance
    matrix = numpy.array([[lengths[name]["length"][layer] for layer in fitted] for name in nets])
    capacitance = numpy.array([extracted[name]["cap_ff"] for name in nets])
    estimate = matrix @ numpy.array([cap_per_um[layer] for layer in fitted])
    large = capacitance >= numpy.percentile(capacitance, 90)
    error = numpy.abs(estimate[large] / capacitance[large] - 1.0) * 100.0

    report = [
        f"fitted runs: {args.source}",
    ]
    for path, common, estimated_only, extracted_only in runs:
        report.append(f"{path}: {common} nets in both the global route and the extraction; "
                      f"{estimated_only} global-routed only, {extracted_only} extracted only")
    report += [
        "",
        "layer  global route um  routed um  extracted fF  extracted kohm  fitted kohm/um  fitted fF/um  "
        "platform kohm/um  platform fF/um",
    ]
    for layer in fitted:
        platform_res, platform_cap = platform_layers.get(layer, (float("nan"), float("nan")))
        report.append(f"{layer:5}  {global_length[layer]:15.1f}  {routed_length[layer]:9.1f}  {layer_cap[layer]:12.1f}  "
                      f"{layer_res[layer] / 1000.0:14.1f}  {res_per_um[layer]:14.5f}  {cap_per_um[layer]:12.5f}  "
                      f"{platform_res:16.5f}  {platform_cap:14.5f}")
    unfitted = [layer for layer in layers if layer not in fitted and global_length[layer] > 0]
    for layer in unfitted:
        report.append(f"{layer:5}  {global_length[layer]:15.1f}  no extracted wire, not fitted")
    report.append("")
    report.append(f"capacitance of a net against its extraction, the largest tenth ({int(large.sum())} nets): "
                  f"median error {numpy.median(error):.1f}%, 90th percentile {numpy.percentile(error, 90):.1f}%")

    # via resistance, the extracted mean of each cut layer
    via_res = {}
    report.append("")
    report.append("via    count    extracted kohm  platform kohm")
    for via in sorted(vias):
        count, total_ohm = vias[via]
        via_res[via] = total_ohm / count / 1000.0
        report.append(f"{via:5}  {count:7d}  {via_res[via]:14.5f}  {platform_vias.get(via, float('nan')):13.5f}")

    # placement estimates: the fitted layers, weighted by signal wire length
    weights = numpy.array([sum(lengths[name]["length"][layer] for name in nets if lengths[name]["type"] == "SIGNAL")
                           for layer in fitted])
    signal_res = float(weights @ numpy.array([res_per_um[layer] for layer in fitted]) / weights.sum())
    signal_cap = float(weights @ numpy.array([cap_per_um[layer] for layer in fitted]) / weights.sum())

    lines = [f"# generated by scripts/fit_layer_rc.py from {args.source}"]
    for layer in platform_layers:
        if layer in fitted:
            lines.append(f"set_layer_rc -layer {layer} -resistance {res_per_um[layer]:.5E} "
                         f"-capacitance {cap_per_um[layer]:.5E}")
    kept = [layer for layer in platform_layers if layer not in fitted]
    if kept:
        lines.append("")
        lines.append(f"# no extracted wire on {' '.join(kept)}: the platform's values")
        for layer in kept:
            platform_res, platform_cap = platform_layers[layer]
            lines.append(f"set_layer_rc -layer {layer} -resistance {platform_res:.5E} -capacitance {platform_cap:.5E}")
    lines.append("")
    for via in platform_vias:
        if via in via_res:
            lines.append(f"set_layer_rc -via {via} -resistance {via_res[via]:.5E}")
    kept = [via for via in platform_vias if via not in via_res]
    if kept:
        lines.append(f"# no extracted via on {' '.join(kept)}: the platform's values")
        for via in kept:
            lines.append(f"set_layer_rc -via {via} -resistance {platform_vias[via]:.5E}")
    lines.append("")
    lines.append(f"set_wire_rc -signal -resistance {signal_res:.5E} -capacitance {signal_cap:.5E}")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
