"""Design description of a patched copy, with its paths taken from the project's root."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(args.copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    for path in design["files"] + design["bench"]["files"] + [design["spec"], design["model"]]:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL: {path} is not in the copy")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
