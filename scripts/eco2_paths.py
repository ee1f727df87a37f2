#!/usr/bin/env python3
import argparse
import sys


def read(path):
    lines = [line.split() for line in open(path)]
    if not lines or lines[-1] != ["done"]:
        raise SystemExit(f"eco2_paths: {path} has no end line")
    return lines


def main():
    parser = argparse.ArgumentParser(description="the change's paths, clock leaf and ports before and after")
    parser.add_argument("mode")
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before = read(arguments.before)
    after = read(arguments.after)

    print(f"mode {arguments.mode}: release 1.3 | release 1.4, slack in ps (setup at SS, hold at FF)")
    keyed = {}
    for tag, lines in (("before", before), ("after", after)):
        for words in lines:
            if words[0] in ("through", "port"):
                keyed.setdefault((words[0], words[1]), {})[tag] = words[2:]
            elif words[0] == "arrival":
                keyed.setdefault(("arrival", words[1], words[2]), {})[tag] = words[3:]
            elif words[0] in ("slew", "leaf"):
                print(tag, " ".join(words))

    def figure(values, index):
        return values[index] if values and len(values) > index else "-"

    print("\nclock leaf sinks: arrival early:late and slew, release 1.3 -> 1.4")
    for key, value in sorted(item for item in keyed.items() if item[0][0] == "arrival"):
        old, new = value.get("before"), value.get("after")
        change = "" if old and new and old == new else "  changed"
        old_text = f"{figure(old, 0)}:{figure(old, 1)} {figure(old, 2)}" if old else "absent"
        new_text = f"{figure(new, 0)}:{figure(new, 1)} {figure(new, 2)}" if new else "absent"
        print(f"  {key[1]:4} {key[2]:40} {old_text:>22} -> {new_text:22}{change}")

    print("\npaths through each touched pin and at each port that gained load")
    worst_hold_new = None
    for key, value in sorted(item for item in keyed.items() if item[0][0] in ("through", "port")):
        old, new = value.get("before", []), value.get("after", [])
        # words: setup slow SLACK FROM TO hold fast SLACK FROM TO
        print(f"  {key[0]:7} {key[1]:42} setup {figure(old, 2):>8} -> {figure(new, 2):>8}   "
              f"hold {figure(old, 7):>7} -> {figure(new, 7):>7}   hold path {figure(new, 8)} -> {figure(new, 9)}")
        if new and new[7] != "-" and "spare_apb_0" in key[1]:
            slack = float(new[7])
            worst_hold_new = slack if worst_hold_new is None else min(worst_hold_new, slack)
    if worst_hold_new is not None:
        print(f"\nworst hold through the spare cells in use: {worst_hold_new:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
