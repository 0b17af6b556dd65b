# ---------------------------------------------------------------
# eco_design.py: root-relative paths in the copy's design.json
# ---------------------------------------------------------------

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="Prefix the paths of a copied design.json")
    parser.add_argument("design")
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    prefix = args.prefix.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design["inc"] or []]
    bench = design["bench"]
    bench["files"] = [prefix + path for path in bench["files"]]
    bench["inc"] = [prefix + path for path in bench["inc"] or []]
    bench["data"] = [prefix + path for path in bench["data"] or []]

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
