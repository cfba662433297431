import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="the copy's root, holding its patched design.json")
    parser.add_argument("--root", required=True, help="the project's root, where sign-off runs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    copy = os.path.abspath(args.copy)
    root = os.path.abspath(args.root)
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)

    # Sources that the copy holds are named in it, from the project's root;
    # the rest (cases, specification, flow) stay the project's own.
    def moved(path):
        if os.path.exists(os.path.join(copy, path)):
            return os.path.relpath(os.path.join(copy, path), root)
        if not os.path.exists(os.path.join(root, path)):
            sys.exit(f"copy_design: {path} is in neither the copy nor the project")
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    missing = [path for path in design["bench"]["data"] if not os.path.exists(os.path.join(root, path))]
    if missing:
        sys.exit(f"copy_design: bench data {missing} not found")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"copy_design: {args.out}: {len(design['files'])} sources, "
          f"{len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
