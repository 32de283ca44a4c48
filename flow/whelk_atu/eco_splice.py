#!/usr/bin/env python3
"""Takes the routed wires of the changed nets into the edited DEF."""
import argparse
import re
import sys


def nets_section(text, path):
    match = re.search(r"\nNETS (\d+) ;\n(.*?)\nEND NETS\n", text, re.S)
    if not match:
        sys.exit(f"eco splice: no NETS section in {path}")
    entries = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", match.group(2), re.S | re.M):
        name = entry.split()[1]
        if name in entries:
            sys.exit(f"eco splice: {name} twice in {path}")
        entries[name] = entry
    if len(entries) != int(match.group(1)):
        sys.exit(f"eco splice: {path} lists {match.group(1)} nets and holds {len(entries)}")
    return match, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("output")
    args = parser.parse_args()

    edited_text = open(args.edited).read()
    routed_text = open(args.routed).read()
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    edited_match, edited = nets_section(edited_text, args.edited)
    _, routed = nets_section(routed_text, args.routed)

    def escaped(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    spliced = 0
    text = edited_match.group(2)
    for name in changed:
        key = escaped(name) if escaped(name) in routed else name
        if key not in routed or key not in edited:
            sys.exit(f"eco splice: changed net {name} missing")
        if "+ ROUTED" not in routed[key]:
            # A net left with its driver alone has nothing to route.
            if routed[key].count("(") > 1:
                sys.exit(f"eco splice: changed net {name} was not routed")
            print(f"eco splice: {name} is left with one pin")
        if edited[key].count("(") != routed[key].split("+ ROUTED")[0].count("("):
            sys.exit(f"eco splice: the pins of {name} differ between the DEFs")
        text = text.replace(edited[key], routed[key], 1)
        spliced += 1

    # Only the changed nets may be routed in the second DEF: the rest were held.
    for name, entry in routed.items():
        if "+ ROUTED" in entry and name.replace("\\", "") not in changed:
            sys.exit(f"eco splice: {name} was routed but is not a changed net")

    output = edited_text[:edited_match.start(2)] + text + edited_text[edited_match.end(2):]
    open(args.output, "w").write(output)
    print(f"eco splice: {spliced} nets take their new wires")


if __name__ == "__main__":
    main()
