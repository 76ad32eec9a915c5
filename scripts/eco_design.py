import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", type=float, help="period of the first clock in ns, for a speed grade")
    parser.add_argument("--sdc", nargs="+", help="the flow's constraints, for a speed grade")
    parser.add_argument("--claimed", type=float, help="the claimed figure of the design's goal, for a speed grade")
    args = parser.parse_args()

    design = json.load(open(args.design))
    inside = lambda path: os.path.join(args.root, path)

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    cases = inside("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["model"] = inside(design["model"])
    if args.period:
        clock = design["clocks"][0]
        clock["period_ns"] = args.period
        clock["target_ns"] = args.period
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    if args.claimed:
        design["goal"]["claimed"] = args.claimed

    with open(args.out, "w") as out:
        json.dump(design, out, indent=1)
        out.write("\n")


if __name__ == "__main__":
    main()
