#!/usr/bin/env python3
import argparse
import fnmatch
import sys
import tomllib


def base_instances(path):
    names = []
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return names
            elif inside and words[0] == "-":
                names.append(words[1].replace("\\", ""))
    raise ValueError(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(
        description="Fails unless a revision's frozen exemptions name, of the base's instances, exactly "
                    "the spare flops that its layout stage renamed.")
    parser.add_argument("config", help="the revision's sign-off configuration")
    parser.add_argument("taken", help="spare flops taken by the layout stage, one per line")
    parser.add_argument("base_def", help="the base's final DEF")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as source:
            patterns = tomllib.load(source)["frozen"]["except"]
        with open(args.taken) as source:
            taken = {line.strip() for line in source if line.strip()}
        base = base_instances(args.base_def)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL frozen names: cannot read the inputs: {error}")
        return 1
    if not taken:
        print(f"FAIL frozen names: {args.taken} lists no spare flop")
        return 1

    exempt = set()
    for pattern in patterns:
        exempt.update(fnmatch.filter(base, pattern))
    missing = sorted(taken - exempt)
    extra = sorted(exempt - taken)
    for name in missing:
        print(f"taken but not exempt: {name}")
    for name in extra[:20]:
        print(f"exempt but not taken: {name}")
    if missing or extra:
        print(f"FAIL frozen names: {len(missing)} taken flops not exempt, {len(extra)} other base instances "
              f"exempt, in {args.config}")
        return 1
    print(f"PASS frozen names: the {len(taken)} taken spare flops and no other base instance are exempt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
