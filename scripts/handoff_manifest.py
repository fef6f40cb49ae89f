#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import json
import os
import pathlib
import subprocess
import sys


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def written(path):
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M:%S UTC")


def git(root, *arguments):
    try:
        result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ManifestError(f"git {' '.join(arguments)} failed in {root}: {error}")
    return result.stdout


def commit_line(root):
    commit = git(root, "rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git(root, "status", "--porcelain", "--untracked-files=no").splitlines()]
    if not changed:
        return f"{commit}, clean"
    shown = ", ".join(changed[:8]) + (", ..." if len(changed) > 8 else "")
    return f"{commit}, with {len(changed)} changed files: {shown}"


def repository_path(path, root):
    try:
        return str(pathlib.Path(os.path.abspath(path)).relative_to(os.path.abspath(root)))
    except ValueError:
        return str(path)


def signoff_line(folder, root, layout_def):
    report = folder / "report.json"
    if not report.is_file():
        raise ManifestError(f"no sign-off report {report}, so the IR map has no run to name")
    try:
        data = json.loads(report.read_text())
    except ValueError as error:
        raise ManifestError(f"{report} is not JSON: {error}")
    verdict = data.get("verdict")
    if not verdict:
        raise ManifestError(f"{report} holds no verdict")

    # Hold the run to the layout of the other views
    # The IR map must come from a run on the same DEF, or it describes another layout.
    read = {(root / name).resolve(): digest for name, digest in data.get("inputs", {}).items()}
    if layout_def.resolve() not in read:
        raise ManifestError(f"the sign-off run in {folder} did not read {layout_def}")
    if read[layout_def.resolve()] != sha256(layout_def):
        raise ManifestError(f"the sign-off run in {folder} read another version of {layout_def}")
    return f"{repository_path(folder, root)}, verdict {verdict} on this layout's DEF, report written {written(report)}"


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their generator, source and checksum.")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--root", type=pathlib.Path, required=True, help="the repository")
    parser.add_argument("--layout", type=pathlib.Path, required=True, help="the routed database")
    parser.add_argument("--layout-def", type=pathlib.Path, required=True, help="the routed layout's DEF")
    parser.add_argument("--layout-run", default="",
                        help="the layout run's name in the run records; without it the final DEF's SHA-256 names the layout")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the sign-off run's output folder")
    parser.add_argument("--view", nargs=4, action="append", required=True, metavar=("VIEW", "GENERATOR", "FILE", "SOURCE"))
    arguments = parser.parse_args()

    try:
        # Name the sources
        print(f"manifest: reading {arguments.layout}")
        if not arguments.layout.is_file():
            raise ManifestError(f"missing routed database {arguments.layout}")
        if not arguments.layout_def.is_file():
            raise ManifestError(f"missing routed layout DEF {arguments.layout_def}")

        # Name the layout by its run, or else by its final DEF
        # The run records give each layout's final DEF by the first 12 digits of its SHA-256.
        if arguments.layout_run:
            run_name = arguments.layout_run
        else:
            digest = sha256(arguments.layout_def)
            run_name = f"final DEF SHA-256 {digest[:12]} ({digest})"
        layout = f"{run_name}; {repository_path(arguments.layout, arguments.root)}, sha256 {sha256(arguments.layout)}, written {written(arguments.layout)}"
        signoff = signoff_line(arguments.signoff, arguments.root, arguments.layout_def)
        commit = commit_line(arguments.root)

        # Sum each view
        rows = []
        for view, generator, file_name, source in arguments.view:
            path = pathlib.Path(file_name)
            if not path.is_file():
                raise ManifestError(f"missing view {path}")
            if pathlib.Path(source).resolve() == arguments.layout.resolve():
                origin = "layout run"
            elif pathlib.Path(source).resolve().is_relative_to(arguments.signoff.resolve()):
                origin = "sign-off run"
            else:
                origin = f"layout run, {pathlib.Path(source).name}"
            try:
                shown = path.relative_to(arguments.out.parent)
            except ValueError:
                shown = path
            rows.append((view, str(shown), str(path.stat().st_size), sha256(path), generator, origin))
            print(f"manifest: {view}: {path.name}, {path.stat().st_size} bytes")
    except ManifestError as error:
        print(f"ERROR: {error}")
        print("MANIFEST FAIL")
        return 1

    # Write the manifest
    lines = [
        "# Hand-off manifest of orpine_sf, written by make handoff with scripts/handoff_manifest.py",
        f"Commit: {commit}",
        f"Layout run: {layout}",
        f"Sign-off run: {signoff}",
        "",
        "| View | File | Bytes | sha256 | Generator | From |",
        "|---|---|---|---|---|---|",
    ]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} views in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
