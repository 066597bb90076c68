"""Design descriptions of the low-power revision, written from the released ones.

The RTL, bench and model paths move into the revision's patched copy. Clocks,
flow settings and constraints stay the released ones.
"""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, help="folder of the revision's patched RTL and bench")
    parser.add_argument("released", nargs="+", help="released descriptions; each is written under --source")
    args = parser.parse_args()

    for path in args.released:
        with open(path) as handle:
            description = json.load(handle)

        def moved(name):
            if not os.path.isfile(os.path.join(args.source, name)):
                raise SystemExit(f"lp: {name} is missing from {args.source}")
            return os.path.join(args.source, name)

        description["files"] = [moved(name) for name in description["files"]]
        description["bench"]["files"] = [moved(name) for name in description["bench"]["files"]]
        description["model"] = moved(description["model"])

        out = os.path.join(args.source, os.path.basename(path))
        with open(out, "w") as handle:
            json.dump(description, handle, indent=2)
            handle.write("\n")
        print(f"lp: {out} from {path}")


if __name__ == "__main__":
    main()
