#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--layer", required=True)
    args = parser.parse_args()

    kept, dropped, skipping = [], 0, False
    with open(args.lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) >= 2:
                skipping = words[1] == args.layer
                if skipping:
                    dropped += 1
                    continue
            elif words[:1] == ["END"] or words[:1] == ["PIN"] or words[:1] == ["OBS"]:
                skipping = False
            if skipping and words[:1] in (["RECT"], ["POLYGON"]):
                continue
            skipping = skipping and words[:1] in (["RECT"], ["POLYGON"])
            kept.append(line)
    text = "".join(kept)
    if f"LAYER {args.layer} " in text or f"LAYER {args.layer}\n" in text:
        print(f"lef_drop_layer: {args.layer} is still in {args.output}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"lef_drop_layer: {dropped} {args.layer} shapes dropped from {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
