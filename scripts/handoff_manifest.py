#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys

MANIFEST = "tile_router_manifest.txt"
PROVENANCE = "tile_router_provenance.txt"
HEAD = "# generated-by: make handoff, scripts/handoff_manifest.py"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_manifest(folder, names):
    lines = [
        HEAD,
        "# SHA-256 of each hand-off file, in the format of sha256sum. The commit and the sign-off",
        f"# run of a build are in {PROVENANCE} beside it, which is not committed.",
    ]
    for name in names:
        path = folder / name
        if not path.is_file():
            sys.exit(f"handoff: no {path}")
        lines.append(f"{sha256(path)}  {name}")
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")


def git(root, *arguments):
    result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# The run's own console line is kept where a log of it exists. Otherwise the
# line is put together from report.json, which holds the verdict word and the
# checks left out.
def signoff_verdict(run):
    report = run / "report.json"
    if not report.is_file():
        return None, None, []
    data = json.loads(report.read_text())
    if "verdict" not in data:
        sys.exit(f"handoff: {report} holds no verdict")
    line = None
    for log in sorted(run.glob("*.log")):
        for text in log.read_text(errors="replace").splitlines():
            if text.startswith("SIGNOFF "):
                line = text.strip()
    if line is None:
        left_out = data.get("not_run", [])
        line = f"SIGNOFF {data['verdict']} {data.get('name', '')}".strip()
        line += f" (not run: {', '.join(left_out)})" if left_out else " (every check run)"
    return data, line, data.get("not_run", [])


def write_provenance(folder, root, run, allow_unsigned):
    lines = [HEAD]

    commit = git(root, "rev-parse", "HEAD").strip()
    changes = [line for line in git(root, "status", "--porcelain").splitlines() if line]
    untracked = sum(1 for line in changes if line.startswith("??"))
    if changes:
        state = f"tree not clean: {len(changes) - untracked} changed and {untracked} untracked paths"
    else:
        state = "tree clean"
    lines.append(f"commit: {commit} ({state})")

    data, verdict, left_out = signoff_verdict(run)
    signed = False
    if data is None:
        lines.append(f"sign-off run: none in this build (no {run / 'report.json'})")
        lines.append("verdict: none, so this hand-off is not signed off")
    else:
        stamp = datetime.datetime.fromtimestamp((run / "report.json").stat().st_mtime, datetime.timezone.utc)
        lines.append(f"sign-off run: {run}, signoff {data.get('version', '?')}, "
                     f"report.json of {stamp:%Y-%m-%d %H:%M} UTC")
        lines.append(f"verdict: {verdict}")
        signed = data["verdict"] == "PASS" and not left_out

        # A run that recorded the GDS it read must have read the one handed off.
        gds_hash = sha256(folder / "tile_router.gds")
        judged = {path: value for path, value in data.get("inputs", {}).items() if path.endswith(".gds")}
        if not judged:
            lines.append("layout judged: the run's report names no GDS among its inputs")
        for path, value in sorted(judged.items()):
            same = value == gds_hash
            lines.append(f"layout judged: {path} {'equals' if same else 'differs from'} the hand-off GDS")
            signed = signed and same
        if not signed:
            lines.append("so this hand-off is not signed off")

    lines.append(f"manifest: {sha256(folder / MANIFEST)}  {MANIFEST}")
    (folder / PROVENANCE).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))

    if not signed:
        if allow_unsigned:
            print("handoff: written without a passing sign-off run, as HANDOFF_ALLOW_UNSIGNED=1 asks")
        else:
            sys.exit("handoff: no passing sign-off run of this layout in the build "
                     "(make signoff, or HANDOFF_ALLOW_UNSIGNED=1 for a draft)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checksums = commands.add_parser("checksums", help="write the manifest of the given files")
    checksums.add_argument("folder", type=pathlib.Path)
    checksums.add_argument("names", nargs="+")
    provenance = commands.add_parser("provenance", help="write the commit and sign-off record")
    provenance.add_argument("folder", type=pathlib.Path)
    provenance.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    provenance.add_argument("--signoff", type=pathlib.Path, required=True)
    provenance.add_argument("--allow-unsigned", action="store_true")
    arguments = parser.parse_args()

    if arguments.command == "checksums":
        write_manifest(arguments.folder, arguments.names)
    else:
        if not (arguments.folder / MANIFEST).is_file():
            sys.exit(f"handoff: no {arguments.folder / MANIFEST}")
        write_provenance(arguments.folder, arguments.root, arguments.signoff, arguments.allow_unsigned)


if __name__ == "__main__":
    main()
