#!/usr/bin/env python3
# Hand-off view marks and manifest

import datetime
import hashlib
import os
import subprocess
import sys

MARK = "graupel_seq hand-off view, commit {commit}, flow run {run}"
MANIFEST = "graupel_seq.manifest"

# comment syntax of each view, and the number of lines the mark must follow
COMMENTS = {
    ".lef": ("# ", "", 0),
    ".lib": ("/* ", " */", 0),
    ".sdc": ("# ", "", 0),
    ".v": ("// ", "", 0),
    ".spef": ("// ", "", 1),
    ".rst": (".. ", "", 0),
}


def fail(message):
    print(f"stamp: {message}")
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def current_commit():
    commit = git("rev-parse", "--short=12", "HEAD").strip()
    if git("status", "--porcelain"):
        commit += "-dirty"
    return commit


def flow_run(database):
    if not os.path.isfile(database):
        fail(f"no routed database {database}")
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(database), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M:%S UTC")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Write the mark after the lines that the format needs first. A mark left
# by an earlier run is replaced, so the step can be repeated.
def mark_view(path, line):
    opening, closing, after = COMMENTS[os.path.splitext(path)[1]]
    mark = f"{opening}{line}{closing}\n"
    if path.endswith(".rst"):
        mark += "\n"
    temporary = path + ".marking"
    with open(path, "rb") as source, open(temporary, "wb") as target:
        for _ in range(after):
            target.write(source.readline())
        target.write(mark.encode())
        following = source.readline()
        if b"graupel_seq hand-off view, commit" in following:
            following = source.readline()
            if path.endswith(".rst"):
                following = source.readline()
        target.write(following)
        for block in iter(lambda: source.read(1 << 20), b""):
            target.write(block)
    os.replace(temporary, path)


def main():
    if len(sys.argv) < 4:
        fail("usage: stamp_views.py FOLDER DATABASE VIEW...")
    folder, database, views = sys.argv[1], sys.argv[2], sys.argv[3:]
    commit = current_commit()
    run = flow_run(database)
    line = MARK.format(commit=commit, run=run)
    print(f"stamp: commit {commit}, flow run {run} ({os.path.basename(database)})")

    # mark the text views
    for view in views:
        path = os.path.join(folder, view)
        if not os.path.isfile(path):
            fail(f"{view} is missing")
        if view.endswith(".gds"):
            continue
        if os.path.splitext(view)[1] not in COMMENTS:
            fail(f"no comment syntax known for {view}")
        mark_view(path, line)
        print(f"stamp: marked {view}")

    # list every view with its size and checksum
    rows = ["\t".join(["file", "bytes", "sha256", "commit", "flow run"])]
    for view in sorted(views):
        path = os.path.join(folder, view)
        rows.append("\t".join([view, str(os.path.getsize(path)), sha256(path), commit, run]))
    with open(os.path.join(folder, MANIFEST), "w") as manifest:
        manifest.write(f"# {line}\n")
        manifest.write("\n".join(rows) + "\n")
    print(f"stamp: wrote {MANIFEST} with {len(views)} views")


if __name__ == "__main__":
    main()
