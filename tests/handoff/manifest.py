import hashlib
import json
import os
import sys

handoff_dir = sys.argv[1]
levels = sys.argv[2:]
corners = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def digest(path, kind):
    hasher = hashlib.new(kind)
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def verdict_line(report):
    with open(report) as handle:
        for line in handle:
            if line.strip().startswith('"verdict"'):
                return line.strip().rstrip(",")
    sys.exit(f"manifest: no verdict line in {report}")


lines = [f"run {os.path.realpath('build')}"]
for level in levels:
    database = f"build/{level}/final.odb"
    signoff = f"build/signoff/{level}"
    report = f"{signoff}/report.json"
    judged = json.load(open(report))["inputs"]

    # the sign-off's netlist and parasitics belong to this database only if it judged this one
    if judged.get(database) != digest(database, "sha256"):
        sys.exit(f"manifest: {report} judged another {database}")
    database_md5 = digest(database, "md5")
    signoff_run = f"sign-off run {signoff}, {verdict_line(report)}"
    lines.append(f"{level} database {database} md5 {database_md5}")
    lines.append(f"{level} {signoff_run}")

    timing_model = f"tests/handoff/views.tcl on {database} md5 {database_md5}"
    origins = {
        f"{level}.gds": f"copy of build/{level}/final.gds, database md5 {database_md5}",
        f"{level}.lef": f"write_abstract_lef, {timing_model}",
        f"{level}.v": f"copy of {signoff}/layout/final.v, written by the {signoff_run}",
        f"{level}_pg.v": f"copy of {signoff}/layout/final.pg.v, written by the {signoff_run}",
    }
    for corner, name in corners.items():
        origins[f"{level}_{corner}.lib"] = (f"write_timing_model, {timing_model}, "
                                            f"{level}_{corner}.spef, constraints/{level}.func.sdc without driving cells, "
                                            f"setup and hold with the SDC's derate (flow/lib/timing_model.tcl)")
        origins[f"{level}_{corner}.spef"] = f"copy of {signoff}/parasitics/{name}.spef, written by the {signoff_run}"
    for mode in ("func", "shift"):
        source = f"constraints/{level}.{mode}.sdc"
        same = judged.get(source) == digest(source, "sha256")
        origins[f"{level}_{mode}.sdc"] = (f"copy of {source}, "
                                          f"{'the file' if same else 'differs from the file'} the sign-off judged")

    for name, origin in origins.items():
        path = os.path.join(handoff_dir, level, name)
        if not os.path.isfile(path):
            sys.exit(f"manifest: missing {path}")
        lines.append(f"{path} md5 {digest(path, 'md5')} bytes {os.path.getsize(path)} {origin}")

print("\n".join(lines))
