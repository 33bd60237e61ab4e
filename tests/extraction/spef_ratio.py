import argparse
import glob
import hashlib
import os
import sys

CORNER_FACTORS = {
    "corrected": {"slow": 1.12, "fast": 0.88},
    "released": {"slow": 1.12, "fast": 0.88 / 1.12},
}
TOLERANCE = 1e-4


def read_nets(path):
    name_map = hashlib.md5()
    nets = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and line[1:2].isdigit():
                    name_map.update(line.encode())
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f"unparsed line in {path}: {line.strip()}")
                nets[fields[1]] = float(fields[2])
    return name_map.hexdigest(), nets


# the factor of an extraction is the last line of its list of inputs, written by make
def extraction_factor(build_dir, stem):
    inputs = os.path.join(build_dir, f"extract_{stem}.inputs")
    if not os.path.isfile(inputs):
        return None, f"no list of inputs {inputs}"
    with open(inputs) as handle:
        lines = handle.read().splitlines()
    factor = lines[-1] if lines else ""
    if factor not in CORNER_FACTORS:
        return None, f"{inputs} names no fast factor (last line '{factor}'), extract again"
    return factor, None


def check_corner(nominal_path, corner_path, factor):
    nominal_map, nominal = read_nets(nominal_path)
    corner_map, corner = read_nets(corner_path)
    failures = []
    if nominal_map != corner_map:
        failures.append(f"{corner_path}: name map differs from {nominal_path}")
    if set(nominal) != set(corner):
        failures.append(f"{corner_path}: {len(set(nominal) ^ set(corner))} nets differ from {nominal_path}")
    worst = None
    off = 0
    for net, value in nominal.items():
        if net not in corner:
            continue
        expected = value * factor
        error = abs(corner[net] - expected) / max(abs(expected), 1e-9)
        if value == 0.0:
            error = abs(corner[net])
        if worst is None or error > worst[0]:
            worst = (error, net, corner[net] / value if value else float("nan"))
        if error > TOLERANCE:
            off += 1
    if not nominal:
        failures.append(f"{nominal_path}: no net")
    if off:
        failures.append(f"{corner_path}: {off} of {len(nominal)} nets off {factor:.4f} of nominal, "
                        f"worst net {worst[1]} at {worst[2]:.4f}")
    return len(nominal), worst, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", choices=sorted(CORNER_FACTORS),
                        help="hold every extraction to this factor, whatever its list of inputs names")
    args = parser.parse_args()

    lines = []
    failures = []
    files = sorted(glob.glob(os.path.join(args.build, "*.spef")))
    stems = [os.path.basename(path)[:-5] for path in files
             if not path.endswith(("_slow.spef", "_fast.spef"))]
    if not stems:
        failures.append(f"no nominal SPEF in {args.build}")
    for path in files:
        name = os.path.basename(path)[:-5]
        stem = name.rsplit("_", 1)[0] if name.endswith(("_slow", "_fast")) else name
        if stem not in stems:
            failures.append(f"{path} has no nominal file {stem}.spef")

    checked = 0
    for stem in stems:
        factor_name, problem = extraction_factor(args.build, stem)
        if args.expect:
            factor_name = args.expect
        if factor_name is None:
            failures.append(problem)
            continue
        nominal_path = os.path.join(args.build, f"{stem}.spef")
        for corner, factor in CORNER_FACTORS[factor_name].items():
            corner_path = os.path.join(args.build, f"{stem}_{corner}.spef")
            if not os.path.isfile(corner_path):
                failures.append(f"no {corner_path}")
                continue
            count, worst, found = check_corner(nominal_path, corner_path, factor)
            failures.extend(found)
            checked += 1
            if worst is None:
                continue
            status = "FAIL" if found else "PASS"
            lines.append(f"{stem} {corner} {factor_name} factor {factor:.4f} nets {count} "
                         f"worst {worst[1]} ratio {worst[2]:.5f}: {status}")

    if not failures and not checked:
        failures.append("no corner file was checked")
    summary = (f"spef-ratio {args.level}: {'FAIL' if failures else 'PASS'}, "
               f"{checked} corner files against their nominal files in {args.build}")
    with open(args.report, "w") as handle:
        handle.write("extraction corner factor nets worst ratio\n")
        for line in lines:
            handle.write(line + "\n")
        for failure in failures:
            handle.write(f"FAIL: {failure}\n")
        handle.write(summary + "\n")
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL: {failure}")
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
