import argparse
import json


# The design description of an ECO: the level's own, with every file that
# the ECO patches read from the patched copy.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/, tb/ and model/")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if path.split("/")[0] in ("rtl", "tb", "model"):
            return "%s/%s" % (args.copy.rstrip("/"), path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
