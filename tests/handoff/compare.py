import os
import sys

routed_file, view_file, level, corner = sys.argv[1:5]

# 20 ps on setup, hold and the early clock-to-output, whose values enter the top's slack as they are.
# On the late clock-to-output 5% of the delay where that is larger, the late derate of the SDC, which
# the top applies to these arcs too.
floor_ns = 0.020
share = 0.05
judged = ("setup", "hold", "late", "early")


def load(path):
    table = {}
    if not os.path.isfile(path):
        sys.exit(f"handoff-check: {level} {corner}: FAIL, no timing file {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[6] not in ("check", "max_delay"):
                sys.exit(f"handoff-check: {level} {corner}: FAIL, unparsed line {number} of {path}")
            kind, port, clock, rf, value, pin, end = fields
            table[(kind, port, clock, rf)] = (float(value), pin, end)
    if not table:
        sys.exit(f"handoff-check: {level} {corner}: FAIL, no timing in {path}")
    return table


routed = load(routed_file)
view = load(view_file)
failures = []
failed_kinds = {kind: 0 for kind in judged}
worst = (0.0, "none")
skipped = 0
for key in sorted(set(routed) | set(view)):
    kind, port, clock, rf = key
    name = f"{kind} {port} {clock} {rf}"
    # a set_max_delay -ignore_clock_latency end drops the clock latency that a view's setup value holds
    if key in routed and routed[key][2] == "max_delay":
        skipped += 1
        continue
    if key not in routed or key not in view:
        if kind in judged:
            failures.append(f"{name}: only in the {'view' if key in view else 'routed netlist'}")
            failed_kinds[kind] += 1
        continue
    difference = view[key][0] - routed[key][0]
    tolerance = max(floor_ns, share * routed[key][0]) if kind == "late" else floor_ns
    if abs(difference) > abs(worst[0]):
        worst = (difference, f"{name} at {routed[key][1]}")
    if abs(difference) > tolerance:
        failed_kinds[kind] += 1
        failures.append(f"{name}: view {view[key][0]:.3f} ns, routed {routed[key][0]:.3f} ns at {routed[key][1]}, "
                        f"difference {difference * 1000:+.0f} ps, tolerance {tolerance * 1000:.0f} ps")

for line in failures[:15]:
    print(f"  {line}")
if len(failures) > 15:
    print(f"  ... {len(failures) - 15} more")
print(f"handoff-check: {level} {corner}: {'FAIL' if failures else 'PASS'}, {len(failures)} of "
      f"{sum(1 for key in set(routed) | set(view) if key[0] in judged)} arcs out of tolerance "
      f"({', '.join(f'{kind} {count}' for kind, count in failed_kinds.items())}), worst difference "
      f"{worst[0] * 1000:+.0f} ps ({worst[1]}); not judged: {skipped} rows timed under set_max_delay")
sys.exit(1 if failures else 0)
