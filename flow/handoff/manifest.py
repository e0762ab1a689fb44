"""Writes MANIFEST.txt of a hand-off folder from the sources noted for its files.

usage: manifest.py FOLDER SOURCES --version VERSION

SOURCES has a line FILE<TAB>ORIGIN for every file, FILE relative to FOLDER.
A listed file that is missing or empty, and a file that is not listed, stop it.
The manifest opens with the design's version.
"""
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("sources")
    parser.add_argument("--version", required=True)
    args = parser.parse_args()
    folder, sources = args.folder, args.sources
    if not args.version or any(character.isspace() for character in args.version):
        sys.exit(f"manifest.py: version '{args.version}' is empty or holds a space")
    origins = {}
    with open(sources) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not all(fields):
                sys.exit(f"manifest.py: {sources}:{number} is not FILE<TAB>ORIGIN")
            origins[fields[0]] = fields[1]

    present = set()
    for root, _, files in os.walk(folder):
        for name in files:
            present.add(os.path.relpath(os.path.join(root, name), folder))
    present.discard("MANIFEST.txt")
    unlisted = sorted(present - set(origins))
    missing = sorted(name for name in origins if name not in present or os.path.getsize(os.path.join(folder, name)) == 0)
    if unlisted:
        sys.exit(f"manifest.py: {folder} holds files with no origin: {' '.join(unlisted)}")
    if missing:
        sys.exit(f"manifest.py: {folder} lacks or has empty: {' '.join(missing)}")

    width = max(len(name) for name in origins)
    lines = [f"version {args.version}", f"{'file':<{width}}  {'bytes':>11}  origin"]
    for name in sorted(origins):
        lines.append(f"{name:<{width}}  {os.path.getsize(os.path.join(folder, name)):>11}  {origins[name]}")
    with open(os.path.join(folder, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{folder}/MANIFEST.txt: version {args.version}, {len(origins)} files")


if __name__ == "__main__":
    main()
