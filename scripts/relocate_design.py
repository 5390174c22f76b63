# Upolu-BRX design description of a copy

import json
import os
import sys

copy, prefix = sys.argv[1:3]
folders = sys.argv[3:]
description = os.path.join(copy, "design.json")
moved = []
kept = []


def relocate(value):
    if isinstance(value, dict):
        return {key: relocate(item) for key, item in value.items()}
    if isinstance(value, list):
        return [relocate(item) for item in value]
    if isinstance(value, str) and any(value == folder or value.startswith(folder + "/") for folder in folders):
        moved.append(value)
        return os.path.join(prefix, value)
    if isinstance(value, str) and os.path.exists(value):
        kept.append(value)
    return value


with open(description) as handle:
    design = json.load(handle)
design = relocate(design)

# Check that every moved path is in the copy
missing = [path for path in moved if not os.path.exists(os.path.join(copy, path))]
for path in missing:
    print(f"relocate: {path} is not in the copy")
if missing:
    sys.exit(1)

# Point the bench's case files into the copy
# The bench opens its data folders by paths from the project's root, so
# each quoted folder name in a bench file gets the copy's folder in front.
bench = design.get("bench") or {}
rewritten = 0
for data in bench.get("data") or []:
    folder = os.path.relpath(data, prefix)
    for source in bench.get("files") or []:
        path = os.path.join(copy, os.path.relpath(source, prefix))
        with open(path) as handle:
            text = handle.read()
        count = text.count(f'"{folder}/')
        if count:
            with open(path, "w") as handle:
                handle.write(text.replace(f'"{folder}/', f'"{data}/'))
            print(f"relocate: {count} references to {folder} in {source} point into the copy")
            rewritten += count
    if not rewritten:
        print(f"relocate: no bench file opens {folder}")
        sys.exit(1)

# Write the copy's description
with open(description + ".tmp", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
os.replace(description + ".tmp", description)
print(f"relocate: {len(moved)} paths point into {prefix}")
print(f"relocate: kept at the project's root: {', '.join(kept) if kept else 'none'}")
