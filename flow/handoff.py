#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_merged(path, top_name, cell_name, count):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        return [f"{path}: top cells {tops}, expected {top_name}"], []
    placed = sum(1 for instance in layout.cell(top_name).each_inst() if instance.cell.name == cell_name)
    problems = []
    if placed != count:
        problems.append(f"{path}: {placed} placements of {cell_name}, expected {count}")
    cell = layout.cell(cell_name)
    if cell is None or cell.is_empty():
        problems.append(f"{path}: {cell_name} has no layout")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    return problems, empty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--merged", nargs=4, metavar=("GDS", "TOP", "CELL", "COUNT"))
    parser.add_argument("--file", nargs=3, action="append", default=[], metavar=("DEST", "SOURCE", "RUN"),
                        help="RUN is the log of the run that wrote SOURCE, or 'committed'")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's header")
    options = parser.parse_args()

    # every input before anything is copied
    missing = []
    for destination, source, run in options.file:
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            missing.append(f"{source} (for {destination})")
        if run != "committed" and not os.path.isfile(run):
            missing.append(f"{run} (the run of {destination})")
    if missing:
        for entry in missing:
            print(f"handoff: missing {entry}")
        sys.exit(1)

    notes = []
    if options.merged:
        gds, top_name, cell_name, count = options.merged
        problems, empty = check_merged(gds, top_name, cell_name, int(count))
        if problems:
            for problem in problems:
                print(f"handoff: {problem}")
            sys.exit(1)
        notes.append(f"{os.path.basename(gds)} of {top_name} holds {count} placements of {cell_name} with its layout")
        if empty:
            notes.append(f"cells without layout in it: {' '.join(empty)}")
        print(f"handoff: {notes[-2]}")

    notes += options.note
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else "modified"

    # a staging folder, so that a failed copy leaves the last hand-off whole
    staging = os.path.join(options.out, ".staging")
    shutil.rmtree(staging, ignore_errors=True)
    rows = []
    for destination, source, run in options.file:
        target = os.path.join(staging, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        if run == "committed":
            state = git("status", "--porcelain", "--", source).strip()
            if git("ls-files", "--", source).strip() == "":
                file_tree = "untracked"
            else:
                file_tree = "clean" if not state else "modified"
        else:
            file_tree = tree
        rows.append((destination, str(os.path.getsize(target)), sha256(target), source, run, commit, file_tree))

    with open(os.path.join(staging, "MANIFEST.tsv"), "w") as stream:
        stream.write(f"# commit {commit}, working tree {tree}")
        stream.write(f" ({len(changed)} paths differ from it)\n" if changed else "\n")
        for path in changed:
            stream.write(f"#   {path}\n")
        for note in notes:
            stream.write(f"# {note}\n")
        stream.write("file\tbytes\tsha256\tsource\trun\tcommit\ttree\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")

    for entry in os.listdir(staging):
        final = os.path.join(options.out, entry)
        if os.path.isdir(final):
            shutil.rmtree(final)
        elif os.path.exists(final):
            os.remove(final)
        os.rename(os.path.join(staging, entry), final)
    os.rmdir(staging)

    total = sum(int(row[1]) for row in rows)
    print(f"handoff: {len(rows)} files, {total / 1e6:.1f} MB in {options.out}, commit {commit[:7]}, tree {tree}")


if __name__ == "__main__":
    main()
