#!/usr/bin/env python3
"""Write design.json for the patched copy of the sources."""

import json
import sys


# Point every source of the frozen design at the copy
def relocate(paths, prefix):
    return [prefix + path for path in paths]


def main():
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        text = handle.read()

    # Copy it for the scripts that run inside the copy
    with open(f"{folder}/design.json", "w") as handle:
        handle.write(text)

    # Point sign-off, which runs from the project's root, at the copy
    design = json.loads(text)
    prefix = folder + "/"
    design["files"] = relocate(design["files"], prefix)
    design["bench"]["files"] = relocate(design["bench"]["files"], prefix)
    design["bench"]["inc"] = relocate(design["bench"]["inc"], prefix)
    with open(f"{folder}/signoff_design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design: wrote {folder}/design.json and {folder}/signoff_design.json")


if __name__ == "__main__":
    main()
