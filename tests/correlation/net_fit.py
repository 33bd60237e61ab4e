import argparse
import collections
import sys

import numpy


def read_nets(folder):
    lengths = collections.defaultdict(dict)
    with open(f"{folder}/rc_nets.txt") as handle:
        if handle.readline().split() != ["net", "layer", "routed_um", "estimate_fF", "extracted_fF"]:
            sys.exit(f"net_fit: unexpected header in {folder}/rc_nets.txt")
        for line in handle:
            net, layer, routed, _, _ = line.split()
            lengths[net][layer] = lengths[net].get(layer, 0.0) + float(routed)
    totals = {}
    with open(f"{folder}/rc_net_ratios.txt") as handle:
        if handle.readline().split() != ["ratio", "routed_um", "estimate_fF", "extracted_fF", "net", "vias", "pins"]:
            sys.exit(f"net_fit: unexpected header in {folder}/rc_net_ratios.txt")
        for line in handle:
            _, _, estimate, extracted, net, vias, pins = line.split()
            totals[net] = (float(estimate), float(extracted), int(vias), int(pins))
    if not totals or set(totals) != set(lengths):
        sys.exit("net_fit: the two records do not list the same nets")
    return lengths, totals


# each net's coupling capacitance over its total in a SPEF, by the names of the net records
def coupling_shares(spef_path):
    names = {}
    totals = {}
    coupling = collections.Counter()
    section = None
    net = None
    with open(spef_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*D_NET":
                net = names.get(fields[1], fields[1]).replace("\\", "")
                totals[net] = float(fields[2])
                section = None
            elif fields[0] == "*CAP":
                section = "cap"
            elif fields[0] in ("*RES", "*CONN", "*END"):
                section = None
            elif section == "map" and fields[0].startswith("*") and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == "cap" and len(fields) == 4:
                coupling[net] += float(fields[3])
    if not totals:
        sys.exit(f"net_fit: no net in {spef_path}")
    return {net: coupling[net] / total for net, total in totals.items() if total > 0}


def within(estimates, extracted, tolerance):
    return float(numpy.mean(numpy.abs(estimates / extracted - 1.0) <= tolerance))


# least squares on the relative error, then a search along each column for the value that puts
# the most nets within the tolerance, repeated while the count grows
def fit(columns, extracted, tolerance):
    relative = columns / extracted[:, None]
    values, *_ = numpy.linalg.lstsq(relative, numpy.ones(len(extracted)), rcond=None)
    best = within(columns @ values, extracted, tolerance)
    grid = numpy.linspace(0.7, 1.3, 121)
    for _ in range(6):
        improved = False
        for column in range(columns.shape[1]):
            if values[column] == 0.0:
                continue
            trials = []
            for scale in grid:
                trial = values.copy()
                trial[column] *= scale
                trials.append((within(columns @ trial, extracted, tolerance), -abs(scale - 1.0), scale))
            share, _, scale = max(trials)
            if share > best:
                values[column] *= scale
                best = share
                improved = True
        if not improved:
            break
    return values, best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--spef", help="the slow extraction, for each net's share of coupling capacitance")
    arguments = parser.parse_args()

    lengths, totals = read_nets(arguments.folder)
    nets = sorted(totals)
    layers = sorted({layer for net in nets for layer in lengths[net]})
    length_columns = numpy.array([[lengths[net].get(layer, 0.0) for layer in layers] for net in nets])
    estimate = numpy.array([totals[net][0] for net in nets])
    extracted = numpy.array([totals[net][1] for net in nets])
    vias = numpy.array([totals[net][2] for net in nets], dtype=float)
    pins = numpy.array([totals[net][3] for net in nets], dtype=float)

    print(f"net_fit: {len(nets)} nets, layers {' '.join(layers)}")
    print(f"flow's values: {100 * within(estimate, extracted, arguments.tolerance):.1f}% within "
          f"{100 * arguments.tolerance:.0f}%")

    values, share = fit(length_columns, extracted, arguments.tolerance)
    print(f"per-layer values fit to the nets: {100 * share:.1f}% within")
    for layer, value in zip(layers, values):
        print(f"  {layer} {value:.4f} fF/um")

    columns = numpy.column_stack([length_columns, vias, pins])
    values, share = fit(columns, extracted, arguments.tolerance)
    print(f"per-layer values with a term per via and per pin: {100 * share:.1f}% within")
    for name, value in zip(layers + ["via", "pin"], values):
        print(f"  {name} {value:.4f}")

    if arguments.spef:
        shares = coupling_shares(arguments.spef)
        missing = [net for net in nets if net.replace("\\", "") not in shares]
        if missing:
            sys.exit(f"net_fit: {len(missing)} nets are not in {arguments.spef}, such as {missing[0]}")
        share = numpy.array([shares[net.replace("\\", "")] for net in nets])
        ratio = estimate / extracted
        print(f"coupling share against ratio: correlation {numpy.corrcoef(share, ratio)[0, 1]:.2f}")
        for low, high in ((0.0, 0.3), (0.3, 0.5), (0.5, 0.6), (0.6, 1.01)):
            selected = (share >= low) & (share < high)
            if selected.any():
                print(f"  coupling share {low:.1f} to {min(high, 1.0):.1f}: {int(selected.sum())} nets, mean ratio "
                      f"{ratio[selected].mean():.3f}, {100 * within(estimate[selected], extracted[selected], arguments.tolerance):.1f}% within")

    long_nets = length_columns.sum(axis=1) >= 200.0
    if long_nets.any():
        print(f"nets of 200 um or more: {int(long_nets.sum())}, flow's values "
              f"{100 * within(estimate[long_nets], extracted[long_nets], arguments.tolerance):.1f}% within")


if __name__ == "__main__":
    main()
