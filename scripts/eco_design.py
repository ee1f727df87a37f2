#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="design.json of a patched copy, with the copy's files in place of "
                                                 "the repository's")
    parser.add_argument("copy", type=Path, help="folder of the patched copy, laid out as the repository")
    parser.add_argument("prefix", help="where the copy will stand, from the project root")
    arguments = parser.parse_args()

    design = json.loads((arguments.copy / "design.json").read_text())

    def moved(path):
        return f"{arguments.prefix}/{path}" if (arguments.copy / path).exists() else path

    def moved_plusargs(entry):
        return " ".join("+cases=" + moved(word[len("+cases="):]) if word.startswith("+cases=") else word
                        for word in entry.split())

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    bench["plusargs"] = [moved_plusargs(entry) for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])
    design["spec"] = moved(design["spec"])

    sys.stdout.write(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
