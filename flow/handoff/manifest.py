import datetime
import fnmatch
import hashlib
import json
import os
import subprocess
import sys

# python3 flow/handoff/manifest.py HANDOFF RUNS LAYOUT
# Every file of the hand-off folder with its checksum, the script or tool
# step that wrote it, and the sign-off run or layout stage it was made from.
# A file that no rule below names fails the manifest.

# pattern in the folder, generator, source (run LEVEL, stage LEVEL, or a
# file of the repository)
RULES = [
    ("ide_tx.gds", "flow/lib/stream.py", "stage ide_tx"),
    ("ide_engine/ide_engine.gds", "flow/lib/stream.py", "stage ide_engine"),
    ("ide_tx.lef", "flow/handoff/views.tcl lef", "stage ide_tx"),
    ("ide_engine/ide_engine.lef", "flow/ide_engine/abstract.tcl", "views ide_engine"),
    ("ide_tx_*.lib", "flow/handoff/views.tcl lib", "stage ide_tx, run ide_tx"),
    ("ide_engine/ide_engine_*.lib", "flow/ide_engine/abstract.tcl", "views ide_engine"),
    ("ide_tx_*.sdc", "flow/handoff/views.tcl sdc", "stage ide_tx"),
    ("ide_engine/ide_engine_*.sdc", "flow/handoff/views.tcl sdc", "stage ide_engine"),
    ("ide_tx.v", "sign-off layout export", "run ide_tx"),
    ("ide_tx.pg.v", "sign-off layout export", "run ide_tx"),
    ("ide_tx_*.spef", "sign-off extraction", "run ide_tx"),
    ("ide_engine/ide_engine.v", "sign-off layout export", "run ide_engine"),
    ("ide_engine/ide_engine.pg.v", "sign-off layout export", "run ide_engine"),
    ("ide_engine/ide_engine_*.spef", "sign-off extraction", "run ide_engine"),
    ("ide_tx.upf", "repository", "flow/ide_tx/ide_tx.upf"),
    ("ir/ide_tx_*.png", "flow/handoff/ir_map.py", "run ide_tx"),
    ("ir/ide_engine_*.png", "flow/handoff/ir_map.py", "run ide_engine"),
    ("ir/drops.txt", "flow/handoff/ir_map.py", "run ide_tx, run ide_engine"),
    ("boundary/*.txt", "flow/handoff/boundary_check.tcl", "stage ide_tx, run ide_tx"),
]
# the engine's views are the ones the top was built with, from this stage
ENGINE_VIEW_STAGE = os.environ.get("ENGINE_VIEW_STAGE", "5_final")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return written.strftime("%Y-%m-%d %H:%M:%S UTC")


def describe(source, runs, layout):
    parts = []
    for item in source.split(", "):
        kind, _, name = item.partition(" ")
        if kind == "run":
            report_path = os.path.join(runs, name, "report.json")
            with open(report_path) as stream:
                report = json.load(stream)
            parts.append(f"sign-off run {os.path.join(runs, name)} (signoff {report.get('version', 'unknown')}, "
                         f"{report.get('verdict', 'no verdict')}, {stamp(report_path)})")
        elif kind == "stage":
            database = os.path.join(layout, name, "5_final.odb")
            parts.append(f"layout {database} ({stamp(database)})")
        elif kind == "views":
            abstract = os.path.join(layout, name, "abstract", f"{name}.lef")
            parts.append(f"layout {os.path.join(layout, name, ENGINE_VIEW_STAGE + '.odb')} "
                         f"by way of {os.path.dirname(abstract)} ({stamp(abstract)})")
        else:
            if not os.path.exists(item):
                raise FileNotFoundError(item)
            parts.append(f"repository {item}")
    return "; ".join(parts)


def main():
    handoff, runs, layout = sys.argv[1:4]
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    commit = f"{head}{' dirty' if changes else ''}"

    files = []
    for folder, _, names in os.walk(handoff):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), handoff)
            if relative != "MANIFEST":
                files.append(relative)
    files.sort()

    rows = []
    unknown = []
    for relative in files:
        rule = next((rule for rule in RULES if fnmatch.fnmatchcase(relative, rule[0])), None)
        if rule is None:
            unknown.append(relative)
            continue
        _, generator, source = rule
        rows.append((relative, checksum(os.path.join(handoff, relative)), generator, describe(source, runs, layout)))
    if unknown:
        print(f"MANIFEST FAIL: no generator known for {', '.join(unknown)}")
        return 1

    with open(os.path.join(handoff, "MANIFEST"), "w") as stream:
        stream.write(f"commit\t{commit}\n")
        stream.write(f"written\t{datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S UTC')}\n")
        stream.write("\nfile\tsha256\tgenerator\tsource\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"manifest: {len(rows)} files, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
